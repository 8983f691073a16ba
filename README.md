# Weathervane-FTM

Weathervane-FTM is the fine timing measurement engine of a 2x2 Wi-Fi 7 and
Bluetooth combo chip. It takes the PHY's channel estimates for two receive
chains, removes the clock and frequency offset from their phase with a
pipelined CORDIC and a least-squares line fit, transforms each chain to a
2,048-tap impulse response, finds the first path to 1/64 of a 3.125 ns tap,
and adds the arrivals to the frame's receive timestamp for the MAC. It is one
flat ASAP7 macro, `ftm_engine`, with six 256x128 SRAMs, built for 1.0 GHz at
the slow corner.

![Routed ftm_engine, M2 to M4](doc/pictures/layout.png)

The routed block of the second pass (206.9 x 147.7 um core), lower signal
metals only. The six SRAMs stand in pairs along the south edge with their
pins facing three channels, and the logic fills the band above them and the
strip to the east.

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench. Two passes have gone from RTL to GDS. The whole `signoff run`
on the first passed 25 checks and failed `rtl`, `crossings`, `electrical` and
`record`. The second pass, built from the committed flow and the current RTL,
cleared `crossings` and `electrical` and met the 56% utilisation. On it the
timing, logic, placement, layout and deck checks have run in groups and pass,
except `rtl`, which still fails; no single whole run has been made on it. Each miss
stands in `signoff/pending` with its figure. RTL freeze has not been declared,
because the `rtl` failure is not diagnosed.

The block is built with one radix-2 butterfly a cycle (`BUTTERFLIES` = 1),
the count whose size comes nearest the planned 50,000 cells. Even so it is
off that estimate: 64,452 cells as placed, of which 51,764 are logic cells and
the rest the clock tree, hold and repair buffers
(`runs/01-trial-synthesis.rst`).

The SRAM model has a typical view only, so every timing figure that crosses
an SRAM is an estimate, held with a 10% derate, and so are power and drop.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +5.5 ps, func and shift | 48e5aa7, second pass |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +11.6 ps | 48e5aa7, second pass |
| Measurement throughput | 12,700 + 22,600 / `BUTTERFLIES` = 35,300 cycles | 29,203 cycles | 99e62e9, bench workload |
| Cells as placed | about 50,000 | 64,452 (51,764 logic) | 48e5aa7, second pass |
| Outline | 1.4 to 1 at 56% | 1.401 to 1, 56.4% | 48e5aa7, second pass |
| Vt mix of logic cells | SLVT <= 25%, RVT >= 35% | SLVT 7.7%, RVT 72.3%, LVT 20.1% | 48e5aa7, second pass |
| Slew, capacitance, fanout | Liberty limits | met | 48e5aa7, second pass |
| Static IR drop a rail | <= 3% | 2.19% (estimate) | 48e5aa7, second pass |
| Routing layers | signals M1 to M7, supply M8, M9 | none above M7 | 48e5aa7, second pass |
| DRC and LVS | no error beyond a stock block's | 0 and pass | 48e5aa7, second pass |
| Testbench coverage | 90% lines and branches | 99.1% and 99.1% | b6a285e, first full pass |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 85% | b6a285e, first full pass |

The project's own scripts passed on the routed blocks: the scan shift
simulation through all eight chains (`scripts/scan_shift.sh`, first pass),
the four-state simulation after reset (`scripts/four_state.sh`), the Vt shares
(`scripts/vt_share.py`) and the floorplan and scan check
(`scripts/check_floorplan.tcl`, both passes). `make views` writes the hand-off
views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS); they have been
written from the first routed block but are not compared by `[[rebuilt]]` yet.
No ECO stage exists yet.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/ftm_engine.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database and the project's floorplan and
scan check. In a fresh clone with an empty home folder it took 32 minutes,
over the 20 minutes we aim at, most of it the synthesis and global placement
of the full design and the mutant runs. `make signoff` rebuilds every stage from a clean checkout and runs
the whole sign-off with the project's own scripts.

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
Only SIGNOFF PASS from `signoff` counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module a file |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, model tests, unit benches, four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | the run table and a record of each run that decided something |
