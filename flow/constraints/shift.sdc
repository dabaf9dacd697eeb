# ============================================================================
# shift.sdc : scan shift at 25 MHz
# ============================================================================

set core_period            40.0
set core_setup_uncertainty 1.2
set scan_budget            10.0

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
# In test mode the clock muxes give every register clk_core, so adc_clk and
# spi_sclk clock nothing.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                    [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: test multiplexers select clk_core and rst_n, every flop takes SCD
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/board.sdc
source flow/constraints/scan_interface.sdc
source flow/constraints/reset.sdc

# ----------------------------------------------------------------------------
# Functional pins
# ----------------------------------------------------------------------------
# The tester applies the functional inputs 10 ns into each shift cycle and
# holds them to its end, and does not strobe the functional outputs while it
# shifts. clk_core reaches their registers through the test clock muxes, and
# the flops' hold check at D does not see scan_en, so the inputs get the
# scan budget as their earliest change too.
set functional_inputs  [get_ports {adc_i[*] adc_q[*] spi_mosi spi_cs_n}]
set functional_outputs [get_ports {fe_gain[*] irq time_mark status spi_miso}]
set_input_delay  -clock clk_core -max $scan_budget $functional_inputs
set_input_delay  -clock clk_core -min $scan_budget $functional_inputs
set_output_delay -clock clk_core -max $scan_budget $functional_outputs
set_output_delay -clock clk_core -min 0.0          $functional_outputs
