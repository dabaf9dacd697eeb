.. ============================================================================
.. 49_release12_base.rst : runs 47 to 52, the base of release 1.2
.. ============================================================================

###########################################################
Runs 47 to 52: spare cells, setup margin and metal-only ECO
###########################################################

Release 1.2 is to be the base that later metal-only fixes keep: spare cells
in the base layers, at least +0.10 ns of setup slack at the slow corner, the
kit's extra DRC rules run on its GDS, and a metal-only change proven on it.
Runs 47 to 52 built that base. Run 49, a clean ``make signoff`` at bb20dea,
met the setup target with +0.265 ns but failed sign-off on two faults of the
new flow, both found and mended since (sections 3 and 4). Release 1.2 is
therefore not made, and release 1.1 (run 46) stands.

1  Cause of the setup loss (run 47)
===================================

Release 1.1's worst path started at ``u_tracking.u_sequencer.mix_valid``,
ran through ``pipeline_empty`` and ``shift_now`` to ``chain_shift``, and
ended at channel 0's ``sum_q[1][21]``. ``chain_shift`` selects the next value
of every sum bit of all six channels (1,440 multiplexers). Placement
buffered it as a chain of buf_1 stages, each driving seven loads and the
next stage, 13 deep, so the path held 6.0 ns of buffers behind three gates.
Its launch on the ungated tree 0.44 ns after the channel clock made it the
worst path, but the chain was the cause.

The shift is now a register per channel, loaded a cycle ahead from the next
state of its terms (specification 8.2). The copies are kept through synthesis
(``flow/synth_keep.tcl``), proved equal to the combinational shift in every
cycle by ``tests/formal/shift_copy.sby``, and checked in the tracking unit
bench. The unit bench did not catch a copy that ignored the mixer stage, since
its sample stream never pops a sample just before a boundary; the proof fails
on that copy, and ``tests/formal/run_formal.sh`` runs both.

Run 47 took the changed RTL, with the spare insertion, to global route. The
estimates below are setup at the slow corner in mode func on the global
router's wires, read by one script on both databases.

==================================================  ===========  ===========
Global route                                        Run 46       Run 47
==================================================  ===========  ===========
Worst setup slack (ns)                              -0.145       -0.130
Worst path from ``mix_valid`` (ns)                  +0.266       +1.511
Worst path from a shift copy (ns)                   none         +3.115
Flow's own report, slow setup WNS (ns)              -0.011       -0.016
Cells, spares included                              87,075       86,287
Overflow                                            0            0
==================================================  ===========  ===========

The worst paths at global route are now the channels' own accumulate adders
(``mixed_i`` to ``sum_i``, 7.8 ns of logic), launched 0.49 ns after capture
within one channel's tree. Routing and the ECO stage repair them. The ECO
stage's setup repair margin was raised from 0.10 to 0.18 ns, since routing
the repaired nets had cost up to 0.06 ns, and its hold repair now keeps
0.10 ns of setup. The sign-off configuration has goals of at least +0.10 ns
setup at the slow corner in func and mbist.

2  Spare cells
==============

The insertion places 1,498 spares (107 clusters of 11 spares and 3 tie cells,
specification 12.6) at the end of global placement, fixed and dont_touch.
Run 47's placement, tree and global route kept them all in place, and the
spare check of cb1c8ee passed on its placed database. The check's later form,
which also reads the supply pins, finds 2,568 of them on no net there
(section 3).

3  Run 49: clean run at bb20dea
================================

Run 48 was a clean ``make signoff`` at cb1c8ee. It was stopped by hand in its
hold patch when run 49 replaced it, at the commit that adds the setup goals
and the guarded hold repair (bb20dea). Run 49 ran from a clean clone with an
empty HOME on an empty build folder. Its stages took: synthesis to placement
10 minutes, tree 8, global route 9, detailed route 37 (0 violations), ECO
stage 21, clock slew patch 35, hold patch 12, finishing 4.

================================  ==========  ==========
ECO stage, sign-off extraction    Before      After
================================  ==========  ==========
Setup, slow (ns)                  +0.277      +0.265
Hold, slow (ns)                   +0.124      +0.144
Hold, fast (ns)                   -0.002      +0.029
Fanout over the limit             20          4
================================  ==========  ==========

The sign-off run passed 17 groups, among them ``bench``, ``equiv``,
``structure``, ``placement``, ``crossings``, ``gatesim``, ``electrical`` and
``slack`` (60 of 60). Setup at the slow corner was +0.2653 ns in func and
mbist (release 1.1: +0.065 ns), and hold +0.0315 ns at the fast corner in
shift. Two groups failed:

.. code-block:: text

   FAIL  grid         10 of 11 items passed, 718 s
         fail pins: 2568 supply pins are on no net of their kind (global_connect ties
         cells that were added late): spare_c00_tielo_0/VDD, spare_c00_tielo_0/VSS, ...
   FAIL  clocks       24 of 27 items passed, 883 s
         fail slew/func/typ_1p20V_25C: 179.6 ps (at most 150),
         u_core.u_tracking.u_sequencer.sums_din_even[36]$_DFF_PN0_/CLK; 3 of 9010 pins over

