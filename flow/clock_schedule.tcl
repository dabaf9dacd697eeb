# ============================================================================
# clock_schedule.tcl : sub-tree balancing and early SRAM clocks
# ============================================================================

# The tree builder makes one sub-tree below the pad for the registers, one for
# the macros and gates, and one of each below every unit clock gate. It does
# not balance them against each other, so delay is added here at the top of
# each sub-tree, and at each SRAM's own clock pins.

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# A clock gate drives a clock net of its own and is a node of the tree
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Clock pins of registers and SRAMs, found from the clock nets
proc clock_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_tree_buffer $inst] || [drives_clock $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The input pin of the sub-tree's top buffer, reached by walking up the
# buffers from a sink. Only sub-trees below the pad or a clock gate count:
# those below the test clock multiplexers carry the sample and SPI clocks.
proc subtree_top {iterm} {
  set top_pin ""
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      if {[[$inst getMaster] isSequential] || [string match "*IOPad*" [[$inst getMaster] getName]]} {
        return $top_pin
      }
      return ""
    }
    set top_pin [$inst findITerm A]
    set net [$top_pin getNet]
  }
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {iterm} {
  return [get_property [iterm_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Sub-trees of registers, keyed by the top buffer's input pin
proc register_subtrees {} {
  set subtrees [dict create]
  foreach iterm [clock_sinks] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set top [subtree_top $iterm]
    if {$top ne ""} {
      dict lappend subtrees $top $iterm
    }
  }
  return $subtrees
}

# A chain of delay buffers ahead of the given load pins, placed on the first
# pin so that legalisation keeps the chain beside it.
proc insert_delay {load_iterms count buffer_cell} {
  set first [lindex $load_iterms 0]
  set box [$first getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  foreach iterm $load_iterms {
    lappend pins [iterm_pin $iterm]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay_net
    [$first getNet] setSigType CLOCK
  }
}

# SRAM clock pins and the registers that launch into its inputs
proc sram_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match "*CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc sram_launch_clock_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![string match "*CLK" $name] && [$iterm getNet] ne "NULL"} {
      lappend inputs [iterm_pin $iterm]
    }
  }
  set found {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

# Sub-trees are brought to the latest one's mean by delay at their tops
proc balance_subtrees {stage_delay buffer_cell} {
  set subtrees [register_subtrees]
  set target 0.0
  dict for {top sinks} $subtrees {
    dict set means $top [mean_arrival $sinks]
    set target [expr {max($target, [dict get $means $top])}]
  }
  dict for {top mean} $means {
    set count [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$count > 0} {
      insert_delay [list $top] $count $buffer_cell
    }
    utl::info FLW 960 [format "sub-tree %s: mean %.3f ns, %d delay buffers" \
      [[$top getInst] getName] $mean $count]
  }
  estimate_parasitics -placement
}

# Register clock pins grouped by leaf net, in the balanced sub-trees only
proc register_leaves {} {
  set leaves [dict create]
  foreach iterm [clock_sinks] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [$iterm getNet] $iterm
    }
  }
  dict for {net iterms} $leaves {
    if {[subtree_top [lindex $iterms 0]] eq ""} {
      dict unset leaves $net
    }
  }
  return $leaves
}

proc latest_register_arrival {} {
  set latest 0.0
  dict for {net iterms} [register_leaves] {
    foreach iterm $iterms {
      set latest [expr {max($latest, [late_arrival $iterm])}]
    }
  }
  return $latest
}

# Leaves whose earliest register is below the floor get delay ahead of their
# registers, then a second pass mends what the first estimate missed.
proc pad_leaves {floor stage_delay buffer_cell} {
  foreach pass {0 1} {
    set inserted 0
    dict for {net iterms} [register_leaves] {
      set earliest 1e9
      foreach iterm $iterms {
        set earliest [expr {min($earliest, [late_arrival $iterm])}]
      }
      if {$earliest < $floor} {
        set count [expr {int(ceil(($floor - $earliest) / $stage_delay))}]
        insert_delay $iterms $count $buffer_cell
        incr inserted $count
      }
    }
    estimate_parasitics -placement
    utl::info FLW 961 "leaf padding pass $pass: $inserted delay buffers"
  }
}

# Each SRAM clock net is brought ahead of the registers that feed the SRAM,
# but not below the floor. The clock pins of ports A and B lie at opposite
# ends of a two-port macro, so each port gets its own chain. The first pass
# stops short of the target, since a chain that drives the macro pins is
# slower than one inside the tree, and two more close on it.
proc schedule_srams {lead floor buffer_cell} {
  set targets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set target [expr {max([mean_arrival [sram_launch_clock_iterms $inst]] - $lead, $floor)}]
    dict set targets $inst $target
  }
  foreach stage_delay {0.14 0.12 0.10} {
    dict for {inst target} $targets {
      set by_net [dict create]
      foreach iterm [sram_clock_iterms $inst] {
        set port [string index [[$iterm getMTerm] getName] 0]
        dict lappend by_net [list [$iterm getNet] $port] $iterm
      }
      dict for {net iterms} $by_net {
        set gap [expr {$target - [mean_arrival $iterms]}]
        set count [expr {int(round($gap / $stage_delay))}]
        if {$count > 0} {
          insert_delay $iterms $count $buffer_cell
        }
      }
    }
    estimate_parasitics -placement
  }
  dict for {inst target} $targets {
    utl::info FLW 962 [format "%s: clock at %.3f ns for a target of %.3f ns" \
      [$inst getName] [mean_arrival [sram_clock_iterms $inst]] $target]
  }
}

# Liberty's fanout limit of 8 binds the tree too, but the tree builder leaves
# a few small trees (the sample clock and the BIST clock) on one root buffer.
# Such a net's loads are halved along the longer side of their box until each
# part fits, and each part gets a buffer at its centre.
proc split_loads {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

proc split_wide_clock_nets {limit buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 1
  while {$split} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      foreach part [split_loads $loads $limit] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $part {
          set box [[$iterm getInst] getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $part]
        set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $part {iterm_pin $iterm}] \
          -location $location -buffer_name clock_split -net_name clock_split_net
        [[lindex $part 0] getNet] setSigType CLOCK
      }
      utl::info FLW 963 "clock net [$net getName]: [llength $loads] loads split into [llength [split_loads $loads $limit]]"
      set split 1
    }
  }
  estimate_parasitics -placement
}

# The tree builder makes every stage a buf_16. A leaf drives at most eight
# register clock pins within a few tens of microns, which a buf_4 does within
# the slew limit for a fraction of the buf_16's own switching power, and the
# leaves of the ungated tree switch every cycle in idle (run 15: 346 leaves,
# 7.5 mW). Leaves that drive an SRAM keep their size.
proc resize_leaf_buffers {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 964 "cell $cell not found"
  }
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_buffer $inst] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock] || ![$load isSequential] || [drives_clock [$iterm getInst]]} {
        set leaf 0
        break
      }
    }
    if {$leaf && [[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
      incr resized
    }
  }
  utl::info FLW 965 "$resized leaf buffers resized to $cell"
  estimate_parasitics -placement
}
