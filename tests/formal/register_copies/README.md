# Register copies against release 1.0

Some control registers drive muxes in the interface of several SRAMs, or
across all bits of a read or write word, and their fanout set the worst
setup paths. We give each of them registered copies that load in the same
cycle from the same next-state logic, one copy for each SRAM or slice, and
keep them apart in synthesis with `(* keep *)` on one-bit processes. The
function of the block must not change, so each folder here proves one
changed unit equal to its text at release 1.0 (commit 548503f) at the
unit's ports, for every input sequence from reset.

| Folder | 1.0 modules | Parameters | Stand-ins |
|---|---|---|---|
| `estimate_ingress` | `estimate_ingress` | | |
| `fft_sequencer` | `fft_sequencer`, `fft_crossbar` | `BUTTERFLIES` = 1 | `butterfly`, `twiddle_table` |
| `offset_sequencer` | `offset_sequencer` | | `cordic`, `phase_unwrap`, `line_fit` |
| `path_search` | `path_search` | | `parabolic_interpolator` |
| `measurement_control` | `measurement_control` | | |

The crossbar's ports changed to take the sequencer's copies, so the
crossbar is proved inside the sequencer, at the sequencer's ports, which did
not change. The copies and the 1.0 values they must equal are these.

| Unit | Copy | Bits | 1.0 value |
|---|---|---|---|
| `estimate_ingress` | `valid_copy` | 8, one a 32-bit slice of each tone word | `beat_valid` |
| `fft_sequencer` | `request_odd` | 4, one for each SRAM | `stage[0]` |
| | `read_odd` | 32, one a byte of each bank's read data | `stage[0]` |
| | `capture_load` | 16, one a 16-bit slice of each word | `token_valid[3] && token_group[3] == 0` |
| | `capture_swap` | 16, one a 16-bit slice of each word | `token_swap[3]` |
| | `place_lane` | 8, one a lane of each bank | `token_valid[9]` |
| | `span_two` | 4, one for each operand and result position | `span_two` |
| `offset_sequencer` | `chain_copy` | 4, one a 32-bit lane of the read words | `wait_chain[3]` |
| | `lane_copy` | 2 x 2, one a 16-bit half of the tone | `wait_lane[3]` |
| `path_search` | `bank_copy` | 4, one a 32-bit slice of the read word | `tag_bank[3]` |
| `measurement_control` | `fft_owns_copies` | 12, one for each set SRAM and one a 32-bit slice of the xa0 and xa1 write data | `fft_owns_sets` |

In the offset sequencer the copies replace the last stage of `wait_chain`
and `wait_lane`, and in the path search the last stage of `tag_bank`. Those
tags are one stage shorter now, so their first stages are paired with
1.0's in the same file.

## How a proof runs

`prove.sh UNIT` takes the 1.0 text of the modules named in the folder's
`modules` file from git (`git show 548503f:rtl/NAME.sv`), renames each with
a `_release` suffix and places it beside the RTL as it stands. Nothing of
1.0 is kept in the repository. `miter.py` reads the ports of both tops and
writes a miter with the two copies (`u_release` and `u_new`) on the same
inputs. Every port of 1.0 must exist now with the same direction and width,
and a new port may only be an output. The miter asserts that every output
of 1.0 agrees in every cycle after the first, and reset is asserted in the
first cycle.

Both copies start from the same power-up state, which need not be zero.
Registers with the same name and width in both copies are twins. They are
assumed equal in the first cycle and asserted equal in every later one,
which the induction needs. A register copy has no twin, so the folder's
`copies.svh` names the 1.0 value it stands for, with one of two macros.

| Macro | First cycle | Every later cycle |
|---|---|---|
| `TWIN` | assumed equal to the 1.0 value | asserted equal |
| `FOLLOWER` | free | asserted equal |

The script fails if a register without a twin is not named in `copies.svh`.

