# Response bounds

The interface description gives bounds on how soon `ftm_engine` answers at
its ports: when `est_ready` and `ts_ready` rise again, how long the
timestamp wait lasts, how fast the ring node passes a message, when the ring
registers hold a result's status, when a configuration write takes effect
and how many edges each reset takes. `response_tb.sv` holds release 1.5 to
every one of them. Release 1.5 is the base RTL with `eco/clipping.patch`,
`eco/timestamp.patch` and `eco/first_beat.patch` applied in that order, as
`make first-beat-source` writes it to `build/first_beat/src`, and the
testbench is always built from that copy. Release 1.4's copy no longer
passes, because it discards a timestamp taken at the edge of a first beat
with its number (`ts_recut_discarded` +1, `ts_limit_discarded` 0).

`make response-bounds` rebuilds the copy if needed and calls `run.sh`, which
builds the testbench with Verilator into `build/response/` and runs every
entry, four at a time. A run from a clean build takes about 40 s, of which
the build is 33 s. The script fails if a tool or file is missing, if the
build fails, if any run fails or times out, or if a run does not report a
PASS line for each item it owns. It then prints one line for each item with
the worst figure over all runs and the run that gave it, and
`RESPONSE BOUNDS PASS: 30 items` last when every item passed.

## Measurement

Every stream input changes at a falling edge of its clock, and every output
is a register, so a port value is read at the falling edge before the rising
edge that samples it. Edges are counted from 1, the first rising edge after
the event. Times are those of the rising edges, in ns. A figure in edges
counts `clk` edges and one in ring edges counts `ring_clk` edges.

Only legal inputs are driven. Timestamps come in frame order and are taken
before a later frame with their number starts, frames are numbered in turn,
resets are held for three cycles or more with the clock running, and at
power-up both resets act before either is released. Reset inputs never
change at a rising edge.

The status registers are read over the ring, with a read of `FRAME_COUNT`
(or `LAST_FLAGS` after core resets) every second ring edge, and a read whose
data beat is accepted more than the bound after the result's last beat must
return that result's values or a later result's. Because these reads are 20
ns apart, the exact load time is also taken from the ring registers' load
enable inside the design, and that time is the figure. Besides this, only
the synchronised resets (for the edge at which the logic sees its reset) and
the status handshake's state (to count the results that end during a
handshake) are read from inside.

Every item also counts its events, and an item that a run owns but never
saw fails that run.

## Items

The sections are those of the interface description, and the figures come
from a run of `make response-bounds` on release 1.5's copy. For the four
same-number cut and known limit items a timestamp's place is its edge minus
the edge that accepts the first beat, so one taken with the beat is at 0.

