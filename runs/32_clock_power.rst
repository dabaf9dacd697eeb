.. ============================================================================
.. 32_clock_power.rst : clock power split and partner padding, runs 32 to 43
.. ============================================================================

######################################
Runs 32 to 43: Clock Power and Padding
######################################

Release 1.0 (run 31) met the 0.6 ns skew target with a common clock trunk,
and paid for it in clock power: 28.8 mW of the 73.2 mW workload, and an idle
standard-cell power of 6.91 mW. These runs find where that power goes and win
it back without giving back the skew.

1  Where the clock power goes
=============================

``make clock_split`` walks the clock network from the clock pads and the test
multiplexers and gives every cell a sub-tree and a class. Its power comes from
sign-off's own engine and activity files (the workload and idle windows of
``make idle_ratio``) at the typical corner, on sign-off's extraction. Tree
cells take the activity of their sub-tree's top, which is what a simulation
of the same tree gives. On run 31 the clock network sums to 28.83 mW against
sign-off's ``clock_power_mw`` of 28.81 mW. The table below lists run 31 by
class.

==========================  ======  ===============  ============
Class                       Cells   Workload (mW)    Idle (mW)
==========================  ======  ===============  ============
Pad and trunk               1 + 5   0.16             0.16
Hub buffers and root        7       0.20             0.20
Clock gates                 41      0.10             0.08
Gate drivers, repeaters     70      0.22             0.01
Tree buffers                442     7.74             0.88
Leaf buffers                1,525   7.26             0.58
Leaf padding                4,235   11.78            2.47
SRAM clock delays           106     1.12             0.43
Test clock chains           17      0.18             0.18
Sample and SPI trees        57      0.08             0.07
Clock network               6,510   28.83            5.05
Registers (whole cell)      8,727   23.52            1.47
==========================  ======  ===============  ============

The leaf padding is the largest single class, 41% of the workload clock power
and half of the idle clock power. The sub-trees below are run 31's largest
(every sub-tree is listed in ``31_clock_split.rst``, which ``make clock_split``
wrote),
at the slow corner on sign-off's extraction. Depth is the latest register's
arrival less the arrival at the sub-tree's top (the gate's clock pin, or the
ungated root), with and without the padding on its path.

==========================  =========  ===========  ===========  ========  ===================
Sub-tree                    Registers  Depth (ns)   Without      Padding   Padding W / idle
                                                    padding      cells     (mW)
==========================  =========  ===========  ===========  ========  ===================
acquisition gate            2,687      1.936        1.936        199       1.87 / 0.00
loop gate                   2,105      1.898        1.348        1,076     1.86 / 0.02
channel gates 0 to 5        6 x 449    1.80 - 1.88  1.23 - 1.37  1,662     5.37 / 0.01
ungated (free) root         271        1.976        1.073        300       2.41 / 2.41
twiddle read gate           32         1.954        0.771        36        0.24 / 0.00
32 register gates           938        -            -            962       0.04 / 0.03
==========================  =========  ===========  ===========  ========  ===================

Without its padding the acquisition sub-tree is the deepest (latest register
3.195 ns), and every other leaf was padded to within 0.20 ns of it. The
ungated tree carries 0.9 ns of padding on 271 registers, and its 300
padding cells draw 2.41 mW in every idle cycle. The test clock chains sit on
the ungated tree, so they toggle outside shift mode (0.18 mW), as do the SRAM
clock delays of the ungated SRAM clocks (0.43 mW in idle).

2  Causes weighed
=================

Padding target.
   The skew target counts only sink pairs with a timing path between them.
   Every leaf has such partners, since scan and reset paths join the units,
   but a chain of pairs lets each step lie within the margin of the next
   rather than of the acquisition tree. The targets are raised to a fixed
   point over all pairs (``partner_floors`` in ``flow/clock_schedule.tcl``),
   and the pairs are those that ``make skew`` reads. Taken.

