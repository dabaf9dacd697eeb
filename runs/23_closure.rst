.. ============================================================================
.. 23_closure.rst : runs 23 to 25, the complete sign-off runs
.. ============================================================================

#################################################
Runs 23 to 25: complete sign-off from a checkout
#################################################

Run 23 is ``make signoff`` from a clean clone at commit 2d80339, on a new
machine with an empty build folder: synthesis, floorplan, placement, tree,
global and detailed routing, the ECO stage, the clock slew patch, the hold
patch, finishing, seal ring and fill, ``signoff run --record`` and the
project's own checks. The clock slew patch stopped on its first use (a net
name, commit 6a443b6) and the run went on from that stage. Run 24 is a probe
of the clock schedule, stopped at global route. Run 25 takes run 23's ECO
database through the clock slew patch in rounds (commit b1b49cb), the hold
patch, finishing and the same sign-off, at commit 33f0de0.

Every stage before the clock slew patch gave the same figures as run 21
(``21_register_gates.rst``): 1,544 leaf buffers, 1,073 and 7 padding buffers,
681 hold cells in the tree step, 895 after the ECO stage, no overflow, and 0
router violations. The flow repeats at its pinned thread counts.

1  Run 23
=========

Stage times on 15 cores: synthesis 1 minute, placement 8, tree 4, global route
6, detailed route 35, ECO stage 25, sign-off 55 (DRC deck 40 of them, beside
the other groups).

Clock slew patch (first form): 39 clock pins over 0.14 ns at the typical
corner, worst 0.276 ns; 7 drivers one size up and one buf_16 placed at the
channel 5 gate; after it 13 pins over, worst 0.196 ns, all but one behind two
leaves of the sequencer's sums input clock, and the one the leaf into the
buf_16 placed at the gate.

Hold patch: 65 endpoints below the 0.03 ns margin on sign-off's extraction
(worst -0.047 ns, moved by the clock sizes), 65 delay cells, after it 1
endpoint at +0.0298 ns, 0 router violations. Hold cells in all: 960 (DR-8
bound 2,600).

Sign-off (``SIGNOFF FAIL``, 24 groups passed):

