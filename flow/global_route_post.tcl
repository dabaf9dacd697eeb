# ============================================================================
# global_route_post.tcl : timing and clock reports at global route
# ============================================================================

source [file join [file dirname [info script]] tree_reports.tcl]
source [file join [file dirname [info script]] clock_schedule.tcl]
estimate_parasitics -global_routing

# Leaf padding on the global route's wires
# The tree step pads each leaf against its timed partners on placement
# estimates, and the sub-trees' long nets on Metal4 and Metal5 come out up to
# 0.2 ns apart from them once routed (run 34: 0.58 ns between partners that
# were 0.36 ns apart at the tree step). The targets are read again from the
# global route, and leaves more than 0.08 ns short are closed in buf_2
# stages. Hold is repaired on the routed database (eco_route.tcl).
set ::clock_parasitics -global_routing
set margin  $::env(CLOCK_PADDING_MARGIN)
set latest  [latest_register_arrival]
set pairs   [timed_pairs]
set stages  {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.11}
set old_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set old_nets [$net getName] 1
}
global_route -start_incremental
for {set round 0} {$round < 3} {incr round} {
  set floors [partner_floors $pairs $margin [expr {$latest - 0.40}] 0.08]
  pad_leaf_inputs $floors $stages {1} 0.08
}
# New nets take the tree builder's rule from the net that they split, and
# the incremental router then stopped on one of them (GRT-0183, heap
# underflow, run 39). They keep the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $old_nets [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_padding.rpt
estimate_parasitics -global_routing

# Repair again, since the new stages came after the step's own repair
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_padding_repair.rpt
estimate_parasitics -global_routing
partner_floors $pairs $margin [expr {$latest - 0.40}] 0.08
report_tree_state $::env(REPORTS_DIR)/5_1_global_route.rpt
set stream [open $::env(REPORTS_DIR)/5_1_global_route.rpt a]
puts $stream "leaves short of their padding target by more than [lindex $::padding_short 1] ns: [lindex $::padding_short 0]"
close $stream
