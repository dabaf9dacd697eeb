# ============================================================================
# global_place_post.tcl : scan chains and constraint checks
# ============================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir sram_pins.tcl]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# Two clocks at one register are expected behind the test clock muxes, so
# only unclocked registers, unconstrained endpoints and loops stop the flow.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 951 "the flow constraints leave registers or endpoints untimed"
}

# ----------------------------------------------------------------------------
# Timing at global placement
# ----------------------------------------------------------------------------
set report_dir $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $report_dir/3_3_wns.rpt
report_tns -digits 3 >> $report_dir/3_3_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/3_3_endpoints.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $report_dir/3_3_worst_path.rpt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# After the stitch, so the spare flops stay off the scan chains
source [file join $flow_dir spares.tcl]
