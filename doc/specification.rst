.. ============================================================================
.. specification.rst : Caorle-BRX design specification
.. ============================================================================

#################################
Caorle-BRX Baseband Specification
#################################

*********
1  Design
*********

Caorle-BRX is the baseband of a terrestrial-beacon positioning receiver in
IHP SG13G2. Beacons send 1,023-chip Gold codes at 1.023 Mchip/s in time slots,
and several beacons share a slot on different frequency offsets. The chip takes
4-bit I and Q samples from an external ADC at 8.184 MS/s, acquires beacons by
FFT correlation, tracks them slot by slot, and hands pseudorange measurements
to a host over SPI. It sits beside the RF front end and ADC in battery-powered
asset tags and emergency-location modules, where the power between positioning
epochs sets the battery life.

Samples are captured on the ADC clock, tagged with their slot and passed into
the core clock domain through an eight-word FIFO. The slot sequencer forwards
the stream to the acquisition engine and to the tracking channels. The
acquisition engine captures one code period of a selected slot, resamples it to
2,048 points and correlates it with the code spectrum of one beacon by FFT,
conjugate multiply and inverse FFT, followed by a peak search. Each tracking
channel correlates the samples of its slot against five code replicas. After
every slot the loop processor closes the code and carrier loops of each enabled
channel, writes the updated context back to the schedule and pushes one
measurement per channel into a FIFO that the host reads over SPI.

The chip is implemented flat as one sign-off level, ``caorle_chip``, with ten
SRAM macros inside a 52-pad ring. The number of tracking channels is the
parameter ``NUM_CHANNELS`` (N below). Any even value from 6 to 10 is accepted,
and the design is built with N = 6, the value that comes nearest the estimate
of 32,000 placed cells (section 12.1). N must be even because each
slot's sums are split evenly between two accumulator banks.

The targets of the design are listed below. Timing targets apply at
slow_1p08V_125C with 5% OCV, and hold also at fast_1p32V_m40C.

==========================================  ==================================
Target                                      Value
==========================================  ==================================
Core clock                                  117.5 MHz (8.51 ns)
Setup uncertainty, every clock              3% of the period
Hold uncertainty, every clock               50 ps
Core clock skew, timed sink pairs           at most 0.6 ns
Search over all half-chip phases            at most 27,000 core cycles
Butterfly read to write-back                at most 10 core cycles
Slot boundary to first correlated sample    at most 64 core cycles
Static IR drop per rail, 1.25 x virus       at most 24 mV (1.6% at 1.0 x)
Idle standard-cell power                    at most 15% of the virus load
Core utilisation                            53%
Placed cells                                about 32,000 (ceiling 64,000)
==========================================  ==================================

*********
2  Units
*********

Each unit is one module in its own file. SRAMs, clock gates, clock
multiplexers and synchronisers sit behind wrapper modules, and no other module
instantiates a kit cell. The units are listed below.

====================  =====================  =============  ==================================================
Unit                  Module                 Clock          Function
====================  =====================  =============  ==================================================
Pad ring              ``caorle_chip``        none           52 pads and the core instance ``u_core``
Core                  ``caorle_core``        all            unit instances, no logic of its own
Clock and reset       ``clock_reset``        all            test clock muxes, reset synchronisers, unit clock gates
Sample interface      ``sample_if``          clk_sample     ADC capture, slot timer, fe_gain, time_mark, irq, status
Sample FIFO           ``sample_fifo``        both           8 words of 12 bits, Gray pointers
SPI slave             ``spi_slave``          clk_spi        mode 0 shift logic, frame and read handshakes
Registers             ``reg_file``           clk_core       control, status, errors, interrupts, memory windows
Memory BIST           ``mbist``              clk_core       March C- on all ten macros through their BIST ports
Acquisition           ``fft_engine``         clk_core       acquisition controller, owns F0 to F3, C0, C1 and T
Capture               ``acq_capture``        clk_core       carrier NCO, mixer, resampler to 2,048 points
Butterfly             ``butterfly``          clk_core       complex multiply, sum and difference, scaling
Bank crossbar         ``bank_xbar``          clk_core       read and write crossbars between butterfly and banks
Peak search           ``peak_search``        clk_core       magnitude, peak, second peak, noise sum
Code generator        ``gold_code``          clk_core       1,023-chip Gold code from a 10-bit G2 state
Tracking              ``track_engine``       clk_core       owns S, A0 and A1, holds the units below
Slot sequencer        ``slot_sequencer``     clk_core       schedule reads, context swap, slot config to sample_if
Tracking channel      ``track_channel`` x N  gated          carrier NCO, code NCO, five correlators
Loop processor        ``loop_processor``     gated          DLL, multipath test, carrier loop, measurements
Measurement FIFO      ``meas_fifo``          clk_core       16 entries of 64 bits, speculative read
====================  =====================  =============  ==================================================

The wrappers are ``sram_2p_512x32``, ``sram_1p_512x64``, ``sram_1p_256x32``,
``sram_1p_256x48``, ``clock_gate``, ``clock_mux``, ``reset_sync`` and
``bit_sync``. Common sizes and register addresses are held in the package
``caorle_pkg``.

********************
3  Clocks and modes
********************

3.1  Clocks
===========

The three clocks below are asynchronous to each other.

==========  ============  =====================  =====================================
Clock       Source port   Period                 Domain
==========  ============  =====================  =====================================
clk_core    clk_core      8.51 ns (117.5 MHz)    everything not listed below
clk_sample  adc_clk       122.18 ns (8.184 MHz)  sample_if, sample FIFO write side
clk_spi     spi_sclk      40 ns (25 MHz)         spi_slave shift side
==========  ============  =====================  =====================================

One sample period is 14.36 core cycles. One code period is 8,184 samples, which
is 1 ms or 117,500 core cycles.

3.2  Crossings
==============

The crossings between the clocks use the structures below. No other
signal crosses a clock boundary.

==================================  ===============  ===================================================================
Crossing                            Direction        Structure
==================================  ===============  ===================================================================
Sample stream                       sample to core   8-word FIFO, Gray pointers, two-stage synchronisers
Slot configuration                  core to sample   held slot, gain and length, toggle, acknowledge toggle, armed level
Command and write frames            SPI to core      held command or word, toggle through two stages
Read word                           core to SPI      held word, toggle through two stages
spi_cs_n                            pin to core      two-stage synchroniser (transaction end)
irq, status                         core to sample   two-stage synchronisers before the output registers
Soft reset bits, reset pin          to each domain   reset synchroniser, asynchronous assertion
==================================  ===============  ===================================================================

3.3  Modes
==========

The modes below are used by the constraints and by the sign-off limits.
``test_mode`` = 1 with ``scan_en`` = 0 is not a supported mode.

=======  =========  =======  ===============================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ===============================================================
func     0          0        all three clocks
shift    1          1        clk_core at 40 ns on all registers through the test clock muxes
mbist    0          0        all three clocks, BIST running on the macros at 8.51 ns
=======  =========  =======  ===============================================================

In test mode the clock muxes in ``clock_reset`` replace the sample and SPI
clocks by clk_core. The unit clock gates (acquisition, one per tracking
channel, loop processor, BIST) and the register gates (section 3.4) are
``sg13g2_slgcp_1`` cells with their test enable on ``scan_en`` and pass the
clock during shift.

3.4  Clock gates
================

The unit clock gates sit in ``clock_reset`` behind the ``clock_gate`` wrapper.
Each latches its enable while clk_core is low, so the registers behind it get
exactly the edges that end the cycles in which the enable is 1. Gating only
removes edges on which those registers hold. Every gate except the BIST gate
is also open while the datapath is in reset (section 4.4), and every gate is
open in shift mode. The gates are listed below.

==============  ============================================  ===================================================
Gate            Registers                                     Enable
==============  ============================================  ===================================================
Acquisition     ``fft_engine`` past its controller, F, C, T   engine busy or twiddle access in the next cycle,
                                                              BIST bus enable, BIST request
Channel c       ``track_channel`` c                           tracking with samples in flight, loading the next
                                                              slot's context, or on the used dump chain in a swap
Loop processor  ``loop_processor``, measurement FIFO entries  loop request or busy, BIST request
BIST            ``mbist``                                     BIST request or start
==============  ============================================  ===================================================

The measurement FIFO entries take the loop processor's gated clock. An entry
is written only by a push, which the loop processor raises while it is busy,
and busy holds that gate open. The channel enables are described in
section 8.3.

Registers of ``reg_file``, ``slot_sequencer``, ``meas_fifo``, the read side
of ``sample_fifo``, the acquisition controller and the single-port 256-word
wrappers that load only on an event have register gates of their own, which
sit in those modules behind the same ``clock_gate`` wrapper. The enable of
each register gate is exactly the load condition of its registers, so they
load in the same cycles as with a register enable. The wrapper read data
registers have no reset, and every other register behind these gates has an
asynchronous reset, so the gates are not opened by a datapath reset. The
register gates are listed below.

====================================  ================================================  ==================================================
Gate                                  Registers                                         Enable
====================================  ================================================  ==================================================
``reg_file`` command                  ``cmd_held``                                      command toggle seen
``reg_file`` frame                    ``rx_held``                                       frame toggle seen without a command toggle
``reg_file`` decode                   ``access_address`` and its registered decode      next access address loaded
``reg_file`` transaction address      ``txn_address``                                   command taken, or data frame of an active
                                                                                        transaction that starts an access
``reg_file`` write data               ``access_wdata``                                  data frame of a write transaction
``reg_file`` read data                ``access_rdata``                                  register read, refused or bad access, or
                                                                                        window answer
