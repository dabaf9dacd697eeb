# ============================================================================
# detail_place_post.tcl : timing reports at placement
# ============================================================================

# The stage reads the platform's wire RC itself, after its own hooks
set report_dir $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/3_5_timing.rpt
report_tns -digits 3 >> $report_dir/3_5_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/3_5_timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3 \
  > $report_dir/3_5_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $report_dir/3_5_worst_paths.rpt
