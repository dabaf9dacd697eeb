Run 16: wire parasitics fitted to extraction
============================================

Run 16 is no flow run. It holds the flow's parasitic estimate against the
extraction that sign-off made of run 15, on the same routed database, and
replaces the platform's wire RC with values fitted to that extraction
(``flow/set_rc.tcl``, written by ``scripts/derive_rc.py``).

1. Symptom
----------

In run 15 every timing figure moved between global routing, where the flow
estimates parasitics, and sign-off, which reads extracted SPEF. The flow saw
no violation, and sign-off found these.

========================  ===============  ================
Figure                    Global route     Sign-off
========================  ===============  ================
Setup, slow               +0.021 ns        -0.704 ns
Hold, slow                +0.033 ns        -0.196 ns
Hold, fast                +0.008 ns        -0.113 ns
T's A_DIN slew            under limit      0.886 ns (0.595)
A0's A_DOUT load          under limit      91.8 fF (64)
========================  ===============  ================

2. Comparison
-------------

``scripts/derive_rc.tcl`` loads a database at the slow and fast corners with
the flow's libraries (standard cells and pads from the platform, the kit's
SRAM views) and the database's own SDC, and writes every endpoint's slack,
arrival and required time, the slew and net load at the SRAM pins, and for an
estimate the estimated SPEF. It was run three times, one OpenROAD session
each, with ``RESULTS`` the run 15 results folder, ``SIGNOFF`` its sign-off
folder and ``PINS`` the globs of T's A_DIN, A0's A_DOUT and the schedule
SRAM's A_DOUT::

    RC_ODB=$RESULTS/6_final.odb RC_SDC=$RESULTS/6_final.sdc RC_OUT=spef \
      RC_SPEF_SLOW=$SIGNOFF/parasitics/slow_1p08V_125C.spef \
      RC_SPEF_FAST=$SIGNOFF/parasitics/fast_1p32V_m40C.spef RC_PINS="$PINS" \
      openroad -no_init -no_splash -threads 4 -exit scripts/derive_rc.tcl
    RC_ODB=$RESULTS/5_1_grt.odb RC_SDC=$RESULTS/5_1_grt.sdc RC_OUT=platform \
      RC_LAYERS=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl RC_PINS="$PINS" \
      openroad -no_init -no_splash -threads 4 -exit scripts/derive_rc.tcl
    RC_ODB=$RESULTS/5_1_grt.odb RC_SDC=$RESULTS/5_1_grt.sdc RC_OUT=derived \
      RC_LAYERS=flow/set_rc.tcl RC_PINS="$PINS" \
      openroad -no_init -no_splash -threads 4 -exit scripts/derive_rc.tcl

The estimate is read on ``5_1_grt.odb``, which keeps the router's segments.
Route guides read into ``6_final.odb`` are not enough::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

Both readings reproduce their reference. The SPEF session gives the sign-off
figures (-0.7043, -0.1958 and -0.1133 ns, 0.8857 ns at A_DIN[20], 91.84 fF at
A_DOUT[6]), and the platform estimate gives the run 15 global route figures
(+0.0214, +0.0333 and +0.0081 ns). The two databases carry the same SDC.
``scripts/derive_rc.py compare`` then matches the 50 worst endpoints of each
check under extraction with the same endpoints under each estimate, and sets
every signal and clock net's estimated SPEF against the extracted one::

    scripts/derive_rc.py compare --extracted spef --estimated platform derived \
      --labels platform derived --def $RESULTS/6_final.def \
      --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
      --spef $SIGNOFF/parasitics/slow_1p08V_125C.spef \
      --estimated-spef platform/estimate_slow.spef derived/estimate_slow.spef \
      --output compare.txt

The placement comparison of section 5 runs the same way on ``6_final.odb``
with ``RC_STAGE=placement``.

3. Diagnosis
------------

