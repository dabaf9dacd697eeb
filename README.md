# Caorle-BRX

Caorle-BRX is the baseband of a terrestrial-beacon positioning receiver in IHP SG13G2. It takes
4-bit I and Q samples from an external ADC at 8.184 MS/s, acquires beacons by FFT correlation
(2,048-point FFT, conjugate code-spectrum multiply, inverse FFT and peak search), tracks them in
eight time slots with six channels of very-early to very-late correlators, closes each channel's
code and carrier loops in a shared loop processor, and streams pseudorange measurements to a
host over SPI. The core runs at 117.5 MHz. The chip holds ten SRAM macros inside a 52-pad ring
and is signed off flat as the level `caorle_chip`.

![Routed chip, run 54, drawn from its GDS by make layout_picture (run 55 draws the same picture): SRAMs, standard-cell rows with their routing, the top-metal grid and the pad ring](runs/layout_run54.png)

## Status

The current layout is run 55, which rebuilt run 54's RTL and signed it off with the bench of
05080fa (`runs/55_bench_mutants.rst`). It holds the swap latency measurement that ends without a
result when a sample soft reset discards the boundary sample (commit fad0f34, review R8-4
in `doc/design_review.rst`), the mended slot configuration handshake (8e8c1cc, R8-1 and
R8-2) and the release 1.2 design changes (spare cells, the per-channel dump shift copies,
the ECO stage's setup margin), and it is timed in every stage, from synthesis to sign-off,
with the kit's standard-cell Liberty, revision 0.1.4 of 4 November 2025. Every run up to
run 52 used the flow platform's revision 0.1.3. Run 55 ran as one `make gds` from a clean
clone at 6d57f31 with an empty HOME, and `make signoff` on the same build at 05080fa, whose
changes after 6d57f31 are the bench and the specification's list of bench runs only. No
stage stopped and nothing was resumed. The RTL and flow are those of run 54 (`make gds` at
fad0f34, `make signoff` at 105a6e8, `runs/54_swap_latency.rst`), and run 55 repeated it: the
record `runs/signoff.csv` that its `--record` wrote is byte-identical to run 54's, and so are
its four IR maps and its layout picture. `make handoff` wrote and read back its 13 views with
0 failures, and `make model_derate` ran on them with run 54's figures (`doc/integration.rst`
section 8). The checks that run 55's sign-off ran in the bench's test runs have since moved,
unchanged, to an extra bench (f9cb3a7), because the lock holds `tb/caorle_tb_tests.svh`.
Release 1.2 is not made on it: `make release`,
`make extra_drc`, `make base_digest` and the metal-only probe have not been run on run 55.
Release 1.1 (run 46, commit 8d9479d) is the last release. It was timed with the platform's
older cell Liberty, and its RTL has the faults that review R8-1, R8-2 and R8-4 describe.

