.. ============================================================================
.. interface.rst : Caorle-BRX ports, registers and protocols
.. ============================================================================

####################
Caorle-BRX Interface
####################

*************
1  Overview
*************

Caorle-BRX connects to an external ADC on the west side of the die and to a
host on the east side. The ADC forwards its sample clock with 4-bit I and Q
samples, and the chip returns a gain code, a time mark for slot 0, an interrupt
and a busy status on that clock. The host configures the chip and reads its
results over an SPI slave in mode 0 with 32-bit frames. The core clock, the
reset and the test pins are on the south side. This document specifies what is
seen at the ports and registers. The design behind them is given in the
specification, and section numbers of the form "specification 5.6" refer to it.

*********
2  Ports
*********

2.1  Port list
==============

Every chip port is listed below. Timing is given at the pins, against the
rising edge of the named clock at its pin. Each output drives a 10 pF board
load.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 12 40 22

   * - Port
     - Dir
     - Side
     - Clock
     - Timing at the pins
     - Reset value
   * - clk_core
     - in
     - S
     - none
     - 117.5 MHz (8.51 ns) in func and mbist, 25 MHz in shift
     - none
   * - rst_n
     - in
     - S
     - async
     - active low, minimum length in section 6.1
     - none
   * - test_mode
     - in
     - S
     - static
     - 0 in func and mbist, 1 in shift
     - none
   * - scan_en
     - in
     - S
     - clk_core
     - 0 in func and mbist, 1 in shift
     - none
   * - scan_in[3:0]
     - in
     - S
     - clk_core
     - shift only, valid from 10 ns after the edge
     - none
   * - scan_out[3:0]
     - out
     - S
     - clk_core
     - shift only, valid by 30 ns after the launching edge
     - 0 while scan_en is 0
   * - adc_clk
     - in
     - W
     - none
     - 8.184 MHz (122.18 ns)
     - none
   * - adc_i[3:0], adc_q[3:0]
     - in
     - W
     - adc_clk
     - two's complement, change between 2 ns and 50 ns after an edge
     - none
   * - fe_gain[3:0]
     - out
     - W
     - adc_clk
     - launched on the edge, valid by 67.18 ns after it
     - 0
   * - spi_sclk
     - in
     - E
     - none
     - up to 25 MHz (40 ns), idles low
     - none
   * - spi_cs_n
     - in
     - E
     - spi_sclk
     - active low, change between 0 ns and 16 ns after an edge
     - none
   * - spi_mosi
     - in
     - E
     - spi_sclk
     - MSB first, change between 0 ns and 16 ns after an edge
     - none
   * - spi_miso
     - out
     - E
     - spi_sclk
     - launched on the rising edge, valid by 20 ns after it
     - 0
   * - irq
     - out
     - E
     - adc_clk
     - active high, launched on the edge, valid by 67.18 ns after it
     - 0
   * - time_mark
     - out
     - E
     - adc_clk
     - as irq
     - 0
   * - status
     - out
     - E
     - adc_clk
     - as irq
     - 0

The supply ports are listed below. Their pads on each side are given in the
integration notes.

==========  ======  ========  ===========================================
Port        Type    Nominal   Pads
==========  ======  ========  ===========================================
VDD         power   1.2 V     6 (west 1, east 2, south 1, north 2)
VSS         ground  0 V       6, each beside a VDD pad except on the south
IOVDD       power   3.3 V     4, one on each side
IOVSS       ground  0 V       4, each beside an IOVDD pad
==========  ======  ========  ===========================================

The pin timing follows from the board's budgets, which are listed below. An
output's minimum delay of 0 ns means that it does not change before the edge
that launches it.

================================  ===========================  ============
Port group                        Budget                       Clock
================================  ===========================  ============
adc_i, adc_q                      input delay 2 ns to 50 ns    adc_clk
fe_gain, irq, time_mark, status   output delay 0 ns to 55 ns   adc_clk
spi_mosi, spi_cs_n                input delay 0 ns to 16 ns    spi_sclk
spi_miso                          output delay 0 ns to 20 ns   spi_sclk
scan_in                           input delay 0 ns to 10 ns    clk_core, shift
scan_out                          output delay 0 ns to 10 ns   clk_core, shift
================================  ===========================  ============

