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

The routed block of release 1.2, release 1.1's layout with the 8 ps hold
ECO (206.82 x 147.69 um core), lower signal
metals only. Release 1.3 is the same layout with 215 cells added by a
functional ECO, release 1.4 release 1.3's with 210 cells added and 205
removed by a second one, and release 1.5 release 1.4's with 223 added and
222 removed by a third, which the floorplan document marks. The six SRAMs stand in pairs along the south edge with their
pins facing three channels, and the logic fills the band above them and the
strip to the east. The floorplan document shows the same block coloured by
unit.

## Targets

Release 1.5's figures come from its recorded sign-off run and the release
runs on a build made from an empty folder, stage by stage (run record
"Release 1.5 ECO", `runs/26-first-beat-eco.rst`); no `make signoff` of its
commit has run to its end (see Status). Release 1.4's figures come from its recorded clean run, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 8c4f675, and the release
runs on that build (`runs/24-release-1.4.rst`). They equal those of the
stage-by-stage build (`runs/23-timestamp-eco.rst`). Release 1.3's figures
come from its recorded clean run, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 28976e8, and the release
runs on that build (`runs/20-release-1.3.rst`). Release 1.2's come from its
own clean run at 10d3440 (`runs/18-release-1.2.rst`), and release 1.1's from
its clean run at 6383dbc (`runs/16-release-1.1.rst`, which also compares
release 1.0). Figures that cross an SRAM rest on its typical-only view and
are estimates.

| Target | Specification | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +5.0 ps func, +351 ps shift | +5.0 ps func, +351 ps shift | +5.0 ps func, +346 ps shift (ECO's own margin 5 ps, met) | +5.0 ps func, +341 ps shift (ECO's own margin 5 ps, met) | +5.0 ps func, +339 ps shift (ECO's own margin 5 ps, met) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +3.7 ps func and shift | +10.2 ps func and shift | +10.5 ps func and shift (ECO's own margin 8 ps, met) | +8.4 ps func and shift (ECO's own margin 8 ps, met) | +7.2 ps func and shift (ECO's own margin 8 ps, missed by 0.8 ps after routing) |
| Measurement throughput | 12,700 + 22,600 / `BUTTERFLIES` = 35,300 cycles | 29,203 cycles (bench workload) | 29,203 cycles | 29,203 cycles | 29,203 cycles | 29,203 cycles |
| Cells as placed | about 50,000 (an estimate) | 56,970 standard cells, 14% over: 52,329 logic, 1,519 clock tree, 118 hold buffers, 3,000 other repair buffers, 4 ties | 57,002, 14% over (150 hold buffers) | 57,206, 14% over: 52,528 logic, 1,519 clock tree, 150 hold buffers, 3,005 other repair buffers, 4 ties | 57,240, 14% over: 52,586 logic, 1,519 clock tree, 133 hold buffers, 2,998 other repair buffers, 4 ties | 57,267, 14% over: 52,614 logic, 1,519 clock tree, 130 hold buffers, 3,000 other repair buffers, 4 ties |
| Functional ECO (release 1.3) | no start cell moved; cells added, removed and nets rerouted within the change's bounds | | | 0 moved; 215 added (at most 303), 11 removed (30), 468 nets rerouted (936) | | |
| Functional ECO (release 1.4) | no start cell moved; cells added, removed and nets rerouted within the change's bounds | | | | 0 moved; 239 added (at most 450), 205 removed (263), 651 nets rerouted (1,240) | |
| Functional ECO (release 1.5) | no start cell moved; cells added, removed and nets rerouted within the change's bounds | | | | | 0 moved; 249 added (at most 463), 222 removed (274), 678 nets rerouted (1,232) |
| Outline | 1.4 to 1 at 56%, die at most 32,100 um2 | 1.400 to 1, 54.8%, die 32,095.4 um2 | 1.400 to 1, 54.8%, die 32,095.4 um2 | the same die, 54.8% | the same die, 54.8% | the same die, 54.9% |
| Vt mix after leakage recovery, every standard cell | SLVT <= 25%, RVT >= 35% | RVT 92.0%, LVT 3.9%, SLVT 4.0% of cells (91.2%, 5.5%, 3.3% of area) | the same within 0.02 points | RVT 91.9%, LVT 4.0%, SLVT 4.1% of cells (91.1%, 5.6%, 3.4% of area) | RVT 91.8%, LVT 4.0%, SLVT 4.2% of cells (91.0%, 5.6%, 3.4% of area) | RVT 91.8%, LVT 4.0%, SLVT 4.2% of cells (91.0%, 5.6%, 3.5% of area) |
| Leakage, before and after recovery | reported | SS 1.43 to 1.03 mW, TT 0.86 to 0.81 mW, 0.77 mW of it the SRAMs (estimate) | the same | after the ECO SS 1.036, TT 0.806 mW | after the ECO SS 1.040, TT 0.807 mW | sign-off's power check 0.811 mW at TT on the workload (release 1.4 0.811 in the same check) |
| Slew, capacitance, fanout | Liberty limits | met | met | met | met (worst slew 0.312 ns of 0.32) | met (worst slew 0.298 ns of 0.32) |
| Clock skew and insertion delay of `clk` at SS | port skew <= 50 ps | 29 ps skew, 314 ps insertion, port skew 15 ps | 29 ps, 314 ps, 15 ps | 29 ps, 315 ps, 15 ps | port skew 14 ps, port registers' mean insertion 315 ps | port skew 15 ps, port registers' mean insertion 315 ps |
| Power on the workload at TT | reported | 70.9 mW, 47.4 mW of it in the SRAMs (estimate) | 70.9 mW | 70.9 mW | 70.9 mW | 70.9 mW |
| Static IR drop a rail, with the bumps | <= 3% | VDD 1.38%, VSS 2.19% (estimate) | VDD 1.38%, VSS 2.19% | VDD 1.38%, VSS 2.19% | VDD 1.38%, VSS 2.19% | VDD 1.38%, VSS 2.19% |
| Routing layers | signals M1 to M7, supply M8, M9 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| DRC and LVS | no error beyond a stock block's | 0 and pass | 0 and pass | 0 and pass | 0 and pass | 0 and pass |
| Testbench coverage | 90% lines and branches | 99.1% and 99.1% | 99.1% and 99.1% | 99.1% and 99.2% (patched bench) | 99.1% and 99.2% (patched bench) | 99.1% and 99.2% (patched bench) |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% | 93.3% and 85% | 96.7% and 85% | 96.7% and 85% | 96.7% and 85% |

