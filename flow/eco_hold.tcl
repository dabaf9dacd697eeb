# ============================================================================
# eco_hold.tcl : delay cells at endpoints left short of hold
# ============================================================================

# The ECO stage repairs hold against a margin on estimated wires, and routing
# its own buffers can take the margin back (run 21: 0.03 ns repaired, -0.001 ns
# routed at an SRAM data pin at the fast corner). On the ECO's routed result,
# every endpoint still below the margin on sign-off's extraction gets a delay
# cell at its pin, and only the new nets are routed. It runs last, on the
# clock slew patch's result.
set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set report_dir  $::env(REPORTS_DIR)
set work_dir    $::env(OBJECTS_DIR)/eco_hold
set input_odb   $results_dir/5_5_clock.odb
set hold_odb    $results_dir/5_6_hold.odb
set report_file $report_dir/5_6_hold.rpt
file mkdir $work_dir
file delete -force $hold_odb $report_file

proc note {text} {
  puts "eco_hold: $text"
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}

# Sign-off's extraction and the endpoints below the margin, in sessions of
# their own
proc short_endpoints {odb tag} {
  set dir $::work_dir/$tag
  file mkdir $dir
  set ::env(ECO_EXTRACT_ODB)   $odb
  set ::env(ECO_EXTRACT_DIR)   $dir
  set ::env(ECO_HOLD_ODB)      $odb
  set ::env(ECO_HOLD_SPEF_DIR) $dir
  set ::env(ECO_HOLD_PINS)     $dir/pins.txt
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >& $dir/extract.log
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_hold_pins.tcl >& $dir/pins.log
  set endpoints {}
  set stream [open $dir/pins.txt]
  while {[gets $stream line] >= 0} {
    lappend endpoints $line
  }
  close $stream
  return $endpoints
}

proc worst_hold {endpoints} {
  set worst ""
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 1]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

set margin $::env(HOLD_SLACK_MARGIN)
set before [short_endpoints $input_odb before]
note "hold patch on $input_odb, margin $margin ns, parasitics: sign-off's extraction"
note [format "%-36s %10s" "endpoints below the margin, before" [llength $before]]
note [format "%-36s %10s" "worst hold slack, before" [worst_hold $before]]
if {[llength $before] == 0} {
  file copy -force $input_odb $hold_odb
  exit
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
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

# insert_buffer stops on stale parasitics (EST-0104) unless they are estimated
# after the fillers, whose supply pins are connected, have been removed.
global_route -start_incremental
remove_fillers
estimate_parasitics -placement

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# A dlygate4sd1_1 adds about 0.18 ns at the slow corner and a buf_1 about
# 0.06 ns, so each endpoint takes the larger one that its setup slack allows.
set micron [$block getDbUnitsPerMicron]
set index 0
set skipped {}
foreach endpoint $before {
  lassign $endpoint pin hold setup
  if {[get_pins -quiet $pin] eq ""} {
    lappend skipped $pin
    continue
  }
  if {$setup > 0.5} {
    set cell sg13g2_dlygate4sd1_1
  } elseif {$setup > 0.2} {
    set cell sg13g2_buf_1
  } else {
    lappend skipped $pin
    continue
  }
  incr index
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name hold_patch_$index -net_name hold_patch_net_$index
  puts "eco_hold: $cell ahead of $pin (hold $hold, setup $setup ns)"
}

# ----------------------------------------------------------------------------
# Legalisation of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# The trunk is routed afresh, as in the clock slew patch (eco_clock.tcl).
foreach net [$block getNets] {
  if {[string match clock_trunk_net_* [$net getName]]} { dict set touched [$net getName] $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Spacing of the clock rules lifted for routing
# The router draws a clock net's pin-access vias at the default rule but
# reads them back under the net's double spacing, flags markers that
# sign-off DRC does not see, and rips clock nets up to clear them. The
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

set drc_report $report_dir/5_6_hold_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $report_dir/5_6_hold_antennas.log]
foreach {layer_rule spacing} $lifted_spacing {
  $layer_rule setSpacing $spacing
}

if {![file exists $drc_report]} { error "the router wrote no report ($drc_report)" }
set stream [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Fillers, database and the figures after
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $hold_odb.partial
file rename -force $hold_odb.partial $hold_odb

set after [short_endpoints $hold_odb after]
note [format "%-36s %10s" "delay cells inserted" $index]
note [format "%-36s %10s" "endpoints skipped" [llength $skipped]]
note [format "%-36s %10s" "nets touched" [dict size $touched]]
note [format "%-36s %10s" "endpoints below the margin, after" [llength $after]]
note [format "%-36s %10s" "worst hold slack, after" [worst_hold $after]]
note [format "%-36s %10s" "antenna nets" $antenna_nets]
note [format "%-36s %10s" "router violations" $drc_count]
foreach pin $skipped {
  note "skipped (a port, or setup slack under 0.2 ns): $pin"
}

if {$drc_count > 0} {
  error "detailed routing left $drc_count violations"
}