| Item | Section | Bound | Worst measured | Run |
|---|---|---|---|---|
| `est_ready_closed` | Estimate stream | `est_ready` low from the edge that accepts a frame's final beat until its result's last beat is taken | 0 edges high | all |
| `est_ready_reopen` | Estimate stream | `est_ready` high at the third edge after the one that takes the result's last beat, or earlier | 3 edges | `est_ready_1` |
| `est_ready_reset` | Estimate stream | `est_ready` high within 200 ns once both domains are out of reset | 63.2 ns | `resets_10.013_4.05` |
| `framing_result` | Estimate stream, framing rules | with its timestamp in the slot, a framing error's first beat is offered at the 17th edge after its last beat | 17 edges | `est_ready_1` |
| `ts_discard_ready` | Timestamp stream | `ts_ready` high by the second edge after taking a timestamp whose number is in the discard set | 2 edges | `ts_ready` |
| `ts_cut_ready` | Timestamp stream | `ts_ready` high by the third edge after the first beat that cuts the timestamp's frame | 3 edges | `ts_ready` |
| `ts_wait_start` | Timestamp stream | first beat offered at R or five edges after the timestamp is taken, whichever is later | 0 edges off | `ts_wait_error` |
| `ts_wait_length` | Timestamp stream | without a timestamp, first beat offered with `TIMESTAMP_MISSING` at R + 65,535 | 65,535 edges | `ts_wait_error` |
| `ts_wait_last_edge` | Timestamp stream | a timestamp taken 8 or more edges before R + 65,535 is used | earliest miss at 4 edges before | `ts_wait_error` |
| `ts_recut_discarded` | Timestamp stream | with a same-number cut, a timestamp taken up to the edge before the one that accepts the cutting first beat is the cut frame's | latest discard at -1 | `ts_windows` |
| `ts_recut_kept` | Timestamp stream | one taken at that edge or later belongs to the new frame | earliest use at 0 | `ts_windows` |
| `ts_limit_discarded` | Timestamp stream | after a dropped frame and three frames without a timestamp, one with its number taken before the edge that accepts the fourth frame's first beat is discarded | latest discard at -1 | `ts_windows` |
| `ts_limit_kept` | Timestamp stream | one taken at that edge or later is kept for the new frame | earliest use at 0 | `ts_windows` |
| `result_next_beat` | Ports, Result stream | `result_ready` loads the output register, so the next beat is offered at the edge after a take | 1 edge | all |
| `result_hold` | Result stream | `result_valid`, `result_data` and `result_last` hold while stalled | 0 changes | all |
| `ring_header` | Register ring | with `ring_out_ready` high, a header leaves at the first ring edge after its data beat is accepted, not before | 1 ring edge | `ring` |
| `ring_data` | Register ring | the data beat leaves no later than the second ring edge after it is accepted | 2 ring edges | `ring` |
| `config_apply` | Configuration crossing | a write applies to every frame starting 200 ns or more after its data beat | latest previous value at 61.2 ns | `config_10_3.3` |
| `config_before` | Configuration crossing | a write applies to no frame that started before it | 0 frames | `config_10_3.3` |
| `status_bound` | Status crossing | ring registers hold a result's values within 100 ns of the edge taking its last beat, also when it ends during a handshake | 89.1 ns | `status_10.013_4.05` |
| `status_idle` | Status crossing | within 40 ns with the crossing idle | 33.0 ns | `status_10.013_4.05` |
| `status_reset` | Status crossing, Resets | within 100 ns for a result ending in the first 64 cycles after a core reset | 70.8 ns | `status_3.3` |
| `reset_close_core`, `reset_close_ring` | Resets | ready and valid outputs low after the second edge from the reset input's fall | 2 edges, 2 ring edges | `resets_10_3.3` |
| `reset_logic_core`, `reset_logic_ring` | Resets | the logic is reset at the fourth edge from the fall and leaves reset at the fourth edge from the rise | 4 edges, 4 ring edges | `resets_10_3.3` |
| `reset_open_core`, `reset_open_ring` | Resets | no port opens before the seventh edge from the rise | 7 edges, 7 ring edges | `resets_10_3.3` |
| `reset_first_core`, `reset_first_ring` | Resets | the first handshake completes at the seventh edge, with `ts_valid` or `ring_in_valid` held | 7 edges, 7 ring edges | `resets_10_3.3` |

R is the edge at which the first beat is offered when the timestamp is
already in the slot. For one-beat frames it is measured in the same run and
must be the 17th edge after the last beat. For the measured frame of
`tests/cases/short.hex` it is taken, as the interface description says, from
a run of the same frame with its timestamp in the slot.

Some bounds need a reading that the interface description leaves open.

- `est_ready_reset` is counted from the later rise of the two reset inputs,
  which is earlier than the point where the logic leaves reset.
- For `status_idle` a result counts as idle when the previous result since
  the last core reset ended 300 ns or more earlier and its own last beat is
  taken more than 64 edges after the core reset's rise. Results taken within
  those 64 edges belong to `status_reset`.
- `config_apply` reports the latest frame start after a write that still had
  the previous `TWO_CHAINS`, read from the `ABSENT` flag of framing-error
  results. Writes are 250 ns or more apart, so at most one is open for any
  frame.
- `reset_logic_core` and `reset_logic_ring` take the fall from `result_last`
  and `ring_out_first`, which are reset but not gated, and both edges from
  the synchronised reset inside the design.

## Runs

| Entry | Sweep |
|---|---|
| `est_ready_1`, `est_ready_2` | one-beat, early, late and measured frames, next frame waiting or up to 40 edges later, `result_ready` high, toggling, random and in stalls of up to 300 cycles |
| `ts_ready` | discard-set timestamps with a measurement waiting or not, after a wait that ran out, and cuts by another number and the same number |
| `ts_wait_error`, `ts_wait_measured` | timestamp taken from R - 12 to R + 12 and from R + 65,523 to R + 65,534, and none |
| `ts_windows` | timestamp from 3 edges before to 4 edges after the cutting first beat and to 3 edges after the fourth, and the new frame's own 200 or 300 edges after the beat when the first was taken before it |
| `ring` | 1,500 random messages (own reads and writes, other nodes, done, stray data beats, replaced headers) with gaps, then 500 with `ring_out_ready` random, which are checked only for content |
| `status_*` | ring clock offsets 3.3 to 4.45 ns at 10 ns, periods 9.987 to 10.013 ns at offsets 3.3 and 4.05 ns, result gaps up to 3,000 cycles, `result_ready` stalls, 16 core resets a run |
| `config_*` | 80 `CONTROL` writes 250 to 600 ns apart, frames of 1 to 300 beats, three ring clocks |
| `resets_*` | 24 core and 24 ring resets of 3 to 9 cycles at six phases, inside a frame or with a beat waiting, both resets in either order, and a ring reset during the core's first configuration request, four ring clocks |

