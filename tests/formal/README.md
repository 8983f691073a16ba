# Mutant proofs

Five mutants of the sign-off's draw survive every bench run, because
nothing outside their unit can see the change. Each folder here proves one
mutant equal to the original unit at the unit's ports, for every input
sequence from reset, with the unit's neighbours held to what they actually
do. The survivor numbers are those of the draw on the RTL of commit 04f4437.
Two more folders prove hand-made mutants of release 1.3's clipping flag,
which survive the patched bench, on the patched copy of the RTL.

| Folder | Survivor | Unit |
|---|---|---|
| `place_lane` | 3, copy 7 of `place_lane` (lane 3 of bank 1) stuck at 1 | `fft_sequencer` at one butterfly |
| `peak_before` | 4, bit 0 of `peak_before` stuck at 1 on its hold path | `path_search` |
| `hold_count` | 92, bit 0 of `hold_count - 2'd1` stuck at 0 | `reset_synchronizer` |
| `pass_slope` | 94, `start_pass2` stuck at 1 at the slope register | `offset_sequencer` |
| `magnitude` | 99, the idle test inverted at the magnitude register | `parabolic_interpolator` |
| `xa1_write` | none, `request_odd[1]` stuck at 1 in the write of bank XA1 | `fft_sequencer` at one butterfly |
| `clipped_reset` | hand-made, `frame_clipped` kept through a reset | `estimate_ingress`, `measurement_control` and `result_formatter`, patched |
| `clipped_outside` | hand-made, clipped beats outside a frame counted | `estimate_ingress`, `measurement_control` and `result_formatter`, patched |

The draw no longer picks the mutant of `xa1_write`. It was survivor 0
while the write of XA1 read `stage[0]`, and that expression now reads
`request_odd[1]`, the copy of the stage parity that drives XA1. We keep the
proof because it states a real property of the sequencer. The write pin of
XA1 may follow every write request, because in even stages XA1 is enabled
only for reads, which never fall in the cycle of a write request, and the
SRAM wrapper ignores the pin while XA1 is not enabled.

Two proofs compare a port only in some cycles, each time because the SRAM
wrapper behind it provably ignores it otherwise. In `xa1_write` the write
pin of XA1 is compared only while XA1 is enabled. In `place_lane` bits
127:96 of the XA1 and XB1 write data are compared only while that SRAM is
enabled for a write.

## How a proof runs

`prove.sh NAME` copies the unit, applies `mutant.diff` to the copy and
renames its module with a `_mutant` suffix. The unit comes from `rtl/`, or
from the folder named in the folder's `source` file, relative to the
checkout. The clipping folders name `build/clipping/src/rtl`, which
`make clipping-source` writes, and the proof fails if that copy is missing.
A folder's `cells` file lists kit cell models to read beside the RTL. The
patch must apply exactly, so an edit of the unit in `rtl/` stops the proof
until the diff is redone. `miter.sv` then places the original
(`u_original`) and the mutant (`u_mutant`) side by side on the same inputs
and asserts that their ports agree. The units' own assertions are dropped,
as in the mutant draw.

Both copies start from the same power-up state, which need not be zero.
`common_state.py` lists every register of the flattened miter and writes an
assumption that ties each register of the mutant to its twin in the first
cycle. It fails if a flop has no named register. A register that the
mutation leaves unread is removed from one copy, and its twin then starts
free. Units with a reset are also reset in that first cycle.

SymbiYosys runs each proof in `mode prove` with the engine named in the
folder's `.sby` file, so a bounded check can't pass for a proof. The small
reset synchronizer goes through `abc pdr` as it is. The larger units use
k-induction (`smtbmc yices`), which needs the state to be tied down, so
these miters also assert that every register outside the mutated cone
matches its twin (`equal_state_asserted.svh`, generated). A folder's
`diverging` file names the registers that may differ, with every other
name of their bits.

Where the equality needs a fact about a neighbour or a deeper invariant of
the unit, the miter assumes it and a lemma in the same folder proves it
(`lemma_*.sv`, run first, with `abc pdr`). The two lemmas over
`measurement_control` (`lemma_order` and `lemma_search`) also contain
`estimate_ingress`, because the frame's configuration is latched there at
the edge that accepts the first beat. The estimate stream and the core's
configuration copy are free, so these lemmas need no assumption about when
the configuration may change.

