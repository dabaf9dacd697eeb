# ============================================================================
# caorle_chip.common.toml : the parts of the chip's sign-off configuration that
# its configurations share (make signoff's, the extra-rule DRC run's and the
# metal-only ECO's). Each of those includes this file and adds its own
# patience, [decks] and, for an ECO, [frozen].
# ============================================================================

include = "signoff/caorle_chip.limits.toml"
design  = "design.json"

[vars]
power_run  = "test=workload"
power_from = "workload_start_ns"
power_to   = "workload_end_ns"

[files]
synth = "$flow/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_finished.gds"

# Power over the 40,000-cycle window that the bench marks
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Corners: the kit's own cell Liberty (revision 0.1.4), which the flow also
# maps and repairs with, and the kit's pad views beside it
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board drivers
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# Idle pins by mode: the scan pins outside shift mode, the functional pins
# in shift mode, where the tester neither drives nor strobes them
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.0]

# The tester applies the functional inputs 10 ns into each 40 ns shift cycle
# and holds them to its end, so they change well after the core clock.
[[timing.port]]
name     = ["adc_i*", "adc_q*", "spi_mosi", "spi_cs_n"]
modes    = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name      = ["fe_gain*", "irq", "time_mark", "status", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/mbist.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; scan_en is 0 outside shift mode"

# Output pads
[[timing.macro_pin]]
name   = ["u_pad_fe_gain_*/pad", "u_pad_irq/pad", "u_pad_time_mark/pad", "u_pad_status/pad",
          "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the pad's Liberty limit but inside its delay tables"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_reg_file.u_cs_sync.stage1"]
reason = "chip select from the host, two-stage synchroniser on clk_core"

# The top bit of a Gray pointer equals the binary pointer's, and synthesis
# keeps one register for both, named after the binary pointer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_reg_file.irq_request", "u_core.u_reg_file.status_request",
          "u_core.u_sample_fifo.read_gray", "u_core.u_sample_fifo.read_binary[3]",
          "u_core.u_sample_fifo.write_binary[3]",
          "u_core.u_sample_fifo.write_gray", "u_core.u_sample_if.cfg_ack_toggle",
          "u_core.u_sample_if.cfg_armed",
          "u_core.u_spi_slave.cmd_toggle", "u_core.u_spi_slave.frame_toggle",
          "u_core.u_tracking.u_sequencer.cfg_toggle"]
reason = "toggle handshakes, the sample side's armed level and Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_clock_reset.crossing_hold_n", "u_core.u_clock_reset.sample_hold_n"]
to     = ["u_core.u_clock_reset.u_core_reset_sync.stage1",
          "u_core.u_clock_reset.u_crossing_core_sync.stage1",
          "u_core.u_clock_reset.u_sample_reset_sync.stage1",
          "u_core.u_clock_reset.u_crossing_sample_sync.stage1"]
reason = "asynchronous assertion, release through each domain's reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["u_core.u_reg_file.tx_word"]
to     = ["u_core.u_spi_slave.shifter"]
reason = "read word held stable from its fetch until the SPI side loads it, at least 7 core cycles after the synchronised frame toggle (interface specification, read timing)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tracking.u_sequencer.cfg_slot", "u_core.u_tracking.u_sequencer.cfg_length",
          "u_core.u_tracking.u_sequencer.cfg_gain"]
to     = ["u_core.u_sample_if.pending_slot", "u_core.u_sample_if.pending_length",
          "u_core.u_sample_if.pending_gain"]
reason = "slot configuration held until the sample side sees the synchronised cfg_toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.storage"]
to     = ["u_core.u_sample_fifo.read_word"]
reason = "FIFO words read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.rx_word", "u_core.u_spi_slave.cmd_word"]
to     = ["u_core.u_reg_file.rx_held", "u_core.u_reg_file.cmd_held"]
reason = "SPI words held until the core side sees the synchronised frame and command toggles"

[[crossing]]
scheme = "other"
from   = ["rst_n", "u_core.u_clock_reset.u_core_reset_sync.sync_rst_n"]
reason = "the SPI registers are reset asynchronously and released while spi_sclk is stopped, because the host keeps spi_cs_n high around a reset (interface specification, resets)"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clock_reset.crossing_hold_n", "u_core.u_clock_reset.sample_hold_n"]
to     = ["u_core.u_clock_reset.u_crossing_sample_sync.sync_rst_n",
          "u_core.u_clock_reset.u_sample_reset_sync.sync_rst_n"]
reason = "a hold asserts both stages of the sample-side reset synchroniser at once; its release passes stage 1, which the reset entry checks"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# The locked bench built with tests/extra/caorle_tb_tests.svh in place of its
# own test runs: a staging go for channel N, and BIST results after chip
# resets that follow functional use of the memories
[[extra_bench]]
top      = "caorle_tb"
files    = ["tb/caorle_tb.sv"]
inc      = ["tests/extra"]
plusargs = ["+test=spi +seed=3", "+test=bist +seed=2", "+test=resets +seed=3"]