Shared padding.
   What all leaves of a sub-tree need goes once ahead of its root buffer,
   below the gate, in place of a chain at every leaf. A chain at the gate
   switches only while the gate is open, so nothing moves into idle. Taken.

Padding cells' energy.
   Per ns of delay on the ungated tree at the typical corner, buf_8 stages
   draw 93 uW (10.1 uW each for 0.109 ns), buf_2 stages 28 uW (3.2 uW for
   0.112 ns), 0.23 ns delay cells 18 uW and 0.6 ns delay cells 10 uW (run 31's
   and run 34's tables, delays from run 32's tree step). The fine steps are
   buf_2 in place of buf_8. Taken.

Deepest sub-tree.
   The acquisition sub-tree is 1.85 to 1.94 ns deep below its gate in every
   run. A shallower one (cloned gates, the hub nearer its sinks) would lower
   what its partners need, but with partner padding only the leaves tied to
   it by pairs follow it, and the power targets were met without a new
   placement. Not taken.

Ungated tree and test chains.
   The partner targets and the shared chain ahead of the ungated root take
   its padding from 300 cells to a chain of a few delay cells and about 190
   leaf stages. Gating the test chains with ``test_mode`` would save 0.13 mW
   and put a gate on the shift clock's path. Not taken.

3  Probes at the tree step and at global route
==============================================

Each probe ran the tree step and the global route from run 31's placement
(six threads), and was judged with the skew estimate of
``scripts/clock_skew.tcl`` on the global route's wires (slow corner, derates
and common-path credit) and with ``make clock_split``'s power on the same
wires and run 31's activity files. Run 29 and run 31 are given on the same
basis.

====  ==============================================  ======  ========  =======  ======  =======
Run   Change                                          Skew    Workload  Idle     Delay   Setup
                                                      (ns)    (mW)      (mW)     cells   (ns)
====  ==============================================  ======  ========  =======  ======  =======
29    release 1.0's flow (97adeed)                    0.486   29.62     5.08     4,358   -0.010
31    release 1.0 (e73d730)                           0.458   29.63     5.10     4,358   -0.006
32    partner targets once, shared chains, buf_2      0.704   18.57     3.01     1,751   -0.024
33    whole-clock target with shared chains           -       -         -        -       stopped
34    targets read again after padding, margin 0.20   0.736   18.52     2.98     1,709   -0.005
35    as 34, margin 0.15                              0.637   19.55     2.99     2,729   +0.004
36    targets read again after legalisation, 0.10     0.537   21.77     3.14     4,466   -0.061
37    as 36, margin 0.15                              0.558   20.00     3.05     3,239   -0.003
38    as 36, closing on the global route's wires      0.489   22.96     3.21     5,251   -0.170
39    as 37, closing on the global route's wires      -       -         -        -       stopped
40    as 38, with a repair after the closing          0.489   22.96     3.21     5,251   -0.020
41    as 39, new nets on the default rule             0.521   21.43     3.26     4,486   +0.003
42    the flow of release 1.1, from the placement     0.521   21.43     3.26     4,486   +0.003
====  ==============================================  ======  ========  =======  ======  =======

Run 32 counted each leaf's partners once. Stages landing later than their
estimate raised their partners' needs, which were not read again, and the
worst pair at global route was 0.54 ns apart without derates. From run 34 on
the targets are read again after padding until no leaf is more than 0.08 ns
short. A buf_2 stage overshoots by at most 0.055 ns, so a single overshoot
starts no further round (a threshold of 0.05 ns kept raising leaves).

Run 34 still read 0.577 ns without derates at global route for a pair that
was 0.36 ns apart at the tree step (``schedule_din[20]`` to a channel's
``mixed_i[9]``, a scan pair): repair and legalisation moved the tree's cells
(149 leaves more than 0.08 ns short afterwards), and the global route's wires
on Metal4 and Metal5 differ from the placement estimate by up to 0.2 ns on
the longer sub-tree nets. Runs 36 and 37 close the targets again after
legalisation, and runs 38 to 40 once more on the global route's wires, in
``flow/global_route_post.tcl``. Run 38 did so after the step's own repair and
left -0.170 ns of setup, so run 40 repairs again after the closing. Run 39
stopped in the incremental global route (``GRT-0183``, heap underflow on
``clock_delay_net36352``): new nets take the tree builder's rule from the net
that they split, and the new nets now keep the default rule.