## Status

Release 1.5 mends how the timestamp slot judges a timestamp taken at a
frame's first beat (interface description, Timestamp stream). Release 1.4
judged it against the discard set and the same-number cut as they stood
before a first beat that the port had already accepted, so a timestamp taken
at that beat's edge, or at the next edge after a cut by a frame with the
same number, was discarded, and the new frame went out with
`TIMESTAMP_MISSING` after the full wait. Release 1.5 marks a timestamp taken
before the last accepted first beat (`slot_early`), and only such a
timestamp is discarded by the same-number cut or by the number that the
beat takes out of the discard set. The interface description now also
states that a MAC sending a timestamp before its frame's first beat must
send it no earlier than that beat when the frame cuts one with the same
number that has no timestamp, or in the known limit. The change is
`eco/first_beat.patch` (RTL and bench), which make applies after the patches
of releases 1.3 and 1.4 to a copy under `build/first_beat`, and it goes into
release 1.4's final database as a functional ECO by the same scripts (`make
first-beat first-beat-views`, floorplan document, Functional ECO of release
1.5). The ECO added 1 register, 216 gates and 6 input buffers, removed the
222 cells that drove nothing afterwards (release 1.4's cones of the same
points with the delay cells of its repair), moved no start cell and routed
375 nets clean, and the repair took 10 Vt swaps for setup, 31 for hold and
26 delay cells (`runs/26-first-beat-eco.rst`).

Release 1.5 is not signed off as the requirements define it, since no
`make signoff` of its commit has run to its end. Its sign-off runs passed
on a build made from an empty folder in this project's checkout, stage by
stage, in which the last route of the ECO's repair was run by hand after
the kernel had killed it for memory (run record "Release 1.5 ECO"): with
`--record`, SIGNOFF PASS for `ftm_engine` (29 passed),
`ftm_engine_clipping` (30), `ftm_engine_timestamp` (30) and
`ftm_engine_first_beat` (30), and with `--release` SIGNOFF PASS for all
four (30, 31, 31 and 31), lock and record passing and nothing pending. The
clean run, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
7dcf9a3 with an empty build and nothing else on the machine, rebuilt
releases 1.2 and 1.3, whose committed views came out byte for byte, and
was stopped after 329 minutes in the route of release 1.4's ECO, since on
that machine every stage took about 2.2 times as long as in release 1.4's
clean run and the whole run needs about ten hours, more than the machine
was available for. No sign-off run or own script ran in it
(`runs/27-release-1.5-clean-run.rst`).

The patched copy passes `signoff run signoff/ftm_engine_first_beat.toml
--only lock,design,bench,coverage,mutants`: its twelve bench runs, coverage
of 99.1% of lines and 99.2% of branches, and mutants at 96.7% and 85% with
release 1.1's four survivors. No mutant of the draw fell in the new logic.
The bench's new parts of `timestamp_wait` fail on release 1.4's RTL at the
three timestamps taken at or after the accepting edge and pass on release
1.5's, and their rounds at the edge before pass on both. Of five hand-made
mutants of the new logic four fail the bench, and the fifth, the discard
set's exception taken without `slot_early`, survives, because by our
reasoning no stream that keeps the numbering rule reaches the difference
(`runs/26-first-beat-eco.rst`). The response testbench holds release 1.5's
RTL to all 30 bounds, with the same-number cut and the known limit at their
new edges, and its fail check catches all 26 checks.

Release 1.4 mends how the engine pairs timestamps with frames (interface
description, Timestamp stream). In release 1.3 a frame cut without a
timestamp kept its number in the set of dropped frames for three frames, so
the next frame with that number lost a timestamp sent ahead of its first
beat, and a timestamp that came after its frame's wait had run out could be
given to a later frame with the same number, which then left without a flag.
Release 1.4 remembers a frame whose wait ran out, clears the set once a
timestamp is kept (timestamps come in frame order), ends a measurement as
missing at once when the slot holds a later frame's timestamp, and discards
the timestamp of a frame cut by one with the same number. The RTL, model and
test change is `eco/timestamp.patch`, which make applies after
`eco/clipping.patch` to a copy under `build/timestamp`, and it goes into
release 1.3's final database as a functional ECO by the same scripts as
release 1.3 (`make timestamp timestamp-views`, floorplan document, Functional
ECO of release 1.4). The ECO added 1 register, 205 gates and 4
input buffers, removed the 205 cells of the old logic that drove nothing
afterwards, moved no start cell and routed 379 nets clean, and the repair
took 9 Vt swaps for setup and 29 delay cells for hold
(`runs/23-timestamp-eco.rst`).

Release 1.4 is signed off. Its clean run, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of 8c4f675 with an empty build,
built releases 1.2, 1.3 and 1.4 in 206 minutes on eight threads and gave
SIGNOFF PASS for `ftm_engine` (28 passed), `ftm_engine_clipping` (29) and
`ftm_engine_timestamp` (29), with every set of own scripts passing and exit
0. The lock check had nothing to compare in that clone, and the release
runs made it. Its final netlists, ECO reports, views and recorded figures equal those
of the stage-by-stage build. The release runs of all three configurations
on that build then gave SIGNOFF PASS with nothing pending
(`runs/24-release-1.4.rst`).

The patched copy passes `signoff run signoff/ftm_engine_timestamp.toml
--only lock,design,bench,coverage,mutants`: its twelve bench runs, coverage
of 99.1% of lines and 99.2% of branches, and mutants at 96.7% and 85% with
release 1.1's four survivors, which `tests/formal` proves. Two of the draw's
mutants fell in the new logic and were caught. The bench's cases of the two
faults, of a cut by a frame with the same number and of a timestamp two
frames ahead fail on release 1.3's RTL and pass on release 1.4's. Two more
cases guard details of the mend (a later frame's timestamp in the slot at
such a cut, and a timestamp taken at the edge where the wait runs out), and
each of eleven hand-made mutants of the new logic fails the bench (`runs/23-timestamp-eco.rst`).
Release 1.3's bench run on release 1.4's RTL fails one run, `registers`,
which sends timestamps two and three frames ahead and then a frame with the
previous frame's number, against the numbering rule; release 1.4 keeps such
timestamps for their frames. The patched bench's `registers` follows the
rule.

The block has no spare cells. A spare-cell ECO for release 1.3's routed
block was scripted, but its held route never routed clean
(`runs/22-spare-cells.rst`), and release 1.4 does not carry it. Its files
stay in the tree outside the build and CI: `eco/spares.py`,
`eco/held_route.py`, `eco/wire_shapes.py`, `eco/spare_group.txt`,
`eco/spares.mk`, `eco/spare_trial.py`, `eco/spare_trial.toml`,
`scripts/held_wires.py`, `scripts/spare_map.py`, `scripts/spare_reach.tcl`,
`scripts/spare_picture.py`, `scripts/control_cell_kinds.py` and
`signoff/ftm_engine_spares.toml`. They run at commit d17b912 (`make spares`
on release 1.3's build), whose floorplan document (Spare cells) and
integration notes describe the group mix, grid, stitch and use.

Release 1.3 is signed off. Its clean run built release 1.2's base and then
the ECO from a fresh clone of 28976e8 in 126 minutes on eight threads, and
gave SIGNOFF PASS for both configurations, `ftm_engine` (29 passed) and
`ftm_engine_clipping` (30 passed). The release runs on the same build, with
the recorded figures and nothing pending, gave SIGNOFF PASS for both. The
project's own scripts passed on both, but those of the ECO did not start
inside `make signoff`: its two background makes raced on a build stamp, and
we ran `make clipping-checks` in the same build afterwards, which rebuilt
nothing and passed (`runs/20-release-1.3.rst`). The race is mended after
the release: since ee72edc `make signoff` runs the two sets of own checks
one after the other. Releases 1.2, 1.1 and 1.0 stay signed off at their own commits.

Release 1.3 adds the `CLIPPED` result flag (bit 9, and bit 9 of
`LAST_FLAGS`), which marks a measurement made from estimates at full scale
(specification, Clipped estimates). It goes into release 1.2's routed block
as a functional ECO, and release 1.2's RTL, constraints and flow stay as
they were, so `make` still builds release 1.2's databases byte for byte.
The RTL, model and test change is `eco/clipping.patch`, which make applies
to a copy under `build/clipping`. `eco/netlist_cones.py` finds the new
registers and the points they change in the patched netlist, and
`eco/clipping.tcl` builds their cones into the block: 7 registers (scan
flops on the nearest clock leaf and chain), 203 gates and 5 buffers, with
no start cell moved. The hold and setup ECO of release 1.2 then repairs
hold to 8 ps and setup to 5 ps on the same database, with 21 Vt swaps, and
fill goes back after the last routing (floorplan document, Functional ECO
of release 1.3; `runs/19-clipping-eco.rst`). The ECO's views are in
`views/clipping/`; their LEF equals release 1.2's.

What changed from release 1.2 to 1.3, besides the flag:

- The ECO's hold and setup repair takes a setup margin,
  `FTM_ECO_SETUP_MARGIN`, which is 0 for the base and 5 ps for the
  functional ECO.
- `scripts/scan_shift.sh` and `scripts/four_state.sh` take another work
  folder and design file, and `scripts/cell_classes.tcl` counts the ECO's
  cells. `scripts/eco_picture.py` draws the ECO's cells.

Release 1.2 is release 1.1's layout up to the routed database, with the
ECO's hold margin at 8 ps instead of 3 ps (`flow/eco.mk`), so that a chip's
flat timing, which can read hold inside the block 4 to 6 ps worse, still
meets it. Its clean run from a fresh clone of 10d3440 took 121 minutes and
gave SIGNOFF PASS with every own script passing.

What changed from release 1.1 to 1.2, besides the margin and the route session:

- The ECO looks the cells of a path report up through the timer, because the
  database escapes a flop's brackets; the old lookup stopped the ECO on a
  flop-to-SI link. A failed ECO route is kept beside the output.
- Build stamps name build files relative to the build folder, so a copied
  build reruns nothing, and the views stage is stamped by content.
- `scripts/sram_clock_offset.tcl` measures the SRAM clock offsets, and
  `scripts/hold_slacks.tcl` writes setup slack too; the tree-to-route setup
  difference is in the floorplan document.

What changed from release 1.0 to 1.1:

- Register copies. Every register with more than 32 loads in the SRAM
  interface of more than one SRAM now has registered copies, one per SRAM or
  per slice of the data it selects (`scripts/register_fanout.tcl`,
  `runs/13-register-copies.rst`). The largest such fanout fell from 727
  loads to 84. The changed units are proved equal to release 1.0's at their
  ports from reset (`tests/formal/register_copies`). The routed block met
  setup at SS with +13.9 ps before the ECO, where release 1.0 missed by
  30.6 ps, and the ECO made no setup swap.
- Post-route hold ECO. The route stage stops after detailed routing and fill
  goes in after the leakage recovery. The ECO times each mode with its own
  SDC, mends hold misses by slower Vt swaps and then by delay cells, routes
  only the nets it touched and extracts again (floorplan document, ECO).
- Hold margin. The tree stage repairs hold to 5 ps instead of 20 ps, the 1%
  point of the routed-minus-tree difference measured per endpoint on the
  fourth pass (`runs/14-hold-margin.rst`, floorplan document, Repair
  margins). The block carries 118 hold buffers against 3,585.
- Excepted endpoints. `scripts/excepted_endpoints.tcl` lists them by
  exception. The 40 added in release 1.0 are 20 registers of the third
  review's fixes under the reset bound in shift (`runs/11-excepted-endpoints.rst`).
  Release 1.1's 1,548 add the register copies that have a synchronous reset.

Open items and known weaknesses:

- Release 1.5 is not signed off as the requirements define it: no `make
  signoff` of its commit has run to its end (see Status).

- Release 1.1's hold at FF is +3.7 ps at sign-off. The sign-off command's
  notes on closing report hold inside a block reading 4 to 6 ps worse in a
  chip's flat timing on this kit, which is more than that. Release 1.2's
  8 ps ECO margin (+10.2 ps at sign-off) covers it, but it rests on those
  notes, not on a flat run of our own. A chip that times the
  block flat should check hold on the block's paths.
- The ECO's route session takes the non-default rule off the clock tree's
  upper nets, because with it on the router took up 16 of those 19 nets,
  none of them touched, and stopped on 51 markers against the rails. New ECO
  wires therefore keep only the layers' own spacing to those nets, not the
  rule's double spacing; release 1.2's 64 ECO nets were routed so. Why the
  router takes them up is not proved; a reading of its source points at the
  taper of their wires near pins, which the database does not keep
  (`runs/17-after-release.rst`). Release 1.3's ECO routes its 380 nets the
  same way.
- The tree stage's 10 ps setup margin does not cover routing by itself. On
  release 1.1 the routed-minus-tree setup difference has a 1% point of
  -35.9 ps (floorplan document, Repair margins); the endpoints near the
  margin gained, as global routing repaired them again. The block
  relies on that second repair and on the ECO's setup swaps.
- The crossbar's per-lane place copies raised the fanout of the place group
  (`token_group[9][0]`) to 51 loads, and `span_one`, `stage[0]`, `stage[1]`
  and `stage[3]` keep 33 to 82 loads of row and lane arithmetic, which were
  left without copies.
- Release 1.3's ECO copies each changed point's fan-in cone whole from the
  patched netlist. The ring's read multiplexer for bit 9 is therefore built
  twice, once for each ring entry, and not merged with the block's own
  logic, which makes most of the 203 new gates.
- The ECO places each new cell at the mean of the pins it connects, so the
  cones between the west ingress and the east result formatter spread along
  the band (floorplan document, Functional ECO of release 1.3). A cone input
  whose new loads lie more than 40 um away takes a buffer at its driver. On
  `result_ready`'s net that buffer cost the port's path into the new
  `result_data[57]` register 67 ps, which the setup repair won back with Vt
  swaps; port nets should be left without one (`runs/19-clipping-eco.rst`).
- Release 1.5's hold at FF is +7.2 ps, 0.8 ps under the ECO's own 8 ps
  margin, from `u_result_formatter.slot_time[25]` into `timestamp[25]`.
  The repair brought it to +8.3 ps before its route, and routing and
  extraction of the repaired nets took 1.0 ps. It still covers the 4 to 6 ps that a chip's
  flat timing can lose on this kit, with about 1 ps to spare. The next ECO
  on these paths should repair hold to a margin above 8 ps by what its
  route takes. Release 1.4's was +8.4 ps on the same paths.
- Release 1.5's ECO rebuilt release 1.4's cones of the same 57 points
  whole, so it removed release 1.4's 193 ECO cells and 29 delay cells and
  added their replacements, instead of editing the discard decision alone.
- The ports can't tell a late timestamp from one sent ahead for the next
  frame with the same number when the three frames between them take no
  timestamp, nor a cut frame's timestamp from one sent ahead for the frame
  that cuts it with the same number. The engine discards such a timestamp
  when it was taken before the new frame's first beat (interface
  description, Timestamp stream), so that frame is sent with
  `TIMESTAMP_MISSING`, and the MAC must send it no earlier than that beat.
- Release 1.4's ECO, like release 1.3's, copies each cone whole, so the
  48 timestamp bits' load logic and the 78 buffers of its found and lost
  decisions were built again beside the block's own and the old logic
  swept. The cone finder pairs registers that synthesis merged under
  another name by their D net's name and inputs; a merge that also renames
  the D net would make them new registers.
- The response testbench (`tests/response`, `make response-bounds`) holds
  release 1.5's RTL to the interface description's 30 response bounds, in
  RTL simulation only and not on the netlist. Four of them needed a reading
  that the interface description leaves open (`tests/response/README.md`),
  and two (`est_ready` after the resets, the configuration write's 200 ns)
  have about three times the margin that any small change of the RTL could
  use up, so their fail check tightens the bound instead.
- The SRAM view is typical only, so every figure that crosses an SRAM is an
  estimate, held with a 10% derate.
- The block is 14% over the specification's estimate of about 50,000 cells
  as placed, with one butterfly (`BUTTERFLIES` = 1), the count that comes
  nearest it. Its 52,329 logic cells are 5% over.

## Releases

Release 1.0 is commit 548503f, tagged `v1.0`. Its RTL, flow, constraints and
sign-off configuration are those of 916700d, and its committed views are
the clean run's at that commit. `signoff run signoff/ftm_engine.toml
--release` on the clean run's build, at 7c40a27 with the recorded figures,
gave SIGNOFF PASS with nothing pending. No single `make signoff` of ours
ran from a fresh clone of 548503f itself.

Release 1.1 is the commit tagged `v1.1`. It adds the clean run's
`runs/signoff.csv`, its run record, its rows in the run table and this README
to 6383dbc, and its other
files equal 6383dbc's. The clean run cloned 6383dbc, linked `build/` to an
empty folder and ran

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/ftm_engine.toml --release

and both gave SIGNOFF PASS.

Release 1.2 is the commit tagged `v1.2`. It adds the clean run's
`runs/signoff.csv`, its run record, its rows in the run table, this README
and the integration notes' figures to 10d3440's line; its stage inputs and
views equal 10d3440's, and between the two only the README, the integration
notes and the run records changed. The clean run cloned 10d3440 and ran the
same two commands, and both gave SIGNOFF PASS. It took 121 minutes, about
twice release 1.1's on the same machine, most of the difference in detailed
routing (47 against 24 minutes).

Release 1.3 is the commit tagged `v1.3`, eb32e51. It adds the clean run's
`runs/signoff.csv`, its run record, its rows in the run table and this
README to 18e5595, whose other files equal 28976e8's. The clean run cloned
28976e8, linked `build/` to an empty folder and ran

    make signoff SIGNOFF_FLAGS=--record
    make clipping-checks
    signoff run signoff/ftm_engine.toml --release
    signoff run signoff/ftm_engine_clipping.toml --release

and every sign-off run gave SIGNOFF PASS. `make signoff` builds the base
(release 1.2's databases) and then the ECO on its final database, so
release 1.3 is rebuilt from its commit by the same command; `make final
views` alone builds the base, and `make clipping clipping-views` the ECO on
top of it.

Release 1.4 is the commit tagged `v1.4`. It adds the clean run's record,
its rows in the run table, this README and the integration notes' source
of figures to 8c4f675, and its other files equal 8c4f675's (the clean run
wrote `runs/signoff.csv` again unchanged).
The clean run cloned 8c4f675, linked `build/` to an empty folder and ran
`make signoff SIGNOFF_FLAGS=--record`. The release runs ran on its build
from a second clone of 8c4f675:

    signoff run signoff/ftm_engine.toml -D build=build/ftm_engine --release
    signoff run signoff/ftm_engine_clipping.toml -D build=build/clipping -D base=build/ftm_engine --release
    signoff run signoff/ftm_engine_timestamp.toml -D build=build/timestamp -D base=build/clipping --release

and every sign-off run gave SIGNOFF PASS. `make timestamp timestamp-views`
builds release 1.4 on top of release 1.3's build.

Release 1.5 is the commit tagged `v1.5`. Its build was made stage by stage
in this checkout from an empty build folder, and the sign-off and release
runs ran on it between commits ee94dbf and 26bcf95, which differ only in
release 1.5's views, sign-off configuration, recorded figures and
documents:

    signoff run signoff/ftm_engine.toml -D build=build/ftm_engine --record
    signoff run signoff/ftm_engine_clipping.toml -D build=build/clipping -D base=build/ftm_engine --record
    signoff run signoff/ftm_engine_timestamp.toml -D build=build/timestamp -D base=build/clipping --record
    signoff run signoff/ftm_engine_first_beat.toml -D build=build/first_beat -D base=build/timestamp --record

and then the same four with `--release` in place of `--record`. Every run
gave SIGNOFF PASS, and the first three wrote `runs/signoff.csv` again
unchanged. These are the commands that `make signoff` runs, at four threads
for the first three instead of eight. `make first-beat first-beat-views`
builds release 1.5 on top of release 1.4's build. The clean run of 7dcf9a3
rebuilt releases 1.2 and 1.3 and was stopped in release 1.4's ECO (`runs/27-release-1.5-clean-run.rst`).

Each release is rebuilt the same way from its own commit: clone it, link `build/` to an empty folder and run `make
signoff`. The flow is pinned at eight
threads, and release 1.1's clean run repeated the stage-by-stage build's
databases up to the tree byte for byte, and its ECO report and views
exactly. It took 67 minutes, 29 of them in routing, with a peak of 24 GB in
detailed routing. Release 1.4's clean run took 206 minutes for three
releases. On the 2.0 GHz machine of release 1.5's clean run every stage
took about 2.2 times as long as in release 1.4's, so the whole run of
release 1.5 needs about ten hours there and about four and a half on the
faster one. Plan the machine's time for the longer figure.

## Own scripts and mutants

On release 1.5's build the own scripts of all four releases passed. On
release 1.5 (`make first-beat-checks`) that is scan shift through the
chains at 1,184, 1,184, 1,184, 1,185, 1,187, 1,184, 1,184 and 199 flops, four
states on the patched RTL, Vt shares, the floorplan check 14 of 14, and the
cell and hold buffer counts. `scripts/cell_classes.tcl` first stopped on
the ECO's input buffer `first_beat_buffer6`, a buffer of no known class,
and passed once it knew the `first_beat_` prefix.

In release 1.4's clean run `make signoff` ran the own scripts of all three
releases, and every one passed. On release 1.4 (`make timestamp-checks`)
that is scan shift through the chains at 1,184, 1,184, 1,184,
1,185, 1,186, 1,184, 1,184 and 199 flops, four states on the patched RTL,
Vt shares, the floorplan check 14 of 14, and the cell and hold buffer
counts.

The project's own scripts ran in release 1.3's clean run on both
configurations, those of the ECO right after `make signoff` in the same
build (see Status). On the base the scan shift simulation pushed a pattern
through all eight chains (6 x 1,184, 1,180 and 198 flops,
`scripts/scan_shift.sh`), and on the ECO's netlist through the same chains
at their new lengths (1,184, 1,184, 1,184, 1,185, 1,186, 1,184, 1,183 and
199). No control output was unknown after reset in the four-state
simulation of the base RTL and of the patched RTL (`scripts/four_state.sh`),
the Vt shares were met (`scripts/vt_share.py`), the floorplan, pin plan and
scan check passed 14 of 14 (`scripts/check_floorplan.tcl`), and the cell
classes and hold buffers were counted (`scripts/cell_classes.tcl`,
`scripts/hold_buffers.tcl`). Outside `make signoff`,
`scripts/sram_clock_offset.tcl` measures each SRAM's clock offset against its
input registers and fails below a given bound (release 1.1: 63.2 ps at
least at FF, `runs/17-after-release.rst`), and `scripts/hold_slacks.tcl`
with `scripts/hold_difference.py` compare tree and routed slack, hold or
setup, endpoint by endpoint.

Release 1.3's clean run left four mutants of the draw alive in each
configuration, those of release 1.1's clean run; the draw put none in the
new logic, whose hand-made mutants are in `runs/19-clipping-eco.rst`.
Release 1.2's clean run left a fifth, `peak_before` (mutant 4), which the
runs of releases 1.1 and 1.3 judged equivalent and which a draw on 6516e98
had also left. The RTL is the same in these runs, and we did not find why
that verdict changes. `tests/formal/run.sh` proves
each of them equal to the original unit at its ports, from reset and for
every input sequence, and shows each proof refuting a mutation that does
change the ports. Its last run passed 13 of 13 in 11 minutes
(`runs/12-mutant-proofs-c.rst`). The sign-off's mutant check runs only the
top-level bench and still counts them.

| Survivor | Settled by |
|---|---|
| one per-lane place copy held at 1 (`fft_sequencer.sv`) | proof: every lane of both banks is placed again by the four groups of a pair before its write, so the extra placement reaches only write data that the SRAM wrapper ignores, which a lemma proves (abc pdr, Yosys equivalence, k-induction) |
| bit 0 of the ring reset's hold count stuck at 0 (`reset_synchronizer.sv`) | proof: bit 1 of the count, the only one that reaches the port close, runs the same from any common state (abc pdr) |
| `start_pass2` stuck at 1 at the slope register (`offset_sequencer.sv`) | proof: the reloaded slope is equal whenever the angle steps, under measurement control's pass order, which a lemma with the ingress proves (abc pdr, k-induction) |
| the interpolator's idle test inverted (`parabolic_interpolator.sv`) | proof: the magnitude is loaded a cycle later, from powers that the path search holds across that cycle (abc pdr, k-induction) |
| bit 0 of `peak_before` stuck at 1 on its hold path (`path_search.sv`, draw on 6516e98) | proof: the ten refine samples arrive back to back, and the last reloads `peak_before` in the cycle the interpolator takes it (k-induction) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/ftm_engine.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation of the RTL,
then applies the release 1.3 patch to a copy (`make clipping-source`) and
runs the patched model tests and `signoff run
signoff/ftm_engine_clipping.toml --only design,bench` on it, does the same
for release 1.4 (`make timestamp-source`, both patches, and
`signoff/ftm_engine_timestamp.toml`) and release 1.5 (`make
first-beat-source`, all three patches, and `signoff/ftm_engine_first_beat.toml`)
and holds release 1.5 to the interface
description's response bounds (`make response-bounds`), and beside all that the flow through global placement, `signoff run --early` on the globally
placed database and the project's floorplan, pin plan, scan and constraint
checks. The function checks and the flow run side by side. CI places
globally without the timing-driven and routability passes, in its own build
folder, because its checks read the constraints, taps, pins and chains and
never the slack. In a fresh clone with an empty home folder it took 11.5
minutes (commit 1961e94), and 13 minutes at 958e5dc beside a sign-off run: the flow side about 11 minutes, of it 3 in
synthesis, 3 in the floorplan with the grid, 3 in placement and 2.5 in the
early sign-off, and the function side about 8, most of it the 30 mutants.
With the patched copy's checks added, CI took 7.2 minutes in a fresh clone
of 29ea7b7 with an empty home folder, and 5.8 minutes at ee72edc. With
release 1.4's copy added it took 10.1 minutes in a fresh clone of 659150a
with an empty home folder, beside a build of the layout. With release 1.5's copy and
the response testbench it took 11.2 minutes in a fresh clone of 97eb6ba with
an empty home folder, beside sign-off runs.

`make signoff` rebuilds every stage (synthesis, floorplan, placement, clock
tree, routing, ECO, leakage recovery, fill, final database and views), then
release 1.3's functional ECO on that final database (`make clipping
clipping-views`), release 1.4's on release 1.3's (`make timestamp
timestamp-views`) and release 1.5's on release 1.4's (`make first-beat
first-beat-views`), and runs the whole sign-off of the four configurations,
`signoff/ftm_engine.toml`, `signoff/ftm_engine_clipping.toml`,
`signoff/ftm_engine_timestamp.toml` and `signoff/ftm_engine_first_beat.toml`,
with the project's own scripts on each (`make own-checks clipping-checks
timestamp-checks first-beat-checks`). `make pictures` draws the
unit picture from the final database, and `tests/formal/run.sh` runs the
mutant proofs and the proofs of the register copies.

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout's Python module (`PYTHON_EXE`) and Python 3. Only SIGNOFF
PASS from `signoff` counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module a file |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, model tests, unit benches, mutant proofs, four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock, ECO and recovery scripts |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `eco/` | the patches of releases 1.3, 1.4 and 1.5 (RTL, model, cases, bench), the cone finder and the functional ECO script; the spare-cell ECO's scripts, outside the build (see Status) |
| `views/` | hand-off LEF and Liberty at SS and FF, written by `make views`; release 1.3's in `views/clipping/`, release 1.4's in `views/timestamp/` and release 1.5's in `views/first_beat/`, written by `make clipping-views`, `make timestamp-views` and `make first-beat-views` |
| `runs/` | the run table and a record of each run that decided something |