Every figure in the table below comes from run 55: its sign-off folder and the project
checks of its `make signoff` at 05080fa. Each equals run 54's. The sign-off run ended `SIGNOFF PASS caorle_chip:
28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` and wrote the
record `runs/signoff.csv` with `--record`. Every project check of `make signoff` passed (scan shift,
four-state check, idle ratio, spare check, skew, IR maps, IR maps without the column straps
at VDD 6.85 mV and VSS 5.54 mV, insertion split, clock power split), and the target ended
with exit status 0 at 23:11 UTC.

| Target | Limit | Run 55 (flow at 6d57f31, sign-off at 05080fa) | State |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty, kit Liberty 0.1.4 | 117.5 MHz (8.51 ns), goal +0.10 ns | setup slack +0.195 ns in func and mbist (channel 1 `mixed_q[4]` to the loop processor's `operand_a[1]`); shift +18.30 ns (`slack` 60 of 60) | met |
| Hold, 50 ps uncertainty, every corner and mode | >= 0 | +0.031 ns fast, +0.085 typical, +0.126 slow (func, mbist and shift) | met |
| Clock pin slew, port skew | 150 ps | 126.3 ps (sign-off `clock_slew_ps`), `clocks` 27 of 27 | met |
| Workload clock power (release 1.1 target) | 23.0 mW | 21.04 mW (sign-off `clock_power_mw`), 65.79 mW in all | met |
| Slew, capacitance and fanout | kit and SDC limits | `electrical` 28 of 28 | met |
| Idle standard-cell power against full load | <= 15% | 9.1% (4.89 of 54.03 mW, `make idle_ratio`) | met |
| Static IR drop at 1.25 x virus power | 24 mV | VDD 5.26 mV, VSS 4.23 mV (`make ir_maps`, `runs/54_ir_vdd.png`, `runs/54_ir_vss.png`, on the 0.5 mV scale `runs/54_ir_vdd_fine.png`, `runs/54_ir_vss_fine.png`, the same bytes as run 55's maps); sign-off `ir` 0.35% against 1.6% | met |
| Core clock skew | 0.6 ns | 0.516 ns slow (`make skew`); typical 0.317, fast 0.235 | met |
| Spare cells | at least 1%, clusters at most 200 um apart | 1,498 in 107 clusters, `make spare_check` on the final database: 0 problems | met |
| Scan shift and MBIST on the final netlist | pass | four chains of 2,253 to 2,254 flops at both spi_cs_n levels (`make scan_final`); MBIST and every bench run in gate simulation (`gatesim` 24 of 24) | met |
| No control output unknown after reset | pass | `make xcheck_final` passes | met |
| Testbench, coverage, mutants | bench passes; 85% of 30 and 70% of 20 mutants | `bench` 17 of 17, `coverage` 3 of 3, `mutants` 2 of 2 | met |
| Search over all half-chip phases | <= 27,000 cycles | 25,865 (test=workload) | met |
| DRC with seal ring and fill | no marker | `drc` 3 of 3 (the kit's extra rules left out) | met |
| LVS | pass | `lvs` 27 of 27 | met |
| Signals on Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2 | 0 um on each; `goals` 6 of 6 | met |
| Core utilisation, placed cells | 53% at the floorplan | 52.1% final; 90,402 placed cells | met |
| SIGNOFF PASS | PASS | `SIGNOFF PASS caorle_chip: 28 passed` (not a release: `make release` not run) | met |

The core clock runs on a common trunk from its pad to a hub below the core centre, at which
every clock gate stands (specification section 12.5, `runs/26_clock_trunk.rst`). Release 1.1
keeps that trunk and recovers the clock power that release 1.0 spent on it: each clock leaf
is padded against its timed partners instead of the whole clock, the padding that a
sub-tree's leaves share goes once ahead of that sub-tree's root buffers, and buf_2 stages make
the fine steps (specification section 12.5; the split of run 31's clock power and the probes
that led there are in `runs/32_clock_power.rst`, the split of run 46 in
`runs/46_clock_split.rst`). Against release 1.0, the workload clock power fell from 28.81 to
19.06 mW, the clock delay cells from 4,358 to 3,061 (padding cells 4,235 to 2,973), the idle standard-cell power from 6.91 to
4.65 mW, and the core clock skew from 0.466 to 0.440 ns. Since the RTL freeze (ee02bc5) the
RTL has changed four times, each with a report as its reason: the register read decode is
registered (run 15's setup miss), the idle clock gating was extended (run 15's idle ratio),
register clock gates took 872 registers off the ungated clock tree (run 19's idle ratio), and
the twiddle read gate takes the ungated clock with both enables, so that no clock gate sits
behind another (run 25's skew). Release 1.1 changes no RTL.

The first clean run of the release 1.1 flow (run 43, commit 33f073b) left one clock trunk net
open at the hub, among the sub-tree padding chains that then stood there (review R6-7); the
chains now stand at each sub-tree's own root (commit 4fba95a). The next clean run (run 45,
commit f764ac0) built the same chip as run 46 and passed every sign-off check, but its
verdict was `SIGNOFF FAIL` because the pending rows of run 43's open net were still listed
and nothing failed under them; commit 8d9479d removed them, and run 46 is that commit's clean
run.

Release 1.2, the base that later metal-only fixes are to keep, is **not made**. Run 49 at
bb20dea, its first clean run, failed `grid` and `clocks` on two faults that aca8d52 and
381f983 mend (`runs/49_release12_base.rst`). Run 54 carries its design changes and passed
`make signoff` on one clean build. A release then needs `make release`, `make extra_drc`
on its GDS, its base-layer record (`make base_digest`) and the metal-only probe on its
database, none of which has run on run 54 or run 55.

Every figure in the table below comes from run 46 at commit 8d9479d (release 1.1) or
from run 31 at commit e73d730 (release 1.0), as its column says, on the platform's cell
Liberty 0.1.3.

| Target | Limit | Release 1.1 (run 46, 8d9479d) | Release 1.0 (run 31, e73d730) | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty | 117.5 MHz (8.51 ns) | setup slack +0.065 ns (func and mbist, slow); shift +18.22 ns | +0.133 ns; shift +18.51 ns | met |
| Hold, 50 ps uncertainty, every corner | >= 0 | +0.031 ns fast (shift), +0.036 fast (func, mbist), +0.055 typical, +0.075 slow | +0.034 ns fast, +0.078 typical, +0.108 slow | met |
| Hold cells | fewer than 2,600 (DR-8) | 867 | 745 | met |
| Core clock skew, timed sink pairs, derates and common-path credit | 0.6 ns | 0.440 ns slow (0.612 without the credit, 0.281 without derates); typical 0.288, fast 0.234 (`make skew`) | 0.466 ns slow (0.635, 0.292); typical 0.287, fast 0.206; run 25 0.741 ns | met |
| Workload clock power (release 1.1 target) | 23.0 mW | 19.06 mW (sign-off `clock_power_mw`; `make clock_split` 19.08 mW, of which padding 2.70 mW in 2,973 padding cells, 3,061 delay cells with the SRAM clock delays and test clock chains) | 28.81 mW (padding 11.78 mW in 4,235 padding cells, 4,358 delay cells; `runs/31_clock_split.rst`) | met |
| Idle standard-cell power (release 1.1 target) | 5.5 mW | 4.65 mW (`make idle_ratio`; ungated clk_core tree 2.56 mW in 296 cells) | 6.91 mW (ungated tree 4.78 mW in 465 cells) | met |
| Idle standard-cell power against full load | <= 15% | 9.0% (4.65 of 51.66 mW) | 11.3% (6.91 of 61.43 mW); run 25 10.0%, run 15 30.6% | met |
| Static IR drop at 1.25 x virus power | 24 mV | VDD 5.13 mV, VSS 4.10 mV (`make ir_maps`, maps `runs/46_ir_vdd.png`, `runs/46_ir_vss.png`, on a common 0.5 mV scale `runs/46_ir_vdd_fine.png`, `runs/46_ir_vss_fine.png`); sign-off's `ir` 0.34% against 1.6%; without the column straps VDD 6.63 mV, VSS 5.74 mV (`make ir_without_straps`) | VDD 5.72 mV, VSS 4.66 mV (`runs/31_ir_*.png`); without the straps 7.37 and 6.22 mV | met |
| Clock pin slew | 150 ps | 126 ps (sign-off `clock_slew_ps`) | 109 ps | met |
| Slew, capacitance and fanout | kit and SDC limits | pass in every mode and corner (`electrical`, 28 of 28) | pass | met |
| Clock port skew and clock slew | sign-off limits | pass in every mode (`clocks`, 27 of 27) | pass | met |
| Signals on Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2 | 0 um on each (sign-off goals `wire_length_TopMetal1_um`, `wire_length_TopMetal2_um`; goals 4 of 4) | 0 um | met |
| Search over all half-chip phases | <= 27,000 cycles | 25,865 cycles (bench, test=workload) | 25,865 | met |
| Slot boundary to first correlation | <= 64 core cycles | 36 at N = 6 (bench), 46 at N = 10 (unit bench, `make unit` in CI) | 36, 46 | met |
| Core utilisation at RTL freeze | 53% | 53.0% at the floorplan (the same synthesised netlist as release 1.0); 51.2% final (cell and macro area over the core) | 53.0% at the floorplan, 52.5% final | met |
| Placed cells | about 32,000 (estimate) | 87,229 | 88,398 | above the estimate, see `runs/06_six_channels.rst` |
| Testbench and mutants | bench passes; 85% of 30 and 70% of 20 mutants caught | twelve runs pass (17 of 17 bench items); 28 of 30 and 15 of 20 caught | the same | met |
| RTL coverage | 90% of lines and of branches | 99.3% of lines, 97.8% of branches | the same | met |
| Scan shift and MBIST on the final netlist | pass | scan shift through four chains of 2,251 flops at both spi_cs_n levels (`make scan_final`); MBIST and the other bench runs in gate-level simulation (`gatesim`, 24 of 24) | the same | met |
| No control output unknown after reset (four-state) | pass | passes on the final netlist (`make xcheck_final`) | passes | met |
| DRC with seal ring and fill | no marker | 0 markers (`drc`, 3 of 3 items; the kit's extra rules are left out, see below) | 0 markers | met |
| LVS | pass | passes, 27 of 27 items (SRAMs, pads and bond pads are the kit's black boxes) | passes, 27 of 27 | met |
| Sign-off record | `runs/signoff.csv` | 19 figures written by `--record` (run 46's record) | 19 figures | met |
| SIGNOFF PASS | PASS | `SIGNOFF PASS caorle_chip: 28 passed`; `make release`: `SIGNOFF PASS caorle_chip: 29 passed` (lock, frozen, rebuilt, levels, faults not applicable); `signoff lock` passes | 28 passed; release 29 passed | met |

Closed: specification and interface (`doc/`), review table with the tests that cover each
finding (`doc/design_review.rst`, with the reviews of the idle gating as R3, of the register
gates as R4, of the clock trunk as R5, of the partner padding as R6, of the release 1.2 base as
R7 and of the slot configuration handshake as R8), bit-exact reference
model and vectors, RTL, self-checking bench with every mutant survivor answered
(`runs/10_bench_mutants.rst`) and a check that fails on each of two mutants outside the draw,
a staging go for channel N that is never cleared and a BIST read pipe that resets to 1
(runs test=spi, test=bist and test=resets of an extra bench, since the bench's test runs
are locked, `runs/55_bench_mutants.rst` section 4), directed runs for the last-busy-cycle hazard (test=last_busy)
and for a start in the write that releases the sample reset (test=release_start), starts
after each crossing reset with adc_clk stopped and a sample reset inside a swap
(test=resets), a sample reset that discards a swap's boundary sample followed by a start
and a stop held until slot 0's time mark (test=swap), timing on the kit's cell Liberty 0.1.4, constraints
for modes func, shift and mbist, the flow
from RTL to a finished GDS with the clock trunk, the partner padding, the ECO, clock slew and
hold patch stages (`make gds`), wire RC fitted to extraction (`runs/16_parasitics.rst`),
setup and hold in every mode and corner, the core clock skew, the idle ratio, both power
targets of release 1.1, crossings, DRC with seal ring and fill, LVS, equivalence, gate-level
simulation, electrical limits, clock slew and port skew, the power grid and IR drop with its
maps (`runs/54_ir_*.png`, the same in runs 54 and 55), the sign-off record (`runs/signoff.csv`, runs 54 and 55), the hand-off views
(`make handoff`, `doc/integration.rst` section 8) and the pad table (`doc/integration.rst`
section 2, generated by `scripts/pad_table.tcl`).

Open: `signoff/pending` is empty. Run 55's sign-off passed, but release 1.2 is not made on
it. Review R8 leaves one minor finding open, which needs an RTL change and a new layout: the
crossing reset clears the sample side's pending slot asynchronously to adc_clk while a core
soft reset leaves the slot timer running (R8-6). The swap latency's 8-bit total still wraps
a count saturated at 255 to 0, which the RTL assertion on the total cannot see; since
fad0f34 no known path leaves the count running (R8-4). The bench's twelve runs take about
68 to 74 s together, above the 40 s that the sign-off command advises for gate simulation and
mutants. In the bench's RTL runs every flop starts at zero, so a run's first chip reset gives
the resets behind the core and sample reset synchronisers no edge, and a reset value other
than zero is loaded only by a later chip reset, which test=resets, test=spi and test=bist
make (`runs/55_bench_mutants.rst` section 3). The extra bench that catches the two mutants
outside the draw runs only in the command's coverage and mutant checks, so gate simulation
and a release do not run its checks (section 4 of that record).
The metal-only probe patch `runs/52_eco_probe.patch` names nets and spare cells of probe 51's
database and runs with `make eco_metal` at commit c96f139 on run 49's build; it stays outside
the build and CI. The placed-cell count (87,229 in run 46 at 8d9479d) stays
far above the outline's estimate of about 32,000 (`runs/06_six_channels.rst`). The kit's
extra DRC rules are left out (`[decks] extra_rules = false`, as the command allows above
10,000 cells): two of their decks ran for over two hours on run 19 without ending. The clock
trunk leaves these limits, listed in the review (R5): the hub stands 122 um below the core
centre, under T, so the acquisition tree reaches 1,215 um north, over half the core, and its
sub-tree is the deepest (3.232 ns at the slow corner in run 46), so its timed partners are
padded towards it; and the double-width rule covers Metal4 and Metal5 only, after run 30
showed it on every layer leaving a trunk net open. The review of the release 1.1 flow (R6)
lists its own limits: the padding closes only upward, the SRAM clock delays and test clock
chains still run in idle (0.32 mW of run 46's 2.78 mW idle clock network), and an SRAM counts
as one node in the padding targets. Release 1.1's setup slack (+0.065 ns, run 46) is half of release
1.0's (+0.133 ns, run 31). Its worst path, in run 46, runs from `u_tracking.u_sequencer.mix_valid` on the ungated
tree (clock at 2.934 ns, slow corner) to channel 0's accumulator `sum_q[1][21]`, whose clock
arrives at 2.494 ns, so the capture comes 0.44 ns before the launch; the flop drives 108 fF
with a 0.56 ns slew. Its cause was the dump shift behind it, a 13-stage chain of buf_1
buffers to 1,440 sum multiplexers, which the per-channel shift copies remove (run 49:
+0.265 ns, `runs/49_release12_base.rst` section 1).

Open for release 1.2 (review R7 in `doc/design_review.rst`): release 1.2 itself, for which
`make release` and the steps after it have not run (run 49 at bb20dea failed `grid` and
`clocks`, both mended since; run 54 passed `make signoff`, see Status); the kit's extra DRC rules on a GDS with the
spare cells, which has not run to the end (on run 46's GDS every deck that ended gave no
counted marker, the latch-up deck LU.c took 2 hours 43 minutes, and the maximal set had
not ended after 3 hours 43 minutes); the metal-only probe 52, whose own wiring check
failed on one neighbour net that the router moved to reach the spare's pins; a fix that
changes function, which needs the patched RTL's netlist and `[frozen]` exceptions that the
ECO stage does not yet write (R7-2); and antenna repair by jumpers in the ECO stage, which
no patch has yet exercised (R7-3). Known limitations of the design are listed in
section 14 of the specification.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `caorle_chip` holds the pad ring |
| `tb/` | self-checking top-level testbench (`caorle_tb`) |
| `model/` | bit-exact reference model in Python |
| `tests/cases/` | test vectors, with their generator `generate_cases.py` |
| `tests/model/`, `tests/unit/` | the model's self-test and unit benches of the acquisition, tracking and host units |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation through every chain, four-state reset check |
| `flow/` | OpenROAD flow settings, Tcl hooks and constraints by mode (`flow/constraints/`) |
| `scripts/` | floorplan and scan check, log check, timing and picture helpers |
| `signoff/` | sign-off configuration; `caorle_chip.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, design review table, model notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of its machine: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 with NumPy, the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`; its standard-cell Liberty, revision 0.1.4 of 4 November 2025,
times the chip in the flow, in sign-off and in the hand-off views), and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. `build/` holds every output and is not
part of the checkout.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/caorle_chip.toml --only lock,design,bench,coverage,mutants` and the
unit benches (`make unit`) beside the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), then
`signoff run --early` on the placed database, the floorplan and scan check
(`scripts/check_floorplan`), the four-state reset check (`make xcheck`) and the scan shift
simulation (`make scan`), the spare check on the placed database with its damaged copies
(`make spare_check_placed`, `make spare_check_bad`); `make unit` also runs the proof of the
dump shift copies (`tests/formal/run_formal.sh`, with SymbiYosys) and the base-layer digest
test (`make digest_test`). `.ci/run` calls it, and it passed from a clean clone with an empty
HOME in 22 minutes (1,324 s) at commit f9cb3a7 (9 passed, 0 failed, with the extra bench),
in 22 minutes (1,316 s) at 05080fa (beside the GDS finishing of run 55) and in 22 minutes (1,295 s) at e295c3d beside run 55's routing; it passed in 24
minutes (1,429 s) at commit 9b471d2, in 30 minutes
(1,829 s) at bd4e5ea beside run 54's routing, and in 32 minutes (1,945 s) at 6147eaa beside the last steps of run 53's
`make signoff`; alone it took 14 minutes (817 s) at commit 3750cdf, before the bench's runs
grew from about 50 s to about 66 s.

