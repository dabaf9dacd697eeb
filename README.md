# Caorle-BRX

Caorle-BRX is the baseband of a terrestrial-beacon positioning receiver in IHP SG13G2. It takes
4-bit I and Q samples from an external ADC at 8.184 MS/s, acquires beacons by FFT correlation
(2,048-point FFT, conjugate code-spectrum multiply, inverse FFT and peak search), tracks them in
eight time slots with six channels of very-early to very-late correlators, closes each channel's
code and carrier loops in a shared loop processor, and streams pseudorange measurements to a
host over SPI. The core runs at 117.5 MHz. The chip holds ten SRAM macros inside a 52-pad ring
and is signed off flat as the level `caorle_chip`.

![Routed chip, run 25, drawn from its GDS by make layout_picture: SRAMs, standard-cell rows with their routing, the top-metal grid and the pad ring](runs/layout_run25.png)

## Status

`make signoff` builds the chip from a checkout (flow, ECO stage, clock slew and hold patch
stages, seal ring and fill), runs `signoff run --record` and the project's own checks. Run 23
was one such run from a clean clone on an empty build folder; its clock slew stage stopped and
then left 12 clock pins over the limit, so run 25 took run 23's ECO database on through the
mended stage (three rounds), the hold patch, finishing and the same sign-off. Run 25's sign-off
ends `SIGNOFF OPEN`: every group passes but `routing`, which is open on a row that marks a fault
of the command (below), and the project's skew check misses its target. The chip is therefore
**not signed off**. A single `make signoff` from a clean checkout of this commit has not been
run end to end; the stages before the clock slew patch gave the same figures in runs 21 and 23
at their pinned thread counts. Since the RTL freeze (ee02bc5) the RTL has changed three times,
each with a sign-off report as its reason: the register read decode is registered (run 15's
setup miss), the idle clock gating was extended (run 15's idle ratio), and register clock
gates took 872 registers off the ungated clock tree (run 19's idle ratio).

The figures below come from run 25: run 23's routed ECO database (`make signoff` from a clean
clone at commit 2d80339, with the clock slew stage of 6a443b6) taken through the clock slew
stage of commit b1b49cb, the hold patch, finishing and sign-off at commit 33f0de0. Rows that
name another run come from it; rows that name CI come from the CI run at commit 33f0de0.
Every miss stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty | 117.5 MHz (8.51 ns) | met: setup slack +0.179 ns (func and mbist, slow); shift +17.53 ns | run 25 | met |
| Hold, 50 ps uncertainty, every corner | >= 0 | met in every mode and corner: +0.030 ns fast (shift), +0.031 ns fast (func, mbist), +0.071 ns slow; 937 hold cells (DR-8 bound 2,600) | run 25 | met |
| Core clock skew, timed sink pairs, derates and common-path credit | 0.6 ns | 0.741 ns slow (0.846 without the credit, 0.490 without derates); typical 0.457, fast 0.317 (`make skew`); best figure 0.678 ns in run 19 | run 25 | open |
| Static IR drop at 1.25 x virus power | 24 mV | VDD 5.32 mV, VSS 4.29 mV (`make ir_maps`, maps `runs/25_ir_vdd.png`, `runs/25_ir_vss.png`); sign-off's `ir` 0.35% against 1.6%; run 15 before the column straps 9.7 and 8.3 mV (`runs/15_ir_vdd.png`, `runs/15_ir_vss.png`) | run 25 | met |
| Idle standard-cell power | <= 15% of full load | 10.0% (5.51 of 55.10 mW); run 19 read 20.6%, run 15 30.6% (`make idle_ratio`) | run 25 | met |
| Slew, capacitance and fanout | kit and SDC limits | pass in every mode and corner | run 25 | met |
| Clock port skew and clock slew | sign-off limits | pass in every mode; clock pin slew 139.3 ps against 150 ps | run 25 | met |
| Search over all half-chip phases | <= 27,000 cycles | 25,865 cycles | run 25 (bench, test=workload) | met |
| Slot boundary to first correlation | <= 64 core cycles | 36 at N = 6 (bench), 46 at N = 10 (unit bench) | run 25, `make unit` in CI | met |
| Core utilisation at RTL freeze | 53% | 53.0% at the floorplan of the frozen netlist; 51.4% final (cell and macro area over the core) | spec 12.2, run 25 | met |
| Placed cells | about 32,000 (estimate) | 85,690 cells in the final netlist | run 25 | above the estimate, see `runs/06_six_channels.rst` |
| Testbench and mutants | bench passes; 85% of 30 and 70% of 20 mutants caught | ten runs pass (15 of 15 bench items); 28 of 30 and 15 of 20 caught | run 25, CI at 33f0de0 | met |
| RTL coverage | 90% of lines and of branches | 99.3% of lines, 97.8% of branches | run 25 | met |
| Scan shift and MBIST on the final netlist | pass | scan shift through four chains of 2,251 flops at both spi_cs_n levels (`make scan_final`); MBIST and the other bench runs in gate-level simulation (`gatesim`, 20 of 20) | run 25 | met |
| No control output unknown after reset (four-state) | pass | passes on the final netlist (`make xcheck_final`) | run 25 | met |
| DRC with seal ring and fill | no marker | 0 markers (`drc`, 3 of 3 items; the kit's extra rules are left out, see below) | run 25 | met |
| LVS | pass | passes, 27 of 27 items (SRAMs, pads and bond pads are the kit's black boxes) | run 25 | met |
| Sign-off record | `runs/signoff.csv` | 19 figures written by `--record` | run 25 | met |
| SIGNOFF PASS | PASS | not reached: `SIGNOFF OPEN`, 27 groups passed, `routing` open on its `tool:` row alone | run 25 | open |

Closed: specification and interface (`doc/`), review table with the tests that cover each
finding (`doc/design_review.rst`, with the reviews of the idle gating as R3 and of the
register gates as R4), bit-exact reference model and vectors, RTL, self-checking bench with
every mutant survivor answered (`runs/10_bench_mutants.rst`), constraints for modes func,
shift and mbist, the flow from RTL to a finished GDS with the ECO, clock slew and hold patch
stages between routing and finishing (`make gds`), wire RC fitted to extraction
(`runs/16_parasitics.rst`), setup and hold in every mode and corner, the idle ratio,
crossings, DRC with seal ring and fill, LVS, equivalence, gate-level simulation, electrical
limits, clock slew and port skew, the power grid and IR drop, the sign-off record
(`runs/signoff.csv`), the hand-off views (`make handoff`, `doc/integration.rst` section 8) and
the pad table (`doc/integration.rst` section 2, generated by `scripts/pad_table.tcl`).

Open, each in `signoff/pending`: the core clock skew with derates (0.741 ns against 0.6 ns
at the slow corner; three attempts have missed it, and what limits it is the uncommon insertion
below the clock pad, `runs/23_closure.rst` section 4), and the `routing:top_layer` row. That
row is a fault of the command, marked `tool:`: the check counts the 32 signal ports' pins on
their bond pads in TopMetal2 as nets above Metal5. The items that it names are those 32 bond
pad pins alone, and no signal wire runs above Metal5 (sign-off's TopMetal1 and TopMetal2 wire
lengths are 0); it was run again with signoff 1.6d in runs 23 and 25 with the same result. The
kit's extra DRC rules are left out (`[decks] extra_rules = false`, as the command allows above
10,000 cells): two of their decks ran for over two hours on run 19 without ending. Known
limitations of the design are listed in section 14 of the specification.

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
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with NumPy, the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the sign-off command `signoff`, which is the project's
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
simulation (`make scan`). `.ci/run` calls it, and it took 14 minutes (833 s) from a clean clone
with an empty HOME on 15 cores, beside a flow run (commit 33f0de0, 7 passed, 0 failed), and 14
minutes (817 s) at commit 3750cdf, whose later commits change only this README.

`make signoff` rebuilds the chip to its finished GDS (`make gds`: flow; the ECO stage, the clock
slew patch and the hold patch on the routed database, each on sign-off's extraction; finishing;
seal ring and fill) and runs `signoff run signoff/caorle_chip.toml` with every group and
`--record`, with the project's own checks beside and after it: the scan shift simulation on the
routed database (`make scan_final`), the four-state reset check on the final netlist
(`make xcheck_final`), the idle ratio with the clock tree classes (`make idle_ratio`), the core
clock skew at each corner (`make skew`) and the IR maps at 1.25 times the virus power
(`make ir_maps`). It fails if any of them fails. It takes about three hours on 15 cores (run
23: two hours to the GDS, of which detailed routing 35 minutes and the three patch stages 45,
and 55 minutes of sign-off, 40 of them in the DRC deck beside the other groups), and runs
outside CI. The kit's extra DRC rules are left out (`[decks] extra_rules = false` in
`signoff/caorle_chip.toml`), as the command allows above 10,000 cells, because two of their
decks ran for over two hours on run 19 without ending. `make handoff` then writes the
hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) with a
manifest, and reads each back.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`,
`make route`, `make finish`, `make early`, `make check`, `make unit`, `make timing`,
`make picture`, `make layout_picture`, `make eco`, `make hold` (ECO and both patch stages). The model's self-test is
`python3 tests/model/test_model.py`, and `python3 tests/cases/generate_cases.py` remakes the
vectors.

## Release 1.0

Release 1.0 is the commit that carries this README. Its hand-off views come from run 25, and
the chip is **not signed off**: run 25's sign-off ends `SIGNOFF OPEN`, with the
`routing:top_layer` row open as a fault of the command, and the core clock skew with derates
(0.741 ns against 0.6 ns) stays open in `signoff/pending`. `signoff run
signoff/caorle_chip.toml --release` was not run on it: a release allows nothing open, and with
those rows in `signoff/pending` it would fail.