The platform's values disagree with the extraction layer by layer. The
extraction puts the same 0.44 ohm/um on Metal2 to Metal5 and 20 ohm on each
via cut (the tech LEF's own via resistance), where the platform has 0.63 to
2.54 ohm/um and 2 ohm. Metal5 carries 27% of the signal wire, and the
platform gives it 0.086 fF/um against 0.193 extracted. The sign-off SPEF also
scales capacitance by corner in its header (``*C_UNIT 1.12 PF`` slow, 0.88
fast), which no single set of values can follow.

The long nets, which run on Metal4 and Metal5, carry most of the error. The
table below gives the summed estimate over the summed extraction for signal
nets by routed length.

============  =======  ==========  ==========  ==========  ==========
Length (um)   Nets     C platform  R platform  C fitted    R fitted
============  =======  ==========  ==========  ==========  ==========
0 to 20       51,792   2.049       0.628       1.902       1.499
20 to 50      10,436   1.328       0.712       1.249       1.297
50 to 100     8,999    1.200       0.835       1.145       1.240
100 to 200    7,400    1.076       0.838       1.095       1.208
200 to 500    3,402    0.911       0.916       1.063       1.168
500 to 1000   1,327    0.712       1.120       1.007       1.109
over 1000     308      0.627       1.190       1.015       1.068
============  =======  ==========  ==========  ==========  ==========

Short nets come out too heavy under either file, because the global route
measures them to its cell grid and stacks a via at each pin. Hold paths are
made of such nets, so their estimated delay is too long and their hold slack
optimistic.

Three nets show the rest. T's A_DIN[20] (``net33010``, 174 um of Metal4 and
284 um of Metal5) extracts 99.9 fF against 55.8 fF estimated, mostly the
Metal5 shortfall, and 85.8 fF with the fitted values. The first setup path's widest net, ``u_core.s_addr[4]``
(818 um), extracts 198.5 fF, 0.243 fF/um, against 142 fF from the fitted
values, because it crosses the register file where its neighbours are dense.
A0's ``macro_dout[6]`` runs 281 um on Metal3 beside A_DIN[6] at 0.42 um
pitch, in a bundle along the macro's edge, and extracts 88.2 fF (70 fF of it
coupling, 0.27 fF/um) against 59 to 61 fF from either file. No value per layer
can follow such a bundle.

4. Fit
------

``scripts/derive_rc.py fit`` reads the routed wires of ``6_final.def`` (the
DEF that the flow writes with the database) and both sign-off SPEFs, and fits
each net's extracted capacitance to its routed length per layer and its
summed resistance to length and vias per layer (least squares through zero,
every coefficient positive)::

    scripts/derive_rc.py fit --def $RESULTS/6_final.def \
      --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
      --spef-slow $SIGNOFF/parasitics/slow_1p08V_125C.spef \
      --spef-fast $SIGNOFF/parasitics/fast_1p32V_m40C.spef \
      --run "run 15" --output flow/set_rc.tcl

The script stops on a route word that it cannot read, a SPEF without units,
or a SPEF that lacks more than 1% of the DEF's nets, and each of these was
seen once on a damaged input. It took the 34,630 nets with more than 20 um of
wire. Metal1 holds almost no
routed wire and takes the Metal2 values. The fitted values are below.

=======  ==============  ==============  =================  =================
Layer    R fitted        R platform      C slow fitted      C platform
=======  ==============  ==============  =================  =================
Metal2   0.437 ohm/um    2.535 ohm/um    0.154 fF/um        0.169 fF/um
Metal3   0.441 ohm/um    1.543 ohm/um    0.178 fF/um        0.183 fF/um
Metal4   0.434 ohm/um    0.631 ohm/um    0.162 fF/um        0.166 fF/um
Metal5   0.440 ohm/um    0.684 ohm/um    0.193 fF/um        0.086 fF/um
Via1-4   20.1 ohm        2.0 ohm         n/a                n/a
=======  ==============  ==============  =================  =================

The fast capacitance is the slow one times 0.786, the ratio of the two
headers. The quality of each fit is below.

=========  =========  =================  ================  =====================
Fit        R squared  Median net error   90th percentile   Fitted over extracted
=========  =========  =================  ================  =====================
C          0.947      11.3%              27.8%             0.990
R          1.000      0.1%               0.4%              1.000
=========  =========  =================  ================  =====================

