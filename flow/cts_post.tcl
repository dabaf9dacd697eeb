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
# to its mean. Early leaves are then padded to within 0.30 ns of the latest
# register, and each SRAM is clocked 0.25 ns ahead of its input registers,
# never more than 0.40 ns ahead of the latest register. Repair and routing
# moved the arrivals by about 0.1 ns more (runs 9 and 15), which leaves the
# skew under 0.6 ns. A buf_8 stage adds about 0.10 ns at the slow corner.
# Leaves are made buf_4 first: a buf_16 switches four times the energy, and
# the leaves of the ungated tree run every cycle in idle.
set stage_delay 0.10
split_wide_clock_nets 8 sg13g2_buf_16
resize_leaf_buffers sg13g2_buf_4
balance_subtrees $stage_delay sg13g2_buf_8

set latest [latest_register_arrival]
pad_leaves [expr {$latest - 0.30}] $stage_delay sg13g2_buf_8
schedule_srams 0.25 [expr {$latest - 0.40}] sg13g2_buf_8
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
