# Caorle-BRX

Caorle-BRX is the baseband of a terrestrial-beacon positioning receiver in IHP SG13G2. It takes
4-bit I and Q samples from an external ADC at 8.184 MS/s, acquires beacons by FFT correlation
(2,048-point FFT, conjugate code-spectrum multiply, inverse FFT and peak search), tracks them in
eight time slots with six channels of very-early to very-late correlators, closes each channel's
code and carrier loops in a shared loop processor, and streams pseudorange measurements to a
host over SPI. The core runs at 117.5 MHz. The chip holds ten SRAM macros inside a 52-pad ring
and is signed off flat as the level `caorle_chip`.

![Routed chip, run 19, drawn from its GDS by make layout_picture: SRAMs, standard-cell rows with their routing, the top-metal grid and the pad ring](runs/layout_run19.png)

## Status

The chip is routed, repaired by a scripted ECO stage and streamed to a GDS with seal ring and
fill, and it is **not signed off**. Since the RTL freeze (ee02bc5) the RTL has changed twice,
each time with a sign-off report as its reason: the register read decode is registered (run
15's setup miss on the read path) and the idle clock gating was extended (run 15's idle ratio).

The figures below come from run 19 (`runs/19_eco_round.rst`): run 18's routed database
(`runs/18_closure.rst`, flow at commit 2f63d5d) taken through the ECO stage of commit 98ffae4
with the supply fix of commit 50c86c4, then finished, streamed and judged by `signoff run`
with every group but `drc` and `mutants` (the DRC deck takes about two hours and was run on run
18's GDS instead; the mutant draw runs in CI). Rows that name another run come from it, run 18 from the flow at commit 2f63d5d; rows that
name the bench, the unit benches or CI come from the CI run at commit cf6b4ee. Every
miss stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty | 117.5 MHz (8.51 ns) | met: setup slack +0.114 ns (func and mbist, slow); shift +17.97 ns | run 19 | met |
| Hold, 50 ps uncertainty, every corner | >= 0 | func and mbist met at every corner (+0.021 ns fast, +0.031 ns slow); shift -0.028 ns at the fast corner on 12 endpoints; 1,689 hold cells (bound 2,600) | run 19 | open in shift mode |
| Core clock skew, timed sink pairs, derates and common-path credit | 0.6 ns | 0.678 ns slow (0.780 without the credit, 0.394 without derates); typical 0.441, fast 0.359 (`make skew`); run 18 read 0.687 ns | run 19 | open |
| Static IR drop at 1.25 x virus power | 24 mV | VDD 6.3 mV, VSS 5.0 mV at 1.25 x the virus window's power (82.9 mW at 1.0 x, run 15 101.8 mW), fed from the six core supply pairs; worst at registers of the peak search, no longer at a clock buffer (maps `runs/19_ir_vdd.png`, `runs/19_ir_vss.png`; run 15 before the column straps: 9.7 and 8.3 mV, `runs/15_ir_vdd.png`, `runs/15_ir_vss.png`) | run 19 | met |
| Idle standard-cell power | <= 15% of full load | 20.6% (14.66 of 71.08 mW); run 15 read 30.6% (`make idle_ratio`) | run 19 | open |
| Slew, capacitance and fanout | kit and SDC limits | pass in every mode and corner | run 19 | met |
| Clock port skew and clock slew | sign-off limits | pass in every mode | run 19 | met |
| Search over all half-chip phases | <= 27,000 cycles | 25,865 cycles | bench, test=workload | met |
| Slot boundary to first correlation | <= 64 core cycles | 36 at N = 6 (bench), 46 at N = 10 (unit bench) | test=swap, `make unit` | met |
| Core utilisation at RTL freeze | 53% | 53.0% at the floorplan of the frozen netlist; 49.5% after the RTL changes (CI placement) | spec 12.2, CI | met |
| Placed cells | about 32,000 (estimate) | 88,362 cells in the final netlist | run 19 | above the estimate, see `runs/06_six_channels.rst` |
| Testbench and mutants | bench passes; 85% of 30 and 70% of 20 mutants caught | ten runs pass; 29 of 30 and 15 of 20 caught | CI at commit 98ffae4 | met |
| RTL coverage | 90% of lines and of branches | passes (`coverage` group) | run 19, CI | met |
| Scan shift and MBIST on the final netlist | pass | scan shift through four chains of 2,250 flops at both spi_cs_n levels (`make scan_final`); MBIST and the other bench runs in gate-level simulation (`gatesim`, 20 of 20) | run 19 | met |
| No control output unknown after reset (four-state) | pass | passes on the final netlist (`make xcheck_final`) | run 19 | met |
| LVS | pass | passes, 27 of 27 items (SRAMs, pads and bond pads are the kit's black boxes); also on run 18 | run 19 | met |
| DRC with seal ring and fill | no marker | run 18's GDS: density, front, back, wells and four further decks 0 markers; the main deck, one further deck and the tiled deck did not finish | run 18 | open |
| SIGNOFF PASS | PASS | not reached: the last complete run is run 14 (`SIGNOFF FAIL`); run 19 (every group but drc and mutants) passed 24 groups and left slack (shift hold), routing (a `tool:` row) and a stale electrical row since removed, with DRC not run | runs 14, 19 | open |

Closed: specification and interface (`doc/`), review table with the tests that cover each
finding (`doc/design_review.rst`, with the review of the idle gating as R3-1 and R3-2),
bit-exact reference model and vectors, RTL, self-checking bench with every mutant survivor
answered (`runs/10_bench_mutants.rst`), constraints for modes func, shift and mbist, the flow
from RTL to a finished GDS with the ECO stage between routing and finishing (`make gds`), wire
RC fitted to extraction (`runs/16_parasitics.rst`), setup in every mode, crossings, LVS,
equivalence, gate-level simulation, electrical limits, clock port skew, the power grid check,
the hand-off views (`make handoff`: 13 views of run 19, every one read back, in 4 minutes; `doc/integration.rst` section 8) and the pad table
(`doc/integration.rst` section 2, generated by `scripts/pad_table.tcl`).

Open, each in `signoff/pending`: shift-mode hold at the fast corner (-0.028 ns on 12
endpoints, made by the test clock delay of run 19's ECO; the next ECO round repairs hold
against the shift constraints), the core clock skew with derates (0.678 ns: the ungated and
gated trees part at the pad, and the fixed gates deepened the acquisition tree), the idle ratio
(20.6%: the ungated tree, the sequencer and the register file, which idle needs, would have to
move behind enables or gates), DRC on run 19's GDS, and the sign-off record
(`runs/signoff.csv`), which needs one complete run. The routing check counts the bond pads'
TopMetal2 pins as nets above Metal5; that row is marked as a fault of the command, and no signal
wire runs above Metal5. The chip is therefore not signed off. Known limitations of the design
are listed in section 14 of the specification.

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
simulation (`make scan`). `.ci/run` calls it, and it took 16 minutes (931 s) from a clean clone with an empty HOME on 15
cores, beside a sign-off run (commit cf6b4ee).

`make signoff` rebuilds the chip to its finished GDS (`make gds`: flow, ECO stage, seal ring and
fill) and runs `signoff run signoff/caorle_chip.toml` with every group and `--record`, then the
project's own checks: the scan shift simulation on the routed database (`make scan_final`), the
four-state reset check on the final netlist (`make xcheck_final`), the core clock skew at each
corner (`make skew`), the idle ratio with the clock tree classes (`make idle_ratio`) and the IR
maps at 1.25 times the virus power (`make ir_maps`). It takes about five hours on 15 cores, two
of them in the DRC deck, and runs outside CI. `make handoff` then writes the hand-off views
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) with a manifest, and reads
each back.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`,
`make route`, `make finish`, `make early`, `make check`, `make unit`, `make timing`,
`make picture`, `make layout_picture`, `make eco`. The model's self-test is
`python3 tests/model/test_model.py`, and `python3 tests/cases/generate_cases.py` remakes the
vectors.

## Release 1.0

Release 1.0 is the commit that carries this README. Its hand-off views come from run 19, the
best routed database, and the chip is **not signed off**: no single `make signoff` from a clean
checkout has been run on it, run 19 was judged without the DRC deck, and shift-mode hold, the
skew with derates, the idle ratio and DRC stay open as listed above. `signoff run signoff/caorle_chip.toml --release` was not run on it: a release runs every
check (the command answers `SIGNOFF ERROR: a release runs every check: drop --only` to a
shorter run), which takes about two hours with the DRC deck, and with rows open in
`signoff/pending` it would fail.