The run was then killed by the kernel for memory, with the extra-rule DRC
(section 6), a trial and the CI beside it on the same 47 GB, before the
``ir``, ``power``, ``drc``, ``lvs``, ``routing``, ``macros``, ``mutants`` and
``goals`` groups had reported. Its project checks after the sign-off run
were stopped by hand.

Supply pins. ``global_connect`` leaves a dont_touch cell unconnected, and
the insertion set dont_touch before it called ``global_connect``, so the
1,284 dont_touch spares had both supply pins on no net (the 214 spare flops
are not dont_touch and were connected). The cells sit on the rails, so the
layout was not open, but the database was. The insertion now connects the
supplies first and stops on any spare supply pin left open, and the spare
check reads the supply pins. On run 47's placed database that check reports
the same 2,568 pins.

Clock slew. The tree step placed the leaves of the sequencer's
``sums_din_clk`` sub-tree and of A1's read clock 456 to 1,154 um from their
registers, in a column at x = 1,680 um, where run 46 had them beside the
registers. The clock slew patch, which makes a driver one size larger per
round and adds a buf_16 only to a buf_16 that is still over, took two rounds
to reach buf_16 and left three pins over after its third round.

==============================  =======  =======  =======  =======  =======
Clock pins over 0.14 ns         Before   Round 1  Round 2  Round 3  After
==============================  =======  =======  =======  =======  =======
Run 49, three rounds            60       24       22       3        3
Probe 51, far drivers first     60       0        none     none     0
==============================  =======  =======  =======  =======  =======

4  Probe 51: the mended patch on run 49's ECO database
=======================================================

The clock slew patch now gives a driver more than 150 um from its slow pins
a buf_16 three quarters of the way to them in the first round, and runs up
to five rounds (381f983). Probe 51 ran it on run 49's ``5_4_eco.odb``: ten
buf_16 in one round, no clock pin over 0.14 ns at the typical corner, no
router violation. The hold patch, finishing and the GDS followed. Since the
database still held run 49's unconnected spare supply pins, a probe-only
script reconnected them (1,284 spares, no supply pin left on no net) before
the GDS was streamed. The probe is resumed and mended, so it is not a
release.

Its sign-off run (``signoff run signoff/caorle_chip.toml`` with its own
``--out``, 11:57 to 12:57 UTC) passed 29 groups, every check of the chip,
among them ``grid`` (11 of 11), ``clocks`` (27 of 27), ``slack``,
``goals`` (6 of 6, the two setup goals included), ``drc`` and ``lvs``
(27 of 27). It failed ``record`` alone, since it ran without ``--record`` and
was compared with release 1.1's record in ``runs/signoff.csv``: setup slack
+0.265 ns against the recorded +0.065 ns (0.17 ns allowed), wire length
4.94 m against 5.13 m, and 8,694 excepted endpoints against 8,574. A release
run writes its own record. Its figures beside release 1.1's are listed below.

==========================================  ===============  ===============
Sign-off figure                             Release 1.1      Probe 51
                                            (run 46)
==========================================  ===============  ===============
Setup, slow, func and mbist (ns)            +0.065           +0.265
Hold, fast, shift (ns)                      +0.031           +0.032
Clock pin slew, typical (ps)                126              124
Workload clock power (mW)                   19.06            17.92
Total power in the workload (mW)            63.42            62.17
Placed cells                                87,229           87,962
Of which spare cells                        0                1,498
Utilisation (%)                             51.2             51.6
IR drop at 1x, worst rail (mV)              4.10             4.10
==========================================  ===============  ===============

Probe 51's routed chip, drawn from its ``6_final.gds`` by
``make layout_picture``, is below. The spare clusters are too small to show at
this scale.

.. image:: layout_probe51.png
   :width: 600

The project's own checks of ``make signoff`` (scan shift, four-state check,
idle ratio, skew, IR maps at 1.25 times the virus power, spare check) were
not run on the probe.

5  Probe 52: metal-only ECO on probe 51
========================================

