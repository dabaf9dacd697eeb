#!/bin/sh
# ============================================================================
# run_unit.sh : lint, build and run the tracking unit tests
# ============================================================================
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/track/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="rtl/caorle_pkg.sv rtl/clock_gate.sv rtl/gold_code.sv rtl/sram_1p_256x32.sv rtl/sram_1p_256x48.sv
     rtl/track_channel.sv rtl/meas_fifo.sv rtl/loop_divider.sv rtl/loop_processor.sv
     rtl/slot_sequencer.sv rtl/track_engine.sv"
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
mkdir -p $out
status=0

# Lint at every accepted size; only warnings in the unit's own files count
for channels in 6 8 10; do
  verilator --lint-only -Wall --timescale 1ns/1ps -GNUM_CHANNELS=$channels --top-module track_engine $rtl $models \
    > $out/lint_$channels.log 2>&1
  own=$(grep -E '^%(Warning|Error)' $out/lint_$channels.log | grep -v -e "$sram" -e "$cells" \
        | grep -v -E 'UNUSEDPARAM: rtl/caorle_pkg.sv|UNUSEDSIGNAL: rtl/sram_1p_256x' | grep -v '^%Error: Exiting')
  if [ -n "$own" ]; then
    echo "$own"
    status=1
  fi
  echo "lint N=$channels: $([ -z "$own" ] && echo clean || echo warnings)"
done

# Tracking unit bench at N = 8 and N = 10
for channels in 8 10; do
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_CHANNELS=$channels --top-module track_engine_tb --Mdir $out/obj_$channels \
    -o track_engine_tb $rtl $models tests/unit/tracking/track_engine_tb.sv > $out/build_$channels.log 2>&1 \
    || { tail -20 $out/build_$channels.log; exit 1; }
done

run() {
  name=$1
  shift
  "$@" > $out/$name.log 2>&1
  if grep -q '^BENCH PASS' $out/$name.log; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  echo "$name: $result, $(grep -E '^swaps' $out/$name.log)"
}

check() {
  if python3 tests/unit/tracking/check_track.py $out/$1.log > $out/$1.check 2>&1; then
    echo "  model: $(tail -1 $out/$1.check)"
  else
    echo "  model: $(tail -1 $out/$1.check) FAIL"
    status=1
  fi
}

run case_n8     $out/obj_8/track_engine_tb +test=case
check case_n8
run case_n10    $out/obj_10/track_engine_tb +test=case
check case_n10
run overflow    $out/obj_8/track_engine_tb +test=overflow
check overflow
run stage_on    $out/obj_8/track_engine_tb +test=stage +stage_slot=2 +stage_channel=3 +stage_delay=100000
check stage_on
run stage_off   $out/obj_8/track_engine_tb +test=stage +stage_slot=1 +stage_channel=0 +stage_delay=5000
check stage_off
run restart     $out/obj_8/track_engine_tb +test=restart

# Shortest slots, every channel enabled, at N = 10
python3 tests/unit/tracking/make_short_case.py $out/short --channels 10 > /dev/null
run short_n10   $out/obj_10/track_engine_tb +case=$out/short +samples=8192 +slot_length=256
if python3 tests/unit/tracking/check_track.py $out/short_n10.log --case $out/short --channels 10 \
     > $out/short_n10.check 2>&1; then
  echo "  model: $(tail -1 $out/short_n10.check)"
else
  echo "  model: $(tail -1 $out/short_n10.check) FAIL"
  status=1
fi

# Loop processor corner cases
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module loop_processor_tb \
  --Mdir $out/obj_loop -o loop_processor_tb rtl/caorle_pkg.sv rtl/loop_divider.sv rtl/loop_processor.sv \
  tests/unit/tracking/loop_processor_tb.sv > $out/build_loop.log 2>&1 || { tail -20 $out/build_loop.log; exit 1; }
for seed in 1 2 3; do
  $out/obj_loop/loop_processor_tb +verilator+seed+$seed > $out/loop_$seed.log 2>&1
  python3 tests/unit/tracking/check_loop.py $out/loop_$seed.log > $out/loop_$seed.check 2>&1 || status=1
  echo "loop seed $seed: $(tail -2 $out/loop_$seed.check | tr '\n' ' ')"
done

exit $status