At the tree step, on placement estimates, run 42's clock network draws
19.34 mW in the workload window and 3.00 mW in the idle window with 3,239
delay cells, against run 31's 28.92 mW, 5.04 mW and 4,358.

Run 41 took run 37's tree through the corrected global route, and run 42 ran
release 1.1's flow from run 31's placement through the tree step and the
global route, with the same result. Its global route has no overflow, and 32
leaves remain more than 0.08 ns short after the last repair. Against run 40,
the 0.15 ns margin gives up 0.032 ns of skew estimate for 1.5 mW of
workload clock power. The estimates of runs 29 and 31 came within 0.8 mW
(power) and 0.03 ns (skew) of run 31's sign-off, so release 1.1 went on to
sign-off with run 42's flow, as run 43.

4  Run 43: release 1.1's clean run
==================================

Run 43 was one ``make signoff`` from a clean clone at 33f073b on an empty
build folder with an empty HOME, from 22:05 UTC. Its tree step and global
route equal run 42's. The ECO left setup at +0.077 ns and fast hold at
+0.030 ns with 904 hold cells, and the clock slew patch found no clock pin
over its limit. Sign-off ended as below.

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 89023 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_net_3
    FAIL  routing      4 of 5 items passed
            fail opens: 1 of 89055 signal nets open: clock_trunk_net_3 (clock_trunk_4/A on Metal1 at 1428.290 1306.195 um does not reach clock_trunk_3/X)
    FAIL  lvs          26 of 27 items passed
            fail opens: 1 opens: clock_trunk_net_3 is in 2 pieces, the smallest with clock_trunk_4/A (1423.44, 1305.99)
    SIGNOFF FAIL caorle_chip (not signed off): 25 passed; failed: routing, lvs, parasitics

All three fail on one net, the last trunk stage's input at the hub
(``layout_run43.png`` shows the routed chip, and ``43_ir_vdd_fine.png`` and
``43_ir_vss_fine.png`` its drop maps on the common 0.5 mV scale). Two of
the sub-tree padding chains (``clock_delay31881`` and ``clock_delay31888``)
stood in the row above that pin, beside the hub buffers, and the router left
the pin unreached (review R6-7). ``make skew`` refused to read the skew, since
the trunk's last driver has no parasitics, so run 43 has no skew figure.

The power targets were met in run 43's own sign-off power runs, against
release 1.0 (run 31) in brackets.

============================================  =================  ================
Figure                                        Run 43             Run 31
============================================  =================  ================
Workload power                                65.02 mW           73.18 mW
Workload clock power (target 23.0 mW)         20.67 mW           28.81 mW
Idle standard-cell power (target 5.5 mW)      5.06 mW (9.5%)     6.91 mW (11.3%)
Idle clock power                              3.18 mW            5.03 mW
Delay cells                                   4,486              4,358
Clock network, ``make clock_split``           20.69 / 3.20 mW    28.83 / 5.05 mW
Setup, slow / hold, fast                      +0.077 / +0.035    +0.133 / +0.034
Hold cells                                    904                745
Static IR drop, VDD / VSS                     5.23 / 4.17 mV     5.72 / 4.66 mV
DRC markers                                   0                  0
============================================  =================  ================