``reg_file`` transmit word            ``tx_word``                                       fetch done before its deadline
``reg_file`` PRN                      ``ACQ_PRN`` state                                 ``ACQ_PRN`` write while acquisition is idle
``reg_file`` frequency                ``ACQ_FREQ``                                      ``ACQ_FREQ`` write
``reg_file`` staging 0 to 2           ``STAGE0`` to ``STAGE2``, one gate each           write to that register
``slot_sequencer`` stream             stream first flag, slot, I and Q                  FIFO pop
``slot_sequencer`` mix                mixer I and Q                                     stream valid
``slot_sequencer`` boundary           active and loop processor slot, mask and length,  slot boundary
                                      dump base and dump write
``slot_sequencer`` swap latency       ``swap_last``                                     boundary sample correlated
``slot_sequencer`` dump index         ``dump_index``                                    slot boundary or dump shift
``slot_sequencer`` header             next gain and length                              first header word read from the schedule
``slot_sequencer`` configuration      ``cfg_slot``, ``cfg_gain``, ``cfg_length``        configuration sent to the sample domain
``slot_sequencer`` schedule address   schedule SRAM address                             any schedule access granted
``slot_sequencer`` schedule data      schedule SRAM write data                          loop processor or host access granted
``slot_sequencer`` host read          S window read word                                host read returned
``slot_sequencer`` sums address       accumulator SRAM address                          dump shift or loop processor access granted
``slot_sequencer`` sums data          accumulator SRAM write data                       dump shift
``meas_fifo`` read word               measurement FIFO read word                        fetch
``sample_fifo`` read                  read pointer, its Gray copy and the read word     word loaded from the FIFO
``fft_engine`` command PRN            ``command_prn``                                   accepted command that runs the code pass
``fft_engine`` command start          ``command_slot`` and ``command_frequency``        accepted start command
S, T, A0 and A1 read data             wrapper ``dout``                                  macro read in the previous cycle (section 5.2),
                                                                                        and for T the acquisition gate's enable
====================================  ================================================  ==================================================

No clock gate sits behind another. Every gate takes the ungated clk_core, and
T's read data gate, whose registers are in the acquisition unit, takes the
product of its read strobe and the acquisition gate's enable. Because each gate
latches its enable while the clock is low, the pair passes exactly the edges
that the acquisition gate followed by the read gate would pass.

In idle (section 10) clk_core reaches only these registers without a gate:
the registers of ``reg_file`` and ``slot_sequencer`` that no gate above holds
(state machines, counters, synchronisers, flags, the read tag pipeline and a
few short fields), the sample FIFO's read valid flag and write pointer
synchronisers, the slot configuration acknowledge and armed-level
synchronisers, the measurement FIFO pointers, the reset synchronisers and
hold registers, the acquisition controller's state and gate enable registers,
which must see a command while the gate is closed, and the read strobe and
BIST bus registers of the S, A0 and A1 wrappers, which share the macro clock
net (section 5.2). The limit on idle power counts the clock tree above the
gates, so the registers that idle does not need are kept off this sub-tree
(run 15 idle ratio 30.6% against 15%).

**********
4  Resets
**********

4.1  Sources
============

The chip has one reset pin and three internal reset sources. They are listed
below with the logic that each one resets.

=====================  ============================  =====================================================================
Reset                  Source                        Logic reset
=====================  ============================  =====================================================================
Hard reset             ``rst_n`` pin                 everything, through one synchroniser per domain
Core soft reset        ``CTRL.core_reset``           fft_engine, track_engine (with meas_fifo)
BIST hold              BIST run                      fft_engine, track_engine, as the core soft reset
Sample soft reset      ``CTRL.sample_reset``         sample_if
Transaction reset      ``spi_cs_n`` high             SPI bit counter and shift register
=====================  ============================  =====================================================================

The core datapath reset is the OR of the hard reset, the core soft reset and
the BIST hold. The hard reset is asserted asynchronously and released through a
two-stage synchroniser in each domain. The soft reset bits and the BIST hold
are registered once on clk_core, so the datapath enters and leaves its reset on
the core edge after the request changes. The sample soft reset is released
through the synchroniser of the sample domain.

4.2  Each reset alone
=====================

**Hard reset.** ``rst_n`` clears all registers that have a reset, including the
register file, the SPI handshakes and the BIST controller. The host keeps
``spi_cs_n`` high while ``rst_n`` is low and for 1 us after it rises.

**Core soft reset.** The datapath is held in reset while ``CTRL.core_reset``
is 1. The register file, the SPI handshakes and the BIST controller are not
reset. Setting the bit clears ``CTRL.seq_run`` and ``STAGE_CTRL.go``. While
the bit is 1 and for the one core cycle of its release, host accesses to the
logic in reset are refused as listed in the interface specification.

**Sample soft reset.** ``sample_if`` is held in reset while
``CTRL.sample_reset`` is 1. Setting the bit clears ``CTRL.seq_run``, because
the slot timer loses its configuration. While the bit is 1, fe_gain,
time_mark, irq and status are low, and ADC samples are discarded.

**BIST hold.** A BIST run resets the datapath like the core soft reset, from
the write that starts it until it ends. Starting it clears ``CTRL.seq_run``
and ``STAGE_CTRL.go`` in the same way.

**Transaction reset.** While ``spi_cs_n`` is high, only the SPI bit counter and
shift register are held in reset. The command and frame toggles, the held
command, the received word and the held read word are reset by the hard reset
alone, and so are the core-side synchronisers and edge detectors of those
handshakes. A soft reset therefore leaves both sides of an SPI handshake
alike, and a rise of ``spi_cs_n`` makes no frame event.

4.3  Crossings and combined resets
==================================

The crossing reset is formed from any of the hard reset, the core datapath
reset and the sample soft reset. It resets both sides of the sample FIFO
pointers, the sample side of the slot configuration handshake and the core-side
synchronisers of its acknowledge and of its armed level. It is asserted on both
sides at once and released through each side's own synchroniser, so the FIFO is
empty and no pointer is left half-changed.

The core side of the slot configuration handshake belongs to the sequencer and
is reset by the core datapath reset alone. A sample soft reset therefore leaves
its toggle and held words as they were. To avoid taking those words a second
time, the sample side ignores the held data after its reset, takes the
synchronised toggle as it stands 3 adc_clk edges after the reset ends, and
accepts a new configuration only from then on.

On that third edge the sample side also sets a registered armed level, which
stays 1 until the next crossing reset. The level reaches the sequencer through
a two-stage synchroniser that the core side of the crossing reset clears, and
the sequencer sends a slot configuration only while the synchronised level
is 1. No configuration is therefore sent into the reset or the arming, where it
would be lost. A start that is accepted while the sample side is in reset,
still arming or without adc_clk waits until the level arrives (section 8.1).

Resets applied together act as their union, and they may be released in any
order. After any reset of either domain the host loads the schedule again where
needed and sets ``CTRL.seq_run``, either in the write that releases the reset or
in a later one.

In shift mode all asynchronous resets are ``rst_n`` itself. A test multiplexer
follows each reset synchroniser, the ``spi_cs_n`` reset, each soft reset bit and
the BIST hold, so that shifting a pattern through those registers cannot
reset a chain. The requests into the sample and crossing reset synchronisers
are ``rst_n`` alone in test mode for the same reason, since the hold bits that
they combine are scan flops.

4.4  Minimum lengths
====================

The minimum length of each reset is derived below. Registers without a reset
(wide datapath registers qualified by a valid bit, and the BIST bus registers
in the SRAM wrappers) must load a defined value while their domain is in reset.
The unit clock gates are therefore forced open while the datapath is in reset,
and the BIST bus registers of the wrappers load the idle bus within 3 core
cycles.

=====================  ========================================================================  ===================
Reset                  Needed                                                                    Specified
=====================  ========================================================================  ===================
``rst_n``              3 core cycles (25.5 ns)                                                   1 us (8 sample periods)
Core soft reset        3 core cycles, released on the sample side 2 adc_clk periods plus
                       1 core cycle (253 ns) after it is cleared                                 2 write frames, 1.28 us
Sample soft reset      release in 2 adc_clk edges plus one period (367 ns), then 3 more
                       edges (367 ns) before a new configuration is accepted                     2 write frames, 1.28 us
``spi_cs_n`` high      3 core cycles (25.5 ns) for the transaction end synchroniser              40 ns
=====================  ========================================================================  ===================

A soft reset is set by one write frame and cleared by a later one. At 25 MHz
two data frames are at least 32 SPI periods (1.28 us) apart, which covers the
733 ns that the sample side needs after a sample soft reset. A start does not
depend on that time, because the sequencer holds the first configuration until
the sample side is armed (section 4.3). The 1 us of ``rst_n`` covers its 3
core cycles and also an ADC clock that is still starting when the reset is
released.

4.5  State after a reset
========================

After any core datapath reset (hard, soft or BIST hold) the contents of T, S,
C0 and C1 are undefined, ``STATUS.spectrum_valid`` is 0 and the sequencer is
stopped. F0 to F3, A0 and A1 hold no state that outlives a reset. An
asynchronous reset can cut a macro access inside its setup window, and the
loop processor can be cut between the words of one context, so no partial
content is trusted. The host loads T and S again before it starts the
sequencer or an acquisition, and the next acquisition runs the code spectrum
pass first.

************
5  Memories
************

5.1  Macros
===========

The ten macros are listed below with their sizes from the kit's LEF views.

