Run 10: testbench and mutants
=============================

1. Runs
-------

``signoff run signoff/caorle_chip.toml --only lock,design,bench,mutants``
built the bench in Verilator and ran its ten runs, then drew the mutants. The
first pass of the bench failed every run on one check, the first SPI read
after power-up::

    [4664.0 ns] CHECK FAILED: ID: read 0x0, expected 0xca0b0601

The bench held rst_n low and spi_cs_n high from time zero, so neither
asynchronous reset saw an edge, and the SPI bit counter started from its
simulated power-up value. The bench now starts both at the other level and
makes the edges in its first chip reset. The second pass left two faults: a
hand-over to a channel at or above N kept STAGE_CTRL.go set for ever, which
locked the staging registers (fixed in the loop processor, which now drops
such a hand-over at the end of its slot's pass), and a hand-over check that
read its result before the slot's next visit had run (fixed in the bench).

2. Mutants
----------

The first draw caught 23 of 30 mutants over all modules (85% needed) and 14 of
20 in control logic. Three survivors sat in tracking channels 4 and 5, which no
run fed with a beacon, and one in the test clock multiplexer of the SPI clock,
which no run used. The tracking case now has beacons on all six channels, and
test=spi reads ID with the SPI logic clocked from clk_core in test mode, with
MISO checked to change only after rising edges. The second draw::

    PASS  bench        15 of 15 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 316 s

caught 26 of 30 and 15 of 20. The survivors left are listed below with the
reason, where it is known, that no run within the bench's 40 s reaches them.

=======  ===============================================  ==================================================
Mutant   Place                                            Why it survives
=======  ===============================================  ==================================================
12       ``sample_if.sv:122``, slot length bit 16         no run has a slot of 65,536 samples (8 ms) or more
14       ``twiddle_fold.sv:56``, LSB of the negated sine  changes one twiddle LSB; the results of both
                                                          search cases stay equal (not analysed further)
24       ``reset_sync.sv:12``, sample reset first stage   releases the sample domain one adc_clk edge early,
         not reset                                        which no port shows
28       ``caorle_core.sv:182``, BIST request into the    the loop processor holds no SRAM wrapper, so its
         loop processor's clock enable                    clock during BIST changes no output
103      ``sample_fifo.sv:37``, full flag stuck at 0      the sequencer pops every sample, so the FIFO never
                                                          fills in any run
106      ``peak_search.sv:102``, one bit of the sorted    no run's results differ (not analysed further)
         list
108      ``reg_file.sv:237``, read deadline counter       no run provokes a late read word
109      ``sram_2p_512x32.sv:41``, BIST select of F3      BIST writes into F3 during another macro's test are
         port A stuck at 1                                overwritten when F3 is tested
111      ``peak_search.sv:110``, multiply mode in the     no run's results differ (not analysed further)
         list update
=======  ===============================================  ==================================================

Mutant 28 points at an enable term that serves no function, and mutant 103 at
a full flag that only a stopped core clock would exercise. Both are listed as
weaknesses of the tests. The bench's runs took 22.6 s of simulation together.

3. Tests for the survivors
--------------------------

Each survivor above was then worked through from the specification and the
interface specification. Five now have a test that fails on the mutant, and
four can change no port, for the reasons given below. The new acquisition case
is written by ``tests/cases/generate_cases.py`` from the reference model and
committed with it. The tests are the following:

- ``test=acquisition`` runs a third case (``acq_case2``, PRN 1 at -2,820 Hz,
  amplitude 6.7, noise 0.3) near full scale, where a one-LSB error in the odd
  sines of the inverse twiddles moves the peak magnitude. Its peak index, peak,
  second peak and noise word are compared with the model bit for bit, like
  the other cases, and the acquisition unit test compares every stage of it.
- The strong case 2 runs just before the weaker case 1, with no reset between
  them, so any listed point of case 2 left in the peak search shows in case
  1's second peak.
- After the BIST search, the capture slot has 12 spare samples, and clk_core
  is held low for 16 sample periods in the middle of a capture. The sample
  FIFO keeps its oldest 8 words and drops the rest, so the capture ends inside
  its slot, with no ``capture_aborted``.
- ``test=resets`` sets IRQ_STATUS.error with its mask, holds a sample soft
  reset and clears it with a write whose last SPI edge lands 2 ns after an
  adc_clk edge. The sample domain leaves reset on the second adc_clk edge, and
  irq passes its two-stage synchroniser and output register, so the pin must
  rise on the fifth edge.
- ``test=resets`` then runs slot 1 at 65,792 samples (0x10100). For 1,024
  samples into it, fe_gain must hold slot 1's gain and STATUS.seq_slot must
  read 1. A sample soft reset then ends the slot.

Each new check was seen to fail once, on the mutant that it answers. The
mutants were run from run 15's mutated netlist with the new bench (build in
the task's own cache folder, ``+signoff_mutant=N``), and the lines below are
the bench's own.

=======  ==================  =========================================================================
Mutant   Run                 First failed check
=======  ==================  =========================================================================
12       test=resets,seed=1  ``fe_gain changed from 8 to 5 at sample 38340, off a slot boundary``,
                             then ``STATUS.seq_slot in the slot of 65,792 samples: read 0xa040``
14       test=acquisition    ``ACQ_PEAK, case 2: read 0x1b12a, expected 0x1b3c5``
24       test=resets,seed=1  ``irq rose on adc_clk edge 4 after the sample soft reset was cleared``
103      test=acquisition    ``ERROR after capture with clk_core held for 16 samples: read 0x8``
111      test=acquisition    ``ACQ_SECOND, case 1: read 0x442, expected 0xfa``
=======  ==================  =========================================================================

The peak magnitude that mutant 14 gives, 0x1b12a (110,890), is what the model
gives with the odd inverse sines cleared in their LSB. The same error, made by
hand in a private copy of ``twiddle_fold.sv``, fails the acquisition unit test
on case 2 with ``inverse FFT  MISMATCH at 14 points, first 17``. The second
peak that mutant 111 gives, 0x442 (1,090), is the third largest even-index
magnitude of case 2, the list entry that the mutant leaves valid.

The four survivors below change no port, and no test is written for them.

=======  =============================================================================================
Mutant   Reason
=======  =============================================================================================
28       The BIST hold resets the loop processor for the whole run, and the datapath reset already
         opens its clock gate (specification 4.4). The loop processor owns no SRAM wrapper, so the
         BIST request in its enable only repeats an enable that is on.
106      The bit is the valid flag of the sixth entry of the odd-index list. The peak's
         neighbourhood holds at most three points of one parity, so the second peak always lies in
         the first four entries of its list, and the peak in the first. The sixth entry never
         decides a result, whatever it holds.
108      The read deadline counter only matters for a fetch that takes more than 80 cycles
         (136 for a data frame). The longest fetch is an S read behind a swap reservation, a
         prefetch and three loop processor accesses, 65 cycles at N = 10 (specification 9). Slower
         SPI clocks only add time, and faster ones make the next frame event overtake the fetch
         before the counter reaches zero. No port can therefore make a late word.
109      BIST tests port A of F3 in group 1 as it should. In group 2 the stuck select makes port A
         repeat each access that port B makes, to the same word with the same data, and in group 3
         it writes words of F3, which that group does not compare. F holds no state that outlives
         a BIST run (specification 4.5), and every job writes F before it reads it.
=======  =============================================================================================

4. Third draw
-------------

The draw was repeated on the RTL with the registered access decode and the
idle gating (``signoff run signoff/caorle_chip.toml --only mutants``), once
with the tests of section 3 and once more after the tracking case below.
Because that RTL changed the text of several expressions, the draw differs
from the second one at mutants 17, 107, 108 (now ``reg_file.sv:273``) and 110,
and run 15's mutant 111 is no longer drawn. The caught counts are listed
below::

    PASS  mutants      2 of 2 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 767 s

=========  ===========  ======================  =======================
Draw       Second draw  Third, new tests        Third, tracking case
=========  ===========  ======================  =======================
All        26 of 30     28 of 30                29 of 30
Control    15 of 20     15 of 20                15 of 20
=========  ===========  ======================  =======================

Mutants 12, 14, 24 and 103 were caught by the runs named in section 3. Mutant
17 (the second code generator of channel 4, load stuck at 1) was caught in run
15 by the tracking run and survived the first repeat. The tracking case
enabled channel 4 in slot 6 alone, and with the new gating the measurements of
that slot no longer depend on the mutated generator (the cause was not traced
further in the RTL). The tracking case now also runs channel 4 in slot 7 (PRN
9), so a slot change hands channel 4 from one of its generators to the other.
Mutant 17 then fails 7 measurements of slots 6 and 7, the first
``measurement 0 of slot 6 channel 4: read 0xc980eb09f65b69f8, expected
0xc8800106f6603950``, and the second repeat catches it in the tracking run.

The survivors left are 28, 106, 108 and 109 (section 3), and 107 and 110.
Mutant 107 holds the BIST clock enable on and was proved equivalent in the
earlier draws. Mutant 110 keeps every channel clocked through a swap, as before
the idle gating. Both change only power, which the idle run measures and no
bench check reads.

5. Fourth draw
--------------

The register clock gates (specification 3.4) put 872 registers of the register
file, the sequencer, the FIFOs, the acquisition commands and the 256-word
wrappers behind gates whose enable is the former load condition of each group.
Each enable is now written out as an expression of its own, so the draw
changed. The draw on that RTL (commit deda7b5) ran with the tests of sections 3
and 4::

    PASS  mutants      2 of 2 items passed, 501 s

It caught 28 of 30 mutants over all modules and 15 of 20 in control logic.
Mutants 6 and 106 are new. Mutant 108, the BIST clock enable that section 4
lists as 107, was set aside by the sign-off rule for RAM pins and scan mode and
drawn again. The survivors are listed below with the section that answers them.

=======  ================================================  ===============================
Mutant   Place                                             Answer
=======  ================================================  ===============================
6        ``slot_sequencer.sv:511``, ``next_length``        new, changes no port (below)
         never reset
28       ``caorle_core.sv:182``, BIST request into the     section 3
         loop processor's clock enable
106      ``slot_sequencer.sv:481``, run and boundary       new, changes no port (below)
         terms of the configuration gate enable stuck
         at 1
107      ``peak_search.sv:102``, ``list[43]`` stuck at 0   section 3 (mutant 106 there)
109      ``reg_file.sv:288``, read deadline counter        section 3 (mutant 108 there)
         decremented past zero
110      ``sram_2p_512x32.sv:41``, BIST select of F3       section 3 (mutant 109 there)
         port A stuck at 1
111      ``slot_sequencer.sv:569``, swap term of the       power only (below)
         channel clock enable stuck at 1
=======  ================================================  ===============================

``peak_search.sv``, ``sram_2p_512x32.sv`` and ``mbist.sv`` are unchanged since
the third draw, so the reasons given for mutants 107 and 110 stand as written.
In ``reg_file.sv`` the deadline counter, the fetch states and the condition on
which the transmit word loads are unchanged, and that condition is now the
enable of the transmit word's gate. The longest fetch is still the S read of
specification 9, held 69 cycles after the command event against a deadline of
80, so the reason for mutant 109 stands too.

**Mutant 6.** ``next_length`` holds the length field of the first header word
of the slot being prefetched. It is read by two loads only: ``cfg_length`` when
the configuration is sent (state ``PF_SEND``) and ``active_length`` at a slot
boundary (state ``PF_READY``). Every reset leaves the sequencer in ``PF_IDLE``,
and a start reaches ``PF_SEND`` only through ``PF_READ``, whose first access
(``read_index`` 0) reads that header word. ``PF_DRAIN`` waits until the read
has left the three-stage read tag pipeline, and the header gate opens at the
last stage. ``next_length`` is therefore loaded after every reset before it is
read, and the value that it held before is never used. In shift mode it is one
more scan flop. Only a chain unload directly after a reset could show the lost
reset, and the scan check compares only the shifted pattern.

**Mutant 106.** The mutant removes ``running``, ``!boundary`` and the run term
from the enable of the configuration gate, so ``cfg_slot``, ``cfg_gain`` and
``cfg_length`` also load in the cycles that these terms exclude. The sequencer
is in ``PF_IDLE`` whenever ``running`` is 0, and a boundary needs ``PF_READY``,
so the only such cycle is the one in which ``CTRL.seq_run`` is cleared while
the sequencer waits in ``PF_SEND`` with the last configuration acknowledged.
The stop takes precedence in that cycle, and ``cfg_toggle`` keeps its value.
The sample side copies the held words only when its synchronised toggle
differs from its acknowledge, and after its own reset it takes the toggle as it
stands without a copy (specification 4.3). The toggle changes only in a cycle
in which the held words load as well, or by a core datapath reset, which also
resets the held words and the sample side. The extra load needs the
acknowledge back at the core, so it falls after the sample side has copied the
words of the last toggle, and the next start loads the words again in the
cycle in which it toggles. The words that the mutant writes are never copied.
Before the gates these loads sat in the ``PF_SEND`` branch of the state
machine, behind its stop and boundary branches. The gate enable repeats those
branches as terms, and a term stuck at 1 only adds loads.

**Mutant 111.** The stuck term is the whole swap term, so the mutant clocks
channel c in every cycle, not only through a swap as section 4 says of the
same mutant (110 there). A channel's registers change only on a shadow write, a
code step, a swap copy, a valid sample or a chain shift, and without a valid
sample its mixer stage holds zeros, which add nothing to the sums. The extra
edges therefore matter only in slots in which the channel is disabled, where it
advances its stale context and adds the samples into its sums. The mutant also keeps the
channel's sums-used bit set, so every swap dumps it. The sums go to the ending
slot's words of a disabled channel, which the loop processor never reads, and
zeros shift in from the channels above. A channel enabled in the next slot has
its shadow context written and stepped in full, as without the mutant, and
starts from zero sums. Which of its two code generators is active can differ,
but each prefetch loads and steps whichever one is idle. Only power changes.

Both new mutants were also applied by hand to a copy of the RTL, with a probe
on the cycles in which each can differ, and the ten runs were repeated with
every output pin traced. This used a Verilator build of the bench with the
kit's SRAM and cell models and plain pad models. Every run passed, and the pin traces of both mutants equal those of
the design. ``next_length`` was read 1,172 times (618 sends and 554
boundaries), each after its load. No run clears ``seq_run`` in ``PF_SEND``, so
none makes the extra load of mutant 106. A copy of the bench that cleared
``seq_run`` in that cycle at four boundaries, and set it again after each
stop, made the extra load four times. At the first, the held words changed from
slot 1, gain 8 and length 384 to slot 2, gain 5 and length 448 with the toggle
unchanged, and the pin trace again equals the design's. That copy is not kept,
because it clears the bit from inside the design, where the bench's predictor
cannot follow the stop.

6. Bench time
-------------

The new checks lengthen the acquisition run by two captures and searches and
the resets runs by about 0.3 ms each. The simulated time of each run, before
(run 15) and after, is listed below.

====================  ==========  ==========
Run                   Before      After
====================  ==========  ==========
test=acquisition      11.08 ms    15.96 ms
test=resets,seed=1    4.49 ms     4.82 ms
test=resets,seed=2    5.07 ms     5.39 ms
test=tracking         15.97 ms    16.00 ms
other six runs        20.61 ms    20.61 ms
Total                 57.22 ms    62.78 ms
====================  ==========  ==========

The ten runs took 32.1 s of wall time together under sign-off, with the machine
shared (run 15: 35.3 s). The acquisition run's watchdog is now 20 ms.
