# ============================================================================
# caorle_chip_eco.toml : sign-off of the chip after a metal-only ECO
# ============================================================================
# make eco_metal writes the patched chip into its own flow variant, and
# [frozen] holds it to the release's final database: the same logic, base
# layers, pins and outline.

include  = "signoff/caorle_chip.common.toml"
name     = "caorle_chip"
patience = 4                   # time-out multiplier, as for the release: about 87,000 placed cells and ten SRAMs, flat

# The kit's extra DRC rules are left out, as for the release.
[decks]
extra_rules = false

[vars]
flow    = "build/flow/results/ihp-sg13g2/caorle_chip/eco_metal"
release = "build/flow/results/ihp-sg13g2/caorle_chip/base"

[frozen]
start = "$release/6_final.odb"
keep  = ["logic", "base_layers", "pins", "outline"]