.. code-block:: text

   FAIL  slack        60 of 61 items passed
         fail pending/*: nothing fails under the pending row caorle_chip:slack: remove the row
   FAIL  clocks       24 of 27 items passed
         fail slew/func/typ_1p20V_25C: 196.26 ps (at most 150),
         u_core.u_tracking.u_sequencer.sums_din_even[41]$_DFF_PN0_/CLK; 12 of 9004 pins over
   OPEN  routing      5 of 6 items passed (top_layer: the 32 bond pad pins)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row caorle_chip:drc: remove the row
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 702 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          27 of 27 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row caorle_chip:record: remove the row
         note: 19 figures were written to runs/signoff.csv, not compared

Setup and hold were met in every mode and corner: setup +0.179 ns at the slow
corner (func and mbist), hold +0.030 ns at the fast corner (shift), +0.031 ns
(func and mbist). DRC on the finished GDS with seal ring and fill gave 0
markers; LVS passed. The three stale rows were removed for run 25.

Own checks: ``make scan_final`` passed (four chains of 2,251 flops, both
spi_cs_n levels), ``make xcheck_final`` passed, ``make idle_ratio`` passed at
10.0% (5.52 of 55.10 mW), ``make ir_maps`` passed (VDD 5.32 mV, VSS 4.29 mV
at 1.25 times the virus power), and ``make skew`` failed at the slow corner
with 0.741 ns (section 4).

2  Run 24: a tighter clock schedule, judged at global route
===========================================================

Run 24 started from run 23's placement with the leaf floor at 0.10 ns in place
of 0.20 ns and each SRAM clocked 0.10 ns ahead of its input registers, never
more than 0.20 ns ahead of the latest register (0.25 and 0.40 ns before). The
skew was read on the global route's wires with ``scripts/clock_skew.tcl``
(``SKEW_ESTIMATE=global_route``), the method that read 0.793 ns for both run
21 and run 23.

=======================================  ==========  ==========
Figure at global route, slow corner      Run 23      Run 24
=======================================  ==========  ==========
Leaf padding buffers                     1,080       2,616
Hold cells in the tree step              681         768
Skew, derates and CRPR (ns)              0.793       0.773
Skew, derates without CRPR (ns)          0.897       0.877
Skew, no derates (ns)                    0.520       0.493
Worst SRAM pair (ns)                     0.793       0.672
Worst register pair (ns)                 0.664       0.773
=======================================  ==========  ==========

The SRAM pairs moved by the 0.15 ns taken off their schedule, but the
register pairs did not move at all, and a recovery pair from
``datapath_hold_n`` (ungated register tree) to the sequencer's
``sums_din_even`` registers became the worst. The probe cost 1,536 padding
buffers for 0.02 ns and was not taken further.

3  Run 25
=========

Clock slew patch in rounds, on run 23's ECO database:

.. code-block:: text

   clock pins over the limit, before            39
   worst clock pin slew, before             0.2758
   clock pins over the limit, round 1           12
   clock pins over the limit, round 2            6
   clock pins over the limit, round 3            0
   drivers resized                               9
   buf_16 added                                  2
   nets touched                                 15
   router violations                             0

Hold patch: 42 endpoints below the margin (worst -0.063 ns), 42 delay cells,
after it 1 endpoint at +0.0299 ns, 0 router violations. Hold cells in all:
937 (DR-8 bound 2,600). Placed cells 85,690.

Sign-off (``SIGNOFF OPEN``, 27 groups passed, ``routing`` open on its
``tool:`` row, ``record`` written):

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 702 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          27 of 27 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 32 nets above Metal5: adc_clk on TopMetal2 at 105.000 664.000 um, ... [open: tool: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN caorle_chip (not signed off): 27 passed; open: routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group is not applicable in a clone outside the project's work area;
``signoff lock`` in the project passes (LOCK PASS).

Worst slack in ns, extracted parasitics, 5% derates:

======  ==============  ==============  ==============
Mode    Slow            Typical         Fast
        setup / hold    setup / hold    setup / hold
======  ==============  ==============  ==============
func    0.179 / 0.071   3.323 / 0.062   5.112 / 0.031
shift   17.528 / 0.071  21.906 / 0.062  24.186 / 0.030
mbist   0.179 / 0.071   3.323 / 0.062   5.112 / 0.031
======  ==============  ==============  ==============

Clock pin slew 139.3 ps at worst (150 ps allowed), port skew 0.858 ns,
workload power 66.9 mW, static drop at the virus power 4.25 mV (0.35%, limit
1.6%), 0 DRC markers, 0 router violations, no wire on TopMetal1 or
TopMetal2.

Own checks: ``make scan_final`` passed (four chains of 2,251 flops, 804 bits
compared at each spi_cs_n level), ``make xcheck_final`` passed, ``make
idle_ratio`` passed at 10.0% (below), ``make ir_maps`` passed (VDD 5.32 mV,
VSS 4.29 mV at 1.25 times the virus power, maps ``25_ir_vdd.png`` and
``25_ir_vss.png``), and ``make skew`` failed at the slow corner with 0.741 ns
(section 4): typical 0.457 ns, fast 0.317 ns.

The worst drop is at a buffer of the acquisition register tree at
(1351, 2197) um, 5.32 mV, against 9.7 mV at an acquisition clock buffer
beside the butterfly channel in run 15 and 6.3 mV in run 19.

Idle breakdown (``make idle_ratio``, clock tree classes of
``scripts/clock_classes.tcl``):

========================  ========  ===========
Part                      Idle mW   Workload mW
========================  ========  ===========
core_gated_tree           0.075     19.053
logic u_acquisition       0.053     16.359
logic (top)               0.285     8.400
logic u_tracking          0.859     6.978
core_ungated_tree         3.405     3.405
logic u_reg_file          0.464     0.469
clock_gate                0.073     0.097
other units and trees     0.280     0.320
leakage                   0.018     0.018
standard cells            5.513     55.100
========================  ========  ===========

The ungated clk_core tree holds 237 cells, 144 of them delay buffers (40 in
the two test clock delay chains); run 19's held 426 and 187.

4  Where the skew comes from
============================

Run 25's worst pairs at the slow corner on sign-off's extraction (run 23
gave the same launch-late figures, and 0.634 ns capture late):

.. code-block:: text

   skew (ns)             launch late capture late      worst
   derates, CRPR               0.741        0.670      0.741
   derates, no CRPR            0.846        0.774      0.846
   no derates                  0.490        0.427      0.490
   all sinks, derates                                  0.995
   all sinks, nominal                                  0.693
   0.741  CRPR 0.104  u_core.u_tracking.u_a1.bist_addr_q[7]$_DFF_P_/CLK -> u_core.u_tracking.u_a1.u_macro/A_BIST_CLK
   0.727  CRPR 0.104  u_core.u_tracking.u_sequencer.mix_valid$_DFF_PN0_/CLK -> u_core.u_tracking.g_channel[1].u_channel.sum_q[4][22]$_DFF_P_/CLK
   0.670  CRPR 0.104  u_core.u_tracking.u_sequencer.sums_din_even[9]$_DFF_PN0_/CLK -> u_core.u_tracking.u_sequencer.sums_wen[0]$_DFF_PN0_/CLK
   typical 0.457 ns, fast 0.317 ns

Every worst pair has a common-path credit of 0.104 ns: the ungated register
tree, the SRAM clocks and the unit gates part at the clock pad's output, so
about 2.5 ns of each sink's 3.5 ns insertion is uncommon, and the 5% derates
on it cost 0.25 to 0.27 ns. The insertion is set by the deepest sub-tree, the
twiddle SRAM's read-register gate behind the acquisition gate (3.465 ns at
the tree step), to which every other sub-tree is padded: the ungated register
tree by 17 buf_8 stages right after the pad, the register gates by 12 to 14.
The nominal skew of 0.49 ns is then the SRAM clocks' early schedule on the
SRAM pairs and, on the register pairs, leaf wires that the tree step's
estimate does not see (run 24 shows that a tighter leaf floor does not reach
them).

Three attempts have missed the 0.6 ns target at the slow corner: the gates
fixed beside the root with split roots and padded buffers (runs 18 and 19,
0.678 ns), the gates left to the placer with a lower leaf floor (runs 21, 23
and 25, 0.741 ns), and the tighter schedule of run 24 (0.773 ns at global route).
What limits it is the uncommon insertion below the pad. The next step is a
common trunk from the pad to the core centre, with the unit gates and the
ungated register tree fed from its end, and a shallower acquisition read
sub-tree, so that the padding chains go.
