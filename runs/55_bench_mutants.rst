.. ============================================================================
.. 55_bench_mutants.rst : run 55, two mutants outside the draw
.. ============================================================================

##################################################
Run 55: two mutants outside the draw
##################################################

Two one-line faults, each applied by hand to a copy of the RTL at 6d57f31,
pass every run of that commit's bench (``signoff run --only design,bench``
on each copy: bench 17 of 17) and so every step of ``make ci``, whose draw
holds neither. Checks that fail on each were added to the bench's test runs
(e295c3d and 05080fa), and no RTL changed. Run 55 rebuilt the chip from the
unchanged RTL and signed it off at 05080fa, so gate simulation ran those
checks on both netlists. The test runs ``tb/caorle_tb_tests.svh`` are held
by the lock, and ``signoff lock`` failed on them at 05080fa, so f9cb3a7
restores the locked file and moves the checks to an extra bench (section 4).

1  Mutants
==========

The two faults are listed below.

=======================  ==========================================================  =====================
Place                    Change                                                      Output that shows it
=======================  ==========================================================  =====================
``loop_processor.sv``    ``stage_absent`` compares ``stage_channel > N`` in place    STAGE_CTRL.go
line 217                 of ``>= N``                                                 (SPI read)
``mbist.sv`` line 223    ``read_pipe`` resets to ``4'd1`` in place of ``4'd0``       BIST_RESULT and
                                                                                     STATUS.bist_fail
=======================  ==========================================================  =====================

With the first fault a go for channel N (6) is neither installed nor
cleared, so STAGE_CTRL.go stays set and the staging registers stay locked.
test=spi only staged channel 15, for which the compare is still true. It now
also sets go for channel N in slot 5 and reads STAGE_CTRL, while it reads the
measurement stream, until go clears or 1.5 epochs have passed.

With the second fault the compare block takes one read in the fourth cycle
after a BIST starts, before the march has read anything, if the BIST is the
first since a chip reset. The SRAM wrappers' read registers then hold the
last words that the memories gave in functional use, and the group of the
512-word macros on port A is selected. test=bist ran its BISTs after the
run's first chip reset only, and in the bench's RTL runs every flop starts
at zero, so the core reset synchroniser's output is already low when rst_n
falls. The BIST's reset then sees no edge and ``read_pipe`` keeps its zero
start. The BIST in test=resets follows later chip resets and code spectrum
passes, and with the mutant it ended with BIST_RESULT 0x030 (seed 1) and
0x00F (seed 2), but that run read neither BIST_RESULT nor
STATUS.bist_fail. It now reads both after that BIST (05080fa), and
test=bist now ends with a code spectrum pass, a chip reset and a third BIST,
which must pass with BIST_RESULT 0 and STATUS.bist_fail 0 (e295c3d).

Each mutant was applied to a copy of the repository at 05080fa and the
bench was run with ``signoff run signoff/caorle_chip.toml --only
design,bench``:

==============  =======================  ==================================================  ==========
Fault           Run                      With the mutant                                     05080fa
==============  =======================  ==================================================  ==========
stage_absent    test=spi, seeds 1 and 2  BENCH FAIL: ``STAGE_CTRL.go for channel 6 never     BENCH PASS
                                         cleared``
stage_absent    test=spi, seeds 3 to 9   BENCH FAIL on the same check                        BENCH PASS
stage_absent    other runs               BENCH PASS                                          BENCH PASS
read_pipe       test=bist                BENCH FAIL: ``BIST_RESULT of the BIST after a       BENCH PASS
                                         chip reset: read 0xf, expected 0x0``
read_pipe       test=bist, seeds 2 to 5  BENCH FAIL on the same check                        BENCH PASS
read_pipe       test=resets, seeds 1     BENCH FAIL: STATUS after the BIST before a start    BENCH PASS
                and 2                    with adc_clk stopped, read 0x20, expected 0x0
read_pipe       other runs               BENCH PASS                                          BENCH PASS
==============  =======================  ==================================================  ==========

Seeds 3 to 9 of test=spi and 2 to 5 of test=bist were run from the bench
binaries that those sign-off runs built, outside sign-off. The
bench's twelve runs took 72 s together with three benches and the router
sharing the machine (67 s at 6d57f31 with one bench beside the router),
above the 40 s that the command advises. test=bist now ends at 1.34 ms of
simulated time, against 0.74 ms. ``make ci`` at e295c3d passed from a clean
clone with an empty HOME (9 passed, 0 failed, 1,295 s, beside run 55's
routing). Its draw has the six survivors that ``10_bench_mutants.rst``
answers.

2  Layout and sign-off
======================

Run 55 ran as one ``make gds`` from a clean clone at 6d57f31 with an empty
HOME (18:59 to 21:34 UTC, beside the bench work and ``make ci``), and ``make
signoff`` on the same build at 05080fa (21:35 to 23:11 UTC), whose changes
after 6d57f31 are the bench and the specification's list of bench runs. No
stage stopped and nothing was resumed. The RTL and flow are those of run 54,
and every stage repeated it. The ECO stage read setup -0.398 ns before
repair and +0.195 ns after it, and hold at the fast corner -0.025 and
+0.029 ns. The clock slew patch took 9 clock pins over the limit to 0 with
two buf_16, and the hold patch found one endpoint below its margin, as in
run 54.

