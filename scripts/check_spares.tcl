# ============================================================================
# check_spares.tcl : spare cells of a database against the plan
# ============================================================================

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set problems {}

proc problem {text} {
  lappend ::problems $text
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set entries {}
set stream [open $::env(SPARES_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "cluster,*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 8} {
    puts "spare_check: FAIL unparsed plan line: $line"
    exit 1
  }
  lappend entries $fields
}
close $stream
if {![llength $entries]} {
  puts "spare_check: FAIL the plan $::env(SPARES_PLAN) holds no spare"
  exit 1
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Every load of a net other than the pin itself: pins of cells and ports
proc other_pins {net iterm} {
  set others [expr {[llength [$net getBTerms]]}]
  foreach other [$net getITerms] {
    if {$other ne $iterm} { incr others }
  }
  return $others
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Each planned spare
# ----------------------------------------------------------------------------
set planned [dict create]
set lines [dict create]
foreach entry $entries {
  lassign $entry cluster kind name master x_um y_um orient inputs
  dict set planned $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    problem "$name: missing"
    dict lappend lines $cluster [format "  %-24s %-16s missing" $name $master]
    continue
  }
  set found_master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set x_found [expr {$x / double($dbu)}]
  set y_found [expr {$y / double($dbu)}]
  if {$found_master ne $master} {
    problem "$name: resized, $found_master where the plan has $master"
  }
  if {round($x_um * $dbu) != $x || round($y_um * $dbu) != $y || [$inst getOrient] ne $orient} {
    problem [format "%s: moved, (%.3f, %.3f) %s where the plan has (%s, %s) %s" \
      $name $x_found $y_found [$inst getOrient] $x_um $y_um $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    problem "$name: placement status [$inst getPlacementStatus], not fixed"
  }
  set is_tie [expr {$master in $tie_masters}]
  if {![string match sg13g2_*df* $master] && ![$inst isDoNotTouch]} {
    problem "$name: not dont_touch"
  }

  # Supplies
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      problem "$name/[[$iterm getMTerm] getName]: supply pin on no $kind net"
    }
  }

  # Inputs on tie cells
  set ties {}
  set tied_by [dict create]
  foreach iterm [signal_iterms $inst input] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      problem "$name/$pin: input open"
      lappend ties "$pin=open"
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      set what [expr {$driver eq "" ? "no driver" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      problem "$name/$pin: input driven by $what, not by a tie cell"
      lappend ties "$pin=$what"
      continue
    }
    lappend ties "$pin=[[$driver getInst] getName]"
    dict set tied_by $pin [[$driver getInst] getName]
  }
  foreach input $inputs {
    lassign [split $input =] pin tie
    if {[dict exists $tied_by $pin] && [dict get $tied_by $pin] ne $tie} {
      problem "$name/$pin: tied to [dict get $tied_by $pin], the plan has $tie"
    }
  }

  # Outputs: a tie cell drives at most eight spare inputs, the rest are open
  foreach iterm [signal_iterms $inst output] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$is_tie} {
      if {$net eq "NULL"} {
        problem "$name/$pin: tie output open"
        continue
      }
      set loads [other_pins $net $iterm]
      if {$loads > 8} { problem "$name/$pin: drives $loads pins, above the fanout limit of 8" }
      if {![$net isDoNotTouch]} { problem "$name/$pin: tie net [$net getName] not dont_touch" }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![dict exists $planned [[$other getInst] getName]]
            && ![string match spare_* [[$other getInst] getName]]} {
          problem "$name/$pin: drives [[$other getInst] getName]/[[$other getMTerm] getName], which is not a spare"
        }
      }
      lappend ties "$pin->$loads"
    } elseif {$net ne "NULL" && [other_pins $net $iterm] > 0} {
      problem "$name/$pin: output connected on [$net getName]"
    }
  }
  dict lappend lines $cluster [format "  %-24s %-16s %9.3f %9.3f %-4s %-6s %s" $name $found_master \
    $x_found $y_found [$inst getOrient] [$inst getPlacementStatus] [join $ties " "]]
}

# Spares that the plan does not hold
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    problem "[$inst getName]: a spare that the plan does not hold"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set clusters [lsort -unique [lmap entry $entries {lindex $entry 0}]]
set stream [open $::env(SPARES_REPORT) w]
puts $stream "Spare cells of $::env(SPARES_ODB)"
puts $stream "against $::env(SPARES_PLAN)"
puts $stream ""
puts $stream "[llength $entries] spare cells in [llength $clusters] clusters"
puts $stream ""
foreach cluster $clusters {
  set first [lindex $entries [lsearch -index 0 $entries $cluster]]
  puts $stream "cluster $cluster ([lindex $first 1])"
  puts $stream [format "  %-24s %-16s %9s %9s %-4s %-6s %s" instance master x y orient status "inputs, or the tie's loads"]
  puts $stream [join [dict get $lines $cluster] "\n"]
  puts $stream ""
}
puts $stream "[llength $problems] problems"
foreach text $problems {
  puts $stream "  $text"
}
close $stream

if {[llength $problems]} {
  foreach text [lrange $problems 0 19] {
    puts "spare_check: $text"
  }
  puts "spare_check: FAIL [llength $problems] problems in [llength $entries] planned spares, see $::env(SPARES_REPORT)"
  exit 1
}
puts "spare_check: PASS [llength $entries] spare cells in [llength $clusters] clusters, placed as planned and tied, outputs open"