2.2  Sample-clock outputs
=========================

``fe_gain`` changes on the adc_clk edge that captures the first sample of a
slot and holds the gain of that slot's header. While the slot timer is idle,
``fe_gain`` holds the gain of the last slot that it ran, or 0 after ``rst_n``
or a sample soft reset. ``time_mark`` is high for the one sample period that
starts on the edge capturing the first sample of slot 0. ``irq`` is the OR of
``IRQ_STATUS & IRQ_MASK`` and ``status`` is ``STATUS.acq_busy`` OR
``STATUS.bist_busy``. Both pass through two-stage synchronisers into the
sample domain. They follow the registers within three sample periods (367 ns)
and need adc_clk running.

*********
3  SPI
*********

3.1  Frames
===========

The SPI slave works in mode 0. The host drives ``spi_sclk`` low while idle,
and both MOSI and MISO are shifted MSB first. The chip samples MOSI on rising
edges and launches MISO on rising edges, so the bit launched at rising edge k
is sampled by the host at rising edge k + 1. A transaction starts with
``spi_cs_n`` falling, carries one command frame and then any number of 32-bit
data frames, and ends with ``spi_cs_n`` rising. The command frame is laid out
as below.

=========  =========  ===============================================
Bits       Field      Meaning
=========  =========  ===============================================
[31]       write      1 for a write transaction, 0 for a read
[30]       increment  1 to add one to the address after each data frame
[29:20]    address    10-bit word address
[19:0]     zero       ignored
=========  =========  ===============================================

The address wraps within its 10 bits. In a write transaction each data frame
is written to the current address after its 32nd bit, and MISO carries no
defined data and must be ignored. In a read transaction MISO carries zeros
during the command frame, and each data frame carries the word at the current
address. MOSI is ignored in the data frames of a read. A frame cut short by
``spi_cs_n`` rising has no effect, and a command frame cut short before its
12th bit starts no transaction.

3.2  Read timing
================

The core fetches the first read word between the 12th rising edge of the
command frame and its 32nd, 20 SPI periods (800 ns at 25 MHz). The word is
loaded into the shift register at the 32nd edge and shifted out during the
first data frame. That load is a frame event, and at it the next word, at the
address plus the increment, is fetched for the next frame. The 32nd edge of
every data frame starts the next fetch in the same way. Each transaction
therefore fetches one word more than the host shifts out. A fetched word that
is not shifted out completely has no effect. It sets no error bit and a
measurement word is rolled back (section 3.5).

A read word that is not held by its deadline (specification 9) is replaced by
the previous word. Like every error of a read, ``ERROR.read_late`` is set only
when that word has been shifted out completely. A late word cannot occur at
25 MHz or below in normal operation, and it marks a fault.

3.3  Host timing
================

The host follows the timing below. The minimum ``spi_cs_n`` high time lets the
core see the end of a transaction through its synchroniser.

===============================================  ===========  ===========
Parameter                                        Min          Max
===============================================  ===========  ===========
spi_sclk period                                  40 ns
spi_cs_n fall to first spi_sclk rise             24 ns
spi_mosi setup to spi_sclk rise                  24 ns
spi_mosi hold after spi_sclk rise                0 ns
spi_miso valid after spi_sclk rise                            20 ns
last spi_sclk fall to spi_cs_n rise              20 ns
spi_cs_n high between transactions               40 ns
spi_cs_n high after rst_n rises                  1 us
===============================================  ===========  ===========

Because ``spi_cs_n`` rises at least 40 ns after the 32nd rising edge at 25 MHz,
the core sees the last frame before it sees the end of the transaction.

3.4  Writes and refusals
========================

A write is performed at the current address once the core has taken the
frame, before the next frame ends. A refused write is dropped and
sets its ERROR bit. A refused read returns 0 and sets its ERROR bit when the
word has been shifted out. An access to an unmapped address is refused with
``ERROR.bad_address``. Writes to read-only registers and to unlisted bits are
dropped without an error, except that a write to a datapath register in reset
is refused as in section 6.2. Reads have no side effect except on
``MEAS_DATA``.

3.5  Measurement read
=====================

A measurement entry is two words, the low word first. The host reads entries
as follows:

