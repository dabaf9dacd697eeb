#!/bin/sh
# ============================================================================
# run_unit.sh : build and run the acquisition unit test
# ============================================================================
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/acq/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$sram" "$cells" > $out/sram.vlt
verilator --binary --timing -j 2 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  $out/sram.vlt \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  rtl/caorle_pkg.sv rtl/clock_gate.sv rtl/gold_code.sv rtl/multiplier_16x16.sv rtl/butterfly.sv rtl/bank_xbar.sv \
  rtl/twiddle_fold.sv rtl/acq_capture.sv rtl/peak_search.sv rtl/sram_2p_512x32.sv \
  rtl/sram_1p_512x64.sv rtl/sram_1p_256x32.sv rtl/fft_engine.sv \
  tests/unit/acquisition/acq_unit_tb.sv --top-module acq_unit_tb --Mdir $out/obj -o acq_unit > $out/build.log

status=0
for case in acq_case0 acq_case1 acq_case2; do
  $out/obj/acq_unit +case=$case +out=$out | tee $out/$case.log | grep -v '^-'
  grep -q 'UNIT PASS' $out/$case.log || status=1
  python3 tests/unit/acquisition/check_stages.py $case $out || status=1
done
exit $status