In `xa1_write` and `place_lane` the datapath is matched by Yosys's
`equiv_simple` and `equiv_induct` beforehand (`matching` gives the
parameters), because the SMT solver can't show two copies of the butterfly
multipliers equal in reasonable time. The miter then assumes that match,
and the script checks that every register it assumes equal was matched
there.

## The place copy of lane 3 of bank 1

The sequencer holds eight copies of its place control, one for each 32-bit
lane of the two result words, and each copy is `token_valid[9]` in the
original. The draw's netlist ties the input of the copy that feeds lane 3
of bank 1 (`place_lane[1][3]`, bits 127:96 of `bank1_write_data`) to 1. The
mutant therefore loads that lane in every cycle after reset in which the
crossbar routes a butterfly result there, also when no token is at the
place stage.

The four groups of a pair reach the place stage in four cycles in a row,
with one swap and one span, and between them they place every lane of both
banks exactly once. The last group requests the write. Whatever the mutant
put into the lane in an idle cycle before the pair is therefore overwritten
by the pair's own result before the write is presented. A stage ends only
with the write of its last pair and an empty token line, and the spans
change only then, so this holds across stage starts and ends as well.

In cycles without a write the lane does differ at the ports. The SRAM
wrapper registers the write data beside its enable and write pins, and the
kit's macro model stores `wd_in` only on an edge with `ce_in` and `we_in`
high. `lemma_write_data` proves that the wrapper's macro pins agree on
those edges, and its read data in every cycle, when the write data is free
in every cycle without a write request. In the engine the XB1 wrapper takes
its write pin as `fft_owns_copies[3] & fft_xb1_write`. The XA1 wrapper
takes its pins and its write data slices through other bits of
`fft_owns_copies`, which the `measurement_control` proof in
`register_copies` shows equal to one another in every cycle after reset.
Neither wrapper therefore sees the sequencer's write data in any other
cycle.

## The clipping bits

`estimate_ingress` keeps one clipping bit a chain for the frame
(`frame_clipped`). A first beat loads the bits and every later beat that
the frame takes in sets them. The only reader is `result_formatter`, which
copies them into the flags of a beat when it loads the beat into its output
register and into `LAST_FLAGS` when the last beat is taken. Both happen
only while the formatter is at `EMIT`. The two mutants change the bits
between results, so they can only show through the formatter and, after
it, through the result port and the status counters of
`measurement_control`.

Each miter therefore holds two copies of the three units (`cluster.sv`),
wired as in `ftm_engine`, and compares every signal that they send to the
rest of the engine or to the block's ports. The offset sequencer, the
transform and the path search are cut at their ports, and their done
pulses, search results and slopes are free inputs that both copies share,
so the proof holds for any behaviour of those units. Reset, `port_close`,
the configuration copy and the three streams are free as well, with reset
in the first cycle.

Without its reset (`clipped_reset`) the mutant's bits can differ from a
reset up to the next first beat. In that time no frame is open, so the
ingress sends neither a frame start nor an end, control and formatter stay
idle and no beat is loaded. The miter asserts exactly that (`quiet`) for
every cycle in which the bits differ, and k-induction closes without a
lemma.

The mutant of `clipped_outside` also sets its bits on beats outside a
frame. Such a beat can only have been accepted while the port was open,
and the port closes at the edge that takes a frame's last beat and opens
again two cycles after the formatter's `done`. `lemma_idle` proves on one
copy that a beat outside a frame reaches the framing only while control
and formatter are idle, and the miter assumes this. From there the argument
is the one above, since the next first beat loads the bits again.

The formatter clocks its timestamp slot through the kit's clock gate, so
these folders read the behavioural model of `ICGx1_ASAP7_75t_R` that the
bench uses (`cells`) and run with `multiclock on`. A clock cycle is then
two solver steps, the clock itself is a free input, and the miters use
depth 3.

## Running

    tests/formal/run.sh                 every proof, then every broken.diff
    tests/formal/prove.sh NAME          one proof
    tests/formal/prove.sh NAME FILE     the same proof on another mutation

`run.sh` first brings the patched copy up to date (`make clipping-source`),
and if that fails the clipping folders count as failed without a run. It
also applies each folder's `broken.diff`, a mutation that does change the
ports, and passes only if every proof refutes it. In both clipping folders
`broken.diff` makes a first beat OR its bits into the old ones instead of
loading them, on top of the mutation. Outputs and counterexample traces go
to `build/formal/NAME`. A folder with its own `prove.sh`
(`register_copies`, which proves the register copies equal to release 1.0
and has its own README) is run through that script instead. The results are
recorded in the run records on the mutant proofs in `runs/`.
