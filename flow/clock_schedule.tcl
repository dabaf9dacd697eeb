# ============================================================================
# clock_schedule.tcl : leaf padding, gate drivers and SRAM clocks
# ============================================================================

# The tree builder makes one sub-tree below the hub for the ungated registers
# and one below every clock gate, and does not balance them against each
# other. Delay is added here ahead of sub-tree roots, at the leaves and at
# the SRAM clock pins.

# Parasitics that the padding steps read: placement estimates at the tree
# step, the global route's wires after it
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics -placement
}

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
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

# A clock gate is a size-1 cell. At the hub it would drive the whole wire to
# its sub-tree's root, which the tree builder places at the middle of the
# sinks (up to 0.8 ns at the slow corner), so each gate gets a buf_16 beside
# it and repeaters every stage length on the way to the root.
proc drive_gate_outputs {buffer_cell stage_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driven 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set output [$inst findITerm GCLK]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lappend loads $iterm
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $loads]} {
      continue
    }
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set load_x [expr {$sum_x / [llength $loads] / $dbu}]
    set load_y [expr {$sum_y / [llength $loads] / $dbu}]
    set length [expr {abs($load_x - $gate_x) + abs($load_y - $gate_y)}]
    set count [expr {int($length / $stage_length)}]

    # Repeaters first, from the far end, then the driver at the gate
    for {set stage $count} {$stage >= 0} {incr stage -1} {
      set fraction [expr {double($stage) / ($count + 1)}]
      set x [expr {$gate_x + ($load_x - $gate_x) * $fraction}]
      set y [expr {$gate_y + ($load_y - $gate_y) * $fraction}]
      set pins [lmap iterm $loads {iterm_pin $iterm}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_gate_drive -net_name clock_gate_drive_net
      [[lindex $loads 0] getNet] setSigType CLOCK
      set driver [[[lindex $loads 0] getNet] getFirstOutput]
      set loads [list [[$driver getInst] findITerm A]]
      if {$stage > 0} {
        incr repeaters
      }
    }
    [$output getNet] setSigType CLOCK
    incr driven
  }
  utl::info FLW 967 "$driven gate outputs driven by $buffer_cell, $repeaters repeaters"
  estimate_parasitics -placement
}

# Each SRAM port is clocked with the registers that feed it, and earlier only
# by what its read paths need to keep the margin. Moving a port's clock later
# by t takes t from the slack of the paths that it launches.
proc schedule_srams_by_need {margin floor buffer_cell} {
  set targets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set launch [mean_arrival [sram_launch_clock_iterms $inst]]
    set by_port [dict create]
    foreach iterm [sram_clock_iterms $inst] {
      dict lappend by_port [string index [[$iterm getMTerm] getName] 0] $iterm
    }
    dict for {port iterms} $by_port {
      set now [mean_arrival $iterms]
      set paths [find_timing_paths -from [lmap iterm $iterms {iterm_pin $iterm}] -path_delay max \
        -sort_by_slack -group_path_count 1]
      set slack 1e9
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
      set target [expr {min($launch, $now + $slack - $margin)}]
      set target [expr {max($target, $floor)}]
      dict set targets [list $inst $port] [list $iterms $target $slack]
    }
  }
  foreach stage_delay {0.14 0.12 0.10} {
    dict for {key value} $targets {
      lassign $value iterms target
      set by_net [dict create]
      foreach iterm $iterms {
        dict lappend by_net [$iterm getNet] $iterm
      }
      dict for {net net_iterms} $by_net {
        set count [expr {int(round(($target - [mean_arrival $net_iterms]) / $stage_delay))}]
        if {$count > 0} {
          insert_delay $net_iterms $count $buffer_cell
        }
      }
    }
    estimate_parasitics -placement
  }
  dict for {key value} $targets {
    lassign $value iterms target slack
    lassign $key inst port
    utl::info FLW 968 [format "%s port %s: clock at %.3f ns for a target of %.3f ns (read slack %.3f ns before)" \
      [$inst getName] $port [mean_arrival $iterms] $target $slack]
  }
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Padding targets from timed partners
# ----------------------------------------------------------------------------
# The skew target counts only sink pairs with a timing path between them,
# found as make skew finds them, from the data, scan and reset inputs of a
# sink back to their startpoints through enabled arcs. An SRAM is one node
# here, where make skew pairs each port's clock pin apart. The pairs are found
# once, as pairs of instance names (a register of the capturing leaf or an
# SRAM, and the launching register or SRAM), since padding changes no path.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc instance_of_pin {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc timed_pairs {} {
  set pairs {}
  set captures {}
  dict for {net iterms} [register_leaves] {
    set pins {}
    foreach iterm $iterms {
      foreach other [[$iterm getInst] getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend pins [iterm_pin $other]
        }
      }
    }
    lappend captures [list [plain_name [[[lindex $iterms 0] getInst] getName]] $pins]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match "*CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [iterm_pin $iterm]
      }
    }
    lappend captures [list [plain_name [$inst getName]] $pins]
  }
  foreach capture $captures {
    lassign $capture name pins
    if {![llength $pins]} {
      continue
    }
    set starts {}
    foreach start [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {[string match "*/*CLK" $start_name]} {
        lappend starts [plain_name [instance_of_pin $start_name]]
      }
    }
    foreach start [lsort -unique $starts] {
      lappend pairs [list $name $start]
    }
  }
  utl::info FLW 974 "[llength $pairs] timed pairs of a leaf or SRAM and a launching sink"
  return $pairs
}

