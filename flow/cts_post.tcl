# ============================================================================
# cts_post.tcl : constraints, repair and reports after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The flow's SDC is unset at this stage, so it is read again from its own
# variable. Redefining the clocks makes them ideal, so they are propagated
# again before any timing is read.
set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set flow_dir   [file dirname [info script]]
set report_dir $::env(REPORTS_DIR)
source [file join $flow_dir tree_reports.tcl]
source [file join $flow_dir clock_schedule.tcl]
report_tree_state $report_dir/4_1_stock_tree.rpt

# ----------------------------------------------------------------------------
# Clock schedule
# ----------------------------------------------------------------------------
# Every sub-tree starts at the hub (clock_trunk.tcl). Leaves are made buf_4
# first: a buf_16 switches four times the energy, and the leaves of the
# ungated tree run every cycle in idle. Each gate then gets a buf_16 driver
# and repeaters to its sub-tree's root.
#
# Padding targets come from timed partners: each leaf's earliest register
# is brought to within CLOCK_PADDING_MARGIN (0.15 ns, derived in the
# specification's clock tree section) of the latest register of any sink
# that it exchanges a timing path with (partner_floors). What all leaves of
# a sub-tree need goes once ahead of its root buffers, away from the hub, in
# delay cells, and the leaves close the rest. buf_2 stages make the fine steps. On the
# ungated tree at the typical corner, each ns of delay costs about 93 uW in
# buf_8 stages, 28 uW in buf_2 stages and 10 uW in 0.6 ns delay cells (run
# 31 and run 34 power tables).
#
# Each SRAM port is clocked with its input registers unless a read path
# needs it earlier (0.30 ns margin at this estimate, never more than 0.40 ns
# ahead of the latest register). A buf_8 stage adds about 0.10 ns at the
# slow corner.
set stage_delay 0.10
set ::padding_margin $::env(CLOCK_PADDING_MARGIN)
split_wide_clock_nets 8 sg13g2_buf_16
resize_leaf_buffers sg13g2_buf_4
drive_gate_outputs sg13g2_buf_16 400.0
report_tree_state $report_dir/4_1_driven_tree.rpt

set latest [latest_register_arrival]
set padding_stages {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.11}
set pairs  [timed_pairs]
set floors [partner_floors $pairs $::padding_margin [expr {$latest - 0.40}]]
pad_subtree_roots $floors $padding_stages
pad_leaf_inputs $floors $padding_stages
# A stage can land later than its estimate, which raises what the leaf's
# partners need. The targets are read again from the padded tree and the
# leaves still short are closed in buf_2 stages. Only a leaf more than
# 0.08 ns short is padded again: a buf_2 stage of 0.11 ns overshoots by at
# most 0.055 ns, so one stage's overshoot alone starts no further round.
for {set round 0} {$round < 4} {incr round} {
  set floors [partner_floors $pairs $::padding_margin [expr {$latest - 0.40}] 0.08]
  pad_leaf_inputs $floors $padding_stages {1} 0.08
}
partner_floors $pairs $::padding_margin [expr {$latest - 0.40}] 0.08
schedule_srams_by_need 0.30 [expr {$latest - 0.40}] sg13g2_buf_8

# In shift mode the test multiplexers hand clk_core to the sample and SPI
# trees, which are much shallower than the core tree, and run 18 put their
# port registers 1.6 ns before the mean of the port registers (1.2 ns
# allowed). Delay is added on the multiplexers' test input only, so the
# functional clocks keep their timing. It goes in ahead of routing, since
# run 19 added it in the ECO stage, where the routed chains came out 0.06 ns
# slower than estimated and left shift-mode hold short at the fast corner.
# The chain puts the sample and SPI registers 0.9 ns after the mean core
# register in shift mode, where run 25 met shift hold and port skew. The
# flow's constraints pass both clocks through the multiplexer, and clk_core
# on A1 is the later one, so the registers' late arrival is the shift one.
set core_mean [mean_arrival [concat {*}[dict values [register_leaves]]]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*_clock_mux.u_cell" [$inst getName]]} continue
  if {[late_arrival [$inst findITerm A1]] <= [late_arrival [$inst findITerm A0]]} {
    utl::error FLW 970 "[$inst getName]: the test clock on A1 is not the later input"
  }
  set shift_arrival [mean_arrival [downstream_sinks [[$inst findITerm X] getNet]]]
  set test_delay_stages [expr {max(0, int(round(($core_mean + 0.90 - $shift_arrival) / $stage_delay)))}]
  insert_delay [list [$inst findITerm A1]] $test_delay_stages sg13g2_buf_8
  utl::info FLW 966 [format "%d delay stages ahead of %s/A1 (shift arrival %.3f ns, core mean %.3f ns)" \
    $test_delay_stages [$inst getName] $shift_arrival $core_mean]
}
estimate_parasitics -placement
report_tree_state $report_dir/4_2_scheduled_tree.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper

# Clock buffers draw the highest current densities in the core, and the tree
# builder packs them where the acquisition tree branches (run 15's IR hot
# spot). Two sites of space on each side spread them out.
set tree_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" \
  {clkbuf_* clock_delay* clock_split* clock_gate_drive* clock_leaf*}]
set_placement_padding -instances $tree_buffers -left 2 -right 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair and legalisation move the tree's cells, and leaves came
# out up to 0.16 ns short of their targets afterwards (run 34: 149 leaves more than
# 0.08 ns). The targets are read again and those leaves closed.
for {set round 0} {$round < 3} {incr round} {
  set floors [partner_floors $pairs $::padding_margin [expr {$latest - 0.40}] 0.08]
  pad_leaf_inputs $floors $padding_stages {1} 0.08
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
partner_floors $pairs $::padding_margin [expr {$latest - 0.40}] 0.08

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_tree_state $report_dir/4_3_after_repair.rpt
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set hold_cells [llength [get_cells -quiet hold*]]
set stream [open $report_dir/4_3_after_repair.rpt a]
puts $stream "cells added by repair $added"
puts $stream "hold cells            $hold_cells"
puts $stream "leaves short of their padding target by more than [lindex $::padding_short 1] ns: [lindex $::padding_short 0]"
close $stream
