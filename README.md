# Weathervane-FTM

Weathervane-FTM is the fine timing measurement engine of a 2x2 Wi-Fi 7 and
Bluetooth combo chip. It takes the PHY's channel estimates for two receive
chains, removes the clock and frequency offset from their phase with a
pipelined CORDIC and a least-squares line fit, transforms each chain to a
2,048-tap impulse response, finds the first path to 1/64 of a 3.125 ns tap,
and adds the arrivals to the frame's receive timestamp for the MAC. It is one
flat ASAP7 macro, `ftm_engine`, with six 256x128 SRAMs, built for 1.0 GHz at
the slow corner.

LAYOUT_PICTURE

## Status

STATUS_TEXT

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
TARGET_ROWS

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/ftm_engine.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database and the project's floorplan and
scan check. `make signoff` rebuilds every stage from a clean checkout and runs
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
