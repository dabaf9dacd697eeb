.. ============================================================================
.. 53_handshake_liberty.rst : run 53, the mended handshake on the kit's Liberty
.. ============================================================================

##################################################################
Run 53: slot configuration handshake and the kit's cell Liberty
##################################################################

Run 53 builds the chip with the mended slot configuration handshake
(8e8c1cc) and times it, from synthesis to sign-off, with the kit's own
standard-cell Liberty, revision 0.1.4 of 4 November 2025, in place of the
flow platform's revision 0.1.3. It started as one ``make gds`` from a clean
clone at 8e8c1cc with an empty HOME. The clock slew patch then stopped three
times on this machine's OpenROAD (section 2), and the run was resumed from
its own ECO database (``5_4_eco.odb``) at each mended commit, the last being
20fc2b8. Everything before the clock slew patch is therefore the clean run
of 8e8c1cc, and the patch, the hold patch, finishing and sign-off are those
of 20fc2b8. The flow's inputs up to the ECO stage are the same at both
commits. Run 53 is not one clean ``make signoff``.

1  Changes
==========

The sample side of the handshake gives a registered armed level, set on
the edge at which it takes the synchronised toggle after its crossing reset,
and synchronised on clk_core by ``u_cfg_armed_sync``, which the core side of
the crossing reset clears. The sequencer sends a configuration only while
that level and ``seq_run`` are 1, and its stream hold also ends when the
level is 0 (specification 4.3, 8.1, 8.2). Review R8 lists the cases, two
minor findings that stay open (R8-4, R8-6) and what the review ran.

The bench's new checks fail on the RTL before 8e8c1cc and pass on it:

===========================  ==================================  ==================
Run                          RTL before 8e8c1cc                  8e8c1cc
===========================  ==================================  ==================
test=resets +seed=1          BENCH FAIL, 42 checks failed        BENCH PASS
test=resets +seed=2          BENCH FAIL, 23 checks failed        BENCH PASS
test=release_start           BENCH FAIL, slot 0 in 0 of 16       BENCH PASS
other nine runs              BENCH PASS                          BENCH PASS
===========================  ==================================  ==================

The twelve runs take about 64 s together in sign-off's bench (50 s before),
above the 40 s that the command advises for gate simulation and mutants.
``signoff run --only lock,design,bench,coverage,mutants`` at 5e2a4e4 passed
every group. Its six surviving mutants are those that
``runs/10_bench_mutants.rst`` answers, and the configuration gate mutant
that survived there (106) is now caught.

2  Clock slew patch on this machine
===================================

Three stops came from this machine's OpenROAD, which reads routed databases
more strictly than the one that built runs 49 to 52::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_clock.tcl, 217 EST-0104

The first round estimated placement parasitics with the incremental global
route open, and ``insert_buffer`` then stopped at the first buf_16 (eight
sums_din_clk leaves 726 to 807 um from their pins). Without the estimate all
nine actions went in (6afbd58); the round's slew is read on sign-off's
extraction in a session of its own anyway. The router then stopped::

    Error: clock_trunk_net_2 2 pin not visited #guides = 11
    [ERROR DRT-0206] checkConnectivity error.

The trunk net had not been touched by the round. The router flagged its
own spacing markers on the clock rules' nets (454 at the first pass) and
ripped pieces of the trunk up near ``clock_trunk_3``. Lifting the rules'
spacing while routing, as the metal-only ECO stage does, cut the first-pass
markers to 143 but left the same net open (08c40ad), and so did taking the
one resize out of the round (80bba0e; its commit message names it 1d0c14e in
error). The trunk nets are now routed afresh with each round of the clock
slew patch and of the hold patch (20fc2b8), and the round then ended with no
marker and no clock pin over the limit.

=====================================  ==========
Clock slew patch (5_5_clock.rpt)       Run 53
=====================================  ==========
Clock pins over 0.14 ns, before        52
Worst slew of those pins, before       0.2098 ns
Drivers resized                        1
buf_16 added                           8
Rounds                                 1
Nets touched                           23
Clock pins over the limit, after       0
Router violations, antenna nets        0, 0
=====================================  ==========

3  Results
==========

The flow's own estimates, at the slow corner in mode func:

=====================================================  ==========
Stage                                                  Run 53
=====================================================  ==========
Global route, setup WNS / hold WNS fast (ns)           +0.017 / +0.030
Global route, overflow                                 0
ECO stage, setup before and after repair (ns)          -0.023, +0.139
ECO stage, hold fast before and after (ns)             +0.019, -0.016
Hold patch, endpoints below 0.03 ns, before and after  4, 0
=====================================================  ==========

Sign-off's timing on the routed chip, with extracted parasitics, 5% derates
and propagated clocks (sign-off figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``):

=======================  ===============  ===============  ===============
Mode                     Slow             Typical          Fast
=======================  ===============  ===============  ===============
func, setup (ns)         +0.139           +3.342           +5.085
mbist, setup (ns)        +0.139           +3.342           +5.085
shift, setup (ns)        +18.031          +22.201          +24.377
func, hold (ns)          +0.116           +0.073           +0.030
shift, hold (ns)         +0.116           +0.073           +0.030
=======================  ===============  ===============  ===============

The worst setup path runs from the butterfly's ``t_imag_total[9]`` to the
peak search's ``list[521]``. Run 49, on the platform's Liberty 0.1.3, read
+0.265 ns with the same RTL apart from the handshake, so the kit's
revision costs about 0.13 ns at the slow corner, in line with the
0.125 ns that a comparison on run 46 had given. The goal of +0.10 ns holds.

The sign-off run ended::

    SIGNOFF PASS caorle_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with clock slew 138.8 ps, clock power 19.26 mW of 64.37 mW, static drop
4.15 mV (0.35%), utilisation 52.1% and 89,940 placed cells, and wrote
``runs/signoff.csv``. Beside it, ``make scan_final``, ``make xcheck_final``,
``make idle_ratio`` (8.9%, 4.68 of 52.61 mW) and ``make spare_check``
(0 problems) passed. After it, ``make skew`` passed with 0.506 ns at the
slow corner (0.359 typical, 0.301 fast), and ``make ir_maps`` with VDD 5.18 mV
and VSS 4.14 mV at 1.25 times the workload power (``53_ir_vdd.png``,
``53_ir_vss.png``, and on the 0.5 mV scale ``53_ir_vdd_fine.png``,
``53_ir_vss_fine.png``).
``make handoff`` (with the hand-off SDC script mended to read the modes from
the configuration's included file, 625b510) wrote and read back 13
views with 0 failures in 361 s, and ``make model_derate`` ran on them.
``make ir_without_straps`` (VDD 6.75 mV, VSS 6.33 mV without the column
straps), ``make insertion`` (insertion 2.697 to 3.241 ns at the slow corner)
and ``make clock_split`` followed, and ``make signoff`` ended with exit
status 0: every project check passed.

4  Not run
==========

``make release``, ``make extra_drc``, ``make base_digest`` and the metal-only
probe were not run on run 53, and run
53 is not one clean ``make signoff``. Review R8-4 (``SEQ_SWAP.last`` after a
reset inside a swap) and R8-6 (the pending slot's asynchronous clear) stay
open; each needs an RTL change and a new layout.
