# ============================================================================
# synth_keep.tcl : pads kept through synthesis
# ============================================================================

# The scan input pads drive nothing until the chains are stitched after
# placement, so synthesis would sweep them away with any other unread pad.
setattr -set keep 1 $::env(DESIGN_NAME)/t:sg13g2_IOPad*

# Per-channel copies of the dump shift register. Synthesis merges registers
# with equal inputs, which would put every channel back on one flop.
setattr -set keep 1 t:\$aldff n:*shift_copy* %i
select -assert-count 6 t:\$aldff n:*shift_copy* %i
