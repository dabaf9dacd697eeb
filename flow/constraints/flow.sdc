# ============================================================================
# flow.sdc : implementation constraints for all modes at once
# ============================================================================

# test_mode and scan_en stay free, so placement, the clock tree and repair see
# the shift paths and the test clock muxes beside the functional ones. The
# scan pins take no budget, because shift mode's 10 ns would not fit the
# functional period. Shift mode itself judges them at 40 ns.
set core_period            8.51
set core_setup_uncertainty 0.256
set scan_budget            0.0

source flow/constraints/clocks.sdc
source flow/constraints/board.sdc
source flow/constraints/sample_interface.sdc
source flow/constraints/spi_interface.sdc
source flow/constraints/scan_interface.sdc
source flow/constraints/reset.sdc
source flow/constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en changes only between shift and capture, with a whole 40 ns shift
# cycle around each change, so its tree to every scan flop is bounded by
# that cycle. Hold stays checked, so the shift paths get hold repair.
set_input_delay -clock clk_core -max 0.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]

# The scan outputs pass an AND gate with scan_en, so they move only in shift
# mode, whose 40 ns period the shift constraints judge. Setup at the
# functional period would only make repair chase a path that is never used
# there. Hold stays checked.
set_false_path -setup -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------
# With test_mode free, clk_core also clocks the sample and SPI registers
# through the test clock muxes. It does so only in shift mode, where the
# functional pins are neither driven nor observed, so these pins are timed
# against their own clocks alone. spi_cs_n keeps its synchroniser bound.
set_false_path -from [get_clocks clk_core] -to [get_ports {fe_gain[*] irq time_mark status spi_miso}]
set_false_path -from [get_ports {adc_i[*] adc_q[*] spi_mosi}] -to [get_clocks clk_core]
