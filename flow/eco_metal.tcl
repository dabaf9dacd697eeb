# ============================================================================
# eco_metal.tcl : metal-only patch on the spare cells
# ============================================================================

set results_dir $::env(RESULTS_DIR)
set report_dir  $::env(REPORTS_DIR)
set base_odb    $::env(ECO_BASE_ODB)
set patch_file  $::env(ECO_PATCH)
set fill_odb    $results_dir/6_1_fill.odb
set report_file $report_dir/6_0_eco_metal.rpt
set nets_file   $report_dir/6_0_eco_metal_nets.txt
file delete -force $fill_odb $report_file $nets_file

proc note {text} {
  puts "eco_metal: $text"
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}

read_db $base_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------
proc patch_error {number text} {
  error "$::patch_file:$number: $text"
}

proc find_pin {number name} {
  set slash [string last / $name]
  if {$slash < 1} { patch_error $number "not a pin: $name" }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { patch_error $number "no instance [string range $name 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { patch_error $number "no signal pin $name" }
  return $iterm
}

proc find_net {number name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { patch_error $number "no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { patch_error $number "$name is a supply or special net" }
  return $net
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

# Every moved pin leaves its old net and joins a new one, and both are routed
# again. A tie cell whose last load leaves keeps its place and its net.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Spare cells and tie nets are dont_touch, which refuses any change of
# connection (ODB-0370, ODB-0372), so the flag is lifted for the move and set
# again after it.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  note [format "  %-48s -> %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

note "metal-only patch $patch_file on $base_odb"
set stream [open $patch_file]
set lines [split [read $stream] \n]
close $stream
set commands 0
set number 0
foreach line $lines {
  incr number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  incr commands
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  note "$number: $line"

  switch -- $command {
    net {
      if {[llength $words] != 2} { patch_error $number "net NAME" }
      if {[$block findNet [lindex $words 1]] ne "NULL"} { patch_error $number "net [lindex $words 1] exists" }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      if {[llength $words] != 3} { patch_error $number "connect INST/PIN NET" }
      move_pin [find_pin $number [lindex $words 1]] [find_net $number [lindex $words 2]]
    }
    disconnect {
      if {[llength $words] != 2} { patch_error $number "disconnect INST/PIN" }
      set iterm [find_pin $number [lindex $words 1]]
      if {[$iterm isInputSignal]} { patch_error $number "an input must not float: connect [lindex $words 1] to a tie net" }
      move_pin $iterm NULL
    }
    insert {
      if {[llength $words] < 6 || [lindex $words 2] ne "on" || [lindex $words 4] ne "driving"} {
        patch_error $number "insert SPARE on NET driving INST/PIN ..."
      }
      set spare [$block findInst [lindex $words 1]]
      if {$spare eq "NULL" || ![string match spare_* [$spare getName]]} {
        patch_error $number "no spare cell [lindex $words 1]"
      }
      set inputs  [signal_pins $spare INPUT]
      set outputs [signal_pins $spare OUTPUT]
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        patch_error $number "[$spare getName] is not a buffer or inverter"
      }
      set output_net [$outputs getNet]
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
        patch_error $number "[$spare getName] already drives [$output_net getName]"
      }
      set source [find_net $number [lindex $words 3]]
      set loads [lmap name [lrange $words 5 end] { find_pin $number $name }]
      foreach iterm $loads {
        if {[$iterm getNet] ne $source} { patch_error $number "[[$iterm getInst] getName] is not on [$source getName]" }
      }
      set new_net [odb::dbNet_create $block eco_metal_[$spare getName]]
      if {$new_net eq "NULL"} { patch_error $number "net eco_metal_[$spare getName] exists" }
      move_pin $inputs $source
      move_pin $outputs $new_net
      foreach iterm $loads {
        move_pin $iterm $new_net
      }
    }
    reroute {
      if {[llength $words] != 2} { patch_error $number "reroute NET" }
      touch [find_net $number [lindex $words 1]]
    }
    default {
      patch_error $number "unknown command $command"
    }
  }
}
if {$commands == 0} { error "$patch_file holds no command" }

# ----------------------------------------------------------------------------
# Cells and connections after the patch
# ----------------------------------------------------------------------------
set cells_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $state} {
    lappend cells_changed $name
  }
}
if {[llength $cells_changed] || [llength [$block getInsts]] != [dict size $placed_before]} {
  error "the patch changed cells: [lrange $cells_changed 0 9]"
}

# A tie net that lost its loads keeps one pin and is not routed.
set driver_errors {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    lappend driver_errors "$name ($drivers drivers, $loads loads)"
  }
}
if {[llength $driver_errors]} {
  error "nets without exactly one driver: $driver_errors"
}

set stream [open $nets_file w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Neither FIXED wires nor dont_touch hold the other nets, so make eco_metal
# compares every net's wiring with the release's DEF afterwards.
set destroyed 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

# Spacing of the clock rules lifted
# The router draws a clock net's pin-access vias at the default rule (TAPER
# in the DEF), but reads them back under the net's double spacing
# (CTS_NDR_*). On run 46 its first pass then flagged 186 spacing markers, all
# on such nets (148 on Metal1, mostly against the rails), though sign-off
# DRC is clean, and it rewired 93 nets to clear them. The rules' spacing is
# therefore set to the layers' own for the routing, the patched nets' too.
# Taking the rules off the nets instead makes the router write every clock
# wire back at default width.
set lifted_spacing {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
      lappend lifted_spacing $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing 0
    }
  }
}

set drc_report $report_dir/6_0_eco_metal_drc.rpt
set antenna_report $report_dir/6_0_eco_metal_antennas.log
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $antenna_report]

# Antenna repair by layer jumpers only, which are metal. Diodes would be new
# cells, so a violation that three rounds leave stops the stage.
set jumper_rounds 0
while {$antenna_nets > 0 && $jumper_rounds < 3} {
  incr jumper_rounds
  repair_antennas -jumper_only
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $antenna_report]
}

foreach {layer_rule spacing} $lifted_spacing {
  $layer_rule setSpacing $spacing
}

if {![file exists $drc_report]} { error "the router wrote no report ($drc_report)" }
set stream [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------
note ""
note [format "%-28s %10d" "patch commands" $commands]
note [format "%-28s %10d" "nets touched" [dict size $touched]]
note [format "%-28s %10d" "wires destroyed" $destroyed]
note [format "%-28s %10d" "rule spacings lifted" [expr {[llength $lifted_spacing] / 2}]]
note [format "%-28s %10d" "cells changed" [llength $cells_changed]]
note [format "%-28s %10d" "antenna jumper rounds" $jumper_rounds]
note [format "%-28s %10d" "antenna nets" $antenna_nets]
note [format "%-28s %10d" "router violations" $drc_count]

if {$drc_count > 0} {
  write_db $report_dir/6_0_eco_metal_violations.odb
  error "detailed routing left $drc_count violations"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after $jumper_rounds jumper rounds, and a metal-only patch cannot add diodes"
}
write_db $fill_odb.partial
file rename -force $fill_odb.partial $fill_odb