Between 129 and 150 of each status run's first 290 results end while a
status handshake is running, and the run fails if fewer than 20 do.

## Fail check

`mutants.sh` shows that each item can fail. For most items it builds a copy
of the patched RTL under `build/response/mutants/` with one change that
breaks the bound by a cycle or more, and runs the entries that own the item.
Where no small change of the RTL reaches the bound, the clean testbench runs
with the bound tightened below the measured figure (`+high_ITEM=` or
`+low_ITEM=`). A check is caught when `run.sh` fails and its summary fails
the item. All 26 checks were caught in a run on release 1.5's copy, which
took about 10 minutes.

| Check | Change | Items failed, with the figure |
|---|---|---|
| `est_reopen_late` | `est_ready` ignores the release of the frame for a cycle | `est_ready_reopen` 4 |
| `est_close_late` | the port no longer closes at the final beat | `est_ready_closed` 1 |
| `framing_settle` | the settle wait one cycle short | `framing_result` 16 |
| `result_moves` | the output register loads without `result_ready` | `result_hold` 1 |
| `result_gap` | `result_valid` low for a cycle after each take | `result_next_beat` 2 to 50 |
| `ts_ready_late` | `ts_ready` held low in the cycle after a discard | `ts_discard_ready` 3, `ts_cut_ready` 4 |
| `wait_start_late` | a timestamp is matched a cycle after it reaches the slot | `ts_wait_start` 1 |
| `wait_length_long` | the wait one cycle longer | `ts_wait_length` 65,536 |
| `wait_last_short` | timestamps in the last 14 cycles of the wait ignored | `ts_wait_last_edge` -12 |
| `recut_longer` | the same-number cut also takes a timestamp taken at the first beat's edge | `ts_recut_discarded` 0 |
| `recut_early_ignored` | the same-number cut ignores `slot_early` and takes one up to the next edge (release 1.4) | `ts_recut_discarded` +1 |
| `recut_removed` | the same-number cut no longer discards (releases 1.0 to 1.3) | `ts_recut_kept` -3 |
| `early_cleared_late` | a slot load clears `slot_early` a cycle late | `ts_recut_kept` -1 |
| `limit_clear_late` | a first beat clears its number a cycle later | `ts_limit_discarded` +1 |
| `opening_exception_removed` | a timestamp taken at the edge of a first beat with its number is discarded (release 1.4) | `ts_limit_discarded` 0 |
| `limit_clear_early` | a first beat clears its number at its own edge, and its exception holds a cycle early | `ts_limit_kept` -1 |
| `ring_release_late` | a released header no longer moves to the output at once | `ring_header` 2, `ring_data` 3 |
| `ring_header_early` | a header is offered before its data beat | `ring_header` 0 |
| `status_sync_slow` | a third stage on the status request's synchroniser | `status_bound` 118.8 ns, `status_idle` 43.1 ns |
| `status_settle_long` | 128 cycles instead of 64 after a core reset | `status_reset` 133.8 ns |
| `config_latch_last` | a frame takes its configuration at its last beat | `config_before` 1 |
| `reset_close_late` | the port closes on the reset's third stage | `reset_close_core` 3, `reset_close_ring` 3 |
| `reset_stage_extra` | a fourth stage in the reset synchroniser | `reset_logic_core` 5, `reset_logic_ring` 5 |
| `reset_open_early` | the close window one cycle shorter | `reset_open_*` 6, `reset_first_*` 6 |
| `tight_est_ready_reset` | bound tightened to 20 ns | `est_ready_reset` 62.6 ns |
| `tight_config_apply` | bound tightened to 30 ns | `config_apply` 61.2 ns |

The two tightened bounds have large margins. `est_ready_reset` would need a
configuration handshake about three times as slow, and `config_apply` one
about three times as long, before the RTL broke them.
