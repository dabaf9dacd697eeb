Run 17: ECO stage on the routed database
========================================

Run 15 missed hold at F2's B_DIN pins, setup on the register file's read
path, and the slew and capacitance limits of several SRAM pins. Every miss
appeared between global and detailed routing, where the flow repairs nothing.
``make eco`` now runs a scripted ECO (``flow/eco_route.tcl``) between
``route`` and ``finish``. Run 17 is that stage on a copy of run 15's routed
database (``5_3_fillcell.odb``, equal to ``5_route.odb``), on 4 threads,
outside the flow's build folder. The stage ran end to end twice.

1. Stage
--------

The stage loads the database with the slow and fast views of the cells,
SRAMs and pads, reads the flow SDC with the tree built and propagates the
clocks. Parasitics come from sign-off's own extraction (OpenRCX with the
kit's rules and sign-off's via resistances, capacitance scaled by 1.12 at
slow and 0.88 at fast), run in a separate session because extraction drops
the router's patches. The global routes stand in for the nets that repair
changes.

Repair runs ``repair_design``, then buffers every SRAM pin that is within a
tenth of its slew or capacitance limit, then ``repair_timing`` for setup
(0.10 ns margin) and hold (0.03 ns margin) at both corners. Buffer removal
is left out, because it merges nets. Cells that repair left alone are locked
around ``detailed_placement``. The wires of every net with a new, resized or
moved cell or with changed pins are destroyed. Incremental global routing,
detailed routing, antenna repair (three rounds at most) and fillers follow.
The result is ``5_4_eco.odb``, which ``make`` copies over ``5_route.odb``.
The database before the ECO stays as ``5_3_fillcell.odb``. The stage fails
when the router leaves a violation, writes no report, or no database is
written. A DRT-1231 stop destroys the named nets' wires and routes once more.

The command, with the folder of run 17 as ``BUILD``, was::

    make <BUILD>/flow/results/ihp-sg13g2/caorle_chip/base/5_4_eco.odb \
         BUILD=<BUILD> ECO_CORES=4

2. Results
----------

The extraction in the stage matched sign-off's SPEF of run 15 byte for byte
apart from the date, and the figures before the ECO equal sign-off's. The
table below gives the stage's own figures (flow SDC, all modes at once) from
the report ``5_4_eco.rpt``. The first pass repaired setup without margin and
buffered only SRAM pins over their limits. The second pass is the stage as
committed.

========================  ==========  ===========  ============
Figure                    Before      First pass   Second pass
========================  ==========  ===========  ============
Setup, slow               -0.704 ns   -0.037 ns    -0.050 ns
Hold, slow                -0.196 ns   +0.054 ns    +0.057 ns
Setup, fast               +5.052 ns   +5.057 ns    +5.088 ns
Hold, fast                -0.113 ns   +0.013 ns    +0.011 ns
Slew pins, slow / fast    30 / 0      3 / 0        0 / 0
Capacitance pins          13 / 5      0 / 0        0 / 0
Fanout pins               16          6            6
Cells added               n/a         162          207
Hold cells added          n/a         102          102
Hold cells in all         1,087       1,189        1,189
Router violations         0           0            0
Antenna nets              0           0            0
Run time (4 threads)      n/a         30 min       35 min
========================  ==========  ===========  ============

The pad pins that drive the 10 pF board loads are not counted. The
remaining setup miss is ``u_mbist.result[1]`` (-0.05 ns), which the flow
SDC times with test_mode free. The register file path of run 15 passes. The
fanout misses are the four clock roots that the tree builder made (32 and
16 sinks) and two repair buffers with nine loads. The hold total stays under
the 2,600 cells of DR-8.

Tool lines from the second pass::

    [INFO RSZ-0038] Inserted 36 buffers in 45 nets.
    eco: 48 SRAM pins buffered
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 21 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

3. What was not checked
-----------------------

``signoff run`` was not run on the result, so its figures per mode are not
known, and finishing and the GDS were not built from it. Both passes ran on
4 threads, and the flow's stage runs on 8, so the figures will not repeat
exactly. The first pass left three SRAM pins just over the slew limit after
routing (0.62 ns against 0.595 ns), which led to the margin of a tenth. The
two nine-load buffers were not traced, and whether an antenna diode is one of
their loads is not known. No DRT-1231 stop occurred, so that path has not
run.
