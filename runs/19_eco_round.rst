.. ============================================================================
.. 19_eco_round.rst : ECO round on run 18's routed database
.. ============================================================================

###########################################
Run 19: ECO round on run 18's routed data
###########################################

Run 19 takes run 18's routed database (``5_3_fillcell.odb``) through the ECO
stage again, with the three fixes that run 18's sign-off asked for: a
``global_connect`` after the fillers, a buffer for a driver that repair leaves
over its capacitance limit, and 20 buf_8 stages on the clk_core input of each
test clock multiplexer, so that in shift mode the sample and SPI port
registers sit near the other port registers. It was then finished, streamed
with seal ring and fill, and judged by ``signoff run`` with every group but
``drc`` and ``mutants``.

1  Stage log
============

The stage logged the lines below.

.. code-block:: text

   eco: u_core.u_acquisition.u_c1.dout[42]$_DFF_P_/Q buffered for its load
   eco: 20 delay stages ahead of u_core.u_clock_reset.u_sample_clock_mux.u_cell/A1
   eco: 20 delay stages ahead of u_core.u_clock_reset.u_spi_clock_mux.u_cell/A1
   eco: 298 cells new or changed, 554 nets touched, 0 wires destroyed
   [WARNING ODB-0379] VSS is marked do not touch, will be skipped for global connections

The stage marks every port net dont_touch so that repair leaves the pad nets
alone, and that included VDD and VSS, so its new ``global_connect`` skipped
them. The database was written with 0 router violations, and the stage was
stopped before its closing measurement. The supply pins were then joined by
the same commands, run on the written database (clear dont_touch on the
supply nets, ``global_connect``), which left 0 supply pins on no net. The stage
now leaves the supply nets free (commit 50c86c4), so it makes this database in
one pass.

2  Sign-off
===========

Every group that ran passed but slack and routing.

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row caorle_chip:electrical
   OPEN  slack        59 of 60 items passed
         fail hold/shift/fast_1p32V_m40C: -0.027592 ns (at least 0),
         u_core.u_tracking.u_sequencer.cfg_gain[0]$_DFFE_PN0P_/Q to
         u_core.u_sample_if.pending_gain[0]$_DFFE_PN0P_/D; 12 of 19283 endpoints miss
   PASS  grid         11 of 11 items passed
   PASS  clocks       27 of 27 items passed
   OPEN  routing      5 of 6 items passed (top_layer, the bond pad pins)

The worst slack of each mode and corner is listed below in ns.

======  ================  ================  ================
Mode    Slow setup/hold   Typical           Fast
======  ================  ================  ================
func    +0.114 / +0.031   +3.365 / +0.040   +5.128 / +0.021
shift   +17.97 / +0.031   +22.17 / +0.026   +24.36 / -0.028
mbist   +0.114 / +0.031   +3.365 / +0.040   +5.128 / +0.021
======  ================  ================  ================

The shift-mode hold misses are made by the test clock delay: it moves the
sample and SPI registers 2 ns later at the slow corner in shift mode, and the
stage's hold repair reads the flow SDC with a 0.03 ns margin, which fell short
at the fast corner, where a buf_8 stage is 0.04 ns against 0.10 ns at slow.
The next round repairs hold with the shift constraints loaded. The delay
chains also run in idle and added about 0.4 mW there.

3  Own checks and before and after
==================================

The scan shift passed at both ``spi_cs_n`` levels and the four-state check
passed on the final netlist. Run 18 and run 19 are compared below.

=============================================  ================  ================
Figure                                         Run 18            Run 19
=============================================  ================  ================
Supply pins on no net                          1,029,476         0
IR at 1.25 x, VDD / VSS                        not computable    6.3 / 5.0 mV
Capacitance over limit                         1                 0
Shift-mode port skew                           1.599 ns          pass
Shift-mode hold, fast                          met               -0.028 ns
Hold cells                                     1,512             1,689
Idle ratio                                     20.1%             20.6%
Skew, slow, derates and CRPR                   0.687 ns          0.678 ns
=============================================  ================  ================

``make handoff`` wrote the 13 views of this run (GDS, LEF, Liberty at three
corners, two netlists, SPEF at three corners, SDC of three modes) in 228 s and
read each back without failure. DRC was not run on this GDS. LVS passed on this GDS (27 of 27 items, 3,131 s), as on run 18's. The
workload drew 82.9 mW (run 15: 101.8 mW). The run ended
``SIGNOFF FAIL ... 24 passed; failed: electrical; open: routing, slack``, the
electrical failure being the pending row that no longer had a miss under it,
since removed.
