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

The routed block of the third pass (206.9 x 147.7 um core), lower signal
metals only. The six SRAMs stand in pairs along the south edge with their
pins facing three channels, and the logic fills the band above them and the
strip to the east.

## Status

A whole `signoff run` on the third routed block, after its ECO, gave
**SIGNOFF PASS** in both modes (`func` and `shift`) at SS, TT and FF: 29
checks passed and none failed (commit dd1773a, `runs/07-third-pass.rst`,
figures in `runs/signoff.csv`). The layout was built stage by stage in a
fresh build folder from the committed flow. Its synthesis-to-routing stages
ran at 6a9bfbf, whose flow inputs are unchanged at dd1773a, and the ECO,
final database, views and the run itself at dd1773a. A `make signoff` from a
clean clone has not yet been run end to end as one command. The project's own
scripts on the same block are listed below the table.

RTL freeze is declared at commit 6a9bfbf. From it on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
That commit packed the register arrays, which cleared the `rtl` check
(`runs/06-rtl-check.rst`).

Open items: four mutants of the draw survive, which we take to be
equivalent but have not proved (listed below); the ECO stage
mends setup by Vt swaps only, because an incremental detailed route on this
block did not converge, so a hold miss would need a new routing run; hold
repair after the tree inserts about 7,500 buffers; no leakage recovery
has run after timing closed, since the Vt mix is met as routed; and the locked limits
allow 100,000 cells where the statement of work plans about 50,000
(`signoff/pending`, `cells_limit`).

The block is built with one radix-2 butterfly a cycle (`BUTTERFLIES` = 1),
the count whose size comes nearest the planned 50,000 cells. Even so it is
off that estimate: 63,814 cells as placed, of which 51,588 are logic cells and
the rest the clock tree, hold and repair buffers
(`runs/01-trial-synthesis.rst`).

The SRAM model has a typical view only, so every timing figure that crosses
an SRAM is an estimate, held with a 10% derate, and so are power and drop.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +6.9 ps func, +456 ps shift | dd1773a, third pass after ECO |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.5 ps | dd1773a, third pass after ECO |
| Measurement throughput | 12,700 + 22,600 / `BUTTERFLIES` = 35,300 cycles | 29,203 cycles | dd1773a, bench workload |
| Cells as placed | about 50,000 | 63,814 (51,588 logic) | dd1773a, third pass after ECO |
| Outline | 1.4 to 1 at 56% | 1.400 to 1, 56.3% | dd1773a, third pass after ECO |
| Vt mix of logic cells | SLVT <= 25%, RVT >= 35% | SLVT 7.8%, RVT 72.3%, LVT 19.9% | dd1773a, third pass after ECO |
| Slew, capacitance, fanout | Liberty limits | met | dd1773a, third pass after ECO |
| Clock skew and insertion delay of `clk` at SS | port skew <= 50 ps | 56 ps skew, 337 ps latency, port skew 37 ps | dd1773a, third pass after ECO |
| Power on the workload at TT | reported | 71.4 mW, 47.5 mW of it in the SRAMs (estimate) | dd1773a, third pass after ECO |
| Static IR drop a rail, with the bumps | <= 3% | VDD 1.36%, VSS 2.20% (estimate) | dd1773a, third pass after ECO |
| Routing layers | signals M1 to M7, supply M8, M9 | none above M7 | dd1773a, third pass after ECO |
| DRC and LVS | no error beyond a stock block's | 0 and pass | dd1773a, third pass after ECO |
| Testbench coverage | 90% lines and branches | 99.1% and 99.1% | dd1773a, third pass after ECO |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% | bc6ab74, `signoff --only bench,mutants` |

The project's own scripts passed on the same block, run by `make signoff`
after the command: the scan shift simulation pushed a pattern through all
eight chains (7 x 1,165 and 198 flops, `scripts/scan_shift.sh`), no control
output was unknown after reset in the four-state simulation
(`scripts/four_state.sh`), the Vt shares were met (`scripts/vt_share.py`),
and the floorplan and scan check passed 14 of 14 (`scripts/check_floorplan.tcl`).

The whole run's mutant draw left six mutants alive (90% and 85%). Two of
them are now caught by two noise-limited frames in the `paths` case (commit
bc6ab74). The other four change nothing that the ports or registers show, as
far as we can tell from the specification and the mutated netlist, and each
passed all eight bench runs when applied by hand to a copy of the RTL. These
are arguments, not proofs:

| Survivor | Why no test sees it |
|---|---|
| `stage[0]` stuck at 1 in the write enable of bank XA1 (`fft_sequencer.sv`) | the extra write bit falls in stages where XA1 is only read, and never meets the macro's enable |
| bit 0 of the ring reset's hold count stuck at 0 (`reset_synchronizer.sv`) | only bit 1 of the count reaches the port close, and it runs the same |
| `start_pass2` stuck at 1 at the slope register (`offset_sequencer.sv`) | the register reloads every cycle, but from a slope that only changes in pass 1 |
| the interpolator's idle test inverted (`parabolic_interpolator.sv`) | the magnitude is loaded one step later, from values that are frozen by then |

`make views` writes the hand-off views (LEF, Liberty at SS and FF, netlist,
SPEF, SDC, GDS), each corner in its own session. The LEF and both Liberty
files are committed under `views/`, and the `rebuilt` check compares every
new build with them.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/ftm_engine.toml --only
lock,design,bench,mutants,coverage`, the four-state simulation of the RTL, the
flow through global placement, `signoff run --early` on the globally placed
database and the project's floorplan, scan and constraint checks. The function checks and the flow run side by side. In a fresh
clone with an empty home folder it took 24 minutes, against the 20
minutes we aim at, most of it the global placement of the full design and the
mutant runs. `make signoff` rebuilds every stage (synthesis, floorplan,
placement, clock tree, routing, ECO, final database and views) and runs the
whole sign-off with the project's own scripts.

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
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, design review |
| `views/` | hand-off LEF and Liberty at SS and FF, written by `make views` |
| `runs/` | the run table and a record of each run that decided something |