=========  ==================================  ============  ===================  =================
Name       Macro                               Instance      Size (um)            Use
=========  ==================================  ============  ===================  =================
F0 to F3   RM_IHPSG13_2P_512x32_c2_bm_bist     u_f0..u_f3    685.49 x 219.77      FFT working buffer
C0, C1     RM_IHPSG13_1P_512x64_c2_bm_bist     u_c0, u_c1    784.48 x 191.34      code spectrum
T          RM_IHPSG13_1P_256x32_c2_bm_bist     u_twiddle     416.64 x 118.78      twiddles
S          RM_IHPSG13_1P_256x32_c2_bm_bist     u_schedule    416.64 x 118.78      slot schedule
A0, A1     RM_IHPSG13_1P_256x48_c2_bm_bist     u_a0, u_a1    596.48 x 118.78      coherent sums
=========  ==================================  ============  ===================  =================

F, C and T belong to ``fft_engine``, and S, A0 and A1 to ``track_engine``.

5.2  Wrappers
=============

The macro inside each wrapper is ``u_macro``. A_DLY and B_DLY are tied to 1 and
the bit masks to all ones. The slow-corner clock-to-output of the macros is
6.56 to 6.86 ns of the 8.51 ns period. Each DOUT therefore goes straight into
a register inside the wrapper. A read issued at edge t gives ``dout`` after edge
t + 1.

The macro changes DOUT only on a read (a write with REN set counts as one), so
in the single-port 256-word wrappers the DOUT register has a register gate
(section 3.4). Its enable is a read strobe registered in the wrapper, which
holds MEN and REN of the port that A_BIST_EN selects. The register therefore
holds the same value in every cycle as an ungated one, whatever the consumer
of ``dout``.

Each wrapper drives CLK and BIST_CLK of a port from one gated clock net,
because the Liberty views time DOUT from CLK alone. The BIST bus is registered
in the wrapper next to the macro. A BIST access sampled at edge t reaches the
macro at edge t + 1, and its data is in the DOUT register after edge t + 2.

The macro inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at
the fast one. Each macro port is clocked with the registers that drive its
inputs, and earlier only by what its read paths need to keep 0.30 ns of setup
slack at the tree step (section 12.5). Hold cells therefore cover the macro
inputs' hold. Up to about 2,600 hold cells (1,280 functional and BIST input
pins) are counted in the placed-cell estimate. The kit's fast view of the macros is characterised at
-55 C, and it is used for hold at fast_1p32V_m40C.

5.3  FFT working buffer F
=========================

F holds 2,048 points of {I16 [31:16], Q16 [15:0]}. The mapping of a point
address a (11 bits) to a macro and word is given below.

==========================  =====================================
Field                       Value
==========================  =====================================
Bank                        parity of a[10:0]
Macro in the bank           a[10]
Word                        a[9:1]
F0, F1                      bank 0, a[10] = 0 and 1
F2, F3                      bank 1, a[10] = 0 and 1
==========================  =====================================

The two points of a butterfly differ in one address bit, so they lie in
different banks. Addresses 2m and 2m + 1 also lie in different banks. Port A
of each macro reads and port B writes.

5.4  Code spectrum C
====================

C holds the 2,048-point spectrum of one code in the bit-reversed order of the
forward FFT output. Word ``a >> 1`` holds point ``a & ~1`` in bits [31:0] and
point ``a | 1`` in bits [63:32]. C0 holds the points a < 1,024 and C1 the
points a >= 1,024, at word index ``(a >> 1) & 511``.

5.5  Twiddles T
===============

T holds one octant of the twiddles. Word k (0 to 255) is
{cos16(k) [31:16], sin16(k) [15:0]} with

::

    cos16(k) = round(32767 * cos(2 * pi * k / 2048))
    sin16(k) = round(32767 * sin(2 * pi * k / 2048))

The pair (c(e), s(e)) for an exponent e from 0 to 1,023 is folded from the
table as below. The value at e = 256 is a constant in logic because the table
ends at 255.

=====================  ====================================================
Exponent               (c(e), s(e))
=====================  ====================================================
0 <= e < 256           (cos16(e), sin16(e)) from T
e = 256                (23170, 23170)
256 < e < 512          (sin16(512 - e), cos16(512 - e))
512 <= e < 1024        (-s(f), c(f)) with f = e - 512 folded as above
=====================  ====================================================

The forward twiddle is W^e = c - j s and the inverse twiddle is its conjugate.

5.6  Schedule S
===============

S holds eight slots of 32 words. The word address is 32 x slot + offset, with
the offsets below. At N = 10 a slot fills all of its 32 words.

==============  ===============================================================================
Offset          Content
==============  ===============================================================================
0               header0: gain [23:20], length [19:0], bits [31:24] zero
1               header1: channel enable mask [9:0], bits at and above N ignored, other bits zero
2 + 3c + w      context word w of channel c
==============  ===============================================================================

The three context words of a channel are given below.

====  ========================================================================
Word  Content
====  ========================================================================
W0    carrier frequency, signed cycles per sample x 2^32
W1    code phase at the slot's first sample, chip [31:22] (0 to 1,022), frac [21:0]
W2    G2 state [31:22], other bits zero
====  ========================================================================

The slot length is counted in samples. It must be at least 256 samples
(section 8.4). A length of 0 acts as 1 in the slot timer, and the loop
processor then leaves W0 unchanged.

5.7  Accumulators A
===================

Each slot has 5N sums of {Q24 [47:24], I24 [23:0]}. Sum m = 5c + k of channel
c and correlator k (0 VE, 1 E, 2 P, 3 L, 4 VL) of slot s is written to bank
``m & 1`` at word ``s * (5N/2) + (m >> 1)``. A dump therefore writes both banks
in each cycle, and eight slots fit N up to 12 (200 words per bank at N = 10).

**************************************
6  Number formats and arithmetic
**************************************

The arithmetic below is bit-exact. The reference model and the RTL follow it.
``>>>`` is an arithmetic shift, ``sat16`` clamps to [-32768, 32767], and
``bitrev_n`` reverses the low n bits.

6.1  Samples and NCO
====================

ADC samples are 4-bit two's complement (-8 to 7). Both the capture NCO and the
channel NCOs use a 32-bit phase that is 0 at the first sample (capture start or
slot start). Sample n uses phase ``n * F mod 2^32``, where F is the signed
frequency word in cycles per sample x 2^32. The sine table has 64 entries
indexed by ``(phase + 2^25) [31:26]``, the phase rounded to the nearest entry, so
the table adds no mean phase lag.

::

    cos_lut[n] = round(127 * cos(2 * pi * n / 64))
    sin_lut[n] = round(127 * sin(2 * pi * n / 64))
    I' = i * cos + q * sin          (13-bit signed)
    Q' = q * cos - i * sin          (13-bit signed)

6.2  Capture and resampling
===========================

Sample n of the capture (0 to 8,183, counted from the tagged first sample) adds
its mixed value to point ``k = floor(n * 2048 / 8184)``. A point is the plain
sum of its samples, saturated to 16 bits. Point k is written to F at address
k. The forward FFT takes natural order and leaves bit-reversed order.

A point sums at most four mixed samples of 13 bits, so it never reaches the
16-bit limits, and the RTL has no clamp on it.

6.3  Butterfly
==============

The butterfly computes, per component and in exact integer arithmetic:

::

    forward  t_re = b_re * c + b_im * s     t_im = b_im * c - b_re * s
    inverse  t_re = b_re * c - b_im * s     t_im = b_im * c + b_re * s
    t  = sat16((P + 2^14) >>> 15)           for each product P
    a' = sat16((a + t + 1) >>> 1)           written to address a
    b' = sat16((a - t + 1) >>> 1)           written to address b

Each stage halves the data, and the 11 stages scale the transform by 1/2,048.
The value a' is half the sum of two 16-bit values and never reaches the limits,
so the RTL clamps only t and b'.

6.4  Stage order
================

The forward FFT takes natural order in and gives bit-reversed order out. The
inverse FFT takes bit-reversed order in and gives natural order out. For stage
s (0 to 10) and butterfly j (0 to 1,023) the addresses and exponent are:

::

    forward  half = 1024 >> s   g = j >> (10 - s)   o = j & (half - 1)
             a = 2 * g * half + o   b = a + half   e = bitrev_s(g) * half
    inverse  h = 1 << s         g = j >> s          o = j & (h - 1)
             a = 2 * g * h + o      b = a + h      e = o << (10 - s)

6.5  Conjugate multiply
=======================

Each address a of F is multiplied by the conjugate of the C point at the same
address, and the result replaces it in F:

::

    p_re = f_re * c_re + f_im * c_im
    p_im = f_im * c_re - f_re * c_im
    F[a] = sat16((p + 32) >>> 6)     for each component

6.6  Code spectrum pass
=======================

Point k (0 to 2,047) is +16384 when chip ``floor(k * 1023 / 2048)`` of the
PRN's Gold code is 0 and -16384 when it is 1, with imaginary part 0. It is
written to F at address k. The forward FFT follows, and F address a is
copied to C point a (section 5.4). The pass sets ``STATUS.spectrum_valid``.

6.7  Correlation and peak search
================================

After the inverse FFT, F holds the correlation r[k] in natural order. It peaks
at the k for which the captured signal x[n] follows code[n - k] (in points).
The peak search computes:

::

    m[k]   = re^2 + im^2                         32-bit unsigned
    peak   = largest m, lowest k on ties
    second = largest m among points whose circular distance from the
             peak index exceeds 2, lowest k on ties
    noise  = sum of all m, 43 bits, reported as noise[42:11]

The results are the peak index (11 bits), m at the peak, the second m and the
noise word.

6.8  Gold code
==============

G1 is 1 + x^3 + x^10 and G2 is 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both as
10-stage shift registers g[1..10] that shift toward g[10]. G1 starts at all
ones and G2 at the PRN's state, with state bit i in stage i + 1. The chip is
g1[10] XOR g2[10], and chip n of the code is the output after n shifts.

6.9  Tracking channel
=====================