1. Read ``STATUS`` and take ``meas_count`` (c entries).
2. Start a read transaction at ``MEAS_DATA`` with increment 0.
3. Shift out 2c data frames, which alternate low and high words.
4. Raise ``spi_cs_n``.

Each fetch advances a read pointer by one word. An entry is popped when its
high word has been shifted out completely. When ``spi_cs_n`` rises, the pointer
returns to the last popped entry, and a partly read entry is read again in
full by the next transaction. No entry is lost, repeated or torn.

A fetch from an empty FIFO returns the empty marker 0xFFFFFFFF and pops
nothing. It can only occur at a low-word position, because entries are pushed
whole. No entry has this value in either word: a low word never holds chip
1,023, and bits [22:16] of a high word are always zero.

If a read word of ``MEAS_DATA`` is late, no entry is popped for the rest of
that transaction, and the pointer returns to the last popped entry when
``spi_cs_n`` rises.

**************
4  Registers
**************

4.1  Register map
=================

The registers and windows are listed below by word address.

===========  ============  ======  ==============================================
Address      Name          Access  Content
===========  ============  ======  ==============================================
0x000        ID            RO      design identity and channel count
0x001        CTRL          RW      sequencer, soft resets, BIST
0x002        STATUS        RO      busy and valid flags, FIFO count, slot
0x003        ERROR         RW1C    sticky error flags
0x004        IRQ_STATUS    RW1C    interrupt causes
0x005        IRQ_MASK      RW      interrupt enables
0x010        ACQ_PRN       RW      PRN of the code spectrum
0x011        ACQ_FREQ      RW      capture carrier frequency
0x012        ACQ_START     WO      acquisition start
0x013        ACQ_RESULT    RO      peak index, captured slot and visit
0x014        ACQ_PEAK      RO      peak magnitude
0x015        ACQ_SECOND    RO      second peak magnitude
0x016        ACQ_NOISE     RO      mean magnitude
0x017        ACQ_CYCLES    RO      cycles of the last search
0x020-0x022  STAGE0-2      RW      staged context words
0x023        STAGE_CTRL    RW      staging target and go
0x024        SEQ_SWAP      RO      swap latency
0x030        MEAS_DATA     RO      measurement FIFO
0x031        BIST_RESULT   RO      BIST failures per macro
0x100-0x1FF  T window      RW      twiddle words 0 to 255
0x200-0x2FF  S window      RW      schedule words 0 to 255
===========  ============  ======  ==============================================

Every other address is unmapped (section 3.4). Unlisted bits read 0. All
registers are reset by ``rst_n``. The registers
marked below as datapath registers are also reset by the core soft reset and
the BIST hold.

4.2  ID (0x000)
===============

ID identifies the design.

=======  ============  ======  ==========  ========================
Bits     Field         Access  Reset       Description
=======  ============  ======  ==========  ========================
[31:16]  design        RO      0xCA0B      design code
[15:8]   channels      RO      N           NUM_CHANNELS
[7:0]    revision      RO      0x01        register map revision
=======  ============  ======  ==========  ========================

4.3  CTRL (0x001)
=================

CTRL starts the sequencer, the soft resets and BIST.

=====  ============  ======  =====  ===========================================================
Bits   Field         Access  Reset  Description
=====  ============  ======  =====  ===========================================================
[0]    seq_run       RW      0      1 runs the sequencer, cleared by hardware (see below)
[1]    core_reset    RW      0      1 holds the datapath in reset
[2]    sample_reset  RW      0      1 holds the sample interface in reset
[3]    bist_start    W1      0      writing 1 starts a BIST run if none is running, reads 0
[4]    bist_invert   RW      0      1 inverts the expected data of the next run
=====  ============  ======  =====  ===========================================================

CTRL is written as a whole, so every write gives all five bits. ``seq_run``
is changed only by a CTRL write, and a write that leaves ``seq_run`` at 1 does
not restart the sequencer. A write that sets ``seq_run`` is refused if
either reset bit is 1 after the write, if the same write sets ``bist_start``,
or while BIST runs. ``seq_run`` then becomes 0 and ``ERROR.soft_reset_access``
is set, and the other bits of the write take effect. Every write that sets a
reset bit or starts BIST therefore leaves ``seq_run`` at 0.