The ownership copies of measurement control are `FOLLOWER`s. They are
reset, and each takes its next value from the state and inputs alone, so
they need no assumption at power-up. Every other copy here is a `TWIN`, so
it powers up equal to what it copies, as a twin register does. That is an assumption, and without it each proof fails
at step 1. In the sequencer a `place_lane` copy then loads the result banks
at the first edge where 1.0 does not, and `xa0_write_data` differs at
step 1. In the ingress `ing1_write_data` differs at step 1 the same way. In
the other two the differences reach registers in the data path at step 1
(the CORDIC's input, the tap magnitude), and we did not follow them to the
ports. Reset clears none of these registers, and the SRAMs ignore their
write data while enable is low, but the miter compares every port in every
cycle.

### Stand-ins

Multipliers and dividers are too large for the SMT solver in two copies.
In a trial of the sequencer with the real butterfly and twiddle table, the
base case did not get past step 1 in 4 minutes, where the whole proof with
stand-ins takes 7 s. The modules named in a folder's `stand_ins` file are
therefore replaced by stand-ins with the same ports, whose outputs are free
inputs of the miter, so both copies see the same values. The miter asserts
that the inputs of each stand-in agree between the copies in every cycle.
The script fails if a replaced module differs from its 1.0 text, or if it
does not sit exactly once in each copy at the same path, since two
instances would see the same free values.

This is sound. Take a run of the real design in which a port differs, and
in it the first cycle, and within that cycle the first signal in
combinational order, at which a port or a stand-in input differs. Until then
both real modules saw the same inputs from the same power-up state, so their
outputs agreed. The miter with those outputs as its free inputs follows the
same run up to that point and fails there.

Only the modules named in `modules` may differ from 1.0. The script lists
every module below both tops and fails if any other one changed since
548503f. The units' own assertions are dropped, as in the mutant proofs,
and only the miter's checks remain.

SymbiYosys runs the miter in `mode prove` with k-induction (`smtbmc
yices`) to the depth in the folder's `miter.sby`. A proof passes only on
PASS. A counterexample, a failed induction, a time-out or a tool that can't
run fails the script.

## Checks that must fail

Each folder has a `broken.diff` that breaks one copy of one select. The
script applies it to a copy of the unit, runs the same proof and passes only
if the base case finds a counterexample from reset. A failed induction is
not enough here. The counterexample also shows that the miter's assumptions
can be met.

| Unit | Broken copy | Outcome |
|---|---|---|
| `estimate_ingress` | `valid_copy[5]` loaded from `beat_valid` instead of `accept` | counterexample at step 3 on that copy |
| `fft_sequencer` | `capture_swap` of word 1, slice 3, inverted | counterexample at step 1 on that copy |
| `offset_sequencer` | `chain_copy[2]` loaded from stage 1 of `wait_chain` | counterexample at step 1 on that copy |
| `path_search` | `bank_copy[1]` inverted | counterexample at step 1 on that copy |
| `measurement_control` | `fft_owns_copies[6]` loaded a cycle late, from `fft_owns_sets` | counterexample at step 12 on that copy, on entering a transform state |

The counterexamples stop at the copy's own check, which fails first. In a
trial we ran the broken sequencer as a bounded check with the real butterfly
and twiddle table and only the ports asserted, and `xa0_write_data` and
`xa1_write_data` differed from 1.0 at step 13.

## Results

One run of `prove.sh` with no arguments. Each proof runs its base case and
its induction side by side, as two solver processes.

| Unit | Twin registers | Depth | Proof | Broken copy |
|---|---|---|---|---|
| `estimate_ingress` | 26 (404 bits) | 5 | PASS, 1 s | refuted, 1 s |
| `fft_sequencer` | 29 (654 bits) | 3 | PASS, 7 s | refuted, 1 s |
| `offset_sequencer` | 37 (503 bits) | 3 | PASS, 1 s | refuted, 1 s |
| `path_search` | 47 (1,694 bits) | 3 | PASS, 52 s | refuted, 1 s |
| `measurement_control` | 20 (104 bits) | 16 | PASS, 2 s | refuted, 1 s |

The whole run took 75 s. Over five runs the path search took 47 s to 52 s
and every other step 2 s or less.

## What is not covered

- `ftm_engine` is not proved. A formal proof of the whole engine is not
  attempted. Its SRAM muxes now select with the ownership copies instead of
  `fft_owns_sets`, which the `measurement_control` proof shows to be equal
  in every cycle after reset, so the change at the top is a substitution of
  equal signals. That step is an argument, not a machine proof.
- Each unit proof starts both copies from a common state in a cycle with
  reset asserted. In the engine the state at the first reset comes from
  whatever ran before it, so for the registers that reset does not clear,
  a common state at that point is assumed and not shown.
- `BUTTERFLIES` = 2 is not run.
- The arithmetic inside the stand-ins is not compared, because both copies
  contain the same unchanged modules.
- The proofs are on the RTL. Whether synthesis keeps the copies apart, and
  whether the netlist matches the RTL, is not checked here.

## Running

    tests/formal/register_copies/prove.sh                 every unit, then each broken.diff
    tests/formal/register_copies/prove.sh UNIT            one unit
    tests/formal/register_copies/prove.sh UNIT FILE       the same proof with a mutation of the unit

`tests/formal/run.sh` runs this folder's driver in place of the mutant
proof script. Outputs and traces go to `build/formal/register_copies/UNIT`,
or under `BUILD_DIR` when it is set.
