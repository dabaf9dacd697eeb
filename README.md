# Caorle-BRX

Caorle-BRX is the baseband of a terrestrial-beacon positioning receiver in IHP SG13G2. It takes
4-bit I and Q samples from an external ADC at 8.184 MS/s, acquires beacons by FFT correlation
(2,048-point FFT, conjugate code-spectrum multiply, inverse FFT and peak search), tracks them in
eight time slots with six channels of very-early to very-late correlators, closes each channel's
code and carrier loops in a shared loop processor, and streams pseudorange measurements to a
host over SPI. The core runs at 117.5 MHz. The chip holds ten SRAM macros inside a 52-pad ring
and is signed off flat as the level `caorle_chip`.

![Routed chip, run 15: SRAMs in blue, standard-cell rows in green, pad ring in orange](runs/layout_run15.png)

## Status

The chip is routed and streamed to a GDS with seal ring and fill (run 15), and it is **not
signed off**. The RTL is frozen at commit ee02bc5: from here on an RTL change needs a reason
from a report, a review or a failing test. The outline that 53% utilisation gives from the
frozen netlist (2,190 um core, 2,865 um die, specification section 12.2) is in the floorplan and
is a goal on `die_area_um2` in `signoff/caorle_chip.toml`.

Run 14 made the first complete `signoff run` (every group, modes func, shift and mbist, slow,
typical and fast corners) on the run 13 database, and gave `SIGNOFF FAIL`. Run 15, on the
derived outline with the shorter clock tree and gated scan outputs, ran every group but `drc`
and `lvs`. The figures below come from run 15 (commit 2e70793 for the flow) unless the row
names another run, and each miss stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty | 117.5 MHz (8.51 ns) | -0.704 ns on 13 endpoints after detailed routing (+0.021 ns at global route) | run 15 | open |
| Hold, 50 ps uncertainty, every corner | >= 0 | -0.196 ns slow, -0.113 ns fast at F2's B_DIN pins after routing; 914 hold cells | run 15 | open |
| Core clock skew | 0.6 ns | 0.856 ns slow with 5% derates, 0.567 ns without; 0.510 ns typical, 0.393 ns fast (`make skew`) | run 15 | open at the slow corner |
| Static IR drop at 1.25 x virus power | 24 mV (1.6% at measured power) | VDD 0.650% (7.8 mV) at 1.0 x the virus window's 101.8 mW, 9.7 mV at 1.25 x; VSS 8.3 mV at 1.25 x (maps in `runs/15_ir_vdd.png`, `runs/15_ir_vss.png`) | run 15 | met |
| Idle standard-cell power | <= 15% of full load | 30.6% (27.5 of 90.1 mW); the clock tree above the gates and the ungated register tree draw 16.4 mW in idle (`make idle_ratio`) | run 15 | open |
| Search over all half-chip phases | <= 27,000 cycles | 25,865 cycles | bench, test=workload | met |
| Slot boundary to first correlation | <= 64 core cycles | 36 at N = 6 (bench), 46 at N = 10 (unit bench) | test=swap, `make unit` | met |
| Core utilisation at RTL freeze | 53% | 53.0% of the derived core at the floorplan, 52.7% routed (cells and macros over the core, fillers left out) | spec 12.2, run 15 | met |
| Placed cells | about 32,000 (estimate) | 88,053 placed cells, 66,598 logic cells at synthesis | run 15 | above the estimate, see `runs/06_six_channels.rst` |
| Testbench and mutants | bench passes; 85% of 30 and 70% of 20 mutants caught | ten runs pass; 86.7% and 75% caught | run 15 | met |
| RTL coverage, in CI | 90% of lines and of branches | 99.1% of lines, 97.5% of branches | run 15, `make ci_signoff` | met |
| SIGNOFF PASS, seal ring and fill in the GDS | PASS | `SIGNOFF FAIL` (run 14); run 15 fails slack, electrical, routing (a `tool:` row) | runs 14, 15 | open |
| Scan shift and MBIST on the final netlist | pass | scan shift passes through all four chains of the routed database at both spi_cs_n levels (`make scan_final`); the MBIST run passes in gate-level simulation of the final netlist (`gatesim`) | run 15 | met |
| No control output unknown after reset (four-state) | pass | passes on the synthesised netlist and on the final netlist of run 15 | run 11, `make xcheck`, `make xcheck_final` | met |

Closed: specification and interface (`doc/`), review table with the tests that cover each
finding, bit-exact reference model and vectors, full RTL (frozen), self-checking bench (ten
runs, all passing, mutants above their bars), constraints for modes func, shift and mbist, the
flow from RTL to a finished GDS (`make gds`), clock-domain crossings (every crossing listed,
`signoff run --only crossings` passes), LVS, equivalence and gate-level simulation (run 14).

Open, each in `signoff/pending`: setup and hold misses that appear after detailed routing
(a scripted ECO on the routed database is next), slew and capacitance at SRAM pins and two
clock roots with fanout above 8, the core clock skew with derates, DRC and LVS on the finished
GDS of run 15 (about two hours of deck time), the idle ratio (30.6%, mostly clock power in
idle), and the sign-off record (`runs/signoff.csv`). The routing check counts the bond pads' TopMetal2 pins as
nets above Metal5; that row is marked as a fault of the command. The nine mutant survivors and
their reasons are in `runs/10_bench_mutants.rst`. Known limitations of the design (carrier loop
phase reference, 1/8-chip code resolution) are listed in section 14 of the specification.
Trunk placement that keeps clock buffers out of the butterfly channel has not been done.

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
simulation (`make scan`). `.ci/run` calls it, and it took 16 minutes from a clean clone on 15 cores (commit 2305b50).

`make signoff` rebuilds the chip to its finished GDS (`make gds`: flow, seal ring and fill) and
runs `signoff run signoff/caorle_chip.toml` with every group, then the project's own checks:
the scan shift simulation on the routed database (`make scan_final`), the four-state reset check
on the final netlist (`make xcheck_final`), the core clock skew at each corner (`make skew`), the
idle ratio (`make idle_ratio`) and the IR maps at 1.25 times the virus power (`make ir_maps`).
It takes about four hours on 15 cores, two of them in the DRC deck, and runs outside CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`,
`make route`, `make finish`, `make early`, `make check`, `make unit`, `make timing`,
`make picture`. The model's self-test is
`python3 tests/model/test_model.py`, and `python3 tests/cases/generate_cases.py` remakes the
vectors.