A single write that clears ``sample_reset`` or ``core_reset`` and sets
``seq_run`` is accepted and starts the sequencer. The sequencer holds the first
slot configuration until the sample side is out of reset and armed
(specification 4.3), and slot 0 then starts as after any start (specification
8.1). A start after ``rst_n`` or a BIST run behaves in the same way, and a
start that is accepted while adc_clk is stopped waits until adc_clk runs. The
core soft reset and the BIST hold leave the slot timer running, so after them
slot 0 starts only once the timer has completed the slot that it was running.

``bist_invert`` is taken when a run starts and can be changed during a run
without effect on it. A ``bist_start`` while a run is in progress is ignored
and sets no error.

4.4  STATUS (0x002)
===================

STATUS shows the state of the units. Its reset value is 0x00000080.

=======  ==============  ======  =====  =======================================================================================
Bits     Field           Access  Reset  Description
=======  ==============  ======  =====  =======================================================================================
[0]      acq_busy        RO      0      acquisition controller busy (datapath)
[1]      acq_done        RO      0      a search completed, cleared by an accepted ACQ_START (datapath)
[2]      spectrum_valid  RO      0      C holds the spectrum of ACQ_PRN (datapath)
[3]      bist_busy       RO      0      BIST running
[4]      bist_done       RO      0      BIST run completed, cleared by the next start
[5]      bist_fail       RO      0      a macro failed in the last run, or so far in the current one
[6]      seq_running     RO      0      sequencer or its last loop pass running (datapath)
[7]      meas_empty      RO      1      measurement FIFO empty (datapath)
[12:8]   meas_count      RO      0      entries not yet popped, 0 to 16 (datapath)
[15:13]  seq_slot        RO      0      slot being correlated, the last slot while stopped, 0 after a datapath reset (datapath)
=======  ==============  ======  =====  =======================================================================================

4.5  ERROR (0x003)
==================

ERROR holds sticky error flags. Writing 1 clears a bit, and a new error in the
same cycle keeps it set.

=====  ==================  ======  =====  ==================================================================================
Bits   Field               Access  Reset  Set when
=====  ==================  ======  =====  ==================================================================================
[0]    t_refused           RW1C    0      a T window access meets STATUS.acq_busy = 1
[1]    s_write_refused     RW1C    0      an S window write meets seq_running = 1, or a STAGE write meets go = 1
[2]    meas_overflow       RW1C    0      a push meets a full measurement FIFO
[3]    capture_aborted     RW1C    0      a slot boundary arrives before the capture is complete
[4]    read_late           RW1C    0      a read word missed its deadline and has been shifted out
[5]    acq_refused         RW1C    0      a write to ACQ_PRN, or to ACQ_START with bit 31 set, while acq_busy is 1 is refused
[6]    soft_reset_access   RW1C    0      an access meets logic in reset (section 6.2)
[7]    bad_address         RW1C    0      an access to an unmapped address
=====  ==================  ======  =====  ==================================================================================

4.6  IRQ_STATUS (0x004) and IRQ_MASK (0x005)
============================================

IRQ_STATUS records interrupt causes, and IRQ_MASK enables them onto ``irq``.
Both registers share the layout below. IRQ_STATUS is RW1C and IRQ_MASK is RW,
and both reset to 0. A cause in the same cycle as a clearing write keeps its
bit set.

=====  ==========  ==================================================================
Bits   Field       Set when
=====  ==========  ==================================================================
[0]    acq_done    a search completes
[1]    meas_ready  the measurement FIFO is not empty, in each cycle while entries remain
[2]    bist_done   a BIST run completes
[3]    error       an ERROR bit goes from 0 to 1
=====  ==========  ==================================================================

Because meas_ready is set again while entries remain, clearing it only takes
effect once the host has read the FIFO empty.

4.7  Acquisition registers (0x010 to 0x017)
===========================================

The acquisition registers are listed below. ACQ_PRN and ACQ_FREQ survive a
core soft reset. The result registers are datapath registers and hold the last
completed search until the next one completes.