The sign-off run ended::

    PASS  bench        17 of 17 items passed, 92 s
            note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 1390 s
    SIGNOFF PASS caorle_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``gatesim`` ran every bench run, the new checks among them, on the
synthesised and the final netlist. The record ``signoff.csv`` that
``--record`` wrote is byte-identical to run 54's, and so are the four maps
of ``make ir_maps`` (``54_ir_*.png``) and the picture of ``make
layout_picture`` (``layout_run54.png``). The figures below are therefore
those of ``54_swap_latency.rst``:

=====================================  ===================================
Figure                                 Runs 54 and 55
=====================================  ===================================
Setup, slow, func and mbist (ns)       +0.195
Hold, fast, typical, slow (ns)         +0.031, +0.085, +0.126
Clock pin slew (ps)                    126.3
Workload clock power (mW)              21.04 of 65.79
Static drop, sign-off ``ir`` (mV)      4.21
IR maps, VDD / VSS (mV)                5.26 / 4.23
IR without straps, VDD / VSS (mV)      6.85 / 5.54
Core clock skew, slow (ns)             0.516
Idle ratio                             9.1%
Placed cells, utilisation              90,402, 52.1%
Spare cells                            1,498 in 107 clusters, 0 problems
Clock delay cells, hold cells          4,507, 1,083
=====================================  ===================================

``make scan_final`` (four chains of 2,253 to 2,254 flops at both spi_cs_n
levels), ``make xcheck_final``, ``make idle_ratio``, ``make spare_check``,
``make skew``, ``make ir_maps``, ``make ir_without_straps``, ``make
insertion`` and ``make clock_split`` passed, and ``make signoff`` ended with
exit status 0. On the same build ``make handoff`` then wrote and read back
13 views with 0 failures in 268 s, and ``make model_derate`` gave run 54's
figures: at the slow corner the models are optimistic at the input checks by
0.523 ns of setup and 0.340 ns of hold, and at the fast corner by 0.241 and
0.145 ns.

3  Not run and weaknesses
=========================

``make release``, ``make extra_drc``, ``make base_digest`` and the
metal-only probe were not run on run 55, so release 1.2 is not made. The
two mutants were run by hand on copies of the repository, as listed in
section 1, and are not part of the command's draw, which is unchanged.

In the RTL runs a flop behind the core or sample reset synchroniser starts
at zero, and the first chip reset of a run gives its asynchronous reset no
edge, so a reset value other than zero is loaded only by a later chip reset
(test=resets, test=spi and test=bist have one). A mutant that changes
such a reset value is therefore seen only where a later chip reset is
followed by a state in which that value matters. Gate simulation also starts from
all ones and from random values, and in the all-ones start (and in about
half of the random ones) the synchroniser's output starts high, so the first
chip reset does give the edge there. The bench is not changed for this beyond the two BIST checks above.

4  Extra bench
==============

``tb/caorle_tb_tests.svh`` is back as locked (the test runs of 6d57f31), and
``signoff lock`` passes. ``tests/extra/caorle_tb_tests.svh`` is a copy of
those runs with the checks of sections 1 and 2 added. The ``[[extra_bench]]``
in ``signoff/caorle_chip.common.toml`` builds the locked ``tb/caorle_tb.sv``
with that copy, whose folder comes first on its include path, and runs
test=spi with seed 3, test=bist with seed 2 and test=resets with seed 3. The
command runs an extra bench in its coverage and mutant checks only, not in
``bench`` or ``gatesim``, and not at a release. ``signoff run --only
design,coverage`` at f9cb3a7 passed (coverage 3 of 3) with the three runs
passing, and the new check strings are in the extra build only. That build's
commands, run on the two mutated copies, gave:

==============  =======================  ==================================================
Fault           Run of the extra bench   Result
==============  =======================  ==================================================
stage_absent    test=spi, seed 3         BENCH FAIL: ``STAGE_CTRL.go for channel 6 never
                                         cleared``
stage_absent    test=bist, test=resets   BENCH PASS
read_pipe       test=bist, seed 2        BENCH FAIL: ``BIST_RESULT of the BIST after a
                                         chip reset: read 0xf, expected 0x0``
read_pipe       test=resets, seed 3      BENCH FAIL: STATUS after the BIST before a start
                                         with adc_clk stopped, read 0x20, expected 0x0
read_pipe       test=spi                 BENCH PASS
==============  =======================  ==================================================

The sign-off of run 55 at 05080fa ran the checks in the main bench and in
``gatesim``. From f9cb3a7 on, gate simulation and the release no longer run
them, and a release's mutant check, which takes the design's own bench alone,
would not catch either fault. The extra bench adds about 22 s of runs to each
coverage and mutant pass.