For slot sample n (n = 0 is the tagged first sample) the channel's carrier
phase is ``n * W0`` and its code phase, in units of 2^-32 chip, is

::

    p(n) = P0 + n * 2^29,   P0 = chip * 2^32 + (frac << 10)   from W1

The five taps are VE at p + 2/8 chip, E at p + 1/8, P at p, L at p - 1/8 and
VL at p - 2/8. A tap's value is +1 for chip 0 and -1 for chip 1 of the code
chip ``floor(tap / 2^32) mod 1023``, taking the non-negative remainder. Each
sum accumulates the mixed sample times its tap over the slot, as 24-bit signed
values that saturate.

6.10  Loop processor
====================

For each enabled channel of the slot, the loop processor computes from the five
sum pairs (I, Q):

::

    m(X) = max(|I|,|Q|) + (min(|I|,|Q|) >> 1)        25 bits, X = VE, E, P, L, VL
    d    = ((mE - mL) <<< 15) / (mE + mL)            truncated toward zero,
                                                     sat16, 0 if mE + mL = 0
    P0'  = P0 + d * 56                               2^-22 chip units on W1,
                                                     chip wrapping modulo 1023
    q    = ((sign(I_P) * Q_P) <<< 15) / |I_P|        sat16, 0 if I_P = 0
    W0'  = W0 + (q <<< 15) / L                       L = slot length in samples,
                                                     truncated toward zero,
                                                     W0' = W0 if L = 0
    multipath = (|(mVE - mVL) - (mE - mL)| << 3) > mP
    lock      = mP > ((mVE + mVL) >> 1) + ((mVE + mVL) >> 3)

The context is written back as W0', W1' = P0' and W2 unchanged.

The carrier update takes the prompt phase, measured from NCO phase 0 at the slot's
first sample, as the frequency error. It converges where the beacon's carrier phase
is zero at that sample, and a constant phase offset otherwise biases W0. The code
NCO advances exactly 1/8 chip per sample, so the correlation is stepwise in 1/8-chip
steps and the DLL settles anywhere inside one sample. Both are known limitations of
this design (section 14).

6.11  Measurement entry
=======================

Each processed channel pushes one entry of two words. The low word is W1'.
The high word is laid out as below.

=========  ============================
Bits       Field
=========  ============================
[31:29]    slot
[28:25]    channel
[24]       multipath
[23]       lock
[22:16]    zero
[15:0]     d
=========  ============================

***************
7  Acquisition
***************

7.1  Acquisition controller
===========================

One acquisition controller in ``fft_engine`` owns F0 to F3, C0, C1 and T and
runs its three jobs strictly in sequence. It is idle or busy, and
``STATUS.acq_busy`` shows which.

- A write to ``ACQ_PRN`` while idle starts the code spectrum pass for that PRN.
  ``spectrum_valid`` is cleared at the start and set at the end.
- A write to ``ACQ_START`` with go set while idle runs the code spectrum pass
  first if ``spectrum_valid`` is 0, for the PRN held in ``ACQ_PRN``. The
  capture is armed only when that pass has finished. It then waits for the
  next tagged first sample of the selected slot, captures 8,184 samples from it
  and runs the search. ``ACQ_FREQ`` is taken when the start is accepted, and
  the epoch counter with the first captured sample.
- A write to ``ACQ_PRN``, or to ``ACQ_START`` with go set, while busy is
  refused and sets ``ERROR.acq_refused``. The job in progress is not disturbed.
- A command that arrives in the same cycle as a host access to T is accepted,
  and the T access is refused.

Capture starts at the tagged first sample so that the peak phase has a time
reference that tracking can use. If a tagged first sample of any slot arrives
as the 2nd to the 8,184th sample of the capture, the capture stops,
``ERROR.capture_aborted`` is set, the results are not changed and the
controller returns to idle. The captured
slot must therefore be at least 8,184 samples long. The controller waits for
its slot's first sample for as long as it takes, also while the sequencer is
stopped, and only a core reset or BIST run ends the wait.

When the search ends, the results, the captured slot and the captured visit
are stored, ``STATUS.acq_done`` and ``IRQ_STATUS.acq_done`` are set, and the
controller returns to idle. The visit is the sequencer's epoch counter at the
captured first sample (section 8.1). A code spectrum pass alone or an aborted
capture sets neither ``acq_done`` bit.

7.2  Phase for hand-over
========================

The peak index k refers to the tagged first sample of the captured slot visit.
Captured point k sums the samples of its half-chip interval (section 6.2), but
code point k is the chip at the start of that interval (section 6.6), so the
correlation peaks half a point late. The code phase of the beacon at the first
sample of its slot is therefore

::

    P0 = (((2048 - k) mod 2048) - 1/2) x 1023/2048 chips

taken modulo 1,023 chips where it is negative (k = 0). The host writes P0 into
W1 as chip and fraction, with W0 equal to the capture frequency word. Without
noise P0 is within 0.32 chip of the beacon's code phase. That is more than the
quarter chip at which the very-early and very-late correlators sit
(section 6.9), so the beacon can lie outside their span at hand-over, but it
lies well inside the one-chip half-width of the correlation peak.

7.3  Butterfly pipeline
=======================

The butterfly reads one point from each of two banks, multiplies one of them by
a twiddle and writes both results back in place in each cycle. The
read-to-write-back budget is 10 cycles, and each of the eleven stages drains
before the next starts, so that no stage reads a point that is still in
flight. The pipeline below takes 9 of the 10 cycles, which leaves one register
stage for the crossbar after placement without changing the search count.

=====  ============================================================
Cycle  Step
=====  ============================================================
0      address and bank select registered at the macro pins
1      macro read, DOUT registered in the wrapper
2      read crossbar, operands registered
3-5    complex multiply by the twiddle, three register stages
6      sum and difference, scaling and rounding
7      write crossbar, registered at the macro pins
8      macro write on port B
=====  ============================================================

Twiddle and code spectrum reads have addresses known in advance. They are
fetched ahead and carry extra register stages for the distance from T and C.

7.4  Search cycles
==================

The search is counted from the first cycle of the forward FFT to the peak
result being valid. It must stay within the search target of section 1. The
cycles of each pass, as measured on the RTL, are listed below. The capture
before the search takes one code period and is not counted.

===========================================  =========
Pass                                         Cycles
===========================================  =========
Forward FFT, 11 x (1,024 + 10)               11,374
Conjugate multiply, 2,048 + 10               2,058
Inverse FFT, 11 x (1,024 + 10)               11,374
Peak search, two points a cycle, 1,024 + 10  1,034
Selection of the peak result                 about 25
Total                                        25,865
===========================================  =========

The margin is 1,135 cycles (4.2%). The peak search forms its squares on the
four multipliers of the butterfly. ``ACQ_CYCLES`` holds the count of the last
search, and the workload run prints it as ``FIGURE search_cycles``.

7.5  Code spectrum pass cycles
==============================

The code spectrum pass must stay at or under 15,500 cycles. It is counted from
the ``ACQ_PRN`` write to the fall of ``acq_busy``, and its steps are listed
below with the measured total.

===========================================  =========
Step                                         Cycles
===========================================  =========
Code samples, one point a cycle, 2,048 + 10  2,058
Forward FFT                                  11,374
Copy to C, one word a cycle, 1,024 + 10      1,034
Start and end handshakes                     5
Total                                        14,471
===========================================  =========

*************
8  Tracking
*************

8.1  Slot sequencer
===================

The sequencer runs the slots 0 to 7 in turn while ``CTRL.seq_run`` is 1. When
started, it clears the epoch counter, prefetches slot 0's header and contexts
and then sends slot 0's gain and length to the sample domain. It sends a slot
configuration only while ``seq_run`` is 1 and the sample side is armed
(section 4.3), once the previous configuration has been acknowledged and the
slot's contexts are loaded. A start that is accepted while the sample side is
in reset, still arming or without adc_clk therefore waits. The crossing reset
is released on the sample side about 2 adc_clk edges after its request ends,
the arming takes 3 more, and the armed level reaches the sequencer 2 core
cycles later. The configuration then crosses as at any start, so slot 0 starts
within a few samples of the sample side becoming ready. The slot timer in
``sample_if`` is idle until a configuration arrives and then starts that slot
at the next sample. At each boundary it starts the pending slot, or goes idle
if none is pending, in which case samples carry first = 0 and the last slot
number.

Each FIFO word is 12 bits: first [11], slot [10:8], I [7:4], Q [3:0]. The
sequencer owns the FIFO read port, pops each word whether it runs or not and
forwards each sample to the acquisition engine and the channels as a one-cycle
valid pulse. A write into a full FIFO is dropped, which cannot happen while the
sequencer pops every word. After a start it waits for a tagged first sample of slot 0. The
epoch counter is incremented at each later tagged first sample of slot 0, and
the first epoch after a start is visit 0.

During slot s the sequencer prefetches slot s + 1's 3N context words from S
into shadow registers in the channels, and each enabled channel steps a second
code generator to the chip of its new code phase. Only when the contexts are
loaded and the generators stepped does the sequencer send slot s + 1's header
to the sample domain. The slot timer applies the new gain on the adc_clk edge that
captures the boundary sample, and fe_gain changes with the first sample of
the slot. ``time_mark`` is high for the sample period that starts on that edge for
slot 0.

When ``CTRL.seq_run`` is cleared, the sequencer abandons the current slot
without a dump and sends no further configuration. A stop during a swap lets
that dump and the loop pass that follows it finish first. ``STATUS.seq_running``
falls when the loop processor has finished any pass in progress. The slot
timer completes the slot that it is running and a slot whose configuration it
has already taken, and then goes idle.