`make signoff` rebuilds the chip to its finished GDS (`make gds`: flow with the clock trunk;
the ECO stage, the clock slew patch and the hold patch on the routed database, each on
sign-off's extraction; finishing; seal ring and fill) and runs `signoff run
signoff/caorle_chip.toml` with every group and `--record`, with the project's own checks
beside and after it: the scan shift simulation on the routed database (`make scan_final`), the
four-state reset check on the final netlist (`make xcheck_final`), the idle ratio with the
clock tree classes (`make idle_ratio`), the core clock skew at each corner (`make skew`), the
IR maps at 1.25 times the virus power on the 24 mV scale and on a common 0.5 mV scale
(`make ir_maps`), the same maps for a copy of the final database without the column straps
(`make ir_without_straps`), the clock insertion split into pad, trunk, gate, sub-tree and
padding (`make insertion`) and the clock power by class and sub-tree in both windows
(`make clock_split`). It fails if any of them fails, and takes 2 hours 43 minutes to 3 hours
10 minutes on 15 cores, outside CI: run 31 3 h 10 min (10:29 to 13:39 UTC; 2 hours to the GDS, of
which detailed routing 42 minutes), run 43 2 h 55 min, run 45 2 h 43 min and run 46 2 h 52 min (04:05 to 06:57 UTC,
beside `make release`, `make handoff` and `make model_derate` after its sign-off verdict).
The kit's extra DRC rules are left out
(`[decks] extra_rules = false` in `signoff/caorle_chip.toml`), as the command allows above
10,000 cells, because two of their decks ran for over two hours on run 19 without ending.
`make release` then runs the sign-off again on the same build with the release bars
(`--release`), comparing its figures with the record that `make signoff` wrote; it took 48
minutes on run 31 and 50 minutes (2,979 s, 06:38 to 07:28 UTC) on run 46, started as soon as the recording run's verdict
was printed, beside the project checks that follow it. A release therefore takes about three
and a half to four hours from a clean clone.
`make handoff` then writes the hand-off views (GDS, LEF, Liberty at three corners, netlists,
SPEF, SDC per mode) with a manifest and reads each back, and `make model_derate` compares the
timing models with the netlist, with and without the derates.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`,
`make route`, `make finish`, `make early`, `make check`, `make unit`, `make timing`,
`make picture`, `make layout_picture`, `make eco`, `make hold` (ECO and both patch stages),
`make spare_check`, `make spares_plan`, `make extra_drc` (the kit's extra DRC rules on the
build's GDS), `make base_digest`, `make eco_metal PATCH=file` and `make eco_signoff`
(metal-only fixes, `doc/integration.rst` section 9). The model's self-test is
`python3 tests/model/test_model.py`, and `python3 tests/cases/generate_cases.py` remakes the
vectors.

## Release 1.1

Release 1.1 is commit 8d9479d, built by run 46: one `make signoff` from a clean clone on an
empty build folder, with an empty HOME, at the pinned thread counts, with no stage resumed or
mended, from 04:05 to 06:57 UTC (2 hours 52 minutes). Its own sign-off run ended `SIGNOFF PASS
caorle_chip: 28 passed`, and every project check passed. `make release` on the same build
ended `SIGNOFF PASS caorle_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults` in 50 minutes (06:38 to 07:28 UTC). `make handoff` wrote and read back the 13 views with 0 failures in
250 s, and `make model_derate` ran on them (`doc/integration.rst` section 8). To rebuild
release 1.1, check out commit 8d9479d in a clean clone, run `make signoff` on an empty build
folder, and then, on the same build, `make release`, `make handoff` and `make model_derate`.
The commits after 8d9479d change the documents, the run record and the pending list, and one
report line of the clock slew patch (6fe0545: its worst slew reads `none` when no clock pin is
over the limit, where it printed 0.0000); no cell, wire or check of the chip.

## Release 1.0

To rebuild release 1.0, check out commit e73d730 in a clean clone, run `make signoff` on an
empty build folder, and then, on the same build, `signoff run signoff/caorle_chip.toml -D
flow=build/flow/results/ihp-sg13g2/caorle_chip/base --release --out build/signoff/release`
(the `make release` target of e73d730 still passes `--record`, which the command refuses), then
`make handoff` and `make model_derate`.

Release 1.0 is commit e73d730, built by run 31: one `make signoff` from a clean clone on an
empty build folder, with an empty HOME, at the pinned thread counts, with no stage resumed or
mended, from 10:29 to 13:39 UTC (3 hours 10 minutes). Its own sign-off run ended
`SIGNOFF PASS caorle_chip: 28 passed`, and every project check passed. The `--release` run on
the same build was started by hand at 13:20 UTC with the command line of the corrected
`make release` target (commit 2867323: the command refuses `--release` together with
`--record`, so a release compares its figures with the record that `make signoff` wrote). It
ended `SIGNOFF PASS caorle_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults` in 48 minutes. `make handoff` wrote and read back the 13 views with 0
failures in 250 s, and `make model_derate` ran on them. The pending list at e73d730 held one
project row, `clock_skew` (run 25's 0.741 ns), which no sign-off check reads and which run 31
met (0.466 ns); it is removed since. `signoff lock` passes with the locked limits of commit
a1215fa.
