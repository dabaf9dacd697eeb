.. ============================================================================
.. 54_swap_latency.rst : run 54, swap latency after a lost boundary sample
.. ============================================================================

#####################################################
Run 54: swap latency after a lost boundary sample
#####################################################

Run 54 builds the chip with the mended swap latency measurement (fad0f34,
review R8-4). It ran as one ``make gds`` from a clean clone at fad0f34 with an
empty HOME, and ``make signoff`` on the same build at 105a6e8, whose changes
after fad0f34 are the bench and the review table only. No stage stopped and
nothing was resumed. Make redid the GDS merge and fill at 105a6e8 from the
same routed database before the sign-off run.

1  Change
=========

The slot sequencer starts a latency measurement at each slot boundary and
ends it when the boundary sample, tagged as a slot's first sample, reaches
the accumulate stage. That sample waits at the sample FIFO's output while the
stream is held for the swap. A sample soft reset inside the hold empties the
FIFO with it, and the measurement never ended: the count saturated at 255,
the 8-bit total wrapped to 0, and the next tagged first sample to pass the
sequencer wrote 0 to ``SEQ_SWAP.last``. The measurement now ends without a
result in the cycles where the crossing reset ends the hold with the sample
not popped (``slot_sequencer.sv``, one condition on ``measuring``).

test=swap now ends with that case. The sample soft reset's frame ends 23 ns
after the adc_clk edge that follows the next slot's first sample, slot 0's
chips are raised to 700 to 1,000 while the reset is held, and a stop's last
SPI edge is held until 7 ns after ``time_mark`` rises for slot 0, so the stop
lands after slot 0's configuration and before its first sample is popped.
The run checks STATUS, CTRL and ``SEQ_SWAP`` after the reset and after the
stop, and after slot 0 has run requires the last latency measured before the
reset with the maximum cleared by the start:

=======================  ==============================================  ==========
Run                      RTL of dc815b4                                  fad0f34
=======================  ==============================================  ==========
test=swap                BENCH FAIL, 1 of 22,882 checks (``SEQ_SWAP``     BENCH PASS
                         read 0x0, expected 0x11)
test=swap, seeds 2 to 9  BENCH FAIL on the same check                    BENCH PASS
other eleven runs        BENCH PASS                                      BENCH PASS
=======================  ==============================================  ==========

