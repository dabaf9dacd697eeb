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
# The acquisition sub-tree is the deepest, so every other sub-tree is delayed
# to its mean. Early leaves are then padded to within 0.20 ns of the latest
# register, and each SRAM is clocked 0.25 ns ahead of its input registers,
# never more than 0.40 ns ahead of the latest register. The 5% derates on
# about 3.4 ns of uncommon insertion add 0.34 ns, and repair and routing
# moved the arrivals by about 0.1 ns more (run 19: 0.394 ns without derates
# at a 0.30 ns floor), so the floor leaves the skew under 0.6 ns. A buf_8
# stage adds about 0.10 ns at the slow corner.
# Leaves are made buf_4 first: a buf_16 switches four times the energy, and
# the leaves of the ungated tree run every cycle in idle.
set stage_delay 0.10
split_wide_clock_nets 8 sg13g2_buf_16
resize_leaf_buffers sg13g2_buf_4
balance_subtrees $stage_delay sg13g2_buf_8

set latest [latest_register_arrival]
pad_leaves [expr {$latest - 0.20}] $stage_delay sg13g2_buf_8
schedule_srams 0.25 [expr {$latest - 0.40}] sg13g2_buf_8

# In shift mode the test multiplexers hand clk_core to the sample and SPI
# trees, which are much shallower than the core tree, and run 18 put their
# port registers 1.6 ns before the mean of the port registers (1.2 ns
# allowed). Delay is added on the multiplexers' test input only, so the
# functional clocks keep their timing. It goes in ahead of routing, since
# run 19 added it in the ECO stage, where the routed chains came out 0.06 ns
# slower than estimated and left shift-mode hold short at the fast corner.
set test_delay_stages 20
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*_clock_mux.u_cell" [$inst getName]]} continue
  insert_delay [list [$inst findITerm A1]] $test_delay_stages sg13g2_buf_8
  utl::info FLW 966 "$test_delay_stages delay stages ahead of [$inst getName]/A1"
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
set tree_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" {clkbuf_* clock_delay* clock_split*}]
set_placement_padding -instances $tree_buffers -left 2 -right 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_tree_state $report_dir/4_3_after_repair.rpt
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set hold_cells [llength [get_cells -quiet hold*]]
set stream [open $report_dir/4_3_after_repair.rpt a]
puts $stream "cells added by repair $added"
puts $stream "hold cells            $hold_cells"
close $stream
