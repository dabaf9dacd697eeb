# ============================================================================
# placement_timing.tcl : one mode's setup at the slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram     $kit/sg13g2_sram/lib

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/*_slow_1p08V_125C.lib] { read_liberty $lib }
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_OUT)
report_worst_slack -max -digits 3 > $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 >> $out
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 3 >> $out
