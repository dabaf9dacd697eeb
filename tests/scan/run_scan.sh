#!/bin/sh
# ============================================================================
# run_scan.sh : scan shift simulation through every chain of a database
# ============================================================================
# Usage: tests/scan/run_scan.sh ODB
cd "$(dirname "$0")/../.."
odb=${1:?database}
out=build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $out

SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v SCAN_CHAINS=$out/chains.txt SCAN_SPARES=$out/spare_flops.txt \
  openroad -no_init -no_splash -exit tests/scan/chains.tcl > $out/chains.log 2>&1 \
  || { tail -5 $out/chains.log; exit 1; }
grep '^scan: ' $out/chains.log
[ -s $out/spare_flops.txt ] && sed 's/^/scan: spare flop /' $out/spare_flops.txt
set -- $(awk '{printf "+length%s=%s ", $1, $2}' $out/chains.txt)

# A run-time copy of the kit's cell models with 100 ps on each flop's output:
# with zero delays Icarus lets a flop behind a clock gate take its
# neighbour's new value, and the chain loses bits.
sed 's/^\([[:space:]]*\)ihp_dff_\([a-z0-9_]*\) (/\1ihp_dff_\2 #0.1 (/' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/cells_delayed.v

iverilog -g2005 -DFUNCTIONAL -s scan_tb -o $out/scan \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/cells_delayed.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $out/netlist.v tests/scan/scan_tb.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# spi_cs_n at both levels
status=0
for level in 0 1; do
  vvp -n $out/scan "$@" +cs=$level | tee $out/run_cs$level.log
  grep -q '^SCAN PASS' $out/run_cs$level.log || status=1
done
exit $status