Probe 52 is the metal-only stage on probe 51's final database, with probe
51's base-layer record (``runs/51_base_digest.txt``, 19 base layers of 57,
written by ``make base_digest``) and the patch ``runs/52_eco_probe.patch``.
The patch works on the launch of the worst setup path, the divider's
``quotient_bits[0]``, whose net drives two loads off the path (a loop
register's scan input and a placement buffer). It inserts the spare buf_2 of
cluster c35, 88 um away, ahead of those two loads, so the launch drives only
the path. The function stays as it was.

==========================================  =============
Stage step                                  Figure
==========================================  =============
Base GDS against the record                 pass, 19 base layers equal
Cells added, removed, moved, resized        0
Nets patched (the source, the new net,      3
the spare's former tie net)
Router violations, antenna nets             0, 0
Clock rule spacings lifted                  324
ECO script, of which detailed routing       10.8 min, 5.7 min
Final report                                5.6 min
==========================================  =============

The stage then failed its own wiring check, as it must:

.. code-block:: text

   def_changes: patched nets rewired                    3
   def_changes: other nets, TAPER flags only           70
   def_changes: other nets rewired                      1
   def_changes: failure: NETS: 1 outside the patch differ, first _043689_

``_043689_`` is a 19 um net beside cluster c35, from a loop register's D pin
to its driver. The router replaced its short Metal2 jog at (634, 1022) um with
a Metal3 jumper to reach the spare's pins. The other 70 nets differ only in
the router's ``TAPER`` flags, with the same geometry. So the lifted clock
spacing held every wire of run 46's test patches, but a patch at a spare can
still move a neighbour to reach the spare's pins. The remaining steps of the
stage (GDS, seal ring and fill, the release's base fill, the digest compare)
were run by hand with the same commands, to judge the patched chip with
sign-off.

Those steps took 7.6 minutes, so the stage took about 24 minutes in all.
The finished GDS kept all 19 base layers of the record, and 13 metal-level
layers changed (Metal1 to Metal5, Via1 to Via4 and the metal fill). The
sign-off run of the patched chip (``make eco_signoff``,
``signoff/caorle_chip_eco.toml``, 12:23 to 13:21 UTC) passed 30 groups and
failed ``record`` alone, as probe 51 did, since it is compared with release
1.1's record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 516 s
         logic 0 changes, base_layers 0 changes, pins 0 changes, outline 0 changes
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  slack        60 of 60 items passed, 450 s
   PASS  routing      5 of 5 items passed, 948 s
   PASS  drc          3 of 3 items passed, 2669 s
   PASS  lvs          27 of 27 items passed, 3490 s
   FAIL  record       18 of 21 items passed, 0 s
   SIGNOFF FAIL caorle_chip (not signed off): 30 passed; failed: record

``frozen`` counted 0 cells added, removed, resized or moved and 48 nets
rerouted. The patch was chosen on the worst path of the flow's own
extraction without sign-off's derates. Sign-off's worst path is another one,
in the acquisition capture (``lookup_q[0]`` to ``mixed_i[12]``), so the worst
setup slack is +0.2653 ns before and after the patch, and hold +0.0315 and
+0.0314 ns. The patched path's own slack is not among the five paths a group
that the sign-off report lists, so its gain was not read.

6  Extra DRC rules
==================

``signoff/caorle_chip_extra_drc.toml`` runs the ``drc`` check with
``extra_rules = true`` and a patience of 40 (``make extra_drc``). It ran first
on release 1.1's GDS (run 46), beside runs 47 to 49, from 08:03 UTC. Each deck
ran on one thread, as the command starts it. The times and markers are
listed below.

=============================  ==========================  ============  ===========
Deck                           Rules                       Time          Markers
=============================  ==========================  ============  ===========
density                        density                     22 min        0
front                          front-end tables            8 min         0
back                           main back-end tables        10 min        702 noted
wells                          nwell, nbulay               16 min        0
extra 1, 2, 3                  LU.a, LU.d, LU.d1           16 to 17 min  0
extra 5                        88 metal rules from M1.c    12 min        0
extra 4                        LU.c, LU.c1                 2 h 43 min    0
extra 0                        maximal set, from NW.a      not ended     0 in 16 rules
=============================  ==========================  ============  ===========

The 702 markers of the back-end deck are the recommended exit length of
7.0 um at the bond pads (Pad.fR on Metal2 to TopMetal2, 52 pads), which the
command notes and does not count, since the kit's bond pad breaks it against
its own I/O cell. They lie in metal layers only. The maximal set (extra 0) had
reported NW.a to NBLB.d, 16 rules with no marker, when it was stopped by hand
after 3 hours 43 minutes, to free memory for probes 51 and 52. No base-layer
marker was found.

Run 49's ``make extra_drc`` started with its sign-off run at 11:32 UTC. It
was stopped by hand 34 minutes later, before any deck had ended, when the
machine ran out of memory for the probes (each of its six decks held 1.7 to
4.7 GB, 20 GB in all). The extra rules have therefore not run on a GDS with
the spare cells, and not on a release 1.2 GDS. The deck of the maximal set
needs more than four hours on one thread, so a release run must give it the
machine's memory on its own.

7  Not run
==========

No clean ``make signoff`` has run at the commits that mend run 49's two
faults (aca8d52 and 381f983), so release 1.2 is not made and none of its
figures is a release figure. Run 49's sign-off run was killed for memory
before ``ir``, ``power``, ``drc``, ``lvs``, ``routing``, ``macros``,
``mutants`` and ``goals``, and its project checks were stopped. Probes 51
and 52 are resumed from run 49's databases, and probe 51's spare supply pins
were mended by a script that is not part of the flow. The idle power with the
spares' leakage, the core clock skew by ``make skew``, the IR maps at 1.25
times the virus power, the scan shift and four-state checks on the final
netlist, ``make spare_check`` on a final database, ``make handoff`` and
``make model_derate`` have not run on any of these builds. The extra DRC
rules have not ended on any GDS with the spare cells. No patch has yet
exercised the antenna repair by jumpers, or a fix that changes function.
