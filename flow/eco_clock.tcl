# ============================================================================
# eco_clock.tcl : clock leaf drivers sized to the slew limit
# ============================================================================

# The tree step makes every register leaf a buf_4, and the routed leaf nets
# come out longer than the tree step's estimate in a few places.
# Run 22 read up to 276 ps of clock-pin slew at the typical corner (150 ps
# allowed) on 34 pins. On the ECO's routed result, in up to five rounds, each
# driver of a clock pin over the limit is made one size larger, and a buf_16
# that is over, or a driver far from its slow pins, gets a second buf_16
# between itself and those pins. Hold is patched after this stage, since the
# sizes move the arrivals slightly.
set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set report_dir  $::env(REPORTS_DIR)
set work_dir    $::env(OBJECTS_DIR)/eco_clock
set input_odb   $results_dir/5_4_eco.odb
set clock_odb   $results_dir/5_5_clock.odb
set report_file $report_dir/5_5_clock.rpt
set limit       0.14
file mkdir $work_dir
file delete -force $clock_odb $report_file

proc note {text} {
  puts "eco_clock: $text"
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}

# Sign-off's extraction and the clock pins over the limit, in sessions of
# their own
proc slow_clock_pins {odb tag} {
  set dir $::work_dir/$tag
  file mkdir $dir
  set ::env(ECO_EXTRACT_ODB)    $odb
  set ::env(ECO_EXTRACT_DIR)    $dir
  set ::env(ECO_CLOCK_ODB)      $odb
  set ::env(ECO_CLOCK_SPEF_DIR) $dir
  set ::env(ECO_CLOCK_PINS)     $dir/pins.txt
  set ::env(ECO_CLOCK_SLEW)     $::limit
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >& $dir/extract.log
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_clock_pins.tcl >& $dir/pins.log
  set pins {}
  set stream [open $dir/pins.txt]
  while {[gets $stream line] >= 0} {
    lappend pins $line
  }
  close $stream
  return $pins
}

# The worst slew among the pins over the limit, or "none" when no pin is over
# it (the list holds only those pins, so an empty list has no worst slew).
proc worst_slew {pins} {
  if {[llength $pins] == 0} {
    return none
  }
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [lindex $pin 2])}]
  }
  return [format %.4f $worst]
}

set before [slow_clock_pins $input_odb before]
note "clock slew patch on $input_odb, limit $limit ns at the typical corner, parasitics: sign-off's extraction"
note [format "%-36s %10s" "clock pins over the limit, before" [llength $before]]
note [format "%-36s %10s" "worst slew of those pins, before" [worst_slew $before]]
if {[llength $before] == 0} {
  file copy -force $input_odb $clock_odb
  exit
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $input_odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]

remove_fillers

# Spacing of the clock rules lifted for routing
# The router draws a clock net's pin-access vias at the default rule but
# reads them back under the net's double spacing, flags markers that
# sign-off DRC does not see, and rips clock nets up to clear them (454
# markers at the first pass in run 53, 143 with the spacing lifted). The
# rules' spacing is set to the layers' own while routing, as in eco_metal.tcl.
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

# ----------------------------------------------------------------------------
# Rounds: drivers one size up, or a buf_16 between driver and pins
# ----------------------------------------------------------------------------
# A buf_4 or buf_8 driver over the limit is made one size larger. A buf_16, or
# any other driver, that is over gets a buf_16 halfway between itself and the
# centre of its slow pins, since its net is then too long for any one driver
# (run 23: a buf_16 placed at a channel gate left the leaf itself at 0.153 ns).
# A driver more than 150 um from the centre of its slow pins gets that buf_16
# in the first round, three quarters of the way to the pins. In run 49 the
# tree step left sequencer leaves 450 um from their registers, and sizing
# took two rounds before the buf_16 went in, with three pins still over
# after the third. Each round is routed, written and read again on sign-off's
# extraction, and the stage stops after five rounds or when no pin is over
# the limit.
set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set micron [$block getDbUnitsPerMicron]
set resized 0
set index 0
set touched [dict create]
set drc_report $report_dir/5_5_clock_drc.rpt
set pins_now $before
set rounds_run 0

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