The resistance follows the geometry exactly. The capacitance scatters with
neighbour density, as section 3 shows, and is fitted without bias for signal
nets (0.989) and clock nets (1.006). Placement has no layers, so its wire RC
is the routed mix of each class: signal 1.416 ohm/um and 0.175 fF/um, clock
1.725 ohm/um and 0.170 fF/um (slow). The via share is spread along the wire,
less one Via1 per pin, which the placement estimate puts in itself.

5. Before and after
-------------------

The comparison of section 2 was repeated with the fitted file in place of the
platform's. The table gives the worst slack of each check, the error of the
estimate against extraction over its 50 worst endpoints (estimate minus
extraction, positive where the estimate is optimistic) and the SRAM figures,
all with the global route estimate of run 15.

===========================================  ============  ==============  ==============
Figure                                       Extraction    Platform        Fitted
===========================================  ============  ==============  ==============
Setup slow, worst slack                      -0.704 ns     +0.021 ns       -0.375 ns
Setup slow, TNS (endpoints)                  -3.14 (13)    0               -3.74 (29)
Hold slow, worst slack                       -0.196 ns     +0.033 ns       -0.140 ns
Hold fast, worst slack                       -0.113 ns     +0.008 ns       -0.101 ns
Setup, slack error mean / rms                n/a           +0.380 / 0.530  +0.028 / 0.322
Setup, data path delay error mean / rms      n/a           -0.083 / 0.254  +0.104 / 0.315
Setup, required time error mean              n/a           +0.346          +0.080
Hold slow, slack error mean / rms            n/a           +0.154 / 0.188  +0.095 / 0.160
Hold fast, slack error mean / rms            n/a           +0.138 / 0.151  +0.025 / 0.061
T's A_DIN, worst slew                        0.886 ns      0.674 ns        0.840 ns
T's A_DIN, worst net load                    147.9 fF      105.5 fF        142.9 fF
A0's A_DOUT, worst net load                  91.8 fF       65.1 fF         65.0 fF
Signal nets over 20 um, summed C / R ratio   1             0.955 / 0.867   1.080 / 1.210
===========================================  ============  ==============  ==============

The estimate now finds violations of the size that sign-off finds, and its
mean error over the worst paths falls from 0.38 to 0.03 ns in setup and from
0.14 to 0.03 ns in hold at the fast corner. It does not find the same worst
path. The register file path that fails at -0.704 ns reads -0.066 ns, while
the butterfly's ``result_b[10]`` reads -0.375 ns against -0.040 ns extracted,
because its many short nets come out heavy. Most of the gain in setup is on
the capture side: the required time came out 0.35 ns late with the
platform's values and is 0.08 ns late with the fitted ones, while the data
path error moves from -0.08 to +0.10 ns mean. The rms error of 0.32 ns per
setup path stays, as does the A_DOUT load.

With ``estimate_parasitics -placement`` on the routed database, the fitted
wire RC moves little: setup slack error +0.772 against +0.785 ns (mean over
the same 50 endpoints), hold slow +0.122 against +0.161 ns and hold fast
+0.057 against +0.124 ns. Placement sees the Steiner tree, not the routed
wire, so T's A_DIN net reads 73 fF at placement with either file.

6. Flow settings
----------------

The file takes effect through this setting in ``flow/config.mk``::

    export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

Detailed placement sources the platform's file itself after its pre-stage
hook, so there the file takes effect only where ``flow/detail_place_post.tcl``
sources ``$::env(LAYER_PARASITICS_FILE)`` ahead of its own
``estimate_parasitics -placement``. The project's ``scripts/placement_timing.tcl``
and the global route branch of ``scripts/clock_skew.tcl`` still source the
platform's file.

7. Not covered
--------------

- The fit rests on run 15 alone. It is to be run again on the next routed
  database and its sign-off SPEF.
- The flow has not run with the new file, so its effect on repair at global
  route (and on the false butterfly violations) is not known.
- The estimate cannot see neighbour density. The SRAM output buses along the
  macro edges (0.27 fF/um) and the register file nets need a margin or a
  spacing rule of their own, which this run does not decide.
- The typical corner was not compared, and the estimated SPEF carries no
  layers, so the comparison per layer is on the extraction side only.
- Fast SRAM views are characterised at -55 C and the cells at -40 C, as in
  the flow.