# Each leaf is a node, and each SRAM another, held at its schedule's floor.
# Each leaf's earliest register is padded to within the margin of the latest
# register of any partner, and the targets are raised until they hold for
# every pair, since padding a leaf also raises its own latest register. A
# leaf with no timed partner outside itself gets no target. Returns
# instance name -> target arrival of the earliest register of its leaf.
proc partner_floors {pairs margin sram_floor {tolerance 0.05}} {
  set node_of [dict create]
  set latest  [dict create]
  set spread  [dict create]
  set fixed   [dict create]
  set names   [dict create]
  set index 0
  dict for {net iterms} [register_leaves] {
    set node leaf$index
    incr index
    set low 1e9
    set high -1e9
    foreach iterm $iterms {
      set name [plain_name [[$iterm getInst] getName]]
      dict set node_of $name $node
      dict lappend names $node $name
      set arrival [late_arrival $iterm]
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set latest $node $high
    dict set spread $node [expr {$high - $low}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set node sram:[plain_name [$inst getName]]
    dict set node_of [plain_name [$inst getName]] $node
    set high $sram_floor
    foreach iterm [sram_clock_iterms $inst] {
      set high [expr {max($high, [late_arrival $iterm])}]
    }
    dict set latest $node $high
    dict set fixed $node 1
  }

  set partners [dict create]
  foreach pair $pairs {
    lassign $pair capture launch
    if {![dict exists $node_of $capture] || ![dict exists $node_of $launch]} {
      continue
    }
    set a [dict get $node_of $capture]
    set b [dict get $node_of $launch]
    if {$a ne $b} {
      dict lappend partners $a $b
      dict lappend partners $b $a
    }
  }
  dict for {node others} $partners {
    dict set partners $node [lsort -unique $others]
  }

  # Targets, raised until every pair holds
  set final $latest
  for {set round 0} {$round < 100} {incr round} {
    set changed 0
    dict for {node others} $partners {
      if {[dict exists $fixed $node]} {
        continue
      }
      set floor -1e9
      foreach other $others {
        set floor [expr {max($floor, [dict get $final $other] - $margin)}]
      }
      set reach [expr {max([dict get $latest $node], $floor + [dict get $spread $node])}]
      if {$reach > [dict get $final $node] + 0.001} {
        dict set final $node $reach
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  if {$changed} {
    utl::error FLW 971 "leaf padding targets did not settle in 100 rounds"
  }

  set floors [dict create]
  set targeted 0
  set short 0
  dict for {node others} $partners {
    if {[dict exists $fixed $node]} {
      continue
    }
    set floor -1e9
    foreach other $others {
      set floor [expr {max($floor, [dict get $final $other] - $margin)}]
    }
    foreach name [dict get $names $node] {
      dict set floors $name $floor
    }
    incr targeted
    if {$floor - ([dict get $latest $node] - [dict get $spread $node]) > $tolerance} {
      incr short
    }
  }
  set ::padding_short [list $short $tolerance]
  utl::info FLW 972 [format "padding targets: %d leaves, %d with timed partners, %d more than %.2f ns short, settled in %d rounds" \
    $index $targeted $short $tolerance [expr {$round + 1}]]
  return $floors
}

# The gap of a leaf to its target: how far its earliest register is short
proc leaf_gap {iterms floors} {
  set gap -1e9
  foreach iterm $iterms {
    set name [plain_name [[$iterm getInst] getName]]
    if {[dict exists $floors $name]} {
      set gap [expr {max($gap, [dict get $floors $name] - [late_arrival $iterm])}]
    }
  }
  return $gap
}

# A chain of delay cells for a gap: the delay cells first, and the last cell
# of the list for the rest. The last cell is not forced where the aim allows
# none.
proc pad_chain {loads gap stages at_least_one} {
  set counts [dict create]
  set last [lindex $stages end-1]
  set last_delay [lindex $stages end]
  set delay_gap [expr {$gap - $last_delay}]
  foreach {cell delay} $stages {
    if {$cell eq $last} {
      set count [expr {int(round($gap / $delay))}]
      if {$at_least_one} {
        set count [expr {max(1, $count)}]
      }
    } else {
      set count [expr {int($delay_gap / $delay)}]
    }
    if {$count <= 0} {
      continue
    }
    insert_delay $loads $count $cell
    set gap [expr {$gap - $count * $delay}]
    set delay_gap [expr {$delay_gap - $count * $delay}]
    dict incr counts $cell $count
  }
  return $counts
}

# The input pin at the top of a sink's sub-tree: the ungated root buffer's,
# or that of the first buffer below a clock gate.
proc subtree_root_pin {iterm} {
  set top_pin ""
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "clock_free_root*" [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {![is_tree_buffer $inst]} {
      if {[[$inst getMaster] isSequential]} {
        return $top_pin
      }
      return ""
    }
    set top_pin [$inst findITerm A]
    set net [$top_pin getNet]
  }
}

# The input pins that a sub-tree's chain goes ahead of: the loads of the
# ungated root, or those of the last gate driver or repeater below a gate.
# These are the tree builder's root buffers, at the sub-tree's middle.
proc subtree_root_loads {top} {
  set inst [$top getInst]
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match "clock_gate_drive*" [[[lindex $loads 0] getInst] getName]]} {
      set inst [[lindex $loads 0] getInst]
      continue
    }
    return $loads
  }
}

# Sub-tree padding. What every leaf of a sub-tree needs goes once ahead of
# its root buffers, where one chain serves all its leaves, in place of one
# chain at each leaf. Run 43 had the chains at the hub, on the gate drivers'
# and the ungated root's inputs, and the router could not reach the last
# trunk stage's input among them (clock_trunk_net_3 open), so they stand at
# the sub-tree's own root, past the gate driver and its repeaters. It aims 0.10 ns short of the leaf that
# needs least, and the leaves close the rest. The ungated root's chain also
# moves the SRAM clocks and test multiplexer inputs below it, which are
# scheduled afterwards.
proc pad_subtree_roots {floors stages} {
  set need [dict create]
  dict for {net iterms} [register_leaves] {
    set top [subtree_root_pin [lindex $iterms 0]]
    if {$top eq ""} {
      continue
    }
    set gap [leaf_gap $iterms $floors]
    if {![dict exists $need $top] || $gap < [dict get $need $top]} {
      dict set need $top $gap
    }
  }
  set counts [dict create]
  set padded 0
  dict for {top gap} $need {
    set gap [expr {$gap - 0.10}]
    if {$gap < 0.20} {
      continue
    }
    dict for {cell count} [pad_chain [subtree_root_loads $top] $gap $stages 0] {
      dict incr counts $cell $count
    }
    incr padded
  }
  estimate_parasitics -placement
  utl::info FLW 973 "sub-tree padding: $padded of [dict size $need] sub-trees, $counts"
}

# Leaf padding in delay cells, ahead of the leaf buffer, in delay cells of
# about 0.6 and 0.23 ns and buf_2 stages for the rest. The leaf
# buffer still drives the registers, so their clock slew is unchanged. Each
# leaf's target comes from its timed partners (partner_floors).
proc pad_leaf_inputs {floors stages {passes {0 1}} {threshold 0.05}} {
  foreach pass $passes {
    set counts [dict create]
    dict for {net iterms} [register_leaves] {
      # The first pass aims 0.10 ns short, since a delay cell's slow edge
      # also slows the stage after it, and the second closes on the target
      # in small buffer stages.
      set gap [expr {[leaf_gap $iterms $floors] - ($pass == 0 ? 0.10 : 0.0)}]
      if {$gap <= $threshold} {
        continue
      }
      # A driver that also feeds other tree cells would delay them too, so
      # such registers get a leaf buffer of their own first.
      set net [[lindex $iterms 0] getNet]
      set driver [$net getFirstOutput]
      set load [[$driver getInst] findITerm A]
      if {![is_tree_buffer [$driver getInst]] || $load eq "NULL" \
          || [llength [$net getITerms]] != [llength $iterms] + 1} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $iterms {iterm_pin $iterm}] \
          -location [lrange [location_of [lindex $iterms 0]] 0 1] -buffer_name clock_leaf -net_name clock_leaf_net
        set net [[lindex $iterms 0] getNet]
        $net setSigType CLOCK
        set load [[[$net getFirstOutput] getInst] findITerm A]
      }
      # The last stage, next to the leaf buffer, is always a buffer, so no
      # delay cell drives the leaf buffer's input with its slow edge.
      set stage_list [expr {$pass == 1 ? [lrange $stages end-1 end] : $stages}]
      dict for {cell count} [pad_chain [list $load] $gap $stage_list 1] {
        dict incr counts $cell $count
      }
    }
    estimate_parasitics $::clock_parasitics
    utl::info FLW 969 "leaf padding pass $pass: $counts"
  }
}

# Register and SRAM clock pins below a clock net, through its tree cells
proc downstream_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_tree_buffer $inst]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    set queue $next
  }
  return $sinks
}