A sample soft reset clears ``seq_run`` and, during a swap, also ends the
stream hold (section 8.2). The dump and its loop pass then finish as after a
stop, ``STATUS.seq_running`` falls when the pass ends, and S takes host writes
while the reset is still held. A later start, also one in the write that
releases the reset, starts slot 0 as any start does.

After a start the slot timer may first run slots configured before the stop,
with their gains and time_mark. A slot 0 among them may begin the first epoch,
or slot 0 runs again.

8.2  Context swap
=================

When the tagged first sample reaches the FIFO output, the stream pauses for
all consumers. S and A are reserved for the sequencer, and an access already
issued by another requester ends in one cycle. The shadow contexts are copied
into the channels in one cycle, and the 5N sums of the ending slot are shifted
out to A0 and A1 two per cycle through a chain that passes from channel to
channel. The stream then resumes, and the loop processor is told to process the
ending slot.

The sequencer holds the stream from the boundary sample until the dump lets it
resume. The hold also ends when the core side of the crossing reset is
asserted, because that reset empties the sample FIFO with the boundary sample
in it, and no later pop would end the hold.

The latency from the adc_clk edge that captures the boundary sample at the pins
to that sample's correlation must stay within the swap target of section 1. It
is budgeted below for N = 6, 8 and 10.

===================================================  =========  =========  =========
Step                                                 N = 6      N = 8      N = 10
===================================================  =========  =========  =========
Capture register to FIFO write, one sample period    14.4       14.4       14.4
Write pointer synchroniser and FIFO output register  4          4          4
Access already issued on S or A                      1          1          1
Dump of 5N sums, two banks in parallel               15         20         25
Chain and pipeline                                   3          3          3
Channel mixer, code tap and accumulate               3          3          3
Total                                                40.4       45.4       50.4
===================================================  =========  =========  =========

``SEQ_SWAP`` measures the part from the tagged sample at the FIFO output to its
correlation. The first two rows of the budget are 18.4 cycles, rounded up to
19, and ``SEQ_SWAP`` must not exceed 45 at any boundary. The RTL asserts this
and the bench checks it. If a sample is still in the channel pipeline at the
boundary, the dump starts up to 3 cycles later. At most four samples arrive
during the pause, which the eight-word FIFO holds, and the channels drain the
backlog at one sample a cycle.

The dump shift selects the next value of every sum bit, 240 in each channel at
N = 6. Each channel takes it from a register of its own in the sequencer,
loaded a cycle ahead from the next state of the swap flags and the pipeline
valid bits, so no logic lies between the register and the fan-out. A single
combinational shift to all channels set the worst setup path of release 1.1.
The proof in ``tests/formal/shift_copy.sby`` shows by induction that each copy
equals the combinational shift in every cycle after reset.

The swap latencies found on the RTL are listed below. The figure at N = 6 is
derived, not measured. The dump takes 5 cycles less for every two channels
fewer, so it is the N = 8 figure less 5.

=====  ==========  ==================  ========
N      SEQ_SWAP    With the 19 cycles  Source
=====  ==========  ==================  ========
6      17          36                  derived
8      22          41                  measured
10     27          46                  measured
=====  ==========  ==================  ========

8.3  Tracking channels
======================

Each channel holds a carrier NCO, a code NCO with its Gold code generator and
five correlators (section 6.9). A channel with a shadow context loads it at the
swap and starts its sums from zero.

A channel is clocked while it tracks in the current slot with samples in the
pipeline, while it loads its shadow context for the next slot, and during a
swap if it lies on the used part of the dump chain. The chain runs from channel
N - 1 down to channel 0, so a swap clocks channel c when c or a channel above
it is enabled in the ending slot or in the next one, or may hold sums. A
channel may hold sums after any cycle in which it was clocked outside a dump
shift, and after every datapath reset, because the sums have no reset. A
complete dump shifts zeros into every channel that it clocks, and the channels
above them already hold zeros, so the dump writes zeros for those channels and
every channel starts its next slot from zero sums. The loop processor never
reads the words of a disabled channel. With no channel enabled, no channel is
clocked after the first swap that follows a reset.

8.4  Loop processor
===================

After each dump the loop processor reads the slot's sums from A, updates each
enabled channel (section 6.10), writes the 3N context words back to S and
pushes one measurement per channel. It is a small microcoded datapath with a
32-bit ALU, an iterative divider and 16 registers. It has no multiplier,
because its only product, d x 56, is formed as two shifts and a subtraction.
The ALU adds in two registered 16-bit halves, and the divider forms the low
half of each trial subtraction a cycle ahead, so no carry chain is longer than
16 bits. It takes 162 to 166 cycles for each enabled channel and 3 for each
disabled one. The work that follows a boundary takes about 2,740 cycles at N = 10,
against 3,676 cycles in the shortest slot of 256 samples. The loop processor
yields S and A to the sequencer and waits.

The host hands a new beacon to a slot and channel through the staging
registers ``STAGE0`` to ``STAGE2`` and ``STAGE_CTRL``. If ``STAGE_CTRL.go`` is
set for that slot and channel when the loop processor processes the slot, it
writes the staged words as the channel's context in place of the update,
pushes no measurement for that channel and clears go. This happens at the pass
over that slot even if the channel is not enabled in it. The staged context is
used from the slot's next visit after that pass. A channel number at or above
N is never installed, and go is cleared at the end of that slot's pass, so the
staging registers never stay locked.

8.5  Measurement FIFO
=====================

The FIFO holds 16 entries of two words. The entries are clocked by the loop
processor's gate (section 3.4), the pointers by clk_core, and the read word
by a register gate that opens on a fetch. A push into a full FIFO drops the
new entry whole, sets ``ERROR.meas_overflow`` and does not stall the loop
processor.
The read side is speculative. A fetch returns the word at the read position and
advances it by one word. A commit pops every entry whose high word lies before
the most recent fetch that returned a word, because that word is still in the
SPI shift register. A roll-back returns the read position to the last commit. A
fetch from an empty FIFO returns 0xFFFFFFFF and does not advance. An entry
occupies its place until it is committed, and entries being read do not change.

********************
9  SPI and registers
********************

The SPI slave shifts 32-bit frames in mode 0 on clk_spi and passes each command
and write word to the core as held data with a toggle. A read word passes back
the same way. The command event comes after the 12th bit of the command frame,
and a frame event at the 32nd rising edge of every frame, the command frame
included. The SPI side loads the held read word at each 32nd edge, and the
frame event of that load starts the fetch of the next word.

The core fetches the first read word at the command event. A register word
reaches the held read word 4 core cycles after the core sees the event, at
most 7 cycles (about 60 ns) after the toggle. A window access adds the time
from the engine's request to its acknowledge. The word must be held two SPI
periods before the 32nd rising edge. The deadlines below are counted from the
event as the core sees it, and each leaves at least 3 cycles of the available
time at 25 MHz for the synchroniser. A word held later is late.

================  ===========  ==========================================
Event             Deadline     Available time
================  ===========  ==========================================
Command           80 cycles    18 SPI periods (720 ns, 84 cycles)
Data frame        136 cycles   30 SPI periods (1,200 ns, 141 cycles)
================  ===========  ==========================================

The longest wait for a read is on S. A prefetch burst of 32 words, a swap
reservation of 29 cycles at N = 10, three loop processor accesses and one
issued access can come before the host's access, 65 cycles in all. The word is
then held 69 cycles after the command event, 11 cycles inside its deadline.
The loop processor therefore leaves S free for at least one cycle after every
three accesses.

The address of each access is decoded in the cycle in which it is loaded, and
the read multiplexer and the issue step use only that registered decode, a
one-hot select for the registers. No path therefore runs from the address
register through the multiplexer in one cycle (run 15 sign-off: setup
-0.704 ns on the register read path), and the read latency is unchanged.

The protocol at the pins and the register map are given in the interface
specification.

**********
10  Power
**********

The power virus is the bench's workload run. Its 40,000-cycle window starts at
the first cycle of a search's forward FFT and holds, besides that search, the
following items:

- full-scale random samples on adc_i and adc_q,
- all N channels enabled and tracking in all slots,
- the SPI streaming measurements at 25 MHz,
- a code spectrum pass for the next PRN, whose ACQ_PRN write is accepted
  within 16 core cycles after the search result is valid.

The search (section 7.4) and the pass (section 7.5) together are longer than
the window, so the engine is busy for the whole window except the write
handshake between them. The workload run
checks that the status pin stays high through the window, apart from at most
one sample period at the hand-over from search to pass.

Static IR drop must stay within the target of section 1 (2% of 1.2 V per rail)
at 1.25 times the window's power, fed only from the six core supply pairs. At
the measured power this is 1.6%. The design is one level, and the whole drop
belongs to it.

Idle is the state between positioning epochs, in which only the sample
interface, the sequencer and the SPI run. The sequencer cycles through slots
with no channel enabled, no acquisition or BIST runs, and the host polls
``STATUS`` over SPI. The acquisition, channel and BIST clocks are off, and the
loop processor's clock runs only for its short pass over the empty slot after
each swap (section 3.4). The idle run measures a 40,000-cycle window in that
state.
Its standard-cell power, including the clock tree above every gate, must be at
most 15% of the virus window's.

**********
11  Test
**********

11.1  Scan
==========

Scan uses four chains of balanced length, shifted at 25 MHz from clk_core
through the test clock muxes and stitched after placement. No chain ends on the
first stage of a synchroniser. In shift mode the scan pins have 10 ns input
and output delay on clk_core. The tester applies the functional inputs 10 ns
into each shift cycle and holds them to its end, so they have 10 ns as both
their earliest and latest input delay, and functional outputs are not
observed. The
scan shift simulation on the final netlist shifts patterns through all chains,
including the soft reset bits and the BIST hold, with ``spi_cs_n`` at both
levels.

11.2  Memory BIST
=================

