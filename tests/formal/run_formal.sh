#!/bin/sh
# ============================================================================
# run_formal.sh : proofs of the RTL's own properties
# ============================================================================
cd "$(dirname "$0")"
out=${BUILD:-../../build}/formal
mkdir -p $out
status=0

# Dump shift copies
if sby -f -d $out/shift_copy shift_copy.sby > $out/shift_copy.log 2>&1 \
   && grep -q 'DONE (PASS' $out/shift_copy.log; then
  echo "formal shift_copy: proved"
else
  echo "formal shift_copy: FAIL ($out/shift_copy.log)"
  status=1
fi

# The same proof must fail on a copy whose shift ignores the mixer stage
mkdir -p $out/bad
sed 's/(!fifo_pop \&\& !stream_valid \&\& !mix_valid)/(!fifo_pop \&\& !stream_valid)/' \
  ../../rtl/slot_sequencer.sv > $out/bad/slot_sequencer.sv
if cmp -s ../../rtl/slot_sequencer.sv $out/bad/slot_sequencer.sv; then
  echo "formal shift_copy_bad: FAIL (the bad copy equals the RTL)"
  status=1
else
  sed "s|../../rtl/slot_sequencer.sv|$(cd $out/bad && pwd)/slot_sequencer.sv|" shift_copy.sby > $out/bad/shift_copy.sby
  sby -f -d $out/bad/run $out/bad/shift_copy.sby > $out/bad/shift_copy.log 2>&1
  if grep -q 'failed assertion slot_sequencer.shift_copies' $out/bad/shift_copy.log \
     && ! grep -q 'DONE (PASS' $out/bad/shift_copy.log; then
    echo "formal shift_copy_bad: fails as expected"
  else
    echo "formal shift_copy_bad: FAIL (the proof did not fail on the bad copy)"
    status=1
  fi
fi

exit $status