for {set round 1} {$round <= 5 && [llength $pins_now] > 0} {incr round} {
  set rounds_run $round
  # No parasitic estimate while the incremental route is open: with one made,
  # insert_buffer stops on EST-0104 (run 53). The round's timing is read in
  # a session of its own anyway.
  global_route -start_incremental
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [inst_state $inst]
  }

  set slow_loads [dict create]
  foreach entry $pins_now {
    lassign $entry pin driver slew
    dict lappend slow_loads $driver $pin
  }
  dict for {driver pins} $slow_loads {
    set driver_pin [sta::sta_to_db_pin [get_pins $driver]]
    set inst [$driver_pin getInst]
    set master [[$inst getMaster] getName]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pins_x [expr {$sum_x / [llength $pins]}]
    set pins_y [expr {$sum_y / [llength $pins]}]
    lassign [$driver_pin getAvgXY] found driver_x driver_y
    set distance [expr {(abs($pins_x - $driver_x) + abs($pins_y - $driver_y)) / $micron}]
    set far [expr {$distance > 150.0}]

    if {[dict exists $next_size $master] && !$far} {
      # Through the resizer, so the timer and its parasitics follow the swap
      if {![replace_cell [[get_pins $driver] instance] [dict get $next_size $master]]} {
        error "replace_cell refused $driver"
      }
      incr resized
      puts "eco_clock: round $round, $driver $master to [dict get $next_size $master]"
      continue
    }
    set share [expr {$far ? 0.75 : 0.5}]
    set x [expr {($driver_x + $share * ($pins_x - $driver_x)) / $micron}]
    set y [expr {($driver_y + $share * ($pins_y - $driver_y)) / $micron}]
    incr index
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clock_slew_$index -net_name clock_slew_net_$index
    # insert_buffer appends a number to the net name, so the new net is found
    # from a load pin
    set new_net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    if {$new_net eq "NULL"} { error "no net on [lindex $pins 0] after insert_buffer" }
    $new_net setSigType CLOCK
    puts [format "eco_clock: round %d, buf_16 at (%.1f, %.1f) ahead of %d pins of %s (%s, %.0f um from the pins)" \
      $round $x $y [llength $pins] $driver $master $distance]
  }

  # Legalisation of the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Routing of the nets whose pins changed or moved
  set round_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [inst_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set round_nets [$net getName] $net }
    }
  }
  # The trunk is routed afresh with each round. Left in place, the router
  # rips pieces of it up around its own markers and, in run 53, left
  # clock_trunk_net_2 open at every try (DRT-0206), with or without resizes.
  foreach net [$block getNets] {
    if {[string match clock_trunk_net_* [$net getName]]} { dict set round_nets [$net getName] $net }
  }
  foreach net [dict values $round_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched [$net getName] 1
  }
  global_route -end_incremental

  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }

  # The round's result, read again on sign-off's extraction
  set round_odb $work_dir/round_$round.odb
  write_db $round_odb
  set pins_now [slow_clock_pins $round_odb round_$round]
  note [format "%-36s %10s" "clock pins over the limit, round $round" [llength $pins_now]]
}
set antenna_nets [check_antennas -report_file $report_dir/5_5_clock_antennas.log]

if {![file exists $drc_report]} { error "the router wrote no report ($drc_report)" }
set stream [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Fillers, database and the figures after
# ----------------------------------------------------------------------------
foreach {layer_rule spacing} $lifted_spacing {
  $layer_rule setSpacing $spacing
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $clock_odb.partial
file rename -force $clock_odb.partial $clock_odb

set after [slow_clock_pins $clock_odb after]
note [format "%-36s %10s" "drivers resized" $resized]
note [format "%-36s %10s" "buf_16 added" $index]
note [format "%-36s %10s" "rounds" $rounds_run]
note [format "%-36s %10s" "nets touched" [dict size $touched]]
note [format "%-36s %10s" "clock pins over the limit, after" [llength $after]]
note [format "%-36s %10s" "worst slew of those pins, after" [worst_slew $after]]
note [format "%-36s %10s" "antenna nets" $antenna_nets]
note [format "%-36s %10s" "router violations" $drc_count]

if {$drc_count > 0} {
  error "detailed routing left $drc_count violations"
}
