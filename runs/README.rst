Runs
====

1. Table of runs
----------------

Each run that decided something is listed below, with its record beside this
file. WNS and TNS are setup at the slow corner with 5% derates and the 3%
setup uncertainty, from the flow's own estimate of placement parasitics with
ideal clocks. Hold is read before any hold repair, so it is not a result.
Runs 14, 15, 18, 19, 21, 22, 23, 25, 30, 31, 43, 45 and 46 are read by ``signoff run`` on the
routed database, with extracted parasitics and propagated clocks, in
functional mode; their hold column is the sign-off figure over every mode.
Area is cell and macro area over the core. Runs 3 and 5 are read with the
flow's own constraints, and their records give the functional mode alone.

The locked limits withdrew ``routing.top_layer`` after run 25 (commit
a1215fa). The 32 signal ports' pins lie on their bond pads in TopMetal2, and
the top-layer bar counts ports, so it could never pass on a padded die. The
``routing:top_layer`` row that runs 14 to 25 carry was therefore a bar that
did not fit the chip, not a fault of the command. The signal rule stands as
the goals ``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um`` at
most 0. The records of runs 14 to 25 are kept as written. Runs 26 to 29 and
32 to 42 are read at global route with ``scripts/clock_skew.tcl`` and
``scripts/clock_insertion.tcl`` on the global router's wires, and runs 32 to
42 also with ``make clock_split``'s power on those wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - stand-in core
     - detailed placement
     - -0.755
     - -27.5
     - -0.489
     - 0.085
     - not routed
     - 36.3%
     - ``01_flow_bringup.rst``
   * - 2
     - run 1, F0 mirrored MY
     - floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36.3%
     - ``02_check_floorplan_fails.rst``
   * - 3
     - RTL, 8 channels
     - detailed placement
     - -1.258
     - -233.4
     - -0.592
     - 0.098
     - not routed
     - 71.4%
     - ``03_first_placement.rst``
   * - 4
     - stand-in, planted faults
     - stopped as planned
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``04_flow_stops.rst``
   * - 5
     - RTL, 8 channels
     - detailed placement (CI)
     - -0.122
     - -1.4
     - -0.602
     - 0.100
     - not routed
     - 71.5%
     - ``05_ci_placement.rst``
   * - 6
     - RTL, 6 channels, 2,805 um die
     - detailed placement
     - -0.671
     - -21.8
     - -0.570
     - n/a
     - not routed
     - 51.9%
     - ``06_six_channels.rst``
   * - 7
     - run 6, loop processor adder halves
     - detailed placement
     - +0.323
     - 0.0
     - -0.595
     - 0.099
     - not routed
     - 52.1%
     - ``07_loop_processor_adder.rst``
   * - 8
     - run 7, stock clock tree
     - clock tree, propagated clocks, hold repaired
     - -1.353
     - -10.2
     - +0.186 / -0.022
     - n/a
     - not routed
     - not read
     - ``08_clock_schedule.rst``
   * - 9
     - run 8, sub-trees balanced, SRAM clocks early
     - global route, propagated clocks, hold repaired
     - -0.976
     - -3.3
     - +0.037 / -0.003
     - 0
     - not routed
     - 55.2%
     - ``08_clock_schedule.rst``, ``09_global_route.rst``
   * - 12
     - run 7, synchroniser requests in test mode
     - detailed placement
     - +0.588
     - 0.0
     - -0.601
     - n/a
     - not routed
     - 52.1%
     - ``12_scan_shift.rst``
   * - 13
     - run 12, one pin per port, macro pins on tracks
     - global route
     - -1.028 (scan_out)
     - -3.5
     - +0.016
     - 0
     - not routed
     - 52.1%
     - ``13_pin_grid.rst``
   * - 14
     - run 13, fillers after antenna repair
     - GDS, complete sign-off run
     - -0.728 (scan_out), -0.334 registers
     - -2.1
     - -0.106 slow, -0.024 fast
     - 0
     - 0 router, 107 deck (no fill)
     - 55.3%
     - ``14_first_route.rst``
   * - 15
     - derived outline, 400 um repeaters, gated scan outputs
     - finished GDS, sign-off without drc and lvs
     - -0.704
     - -3.1
     - -0.196 slow, -0.113 fast
     - 0
     - 0 router, deck not run
     - see record
     - ``15_derived_outline.rst``
   * - 16
     - run 15 database, wire RC fitted to extraction
     - global route estimate against sign-off extraction (no flow run)
     - -0.375 (estimate), -0.704 extracted
     - -3.7 (estimate), -3.1 extracted
     - -0.140 slow, -0.101 fast (estimate)
     - 0
     - n/a
     - as run 15
     - ``16_parasitics.rst``
   * - 17
     - run 15, ECO stage on the routed database (4 threads)
     - ECO, detailed route clean, not signed off
     - -0.050 (u_mbist.result[1], flow SDC)
     - not read
     - +0.057 slow, +0.011 fast
     - n/a
     - 0 router, deck not run
     - not read
     - ``17_eco_stage.rst``
   * - 18
     - read stage and idle gating in the RTL, fitted wire RC, fixed gates, SRAM pin buffers, ECO stage
     - finished GDS, sign-off without record (stopped in the DRC deck)
     - met (+0.148 after the ECO stage)
     - 0.0
     - met in every mode; 1,512 hold cells
     - 0
     - 0 router; density, front, back, wells 0 markers
     - see record
     - ``18_closure.rst``
   * - 19
     - run 18 through the ECO stage with supply connection, load buffer and test clock delay
     - finished GDS, sign-off without drc and mutants
     - +0.114
     - 0.0
     - -0.028 shift fast (12 endpoints); 1,689 hold cells
     - 0
     - 0 router, deck not run
     - see record
     - ``19_eco_round.rst``
   * - 20
     - register gates on an intermediate RTL (probe)
     - global route, stopped
     - probe, not a result
     - not read
     - not read
     - not read
     - not routed
     - not read
     - row only
   * - 21
     - register clock gates (deda7b5), unit gates to the placer, 0.20 ns leaf floor, test clock delay in the tree step; ``make signoff`` at e4c5a00
     - finished GDS, sign-off stopped for memory before drc and lvs
     - +0.131 after the ECO stage
     - 0.0
     - -0.0006 fast (C1 A_DIN[21]); 895 hold cells
     - 0
     - 0 router, deck not run
     - not read
     - ``21_register_gates.rst``
   * - 22
     - run 21 through the hold patch stage, judged at 65c4ee0
     - finished GDS, sign-off without the drc, lvs and record results (machine replaced)
     - met in every mode
     - 0.0
     - met in every mode; 901 hold cells
     - 0
     - 0 router, deck result lost
     - not read
     - ``21_register_gates.rst``
   * - 23
     - ``make signoff`` from a clean clone at 2d80339 (clock slew stage mended at 6a443b6)
     - complete sign-off, ``SIGNOFF FAIL`` (three stale pending rows, 12 clock pins at 196 ps)
     - +0.179
     - 0.0
     - met in every mode; 960 hold cells
     - 0
     - 0 router, 0 markers
     - 51.4%
     - ``23_closure.rst``
   * - 24
     - run 23's placement, leaf floor 0.10 ns and SRAM lead 0.10 ns (probe)
     - global route, stopped
     - +0.143 (tree step estimate)
     - 0.0
     - not read (768 hold cells in the tree step)
     - 0
     - not routed
     - not read
     - ``23_closure.rst``
   * - 25
     - run 23's ECO database through the clock slew stage in rounds, hold patch, sign-off at 33f0de0
     - complete sign-off, ``SIGNOFF OPEN`` (routing ``tool:`` row only)
     - +0.179
     - 0.0
     - met in every mode (+0.030 shift fast); 937 hold cells
     - 0
     - 0 router, 0 markers
     - 51.4%
     - ``23_closure.rst``
   * - 26
     - common clock trunk and gate hub, new placement (twiddle read gate merged)
     - global route (probe)
     - -0.111 (global route)
     - -0.311
     - not read (1,395 hold cells in the tree step)
     - 0
     - not routed
     - not read
     - ``26_clock_trunk.rst``
   * - 27
     - run 26's placement, padding ahead of leaf buffers only, delay cells seen by the tree walk
     - global route (probe)
     - -0.008 (global route)
     - -0.014
     - not read (1,137 hold cells)
     - 0
     - not routed
     - not read
     - ``26_clock_trunk.rst``
   * - 28
     - run 27 with test clock chains from shift arrivals, chains ending in buf_8, trunk start beside S
     - global route (probe)
     - +0.002 (global route)
     - 0.0
     - not read (737 hold cells)
     - 0
     - not routed
     - not read
     - ``26_clock_trunk.rst``
   * - 29
     - run 28 with the first padding pass aimed 0.10 ns short (commit 97adeed)
     - global route (probe), then routed as an early look at the release
     - -0.010 (global route)
     - -0.012
     - not read (731 hold cells)
     - 0
     - see record
     - not read
     - ``26_clock_trunk.rst``
   * - 30
     - ``make signoff`` from a clean clone at 97adeed (run 29's flow)
     - complete sign-off, ``SIGNOFF FAIL`` (trunk net open under the double-width rule, one setup path)
     - -0.158
     - -0.158
     - met in every mode; 736 hold cells
     - 0
     - 0 router, 0 markers; 1 open, 2 shorts in sign-off's routing check
     - 52.5%
     - ``26_clock_trunk.rst``
   * - 31
     - ``make signoff`` from a clean clone at e73d730, release 1.0
     - complete sign-off, ``SIGNOFF PASS`` (28 groups)
     - +0.133
     - 0.0
     - met in every mode (+0.034 fast); 745 hold cells
     - 0
     - 0 router, 0 markers
     - 52.5%
     - ``26_clock_trunk.rst``
   * - 32
     - partner padding targets read once, shared chains at sub-tree roots, buf_2 fine steps
     - global route (probe): skew estimate 0.704 ns, clock 18.57 / 3.01 mW
     - -0.024 (global route)
     - -0.025
     - not read (801 hold cells in the tree step)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 33
     - release 1.0 whole-clock target with shared chains and buf_2 (diagnostic)
     - stopped in global route
     - not read
     - not read
     - not read (857 hold cells)
     - not read
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 34
     - run 32 with the targets read again after padding, margin 0.20 ns
     - global route (probe): 0.736 ns, 18.52 / 2.98 mW
     - -0.005 (global route)
     - -0.005
     - not read (815 hold cells)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 35
     - run 34 at a margin of 0.15 ns
     - global route (probe): 0.637 ns, 19.55 / 2.99 mW
     - +0.004 (global route)
     - 0.0
     - not read (784 hold cells)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 36
     - targets read again after legalisation, margin 0.10 ns
     - global route (probe): 0.537 ns, 21.77 / 3.14 mW
     - -0.061 (global route)
     - -0.064
     - not read (869 hold cells)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 37
     - run 36 at a margin of 0.15 ns
     - global route (probe): 0.558 ns, 20.00 / 3.05 mW
     - -0.003 (global route)
     - -0.005
     - not read (784 hold cells)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 38
     - run 36 with the targets closed on the global route's wires
     - global route (probe): 0.489 ns, 22.96 / 3.21 mW
     - -0.170 (global route)
     - -0.340
     - not read
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 39
     - run 37 with the targets closed on the global route's wires
     - stopped in global route (GRT-0183 on a new padding net)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 40
     - run 38 with a timing repair after the closing
     - global route (probe): 0.489 ns, 22.96 / 3.21 mW
     - -0.020 (global route)
     - -0.020
     - not read
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 41
     - run 39 with the new nets on the default rule
     - global route (probe): 0.521 ns, 21.43 / 3.26 mW
     - +0.003 (global route)
     - 0.0
     - not read
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 42
     - release 1.1's flow (33f073b) from run 31's placement
     - global route (probe): 0.521 ns, 21.43 / 3.26 mW
     - +0.003 (global route)
     - 0.0
     - not read (784 hold cells in the tree step)
     - 0
     - not routed
     - not read
     - ``32_clock_power.rst``
   * - 43
     - ``make signoff`` from a clean clone at 33f073b (release 1.1's flow)
     - complete sign-off, ``SIGNOFF FAIL`` (routing, lvs, parasitics: ``clock_trunk_net_3`` open at the hub); workload clock 20.67 mW, idle 5.06 mW
     - +0.077
     - 0.0
     - met in every mode (+0.035 fast); 904 hold cells
     - 0
     - 0 markers; 1 open in sign-off's routing check and LVS
     - not read
     - ``32_clock_power.rst``
   * - 44
     - sub-tree chains at each sub-tree's root buffers (4fba95a's flow) from run 31's placement, routed and finished without the ECO stages
     - routed; sign-off ``routing`` and ``parasitics`` pass; skew 0.439 ns on its extraction (global route: 0.467 ns, 19.80 / 2.82 mW)
     - -0.011 (global route)
     - -0.011
     - not read (832 hold cells in the tree step)
     - 0
     - not read
     - not read
     - ``32_clock_power.rst``
   * - 45
     - ``make signoff`` from a clean clone at f764ac0 (release 1.1's flow with the chains at each sub-tree's root)
     - complete sign-off, ``SIGNOFF FAIL`` only on the pending rows of run 43's open net, under which nothing failed (routing 5 of 6, parasitics 3 of 4, lvs 27 of 28); every other group and project check passed; workload clock 19.06 mW, idle 4.65 mW, skew 0.440 ns
     - +0.065
     - 0.0
     - met in every mode (+0.031 shift fast); 867 hold cells
     - 0
     - 0 markers
     - 51.2%
     - ``32_clock_power.rst``
   * - 46
     - ``make signoff`` from a clean clone at 8d9479d (run 45's commit with those rows removed): release 1.1
     - complete sign-off, ``SIGNOFF PASS`` (28 passed) and ``make release`` ``SIGNOFF PASS`` (29 passed, record compared); every project check passed; workload clock 19.06 mW, idle 4.65 mW, skew 0.440 ns; release 1.1
     - +0.065
     - 0.0
     - met in every mode (+0.031 shift fast); 867 hold cells
     - 0
     - 0 markers
     - 51.2%
     - ``32_clock_power.rst``, ``46_clock_split.rst``
   * - 47
     - per-channel dump shift copies and spare cells (working tree of cb1c8ee), to global route
     - global route; shift paths +3.1 ns, ``mix_valid`` +1.5 ns (run 46: +0.27 ns), worst -0.130 ns estimate (run 46: -0.145); 86,287 cells with 1,498 spares
     - -0.016 (global route)
     - -0.016
     - not read
     - 0
     - not read
     - not read
     - ``49_release12_base.rst``
   * - 48
     - ``make signoff`` from a clean clone at cb1c8ee
     - stopped by hand in the hold patch when run 49 replaced it; ECO stage setup +0.265 ns on sign-off's extraction
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - ``49_release12_base.rst``
   * - 49
     - ``make signoff`` from a clean clone at bb20dea (setup goals, hold repair keeps 0.10 ns)
     - sign-off: 17 groups passed, ``grid`` failed (2,568 spare supply pins on no net) and ``clocks`` failed (3 pins at 179.6 ps); killed for memory before ``ir``, ``power``, ``drc``, ``lvs``, ``routing`` and ``goals``
     - +0.265
     - 0.0
     - met in every mode (+0.032 shift fast)
     - 0
     - not read
     - not read
     - ``49_release12_base.rst``
   * - 51
     - probe: clock slew patch of 381f983 on run 49's ECO database, then hold patch, finishing, sign-off (spare supply pins mended in its database)
     - sign-off: every group passed but ``record`` (compared with release 1.1's record); clock slew 124.3 ps; workload clock power 17.92 mW
     - +0.265
     - 0.0
     - met in every mode (+0.032 shift fast)
     - 0
     - 0 markers
     - 51.6%
     - ``49_release12_base.rst``
   * - 52
     - probe: metal-only ECO (one spare buf_2 on the launch net of the flow estimate's worst path) on probe 51, sign-off with ``[frozen]``
     - stage's wiring check failed on one neighbour net; sign-off: every group passed but ``record``, ``frozen`` 0 changes to logic, base layers, pins and outline, 48 nets rerouted
     - +0.265
     - 0.0
     - met in every mode (+0.031 shift fast)
     - 0
     - 0 markers
     - 51.6%
     - ``49_release12_base.rst``
   * - 53
     - mended slot configuration handshake (8e8c1cc), kit cell Liberty 0.1.4 at every stage; ``make gds`` from a clean clone at 8e8c1cc, resumed from its ECO database at 20fc2b8 after three clock slew patch stops (EST-0104, DRT-0206 twice)
     - sign-off at 20fc2b8: ``SIGNOFF PASS`` (28 passed), every project check of ``make signoff`` passed; idle 8.9%; clock slew 138.8 ps, clock power 19.26 mW, IR 4.15 mV; not a release (resumed)
     - +0.139
     - 0.0
     - met in every mode (+0.030 fast)
     - 0
     - 0 markers
     - 52.1%
     - ``53_handshake_liberty.rst``
   * - 54
     - swap latency measurement ends without a result when a sample soft reset discards the boundary sample (fad0f34); ``make gds`` from a clean clone at fad0f34 and ``make signoff`` on the same build at 105a6e8, nothing resumed
     - sign-off at 105a6e8: ``SIGNOFF PASS`` (28 passed), every project check of ``make signoff`` passed; idle 9.1%; clock slew 126.3 ps, clock power 21.04 mW, IR 4.21 mV; release steps not run
     - +0.195
     - 0.0
     - met in every mode (+0.031 fast)
     - 0
     - 0 markers
     - 52.1%
     - ``54_swap_latency.rst``
   * - 55
     - RTL of run 54; bench with checks for two mutants outside the draw (05080fa); ``make gds`` from a clean clone at 6d57f31 and ``make signoff`` on the same build at 05080fa, nothing resumed
     - sign-off at 05080fa: ``SIGNOFF PASS`` (28 passed), every project check of ``make signoff`` passed; every figure, the record and the IR maps equal run 54's; release steps not run
     - +0.195
     - 0.0
     - met in every mode (+0.031 fast)
     - 0
     - 0 markers
     - 52.1%
     - ``55_bench_mutants.rst``