The case adds 155 us of simulated time to test=swap. ``make ci`` at bd4e5ea
passed (9 of 9 steps, 1,829 s, beside run 54's routing); its mutant draw
moved with the new condition and has six survivors, all answered in
``runs/10_bench_mutants.rst`` under earlier numbers (``next_length`` never
reset, the BIST request into the loop processor's clock enable, peak list
entry 43, the BIST clock enable, the read deadline counter and F3's BIST
select).

2  Results
==========

The flow's own estimates, at the slow corner in mode func:

=====================================================  ===============  ===============
Stage                                                  Run 53           Run 54
=====================================================  ===============  ===============
Global route, setup WNS / hold WNS fast (ns)           +0.017 / +0.030  -0.040 / +0.031
Global route, overflow                                 0                0
ECO stage, setup before and after repair (ns)          -0.023, +0.139   -0.398, +0.195
ECO stage, hold fast before and after (ns)             +0.019, -0.016   -0.025, +0.029
Clock slew patch, pins over 0.14 ns before and after   52, 0            9, 0
Clock slew patch, buf_16 added, drivers resized        8, 1             2, 0
Hold patch, endpoints below 0.03 ns, before and after  4, 0             1, 0
=====================================================  ===============  ===============

The clock slew patch and the hold patch each ended in one round with no
router violation and no antenna net, so the trunk nets routed afresh with
each round (20fc2b8) held on a clean run.

Sign-off's timing on the routed chip, with extracted parasitics, 5% derates
and propagated clocks (sign-off figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``):

=======================  ===============  ===============  ===============
Mode                     Slow             Typical          Fast
=======================  ===============  ===============  ===============
func, setup (ns)         +0.195           +3.341           +5.005
mbist, setup (ns)        +0.195           +3.341           +5.005
shift, setup (ns)        +18.295          +22.329          +24.426
func, hold (ns)          +0.126           +0.085           +0.031
shift, hold (ns)         +0.126           +0.085           +0.031
=======================  ===============  ===============  ===============

The worst setup path runs from channel 1's ``mixed_q[4]`` to the loop
processor's ``operand_a[1]``, on the gated loop clock::

    10.7844   data required time
   -10.5893   data arrival time
     0.1950   slack (MET)

The sign-off run ended::

    SIGNOFF PASS caorle_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Run 53          Run 54
=====================================  ==============  ==============
Clock pin slew (ps)                    138.8           126.3
Workload clock power (mW)              19.26           21.04
Workload power (mW)                    64.37           65.79
Static drop, sign-off ``ir`` (mV)      4.15            4.21
Utilisation                            52.1%           52.1%
Placed cells                           89,940          90,402
Idle ratio                             8.9%            9.1%
Core clock skew, slow (ns)             0.506           0.516
IR maps, VDD / VSS (mV)                5.18 / 4.14     5.26 / 4.23
IR without straps, VDD / VSS (mV)      6.75 / 6.33     6.85 / 5.54
=====================================  ==============  ==============

Beside the sign-off run, ``make scan_final`` (four chains of 2,253 to 2,254
flops at both spi_cs_n levels), ``make xcheck_final``, ``make idle_ratio``
(4.89 of 54.03 mW) and ``make spare_check`` (1,498 spare cells in 107
clusters, 0 problems) passed. After it, ``make skew`` passed with 0.516 ns at
the slow corner (0.317 typical, 0.235 fast), ``make ir_maps`` passed
(``54_ir_vdd.png``, ``54_ir_vss.png``, and on the 0.5 mV scale
``54_ir_vdd_fine.png``, ``54_ir_vss_fine.png``), and ``make
ir_without_straps``, ``make insertion`` (insertion 2.775 to 3.307 ns at the slow corner, against 2.697 to 3.241 in run 53) and ``make clock_split``
followed. ``make signoff`` ended with exit status 0 at 10:35 UTC, 1 hour 53 minutes
after it started (08:42), of which the GDS merge and fill took about 10 minutes again.
``make gds`` had taken 2 hours 54 minutes (05:48 to 08:42 UTC) beside the bench work
and ``make ci``.
The workload clock power rose by 1.78 mW against run 53 and stays under the
23.0 mW of release 1.1. ``make clock_split`` puts the rise in the leaf
padding (2,487 cells and 2.44 mW in run 53, 4,306 cells and 4.12 mW in run
54), mostly under the loop processor's gate (594 padding cells and 0.35 mW,
now 1,648 and 0.99 mW) and the acquisition gate (99 and 0.30 mW, now 227 and
0.69 mW). The loop sub-tree came out 0.11 ns shallower without its padding
(1.317 ns below its top, against 1.425), so its leaves are padded further
towards their timed partners. The clock delay cells rose from 2,705 to 4,507
and the hold cells fell from 1,139 to 1,083 (``make insertion``).

After ``make signoff``, ``make handoff`` wrote and read back 13 views with 0
failures in 319 s, and ``make model_derate`` ran on them: at the slow corner
the models are optimistic at the input checks by 0.523 ns of setup and
0.340 ns of hold (run 53: 0.515 and 0.341), and at the fast corner by 0.241
and 0.145 ns (0.241 and 0.138).

3  Not run
==========

``make release``, ``make extra_drc``, ``make base_digest`` and the metal-only
probe were not run on run 54, so release 1.2 is not made. Gate simulation of
the new test=swap case ran only inside sign-off's ``gatesim`` group (24 of 24
on the final netlist). The swap latency's 8-bit total still wraps a count
saturated at 255 to 0, which the RTL assertion on the total cannot see; after
fad0f34 no known path leaves the count running (review R8-4). The interface's
``seq_slot`` while stopped reads the slot of the last boundary, 4 in the new
case, although that slot's boundary sample was discarded; the test expects
that reading. Review R8-6 stays open.