===========  =======  ======  =====  =====================================================================
Register     Bits     Access  Reset  Description
===========  =======  ======  =====  =====================================================================
ACQ_PRN      [9:0]    RW      0      G2 state, bit i in stage i + 1. A write while idle starts the pass
ACQ_FREQ     [31:0]   RW      0      capture frequency word, taken when ACQ_START is accepted
ACQ_START    [2:0]    WO      0      slot to capture
ACQ_START    [31]     WO      0      1 starts an acquisition, a write with 0 has no effect, reads 0
ACQ_RESULT   [10:0]   RO      0      peak index k
ACQ_RESULT   [18:16]  RO      0      captured slot
ACQ_RESULT   [31:24]  RO      0      captured visit, the epoch counter modulo 256
ACQ_PEAK     [31:0]   RO      0      m at the peak
ACQ_SECOND   [31:0]   RO      0      second largest m outside the peak's neighbourhood
ACQ_NOISE    [31:0]   RO      0      noise[42:11], the mean of m
ACQ_CYCLES   [31:0]   RO      0      cycles of the last search, forward FFT start to peak valid
===========  =======  ======  =====  =====================================================================

A write to ACQ_PRN, or to ACQ_START with bit 31 set, while ``acq_busy`` is 1 is
refused, and ACQ_PRN keeps its value. A start with ``spectrum_valid`` = 0 runs
the code spectrum pass for the PRN held in ACQ_PRN. ACQ_FREQ is not refused
while busy, and a value written after the start has been accepted applies to
the next acquisition. The acquisition sequence, the capture abort and the phase
conversion are given in specification 7.1 and 7.2.

4.8  Staging and sequencer registers (0x020 to 0x024)
=====================================================

The staging registers hand a new beacon to a slot and channel, and SEQ_SWAP
reports the swap latency.

===========  =======  ======  =====  =====================================================================
Register     Bits     Access  Reset  Description
===========  =======  ======  =====  =====================================================================
STAGE0-2     [31:0]   RW      0      context words W0, W1, W2 to install
STAGE_CTRL   [2:0]    RW      0      slot
STAGE_CTRL   [6:3]    RW      0      channel, below N
STAGE_CTRL   [31]     RW      0      go, cleared by the loop processor at the install
SEQ_SWAP     [7:0]    RO      0      last swap latency in core cycles (datapath)
SEQ_SWAP     [15:8]   RO      0      maximum since the sequencer started (datapath)
===========  =======  ======  =====  =====================================================================

Writes to STAGE0 to STAGE2 and STAGE_CTRL are refused while go is 1. The
loop processor installs the words at its next pass over the slot, also when
the channel is not enabled in that slot, and then clears go (specification
8.4). A core soft reset or BIST run clears go without an install. A go for a
channel at or above N is never installed, and the loop processor clears it at
the end of its pass over that slot.

4.9  MEAS_DATA (0x030) and BIST_RESULT (0x031)
==============================================

MEAS_DATA returns measurement words as in section 3.5. BIST_RESULT holds one
fail bit per macro for the last run. It is cleared when a run starts, and
during a run it shows the failures found so far.

=============  ======  ======  =====  ==========================================
Register       Bits    Access  Reset  Description
=============  ======  ======  =====  ==========================================
MEAS_DATA      [31:0]  RO      none   low word W1', then high word
BIST_RESULT    [0]     RO      0      F0 failed
BIST_RESULT    [3:1]   RO      0      F1, F2, F3 failed
BIST_RESULT    [5:4]   RO      0      C0, C1 failed
BIST_RESULT    [6]     RO      0      T failed
BIST_RESULT    [7]     RO      0      S failed
BIST_RESULT    [9:8]   RO      0      A0, A1 failed
=============  ======  ======  =====  ==========================================

4.10  Memory windows
====================

The T window maps word k of the twiddle table to address 0x100 + k, and the S
window maps schedule word w to 0x200 + w. Their contents are given in
specification 5.5 and 5.6. Both are undefined after any core reset or BIST
run, and the host loads them again. Accesses to T are refused while
``STATUS.acq_busy`` is 1. Reads of S are accepted at any time, and writes to S
are refused while ``STATUS.seq_running`` is 1.

********************************
5  Resources where requests meet
********************************

Requests from the host and from the units can meet on the resources below. For
each meeting the tables give the outcome, or state that the order is free and
what either order gives. The host issues one access at a time, so two host
requests never meet. The sequencer, loop processor and FFT engine are inside
the core datapath. BIST does not meet them, because it holds them in reset.

5.1  Memories
=============

