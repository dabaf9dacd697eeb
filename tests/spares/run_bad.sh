#!/bin/sh
# ============================================================================
# run_bad.sh : spare and scan checks on damaged databases
# ============================================================================
# Usage: tests/spares/run_bad.sh ODB
cd "$(dirname "$0")/../.."
odb=${1:?database}
plan=flow/spares.csv
out=${SPARES_BAD_OUT:-build/spares_bad}
rm -rf $out
mkdir -p $out

check() {
  SPARES_ODB=$1 SPARES_PLAN=$plan SPARES_REPORT=$out/$(basename $1 .odb).rpt \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > $out/$(basename $1 .odb).log 2>&1
}

status=0
if check $odb; then
  echo "spare_check_bad: pass on $odb"
else
  tail -3 $out/$(basename $odb .odb).log
  echo "spare_check_bad: FAIL the undamaged database does not pass"
  status=1
fi

for name in missing moved resized untied connected touchable unfixed tie_net_touchable overloaded unpowered loose_flop; do
  BAD_ODB=$odb BAD_CASE=$name BAD_OUT=$out/$name.odb \
    openroad -no_init -no_splash -exit tests/spares/make_bad.tcl > $out/make_$name.log 2>&1 \
    || { tail -5 $out/make_$name.log; echo "spare_check_bad: FAIL the copy $name was not written"; exit 1; }
done

# Each copy must fail with its own message
for case in "missing:spare_c00_nand2_0: missing" \
            "moved:spare_c01_xor2_0: moved" \
            "resized:spare_c02_nor2_0: resized" \
            "untied:spare_c03_mux2_0/S: input open" \
            "connected:spare_c04_inv_0/Y: output connected" \
            "touchable:spare_c06_a21oi_0: not dont_touch" \
            "unfixed:spare_c07_o21ai_0: placement status PLACED" \
            "tie_net_touchable:spare_c08_tielo_0/L_LO: tie net" \
            "overloaded:spare_c09_tielo_0/L_LO: drives 9 pins" \
            "unpowered:spare_c10_nand2_0/VDD: supply pin on no POWER net"; do
  name=${case%%:*}
  message=${case#*:}
  if check $out/$name.odb; then
    echo "spare_check_bad: FAIL $name passed"
    status=1
  elif grep -q "^spare_check: $message" $out/$name.log; then
    echo "spare_check_bad: $name fails as expected ($message)"
  else
    tail -3 $out/$name.log
    echo "spare_check_bad: FAIL $name failed without '$message'"
    status=1
  fi
done

# The scan test's chain trace must refuse a flop that is off the chains and
# not a spare
if SCAN_ODB=$out/loose_flop.odb SCAN_NETLIST=$out/loose_flop.v SCAN_CHAINS=$out/loose_flop_chains.txt \
     SCAN_SPARES=$out/loose_flop_spares.txt openroad -no_init -no_splash -exit tests/scan/chains.tcl \
     > $out/loose_flop.log 2>&1; then
  echo "spare_check_bad: FAIL the scan chain trace passed a loose flop"
  status=1
elif grep -q "neither on a chain nor spares: loose_flop" $out/loose_flop.log; then
  echo "spare_check_bad: loose_flop fails the scan chain trace as expected"
else
  tail -3 $out/loose_flop.log
  echo "spare_check_bad: FAIL the scan chain trace failed without naming loose_flop"
  status=1
fi
exit $status
