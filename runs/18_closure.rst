.. ============================================================================
.. 18_closure.rst : closure run on the changed RTL and flow
.. ============================================================================

##########################################
Run 18: closure run, RTL and flow changes
##########################################

Run 18 is the first run with the registered read decode and the idle gating
in the RTL (commit 70294e6), the wire RC fitted to extraction (record 16),
the unit clock gates fixed beside the clock root, buffers at far SRAM pins,
clock nets split to fanout 8, leaf clock buffers resized to buf_4, the second
strap set over the central column, and the ECO stage after routing (record
17). It was built with ``make gds`` in a build folder of its own and judged by
``make signoff_run``, ``make idle_ratio``, ``make scan_final``,
``make xcheck_final`` and ``make skew``, at commit 2f63d5d for the flow.

1  Where run 15's insertion went
================================

Before the tree was changed, the latest register of run 15 (an acquisition
register, 3.28 ns at the slow corner on sign-off's SPEF) was traced stage by
stage. The board input and the pad took 0.55 ns, three buf_16 stages from the
pad to the acquisition gate 0.79 ns, the gate itself 0.41 ns (a
sg13g2_slgcp_1 driving a long net at 0.36 ns of slew), a single-fanout buffer
after it 0.24 ns, and the six stages of the acquisition sub-tree with its leaf
1.29 ns. The wires on the whole path added about 0.3 ns, so a non-default rule
on Metal4 and Metal5 for the trunk could win at most a tenth of the insertion,
and it was not applied. The gate and the stages that follow it were the
target: the gates were fixed beside the root so that each drives a short net,
and the leaves were made smaller. The channel sub-trees carried up to nine
padding stages of 0.1 ns to match the acquisition sub-tree.

2  Flow
=======

Synthesis gave 1,143 registers on the ungated clk_core tree, down from 2,136.
Global routing ended without overflow (Metal2 34.4%, Metal3 34.8%, Metal4 and
Metal5 12.5% used). The tree step's hook reported the lines below.

.. code-block:: text

   [INFO FLW-0963] clock net clknet_0_u_core.clk_sample: 32 loads split into 4
   [INFO FLW-0965] 606 leaf buffers resized to sg13g2_buf_4
   [INFO FLW-0961] leaf padding pass 0: 901 delay buffers
   cells added by repair 1169
   hold cells            1167

Detailed routing took 38 minutes on 8 threads and left 0 violations and 0
antenna nets. The ECO stage then read sign-off's extraction and repaired the
rest.

.. code-block:: text

   eco: figure                           before      after
   eco: setup_slow                       -0.074      0.148
   eco: hold_slow                        -0.043      0.052
   eco: max_slew_slow                         2          0
   eco: max_capacitance_slow                  1          1
   eco: hold_fast                        -0.020      0.013
   eco: hold cells in all                  1512
   eco: router violations                     0

With the read decode registered and the estimate near extraction, the misses
that the ECO met were 0.07 ns, against 0.70 ns in run 15.

3  Sign-off
===========

``signoff run`` on the finished GDS passed lock, design, size, structure,
bench, crossings, equiv, placement, coverage, antenna, parasitics, slack
(every mode and corner, so the pending row is stale), corners, gatesim,
macros, constrained, exceptions, sdc, power and rtl. It failed the items below.

.. code-block:: text

   FAIL  grid  fail pins: 1029476 supply pins are on no net of their kind
         (global_connect ties cells that were added late): FILLER_577_3047/VDD, ...
   ERROR ir    the current of ANTENNA_230, ANTENNA_229, ANTENNA_228 and 15099 more
         cannot be counted, since their supply pins are on no supply net
   OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_acquisition.u_c1.dout[42]$_DFF_P_/Q 304.3 fF (at most 300)
   FAIL  clocks  port_skew/shift/slow_1p08V_125C/clk_core: 1.5988 ns (at most 1.2),
         u_core.u_sample_if.fe_gain[2]$_DFFE_PN0P_/CLK at 1.722, mean 3.321;
         19 of 28 port registers over
   OPEN  routing  top_layer: 32 nets above Metal5 (the bond pad pins)

The grid and IR failures have one cause: the ECO stage removed and placed the
fillers and antenna diodes again but did not run ``global_connect``, so
their supply pins joined no net. The stage now ends with it. The capacitance
miss is a wrapper output register whose net repair left 4 fF over its limit,
and the stage now buffers any driver that repair leaves over. In shift mode
the test multiplexers hand clk_core to the sample and SPI trees, which are
about 1.6 ns shallower than the core tree. The stage now adds 20 buf_8 stages
on the multiplexers' test inputs only, so the functional clocks keep their
timing and hold repair sees the shifted test clocks. Run 19 applies the three
fixes to this run's routed database.

4  Own checks
=============

The scan shift through all four chains (2,250 flops each) passed at both
``spi_cs_n`` levels, and the four-state reset check passed on the final
netlist. The idle ratio fell from 30.6% to 20.1%, still over 15%.

.. code-block:: text

   part                            idle mW  workload mW
   core_gated_tree                  0.0373      24.3937
   logic u_core.u_acquisition       0.2812      16.5557
   logic (top)                      0.8819      10.7701
   logic u_core.u_tracking          3.2469       9.0626
   core_ungated_tree                7.2734       7.2734
   logic u_core.u_reg_file          2.0492       2.0307
   standard cells                  14.2081      70.6330     20.1
   idle_ratio: FAIL idle standard-cell power 20.1% of the workload's, limit 15%

The skew between timed sink pairs (``make skew``, sign-off's SPEF of this
run, the flow's cell Liberty) is listed below in ns.

=========  ===============  ==================  ==========
Corner     Derates, CRPR    Derates, no CRPR    No derates
=========  ===============  ==================  ==========
slow       0.687 (judged)   0.789               0.403
typical    0.462            0.523               0.278
fast       0.376            0.414               0.250
=========  ===============  ==================  ==========

The worst pair runs from an S wrapper output register on the ungated tree to
a channel 0 register below its gate, with 0.102 ns of common-path credit.
The ungated register tree and the gated trees part at the pad's output, so
almost the whole insertion (about 3.7 ns at the latest register, against
about 3.3 ns in run 15) is uncommon, and the derates alone are worth 0.28 ns.
With the gates fixed at the register centre the acquisition sub-tree starts
there and spans the upper half of the core, which made it 0.4 ns deeper, as
the review's finding R3-2 foresaw. Run 15 read 0.576 ns on the same Liberty,
so this run is worse, and the fixed placement has no idle power to show for it
(0.04 mW in the gated tree in idle).

5  Before and after
===================

The figures of run 15 and run 18 are compared below.

=============================================  ================  ================
Figure                                         Run 15            Run 18
=============================================  ================  ================
Setup, slow, sign-off                          -0.704 ns         met (slack pass)
Hold, slow / fast, sign-off                    -0.196 / -0.113   met (slack pass)
Shift-mode hold                                -1.88 ns          met
SRAM pin slew and capacitance, sign-off        fail              pass
Other capacitance misses                       0                 1 (304 fF)
Clock roots over fanout 8                      2                 0
Hold cells                                     914               1,512
Skew, slow, derates and CRPR (flow Liberty)    0.576 ns          0.687 ns
Ungated clk_core registers                     2,136             1,143
Idle / workload standard-cell power            27.5 / 90.1 mW    14.2 / 70.6 mW
Idle ratio                                     30.6%             20.1%
Supply pins on no net                          0                 1,029,476
=============================================  ================  ================

6  Not run or not met
=====================

The DRC and LVS groups of this run were still running when run 19 was
started and are reported in the table of runs. The IR drop could not be
judged on this database. The idle ratio stays open.