Memory BIST runs March C- (10 operations per word) with solid 0 and 1 data on
every port of all ten macros at 117.5 MHz through their BIST ports. It is
started by ``CTRL.bist_start`` and read from ``STATUS`` and ``BIST_RESULT``. It
holds the datapath in reset while it runs. With ``CTRL.bist_invert`` set it
expects inverted data. All macros then fail, which shows the result path.
After a run T, S and C are undefined (section 4.5).

The ports are tested in the three groups below, one group after another and
the macros of a group in parallel. A run takes 12,815 core cycles (109 us).

=====  ==================================  =====
Group  Ports                               Words
=====  ==================================  =====
1      port A of F0 to F3, C0 and C1       512
2      port B of F0 to F3                  512
3      T, S, A0 and A1                     256
=====  ==================================  =====

The bus timing of section 5.2 applies. The BIST compares the data present
after edge t + 2 for an access that it drove at edge t.

**************************************
12  Floorplan, power grid and clock
**************************************

12.1  Size
==========

The first synthesis (Yosys, area mapping, no timing buffers) at N = 8 gave
about 63,000 to 75,600 logic cells, shared between the units as below.

=========================================  =====================
Unit                                       Logic cells at N = 8
=========================================  =====================
Tracking channel, each of 8                3,850 to 4,630
Butterfly with four 16 x 16 multipliers    10,350
Loop processor with divider                5,300 to 8,140
Peak search                                5,300 to 6,380
Measurement FIFO, 1,024 flip-flops         3,300 to 5,600
Slot sequencer                             1,360
Register file                              1,560
Memory BIST                                720
=========================================  =====================

Two channels are 7,700 to 9,260 cells, so N = 6 gives about 55,300 to 66,300
logic cells. That is the value of the accepted range that comes nearest the
estimate of 32,000 placed cells, and it is still about twice the estimate. The
estimate left out the width of the 24-bit saturating accumulators (ten per
channel, about half of each channel's cells), the four pipelined multipliers of
the butterfly and the measurement FIFO, which is built from flip-flops.

12.2  Outline
=============

The die is square, with seal ring and fill, and its outline is fixed at RTL
freeze by 53% core utilisation (cells, taps and macros over the core area).
It is derived below from the macro areas and the standard-cell area of the
frozen netlist as the floorplan reads it: ABC's buffers removed, every flop
mapped to its scan twin and the tie cells added (2_1_floorplan.odb of run 15,
73,614 cells). Repair, the clock tree and hold cells add about 0.21 mm2 more
after placement (run 13), so the routed core is near 57%.

=============================================  ==============
Item                                           Value
=============================================  ==============
F0 to F3, 4 x 685.49 x 219.77 um               0.6026 mm2
C0, C1, 2 x 784.48 x 191.34 um                 0.3002 mm2
T, S, 2 x 416.64 x 118.78 um                   0.0990 mm2
A0, A1, 2 x 596.48 x 118.78 um                 0.1417 mm2
Macros                                         1.1435 mm2
Standard cells of the frozen netlist           1.4009 mm2
Core area at 53%                               4.801 mm2
Core side, 2,191 um, rounded to the pad grid   2,190 um
Pad cell height                                180 um
Bond pad and seal ring offset                  140 um
Core ring                                      17.5 um
Pad ring per side, 180 + 140 + 17.5            337.5 um
Die side, 2,190 + 2 x 337.5                    2,865 um
Die area                                       8.208 mm2
=============================================  ==============

The 52 pad cells are 80 um wide. Between the two 180 um corner cells a side
offers 2,225 um, against 1,360 um for the 17 pads of the west side.

12.3  Macro placement
=====================

The first floorplan follows the data flow. Halos are 40 um, macros sit on the
core edge where they are at one, and only the orientations R0 and MX are used.
The placement is listed from north to south.

- F0 and F1 on the north edge at the west and east corners, pins facing south,
  with a gap of 759 um between them.
- The butterfly channel, about 200 um high, with the crossbar and the
  butterfly.
- F2 and F3 mirrored below it, pins facing north into the same channel, with
  the same 759 um gap, which carries the twiddle and code spectrum paths.
- C0 and C1 mirrored below F2 and F3, pins facing north into a narrow channel
  joined to that gap, with 561 um between them.
- T in the centre band below the C0 to C1 gap, pins facing north along that
  path. Its reads are prefetched, so the distance costs register stages only.
- The tracking channels, loop processor and sequencer in the centre. The sample
  interface, sample FIFO and capture on the west near the ADC pads. The SPI
  slave, registers, measurement FIFO and BIST controller on the east.
- A0, S and A1 on the south edge under the tracking channels, pins facing
  north, with 260 um between them.

F, the butterfly channel, C and A stack to 950 um of the 2,190 um core height,
which leaves 1,240 um for the narrow channel, T and the centre band. T is kept
out of the north row, where it would sit in the gap between F0 and F1 that
carries the twiddle and code spectrum paths.

12.4  Power grid
================

Signals route on Metal1 to Metal5, and the grid uses the layers listed below.
It is fed only from the six core supply pairs, through a core ring on both top
metals that joins the pads' supply bus.

=========  ==========  ===========  =============  ===================================
Layer      Direction   Width (um)   Pitch (um)     Use
=========  ==========  ===========  =============  ===================================
Metal1     horizontal  0.44         row (3.78)     follow-pin rails of every row
Metal5     horizontal  2.0          10.0           over the SRAMs only, across their
                                                   Metal4 pins VDD!, VDDARRAY!, VSS!
TopMetal1  vertical    4.0          50.4 per pair  core straps, VDD and VSS 25.2 apart
TopMetal2  horizontal  4.0          50.4 per pair  core straps, VDD and VSS 25.2 apart
Ring       both tops   5.0          2.0 space      core ring, joined to the pad bus
=========  ==========  ===========  =============  ===================================

Metal1 and Metal5 are both horizontal, so the cell rails reach the grid only at
TopMetal1 crossings, through a stacked via array (Via1 to Via4 at 20 ohm a cut,
TopVia1 at 4 ohm) at every rail and strap crossing. TopMetal1 and TopMetal2 are
joined by TopVia2 arrays at each crossing, and Metal5 over the SRAMs reaches
TopMetal1 the same way. Metal5 outside the SRAMs is left to signal routing.

The virus draws most current in the column between the west and east SRAMs,
from the butterfly channel down past T, where the crossbar and the acquisition
clock tree sit beside macros that block Metal1 to Metal4. Run 15 measured its
worst drop there (9.7 mV at 1.25 times the virus power, at an acquisition
clock buffer). That column therefore carries a second set of straps halfway
between the regular ones: 16 TopMetal1 pairs over the column's width (x from
1,069 um) and 29 TopMetal2 pairs from 400 um below the core's centre to its
top edge (y from 1,071 um), which halves the rail length to a strap there. The
clock tree buffers, the gates' drivers and the padding cells are also placed
with two free sites on each side, so that the tree's high-current cells do not
stack in one row. The clock hub (section 12.5) lies in this column.

With these, run 19 dropped 6.3 mV on VDD and 5.0 mV on VSS at 1.25 times the
virus window's power, a margin of 17.7 mV to the 24 mV limit, and its worst
point lies at registers of the peak search rather than at a clock buffer. The
maps of run 15 (before the column straps) and run 19 are kept in ``runs/``.
Part of the change comes from the lower power of run 19, whose leaf clock
buffers are smaller. Run 25, with the register clock gates, dropped 5.32 mV on
VDD and 4.29 mV on VSS, a margin of 18.7 mV; its worst point is again a buffer
of the acquisition register tree, at (1351, 2197) um, and its maps are kept in
``runs/`` as well. Run 31, the build of release 1.0 with the clock trunk and
6.3 mW more workload power, dropped 5.72 mV on VDD and 4.66 mV on VSS, a margin
of 18.3 mV, at an acquisition tree buffer at (1070, 2113) um on VDD and a
padding cell at (1792, 2072) um on VSS. The same database without the column
straps (``make ir_without_straps``) drops 7.37 mV on VDD and 6.22 mV on VSS, so the straps take 1.65 and 1.56 mV off the worst drop. The four maps on the common 0.5 mV scale (``runs/31_ir_*_fine.png`` and ``runs/31_ir_*_nostraps_fine.png``) are the power-integrity hand-off.

12.5  Clock tree
================

