# ============================================================================
# caorle_chip.toml : sign-off configuration of the chip (make signoff, make release)
# ============================================================================

include  = "signoff/caorle_chip.common.toml"
patience = 4                   # time-out multiplier: 88,711 placed cells (run 43) and ten SRAMs, flat

# The kit's extra DRC rules are left out, as a release does above 10,000
# cells: on run 19's GDS four of their six decks gave no marker in under an
# hour, and the other two had not ended after two hours.
# The flow's results
[vars]
flow = "build/flow/results/ihp-sg13g2/caorle_chip/base"

[decks]
extra_rules = false


# Setup margin that a release leaves for later metal-only patches, at the
# slow corner in both functional modes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.10

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min    = 0.10