The meetings on the memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Resource
     - Requests that meet
     - Outcome
   * - S port
     - sequencer, loop processor and host in one cycle
     - Fixed priority per cycle: sequencer, loop processor, host. The others
       wait. At a swap S is reserved for the sequencer, and an access already
       issued ends in one cycle. The longest wait of a host read is derived
       in specification 9, and it ends inside the read deadline.
   * - S words
     - host write and sequencer or loop processor
     - Cannot meet. Host writes are refused (``s_write_refused``) while
       ``seq_running`` is 1, which covers the loop processor's pass after a
       stop.
   * - S words
     - host read and loop processor write-back of the same word
     - Order free. The host reads the old or the new word, not a mix of
       bits. A context read as three words may mix old and new words, and the
       host therefore reads whole contexts only while the sequencer is stopped.
   * - S words
     - sequencer prefetch and loop processor write-back of one slot
     - The sequencer prefetches a slot only after the loop processor has
       written it back.
   * - T
     - host and FFT engine
     - Host accesses are refused (``t_refused``) while ``acq_busy`` is 1. An
       acquisition command and a T access both come from the host, so they
       never meet.
   * - F0 to F3, C0, C1
     - code spectrum pass, capture and search
     - One acquisition controller runs them in sequence. A write to
       ``ACQ_PRN``, or to ``ACQ_START`` with bit 31 set, while busy is
       refused (``acq_refused``).
   * - A0, A1
     - sequencer dump and loop processor reads
     - The sequencer has priority, and a loop processor read already issued
       ends in one cycle. The dump writes the ending slot's words and the loop
       processor reads the previous slot's, and the data do not meet.
   * - T, S, datapath registers
     - host access and core soft reset or BIST run
     - Refused with ``soft_reset_access`` while the datapath is in reset and
       for one core cycle after (section 6.2). A read returns 0 and sets the
       bit when its word has been shifted out. The contents of T and S are
       undefined afterwards.
   * - All macros
     - BIST and host
     - As above, while BIST runs. The host has no access to F, C and A.

5.2  Measurement FIFO
=====================

The meetings on the measurement FIFO are listed below. A fetch, a commit and a
roll-back come from the host's transactions (section 3.5), and a push from the
loop processor.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - push and fetch in one cycle, with no entry left to fetch
     - The fetch sees the FIFO before the push and returns the empty marker.
       The new entry is read by the next fetch.
   * - push and commit on a full FIFO in one cycle
     - The push sees the FIFO before the commit, so the new entry is dropped
       with ``meas_overflow``.
   * - push on a full FIFO and entries being read
     - The new entry is dropped whole with ``meas_overflow``. Entries being
       read count as full places until they are popped. The loop processor
       does not stall, and entries being read stay unchanged.
   * - push and a fetch, commit or roll-back on a FIFO that is not full
     - Order free. The push takes a free place and changes no entry being read.
   * - commit and roll-back
     - The commit comes first, because ``spi_cs_n`` rises at least 40 ns
       after the last frame.
   * - push and a read of ``STATUS``
     - Order free. ``meas_count`` and ``meas_empty`` show the FIFO with or
       without the new entry.

5.3  Registers
==============