The chains now stand ahead of the tree builder's root buffers of each
sub-tree, past the gate driver and its repeaters and below the ungated
root, at the sub-tree's own middle. Run 44 ran that flow from run 31's
placement through detailed routing and finishing, without the ECO and patch
stages. At global route it read a skew estimate of 0.467 ns, 19.80 mW of
workload clock power and 2.82 mW in idle, with 3,061 delay cells and
-0.011 ns of setup. On its routed database sign-off's ``routing`` (5 of 5)
and ``parasitics`` (3 of 3) passed, so the trunk net routes, and
``scripts/clock_skew.tcl`` on that extraction read 0.439 ns at the slow
corner with derates and common-path credit (0.282 ns without derates). The
other sign-off groups were not run on run 44, and no clean run of this flow
has been made, so release 1.1 is not made and release 1.0 stands.

5  Runs 45 and 46: release 1.1
=============================

Run 45 was one ``make signoff`` from a clean clone at f764ac0 (4fba95a's
flow) on an empty build folder with an empty HOME, from 01:59 UTC, 2 hours
43 minutes to the end. Its global route read the same skew estimate as run
44 (0.467 ns on the global router's wires), and its routed chip passed every
sign-off group, but the pending rows that run 43's open net had left
(``routing:opens``, ``parasitics:*``, ``lvs:opens``) were still listed, and
sign-off fails a row under which nothing fails::

    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row caorle_chip:parasitics:*: remove the row
    FAIL  routing      5 of 6 items passed
            fail pending/opens: nothing fails under the pending row caorle_chip:routing:opens: remove the row
    FAIL  lvs          27 of 28 items passed
            fail pending/opens: nothing fails under the pending row caorle_chip:lvs:opens: remove the row
    SIGNOFF FAIL caorle_chip (not signed off): 25 passed; failed: routing, lvs, parasitics

Commit 8d9479d removed the three rows and changed nothing else. Run 46 was
that commit's ``make signoff`` from a clean clone on an empty build folder
with an empty HOME, from 04:05 UTC, 2 hours 52 minutes to the end, followed
on the same build by ``make release``, ``make handoff`` and ``make
model_derate``. Run 46's final netlist and DEF equal run 45's, and its GDS equals run 45's
in geometry (klayout's LayoutDiff; the files are not equal byte for byte).
Sign-off and the release bars ended::

    SIGNOFF PASS caorle_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS caorle_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1 against release 1.0 (run 31), from each run's own sign-off and
project checks:

============================================  =================  ================
Figure                                        Run 46             Run 31
============================================  =================  ================
Workload power                                63.42 mW           73.18 mW
Workload clock power (target 23.0 mW)         19.06 mW           28.81 mW
Idle standard-cell power (target 5.5 mW)      4.65 mW (9.0%)     6.91 mW (11.3%)
Idle clock power                              2.76 mW            5.03 mW
Padding cells / delay cells                   2,973 / 3,061      4,235 / 4,358
Clock network, ``make clock_split``           19.08 / 2.78 mW    28.83 / 5.05 mW
Core clock skew, slow, derates and credit     0.440 ns           0.466 ns
Setup, slow / hold, fast                      +0.065 / +0.031    +0.133 / +0.034
Hold cells                                    867                745
Static IR drop, VDD / VSS                     5.13 / 4.10 mV     5.72 / 4.66 mV
Clock pin slew                                126 ps             109 ps
Placed cells                                  87,229             88,398
DRC markers                                   0                  0
============================================  =================  ================

The acquisition sub-tree is still the deepest: its latest register sits at
3.232 ns at the slow corner (3.191 ns without its padding), and its timed
partners are padded towards it (``46_clock_split.rst``, sub-tree table;
``make insertion``: pad 0.434 ns, trunk 0.69 ns, gate 0.36 ns, tree 1.51 ns
and padding 0.24 ns on the deepest sink). The worst setup path runs from
``u_tracking.u_sequencer.mix_valid`` on the ungated tree (clock at 2.934 ns)
to channel 0's ``sum_q[1][21]`` (clock at 2.494 ns), so its capture comes
0.44 ns before its launch; release 1.0's worst slack was +0.133 ns. The
ungated clk_core tree draws 2.56 mW in idle in 296 cells (run 31: 4.78 mW in
465), of which the SRAM clock delays and the test clock chains are 0.32 mW
(review R6-6).