The core clock enters at the south centre. A trunk of five sg13g2_buf_16
stages, placed and fixed on a line from the pad to a hub at (1432, 1310) um,
carries it to the core's middle. The hub is the core centre moved below T and
its halo. The trunk's nets are routed at double width and spacing on Metal4
and Metal5, and every clock net that drives no register (trunk, hub, gate
drivers, the tree's inner levels) is routed on Metal4 and Metal5 only. At the hub, six hub buffers feed
all 41 clock gates of section 3.4 and the root buffer of the ungated tree, all
placed in one block and fixed before the tree builder runs. The tree builder
then builds only the nets below the hub, so every sub-tree shares the pad and
the trunk. The parts of the slow corner's insertion delay are listed below,
from the estimate at global route of run 29.

==========================  ============  ================================================================================
Part                        Delay (ns)    Cells
==========================  ============  ================================================================================
Pad and board driver        0.44          clock pad
Trunk                       0.73          five buf_16 stages, 1,218 um
Hub and gate                0.28 to 0.38  hub buffer, clock gate or ungated root
Sub-tree                    0.6 to 1.9    gate driver and repeaters, tree buffers
Padding                     0 to 1.3      delay cells ahead of sub-tree roots, delay cells and buf_2 ahead of leaf buffers
==========================  ============  ================================================================================

A clock gate is a size-1 cell, so each one drives its sub-tree through a
buf_16 beside it, with a repeater every 400 um on the way to the sub-tree's
root. The tree builder's dummy loads are not used, and every leaf buffer that
drives registers alone is made sg13g2_buf_4. The sub-trees are not balanced
against each other by the tree builder.

The skew target counts only sink pairs with a timing path between them, so a
leaf is padded against its timed partners alone. These are the sinks that
launch into its registers' data, scan or reset inputs, or that its registers
launch into, as the skew check below finds them. The earliest register of
each leaf is brought to within 0.15 ns of the latest register of any partner,
and the targets are raised until every pair holds, since padding a leaf also
raises its own latest register. An SRAM counts as one sink at its schedule's
floor. What every leaf of a sub-tree needs goes once ahead of the tree
builder's root buffers of that sub-tree, past the gate driver and its
repeaters or below the ungated root, in delay cells of about 0.6 and 0.23 ns
and buf_2 stages. The chains stand at each sub-tree's own middle, away from
the hub, whose last trunk stage the router must still reach. The rest goes ahead of each leaf
buffer and ends in a buf_2 stage, so that the leaf buffer keeps the
registers' clock slew. A leaf whose driver also feeds other tree cells gets a
leaf buffer of its own first. The acquisition sub-tree (2,687 registers, 1.85
to 1.94 ns below its gate without padding) is the deepest, and only the leaves
tied to it by chains of timed pairs are padded towards it.

Repair and legalisation move the tree's cells, and the global route's wires
on Metal4 and Metal5 differ from the placement estimate by up to 0.2 ns on the
longer sub-tree nets. The targets are therefore read again after legalisation
at the tree step and once more on the global route's wires, and every leaf
more than 0.08 ns short is closed in buf_2 stages. A buf_2 stage (0.11 ns)
overshoots by at most 0.055 ns, so a single overshoot starts no further round.
The global route step repairs timing again after this padding.

The margin comes from the skew target. At sign-off, derates less the
common-path credit added 0.17 ns to the nominal skew of release 1.0's worst
pair (0.466 against 0.292 ns). Of the 0.43 ns left, the closing threshold
takes 0.08 ns and 0.10 ns is kept for the change from the global route to the
routed extraction and the ECO. A margin of 0.15 ns leaves a further 0.10 ns.
Each ns of delay costs about 93 uW in buf_8 stages at the typical corner on
the ungated tree, 28 uW in buf_2 stages and 10 uW in 0.6 ns delay cells, so
delay cells carry the long padding and buf_2 stages the fine steps.

Each macro port is clocked with its input registers unless a read path needs
it earlier (section 5.2). In shift mode the test multiplexers hand clk_core to
the sample and SPI trees, and a buf_8 chain on each multiplexer's test input
puts those registers 0.9 ns after the mean core register. After routing, a
patch stage on sign-off's extraction makes each driver of a clock pin over
140 ps at the typical corner one size larger, or puts a second buf_16 halfway
to its pins, in up to three rounds, against the 150 ps clock slew limit.

The skew is measured as static timing treats a launch and capture pair. For
every pair of clk_core sinks (register and macro clock pins) that has a timing
path between them, it is the late arrival at one sink less the early arrival
at the other, with 5% early and late derates and with the derate difference on
their shared tree removed. The target is judged at slow_1p08V_125C. The figures
without the common-path credit and without derates are reported beside it at
each corner.

12.6  Spare cells
=================

Spare cells are placed in the base layers so that a later logic fix can be
made in metal alone. They stand in 107 clusters of 14 cells (1,498 cells),
which is 1.7% of the 87,229 placed cells of release 1.1 (run 46). At least 1%
is required. Each cluster holds 11 spare cells and the three tie cells that
hold their inputs. The plan is ``flow/spares.csv``, written by
``scripts/spares_plan.tcl`` (``make spares_plan``) from the floorplan
database, and ``flow/spares.tcl`` places it at the end of global placement.

Each cluster contains the cells listed below. Inverter, NAND and NOR make
any gate. The AND-OR-invert and OR-AND-invert cells make a two-level fix in
one stage, the multiplexer a select or bypass, and the XOR a compare or
parity bit. The two buffers give a local copy (buf_2) and a driver for a long
or heavy net (buf_8). The two flops, with and without Q_N, add a state bit or
a pipeline stage, and they have an asynchronous reset because every register
of the design has one (section 4).

==================  ==================  =====  ===============  ================
Function            Cell                Count  Inputs           Tie cell
==================  ==================  =====  ===============  ================
Flop, reset, Q_N    sg13g2_dfrbp_1      1      D CLK RESET_B    tielo_0
Flop, reset         sg13g2_dfrbpq_1     1      D CLK RESET_B    tielo_0
Buffer              sg13g2_buf_2        1      A                tielo_0
Buffer              sg13g2_buf_8        1      A                tielo_0
Inverter            sg13g2_inv_1        1      A                tielo_1
NAND                sg13g2_nand2_1      1      A B              tielo_1
NOR                 sg13g2_nor2_1       1      A B              tielo_1
AND-OR-invert       sg13g2_a21oi_1      1      A1 A2 B1         tielo_1
OR-AND-invert       sg13g2_o21ai_1      1      A1 A2 B1         tielo_2
Multiplexer         sg13g2_mux2_1       1      A0 A1 S          tielo_2
XOR                 sg13g2_xor2_1       1      A B              tielo_2
Tie low             sg13g2_tielo        3      none             eight pins each
==================  ==================  =====  ===============  ================

A cluster is three rows high and 30.2 um wide (the two flops and the first
tie cell in its bottom row), with one free site between cells. Its cells are
named ``spare_<cluster>_<function>_<n>`` and its tie cells
``spare_<cluster>_tielo_<n>``, so every spare matches ``spare_*``.

Sites
-----

The core is divided into 11 by 11 squares of 199.0 by 198.6 um, and one
cluster is placed in each square that holds rows (100 of 121). The squares
left out lie inside an SRAM and its halo. From the centre of a square its
farthest corner is 141 um away, so every row lies within 150 um of a
cluster. A cluster that has to move from its centre (halo, keep-out) can
leave a row further out, so the generator samples every fourth row each
10 um and adds a cluster at the farthest sample until every sample is within
150 um. It added none. Measured every 1 um along every row of the
floorplan by ``scripts/spares_reach.py``, the farthest point lies 152.7 um in
a straight line from the mean corner of its nearest cluster, beside the hub
keep-out at (1506, 1331) um, and 0.0011% of the points lie beyond 150 um. A
wire follows the routing grid, so the routed (Manhattan) distance is longer:
up to 215.5 um, and 8.7% of the row points lie beyond 150 um by that
measure.

The control logic takes most logic fixes, so seven clusters more are placed
where its cells lie in run 46 (3_place.odb). Each site is the centre of a
100 um bin that holds many of the unit's cells, and the cluster stands
within 50 um of it.

====================  ===================================  =============  ================
Unit                  Instance                             Site (um)      Cells in the bin
====================  ===================================  =============  ================
Register file         ``u_core.u_reg_file``                (1387, 1187)   52 of 428
Register file         ``u_core.u_reg_file``                (1687, 1187)   45 of 428
Slot sequencer        ``u_core.u_tracking.u_sequencer``    (887, 1187)    76 of 458
Loop processor        ``u_core.u_tracking.u_loop``         (937, 887)     84 of 2,074
Loop processor        ``u_core.u_tracking.u_loop``         (637, 1087)    80 of 2,074
Acquisition control   ``u_core.u_acquisition``             (1287, 1987)   78 of 727
Acquisition control   ``u_core.u_acquisition``             (1187, 1787)   48 of 727
====================  ===================================  =============  ================

The acquisition controller is counted without its sub-blocks (FFT datapath,
crossbar, capture, peak search). No cluster stands in these places:

- an SRAM halo (40 um, section 12.3) or a placement blockage,
- the clock hub block, kept clear 80 um around the hub at (1432, 1310) um,
  where the hub buffers, the 41 clock gates and their buf_16 drivers stand
  (section 12.5),
- the trunk, kept clear 25 um either side of the line from its first stage
  to the hub. The trunk and hub are placed after the spares, and the
  legaliser needs this room beside them.

Clusters also stay one row height apart. The clusters are listed below by
the lower-left corner of their bottom row, as the plan places them.

=======  =============  ========  ========  =======  =============  ========  ========  =======  =============  ========  ========
Cluster  Site           x (um)    y (um)    Cluster  Site           x (um)    y (um)    Cluster  Site           x (um)    y (um)
=======  =============  ========  ========  =======  =============  ========  ========  =======  =============  ========  ========
c00      grid           1019.52   434.70    c36      grid           822.72    1028.16   c72      grid           1614.72   1625.40
c01      grid           1153.92   434.70    c37      grid           1019.52   1028.16   c73      acquisition    1173.12   1780.38
c02      grid           1816.32   434.70    c38      grid           1216.32   1028.16   c74      grid           424.32    1825.74
c03      grid           1686.72   442.26    c39      grid           1417.92   1028.16   c75      grid           621.12    1825.74
c04      grid           424.32    502.74    c40      grid           1614.72   1028.16   c76      grid           822.72    1825.74
c05      grid           621.12    502.74    c41      grid           1816.32   1028.16   c77      grid           1019.52   1825.74
c06      grid           822.72    502.74    c42      grid           2013.12   1028.16   c78      grid           1216.32   1825.74
c07      grid           1417.92   502.74    c43      grid           2214.72   1028.16   c79      grid           1417.92   1825.74
c08      grid           2013.12   502.74    c44      grid           2411.52   1028.16   c80      grid           1614.72   1825.74
c09      grid           2214.72   502.74    c45      loop           621.12    1081.08   c81      grid           1816.32   1825.74
c10      grid           2411.52   502.74    c46      sequencer      870.72    1183.14   c82      grid           2013.12   1825.74
c11      grid           424.32    631.26    c47      register file  1369.92   1183.14   c83      grid           2214.72   1825.74
c12      grid           621.12    631.26    c48      register file  1672.32   1183.14   c84      grid           2411.52   1825.74
c13      grid           822.72    631.26    c49      grid           1393.92   1217.16   c85      acquisition    1273.92   1980.72
c14      grid           1019.52   631.26    c50      grid           424.32    1228.50   c86      grid           1067.52   2022.30
c15      grid           1216.32   631.26    c51      grid           621.12    1228.50   c87      grid           1216.32   2022.30
c16      grid           1417.92   631.26    c52      grid           822.72    1228.50   c88      grid           1417.92   2022.30
c17      grid           1816.32   631.26    c53      grid           1019.52   1228.50   c89      grid           1614.72   2022.30
c18      grid           2013.12   631.26    c54      grid           1216.32   1228.50   c90      grid           1768.32   2022.30
c19      grid           2214.72   631.26    c55      grid           1614.72   1228.50   c91      grid           424.32    2222.64
c20      grid           2411.52   631.26    c56      grid           1816.32   1228.50   c92      grid           621.12    2222.64
c21      grid           1633.92   642.60    c57      grid           2013.12   1228.50   c93      grid           822.72    2222.64
c22      grid           424.32    831.60    c58      grid           2214.72   1228.50   c94      grid           1019.52   2222.64
c23      grid           621.12    831.60    c59      grid           2411.52   1228.50   c95      grid           1216.32   2222.64
c24      grid           822.72    831.60    c60      grid           1153.92   1425.06   c96      grid           1417.92   2222.64
c25      grid           1019.52   831.60    c61      grid           424.32    1428.84   c97      grid           1614.72   2222.64
c26      grid           1216.32   831.60    c62      grid           621.12    1428.84   c98      grid           1816.32   2222.64
c27      grid           1417.92   831.60    c63      grid           822.72    1428.84   c99      grid           2013.12   2222.64
c28      grid           1614.72   831.60    c64      grid           1019.52   1428.84   c100     grid           2214.72   2222.64
c29      grid           1816.32   831.60    c65      grid           1681.92   1428.84   c101     grid           2411.52   2222.64
c30      grid           2013.12   831.60    c66      grid           1816.32   1428.84   c102     grid           1067.52   2419.20
c31      grid           2214.72   831.60    c67      grid           2013.12   1428.84   c103     grid           1216.32   2419.20
c32      grid           2411.52   831.60    c68      grid           2214.72   1428.84   c104     grid           1417.92   2419.20
c33      loop           923.52    880.74    c69      grid           2411.52   1428.84   c105     grid           1614.72   2419.20
c34      grid           424.32    1028.16   c70      grid           1216.32   1625.40   c106     grid           1768.32   2419.20
c35      grid           621.12    1028.16   c71      grid           1417.92   1625.40
=======  =============  ========  ========  =======  =============  ========  ========  =======  =============  ========  ========


Ties and protection
-------------------

A cluster has 24 spare inputs, and each of its three sg13g2_tielo cells
drives exactly eight of them, the fanout limit of the cell Liberty. Every
spare output is left open. Each flop's clock is tied low, so no spare loads
a clock tree or draws clock power in idle, and its reset is held asserted,
so its state is known.

The spares are placed FIRM on row sites of the row's orientation, and
``flow/spares.tcl`` stops the flow on a spare off a row or site, or on one
that overlaps a macro, a blockage, a fixed cell or another spare. It writes
what it placed to ``3_3_spares.csv`` in the flow's reports. Every spare
other than the flops, every tie cell and every tie net is dont_touch. The
flops are only fixed, because the tree builder stops on a dont_touch
register (ODB-0370). The later stages leave the spares alone for these
reasons:

- Resizing, buffering and buffer removal (repair_design, repair_timing,
  remove_buffers) skip dont_touch cells and nets, and no timing path
  runs through a spare, since its inputs are constant and its outputs open.
- Detailed placement, improve_placement and optimize_mirroring move only
  cells that are not fixed.
- The tree builder and the clock schedule (section 12.5) build and pad only
  clock nets, which no spare flop is on.
- The ECO, clock slew and hold stages lock, size up and legalise only cells
  that are PLACED, and insert buffers only on violating nets.

Note that odb refuses to disconnect a pin from a dont_touch net (ODB-0372),
so a metal fix first clears dont_touch on the spare and its tie net.

Scan
----

The spares are placed after the scan chains are stitched, and both flops
are non-scan cells without SCD or SCE, so they are neither replaced by scan
flops nor stitched. The scan shift test (``make scan``, ``make scan_final``)
lists them by name and count (214) and fails on any other flop that is off
the chains.

Checks
------

``make spare_check`` reads the final database and the plan and writes each
cluster with its cells, place and tie connections to
``build/owncheck/spares.rpt``. It fails when a planned spare is missing,
moved, resized, not fixed or not dont_touch, when an input is not driven by
a tie cell, when a tie cell drives more than eight pins, when an output is
connected, or when a ``spare_*`` cell is not in the plan. It runs beside
sign-off in ``make signoff``. CI runs the same check on the placed database
(``make spare_check_placed``), and ``make spare_check_bad`` makes copies of
that database with one spare removed, moved, resized, untied and connected,
and one spare flop renamed, and expects each to fail the spare check or the
scan chain trace.

*****************
13  Verification
*****************

The self-checking testbench is written from this specification and the
interface specification. Its runs are listed below.

==================  ==================================================================================
Run                 Checks
==================  ==================================================================================
test=workload       virus window, search count, engine busy through the window, power activity
test=idle           idle window for the power ratio
test=acquisition    capture at a slot, peak, phase and visit, refusal while busy, capture abort
test=tracking       loop updates, staging at each point of a pass, measurements, FIFO overflow
test=swap           SEQ_SWAP at every boundary, fe_gain on the boundary edge, time_mark
test=resets         each reset alone and together, mid-traffic, at minimum length, first access after,
                    starts with adc_clk stopped, sample soft reset inside a swap
test=spi            frames, bursts, early spi_cs_n rise, odd frame counts, read roll-back, refusals
test=bist           March C- pass, self-test fail, memories and spectrum_valid after a run
test=release_start  seq_run set by the write that clears sample_reset, slot 0 in each of 16 rounds,
                    the epoch after it, restart
test=last_busy      ACQ_PRN and ACQ_START in the last busy cycle of a pass, the searches after them
==================  ==================================================================================

The run test=release_start sets ``CTRL.seq_run`` in the write that clears
``CTRL.sample_reset``, in 16 rounds with no channel enabled in slot 0, so that
the first configuration is ready while the sample side is still leaving reset.
The rounds alternate a reset set by an earlier transaction with one set by the
first frame of a burst whose second frame releases it, and they step the write
through the sample period. Each write must be accepted, so ``seq_run`` reads 1
and no ERROR bit is set, and slot 0 must start within 64 samples in every
round. In the first two rounds a whole epoch of slots with their gains
follows, and clearing ``seq_run`` and setting it again must start slot 0
again.

The run test=resets also checks starts that wait for the sample side. A start
accepted after a core soft reset, and one accepted after a BIST run, while
adc_clk is stopped must start slot 0 when adc_clk starts 1 to 60 us later. A
sample soft reset set inside a context swap must let ``STATUS.seq_running``
fall when the loop pass ends, and an S write must be accepted while the reset
is held. A start in the write that releases the reset must then start slot 0
with the epoch counter cleared.

The run test=last_busy places a second write a whole number of core cycles
after the ACQ_PRN write that starts a code spectrum pass, with both frames
ending 3 ns after a clk_core edge. STATUS reads bracket the end of the pass,
and ACQ_PRN writes halve the bracket down to the first offset that is not
refused. That offset must give the outcome that the interface specification
states for the last busy cycle (section 5.3), with the write refused one cycle
earlier and accepted one cycle later. For ACQ_PRN the old PRN stays without an
error, a pass for it runs, and the next search gives the model's result for
that PRN. For ACQ_START after a completed search, the start is accepted
without an error while ``acq_done`` stays 1, and its search gives the model's
result. The pass must also end within the limit of section 7.5. The last busy
cycle of a search is not placed, because the search follows its capture
through the sample FIFO, whose crossing the bench does not place to the cycle.

A separate build at N = 10 checks the swap latency at the largest size.

The test runs of the testbench (``tb/caorle_tb_tests.svh``) are locked. An
extra bench builds the same testbench with ``tests/extra/caorle_tb_tests.svh``,
a copy of those runs with checks added, and runs test=spi with seed 3,
test=bist with seed 2 and test=resets with seed 3. Its test=spi also sets
``STAGE_CTRL.go`` for channel N and requires the slot's pass to clear it. Its
test=bist ends with a code spectrum pass, a chip reset and a BIST that must
pass, and its test=resets reads ``BIST_RESULT`` and ``STATUS.bist_fail`` after
the BIST that precedes a start with adc_clk stopped. The sign-off command runs
the extra bench in its coverage and mutant checks.

**********************
14  Known limitations
**********************

The limitations below are part of this design and are not faults of its implementation.

=======================  ===========================================================================
Limitation               Effect
=======================  ===========================================================================
Carrier loop reference   The carrier update reads the prompt phase from NCO phase 0 at the slot's
                         first sample as frequency error, so a beacon whose carrier phase is not zero
                         at that sample leaves a frequency bias in W0.
Code resolution          The code NCO advances exactly 1/8 chip per sample, so the correlation is
                         stepwise and the DLL settles anywhere within one sample (1/8 chip).
=======================  ===========================================================================