The meetings of host accesses with updates by the units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Register
     - Requests that meet
     - Outcome
   * - ERROR, IRQ_STATUS
     - clearing write and new event of the same bit in one cycle
     - The bit stays set. An ERROR bit that is already 1 sets no new
       ``IRQ_STATUS.error``.
   * - IRQ_STATUS.meas_ready
     - clearing write and entries in the FIFO
     - The bit stays set, because it is set in every cycle while entries
       remain.
   * - CTRL.seq_run
     - host write and a reset bit or BIST start
     - A write that sets ``seq_run`` and leaves a reset bit at 1, or sets
       ``bist_start``, or comes while BIST runs, is refused (section 4.3). A
       write that clears the reset bits and sets ``seq_run`` is accepted, and
       slot 0 starts once the sample side is ready.
   * - CTRL.bist_start
     - write while a run is in progress
     - Ignored without an error. The run continues with its own
       ``bist_invert``.
   * - Staging registers
     - host write and loop processor install
     - Host writes are refused while go is 1. A write in the cycle that go is
       cleared is refused.
   * - ACQ_PRN
     - host write and the last busy cycle of a search or pass
     - A write that meets the last busy cycle keeps the old PRN without an
       error, and the engine, already idle when the command reaches it, runs
       a code spectrum pass for that old PRN. ``spectrum_valid`` then refers
       to the value that ACQ_PRN shows, and the host finds its write lost by
       reading ACQ_PRN back. A host that writes only while ``acq_busy`` is 0
       never meets this case.
   * - ACQ_START, STATUS.acq_done
     - host write and the last busy cycle of a search or pass
     - The start is accepted without ``acq_refused``, because the engine is
       idle when the command reaches it. ``STATUS.acq_done`` keeps the value
       that it had before that cycle, so an ended search does not set it and
       the accepted start does not clear it. ``IRQ_STATUS.acq_done`` is set
       if a search ended, and its results stand until the new one ends. A
       host that writes only while ``acq_busy`` is 0 never meets this case.
   * - ACQ_FREQ
     - host write and an accepted start
     - The start takes the value held before it. A later write applies to the
       next acquisition.
   * - Result registers
     - host read and search completion
     - Order free per register. The results are stable from ``acq_done``
       until the next search completes.
   * - STATUS, SEQ_SWAP
     - host read and unit update
     - Order free. A read samples the whole word in one core cycle, so it
       gives every field before or after the update.
   * - BIST_RESULT, STATUS.bist_fail
     - host read during a run
     - The read shows the failures found so far in the run.
   * - Slot configuration
     - sequencer and slot timer
     - One configuration is pending at most. The sequencer sends the next one
       only while ``seq_run`` is 1 and the sample side is armed
       (specification 4.3), after the acknowledge and after that slot's
       contexts are loaded, and the slot timer applies it at the next
       boundary.

***********
6  Resets
***********

6.1  Resets at the ports
========================

Each reset is seen at the ports as below. The derivation of the minimum
lengths is given in specification 4.4.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Reset
     - Minimum length
     - Outputs while in reset
     - Afterwards
   * - ``rst_n``
     - 1 us (8 sample periods)
     - fe_gain, irq, time_mark, status and spi_miso low
     - All registers at their reset values, sequencer stopped, T, S and C
       undefined. spi_cs_n stays high for 1 us.
   * - ``CTRL.core_reset``
     - set and cleared by two write frames (1.28 us at 25 MHz)
     - status low, irq from the register file, fe_gain and time_mark from the
       slot timer until it goes idle, at most two slots later
     - Datapath registers at their reset values, go cleared, seq_run 0
       unless the releasing write sets it, T, S and C undefined,
       spectrum_valid 0.
   * - ``CTRL.sample_reset``
     - set and cleared by two write frames (1.28 us at 25 MHz)
     - fe_gain, irq, time_mark and status low
     - Slot timer idle, FIFO empty, seq_run 0 unless the releasing write sets
       it. The sample side is armed 3 adc_clk edges after the release, and
       the sequencer sends its first configuration only then (specification
       4.3).
   * - BIST run
     - the run
     - status high
     - As the core soft reset, with seq_run 0.
   * - ``spi_cs_n`` high
     - 40 ns
     - spi_miso low
     - Bit counter and shift register cleared.

6.2  Accesses refused in reset
==============================

No port accepts a transfer while the logic behind it is in reset. The refused
accesses are listed below. A refused write is dropped, and a refused read
returns 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Refused
   * - ``rst_n`` low, and 1 us after it
     - Every SPI transaction. Frames clocked while ``rst_n`` is low make no
       frame event.
   * - ``CTRL.core_reset`` = 1, or BIST running, and 1 core cycle after
     - T and S windows, ACQ_PRN to ACQ_CYCLES, STAGE0 to STAGE_CTRL and
       MEAS_DATA, each with ``ERROR.soft_reset_access``. A write setting
       seq_run is refused as in section 4.3.
   * - ``CTRL.sample_reset`` = 1
     - A write setting seq_run that leaves ``sample_reset`` at 1, with
       ``ERROR.soft_reset_access``. ADC samples are discarded.

SEQ_SWAP is not refused and reads its reset value while the datapath is in
reset. The first access after a soft reset is cleared comes at least one frame
later, and it is accepted. The first SPI transaction after ``rst_n`` may start 1 us
after it rises and is accepted.
