Run 15: derived outline, shorter clock tree, routed chip
========================================================

Run 15 is the first full run of the frozen RTL (commit ee02bc5) on the
outline that 53% utilisation gives (specification section 12.2): 2,190 um
core, 2,865 um die. It ran on 6 threads to global route and 8 after, from
``1_2_yosys.v`` of run 13.

1. Changes
----------

- Clock repeaters every 400 um instead of 200 um. A CTS-only trial on the
  run 13 placement cut the latest arrival from 4.10 to 3.71 ns and the hold
  cells from 1,220 to 938 (placement parasitics, slow corner).
- Leaf padding to 0.30 ns below the latest register and SRAM clocks at most
  0.40 ns ahead of it (0.45 and 0.55 before). On the same trial the arrival
  spread of the clk_core sinks fell from 0.622 to 0.558 ns.
- An AND gate with scan_en ahead of each scan output pad. The flow SDC drops
  setup to the scan outputs, which only shift mode uses.
- Fillers after antenna repair.

2. Flow figures
---------------

The flow's own figures (flow SDC, both corners) at each stage are below.

====================  ============  ============  ==========
Stage                 Setup slow    Hold slow     Hold fast
====================  ============  ============  ==========
tree, after repair    +0.107 ns     +0.026 ns     +0.016 ns
global route          +0.021 ns     +0.033 ns     +0.008 ns
====================  ============  ============  ==========

Global routing ended with no overflow (19.3% of the resources used) and
repaired 201 antenna violations in four rounds. Tree and repair added 914
hold cells (DR-8 bound 2,600). Detailed routing ended with 0 violations.

3. Sign-off
-----------

``signoff run`` ran every group but ``drc`` and ``lvs``, whose deck takes
about two hours at this size (run 14). The GDS that they would read,
``6_finished.gds``, carries the seal ring and fill. The failures were:

=============  ===============================================================
Check          Failure
=============  ===============================================================
slack          setup -0.704 ns, reg_file access_address to access_rdata (13
               endpoints); hold -0.196 / -0.145 / -0.113 ns (slow, typical,
               fast) from the crossbar's write registers to F2's B_DIN; shift
               hold -1.88 ns on the functional inputs
electrical     slew 0.886 ns at T's A_DIN (limit 0.595), 91.8 fF at A0's
               A_DOUT (limit 64), fanout 32 at the clk_sample root and 16 at
               the bist_clk root
routing        bond pad pins in TopMetal2, as in run 14
crossings      entries missing in that run; listed since (``--only crossings``
               passes, 13 of 13)
=============  ===============================================================

The shift hold misses come from the board budget of the functional inputs
in shift mode, which the configuration then gave as 10 ns for both edges
(the tester applies them 10 ns into each 40 ns cycle); that has not been
run again. The setup and hold misses appeared between global and detailed
routing, where the flow does no more repair, and call for a scripted ECO on
the routed database. The clock roots with fanout 16 and 32 were built so by
the tree builder.

The project's own skew check on sign-off's parasitics read 0.856 ns at the
slow corner with the 5% derates (early against late arrival, no common-path
credit) and 0.567 ns without them, against 0.6 ns.

4. Power, IR and the project's own checks
-----------------------------------------

The virus window (40,000 cycles of test=workload) drew 101.8 mW, 50.5 mW of
it in the clock network. Static drop at that power was 7.79 mV on VDD
(0.650%, at a clock buffer of the acquisition tree beside the butterfly
channel) and 6.62 mV on VSS, fed only from the six core supply pairs. At
1.25 times the power that is 9.7 and 8.3 mV against 24 mV
(``make ir_maps``). The maps show the drop highest in the centre column from
the butterfly channel down to T, where the SRAMs block Metal1 to Metal4.

.. image:: 15_ir_vdd.png

The idle run drew 27.5 mW in standard cells against 90.1 mW in the virus
window, 30.6% against the 15% target (``make idle_ratio``). In idle, the
clock tree above the unit gates and the ungated register sub-tree draw
16.4 mW and the tracking unit 8.4 mW.

The scan shift simulation passed through all four chains of the routed
database at both spi_cs_n levels (``make scan_final``), after the chain
tracer learned to follow up to 20 hold cells on a scan input. The skew check
read 0.856 ns (slow, derated), 0.510 ns (typical) and 0.393 ns (fast).
The four-state reset check passed on the final netlist (``make xcheck_final``).
