.. ============================================================================
.. 21_register_gates.rst : runs 20 to 22, the register clock gates
.. ============================================================================

############################################################
Runs 20 to 22: register clock gates, tree and patch stages
############################################################

Run 21 is the first complete ``make signoff`` after the register clock gates
(commit deda7b5, specification sections 3.3, 3.4, 5.2 and 8.5) and the tree
changes of commit 57c153e: the unit gates left to the placer, no dummy loads,
the leaf padding floor lowered from 0.30 to 0.20 ns, and the test clock
delay chains built in the tree step instead of the ECO stage. It ran from a
clean clone at commit e4c5a00. Run 22 took run 21's ECO database through the
hold patch stage (commits de2257f and e907d01) and was judged again, at
commit 65c4ee0. Run 20 was a probe on an intermediate RTL that was stopped at
global route; it decided nothing and has only its row in the table.

The build folders of runs 20 to 22 were lost when the machine was replaced.
The figures below were read from their logs and reports before that; the
reports themselves are not kept, and the DRC, LVS and record steps of run 22
had not ended when the machine was replaced, so their results are unknown.

1  What the register gates changed
==================================

=====================================  ============  ============
Figure                                 Run 19        Run 21
=====================================  ============  ============
Registers on the ungated clk_core tree 1,143         271
Hold cells after the ECO stage         1,689         895
Idle / workload power (mW)             14.66 / 71.08 5.49 / 55.08
Idle ratio (limit 15%)                 20.6%         10.0%
Skew, slow, derates and CRPR (ns)      0.678         0.741
=====================================  ============  ============

The idle breakdown of run 21 (``make idle_ratio``, clock tree classes of
``scripts/clock_classes.tcl``) put 3.39 mW in the ungated clk_core tree,
0.86 mW in the tracking unit and 0.46 mW in the register file; run 19 had
7.7 mW, 3.2 mW (sequencer) and 2.0 mW there. The tree step built 1,544 leaf
buffers (buf_4) and left 681 hold cells. The deepest gated sub-tree was
the twiddle read gate of the acquisition unit at 3.465 ns.

2  Flow figures of run 21
=========================

- Global route: setup -0.002 ns, hold +0.064 ns slow and +0.014 ns fast,
  no overflow (19.45% usage). Skew on the global-route estimate 0.793 ns
  (run 19, same method: 0.978 ns).
- Detailed route: 38 minutes, 0 violations.
- ECO stage: setup at the slow corner +0.127 to +0.131 ns, hold +0.054 to
  +0.078 ns slow and -0.036 to -0.001 ns fast, 895 hold cells in all
  (DR-8 bound 2,600), 0 router violations.

3  Sign-off of run 21
=====================

The sign-off process was stopped by the kernel for memory before the
``drc`` and ``lvs`` groups ran, so the run has no record row.

- ``crossings`` failed: synthesis merged the sample FIFO's read pointer top
  bit and its Gray copy into ``read_binary[3]``, since both now sit behind one
  register gate. The crossing entry names the merged bit (commit 65c4ee0).
- ``slack`` was open: hold -0.0006 ns at channel C1's A_DIN[21] at the fast
  corner, in func, shift and mbist. Shift hold, open since run 19, was met.
- ``clocks`` failed: clock pin slew at the typical corner up to 275.8 ps
  against 150 ps on 34 pins: buf_4 leaves of the sums input clock and the
  BIST clock, and a buf_16 leaf into channel 5's gate (0.165 ns).
- ``power``, ``ir``, ``mutants``, ``gatesim``, ``grid`` and ``electrical``
  passed, with the others.
- ``make scan_final`` and ``make xcheck_final`` passed; ``make idle_ratio``
  passed at 10.0%.
- ``make skew`` failed at the slow corner: 0.741 ns with derates and
  common-path credit (0.845 ns without the credit, 0.490 ns without
  derates); typical 0.457 ns, fast 0.316 ns. The worst pair runs from
  ``a1.bist_addr_q[7]`` to A1's A_BIST_CLK, an SRAM clock scheduled early by
  0.25 ns (0.40 ns floor), and the next from ``mix_valid`` to channel 1's
  ``sum_q`` at 0.726 ns, where the ungated and gated trees part at the pad.

4  Run 22: hold patch stage
===========================

The hold patch stage (``flow/eco_hold.tcl``) reads sign-off's extraction of
the ECO database and puts a delay cell at each endpoint still below the
0.03 ns hold margin. On run 21 it found 6 endpoints and placed 6
dlygate4sd1_1 cells; after it no endpoint was below the margin, and the new
nets routed with 0 violations. Its first form failed with EST-0104 on
``insert_buffer``, because the parasitics estimate was made before the
fillers were removed; it is now made after (commit e907d01).

Sign-off of run 22 passed design, size, structure, bench (15 of 15),
crossings (13 of 13), placement, equiv, coverage, antenna, parasitics,
electrical, grid, corners, gatesim, constrained, exceptions, sdc, macros,
power, mutants, rtl and ir. Setup and hold were met in every mode and corner;
the slack group failed only on its stale pending row. ``clocks`` failed on
the same 34 pins as run 21 (275.84 ps at the typical corner), and
``routing`` stayed open on its ``tool:`` row.

5  What follows
===============

The clock pin slew comes from leaf drivers sized for idle power (buf_4) that
drive too much wire at the typical corner. A clock patch stage
(``flow/eco_clock.tcl``, commit 2d80339) now runs on the ECO database before
the hold patch: each driver of a clock pin over 140 ps at the typical corner
is made one size larger, and a buf_16 that is already over gets a second
buf_16 beside it. On run 22's database its pin list alone was read: 39 pins
over 0.14 ns, whose values matched sign-off's typical figures. The stage
itself runs first in run 23.
