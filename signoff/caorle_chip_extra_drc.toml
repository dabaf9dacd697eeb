# ============================================================================
# caorle_chip_extra_drc.toml : the chip with every DRC deck of the kit
# ============================================================================
# make signoff and make release leave the kit's extra rules out (caorle_chip.toml).
# This configuration runs them once on a release's GDS, beside the rest of
# make signoff, with its own --out (make extra_drc):
#
#     signoff run signoff/caorle_chip_extra_drc.toml --only drc --out build/signoff/extra_drc
#
# Its patience lets the slowest deck run for hours: on run 19's GDS two of the
# six extra decks had not ended after two hours.

include  = "signoff/caorle_chip.common.toml"
name     = "caorle_chip"
patience = 40

# The flow's results
[vars]
flow = "build/flow/results/ihp-sg13g2/caorle_chip/base"

[decks]
extra_rules = true
