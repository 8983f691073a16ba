Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and it was reviewed a second time later by
reading it against the requirements. A third review read the interface and
the units, as changed after the second, against the requirements. The plan
of release 1.3, the clipping flag as a functional ECO, was reviewed the same
way before its work began. Each row below is a failing case that
held for the plan, its severity, what we changed, and the test or run that
covers it. Test names are the testbench's runs (``+test=NAME``), the unit
benches under ``tests/unit/`` and the model tests in ``tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A path at 32 taps gave an arrival of -2,048 instead of +2,048, because
       the arrival formula had the slope's sign backwards.
     - high
     - Phase is atan2(Q, I), the inverse transform uses e^(+j), and the
       arrival is ``pos - 2s`` in 1/64 tap.
     - model test ``single_path``; bench ``paths`` (path at 32 taps gives
       100,000 ps; two paths give 20 taps)
   * - A registered ``result_ready`` repeated or lost beats when ready
       toggled.
     - high
     - ``result_ready`` and ``ring_out_ready`` drive the output register's
       load enable directly.
     - bench ``result_stall``; port budget in sign-off timing
   * - A port could accept a beat at the edge where the logic behind it
       entered reset, and the beat was lost.
     - high
     - The synchroniser's output is registered once more to reset the logic,
       and every ready and valid output is held low while either is asserted
       and for three cycles after.
     - bench ``core_reset`` and ``ring_reset``
   * - The ring had no flow control, so a ring reset lost a write.
     - high
     - ``ring_in_ready`` and ``ring_out_ready``, with a skid buffer;
       ``ring_in_ready`` stays low through the reset.
     - bench ``ring_reset``
   * - A 24-bit unwrap register folded delays beyond 256 taps, so a path at
       512 taps landed in the noise window and was lost.
     - high
     - A 3-bit count of the register's wraps, updated a cycle later, gives
       the fit 27 bits.
     - model test ``unwrap_register``; bench ``paths`` (slopes of ±16,384
       and ±25,600 a tone)
   * - A frame cut by a core reset could not be told from the next one.
     - medium
     - Bits 1:0 of the flags give the beat's index, and the MAC discards
       beats until index 0.
     - bench ``core_reset`` (reset between beats 1 and 2)
   * - Six SRAMs at 5 mW over one row, fed from one point a bump, gave about
       3.9% of static drop against 3%.
     - high
     - A row of bumps over the SRAMs, each bump given as several points on
       the M9 straps, and the widest M8 and M9 straps over the row.
     - drop with the bump pattern on the first routed block, 2.17% of 3%
       (the run record on the drop with bumps)
   * - The 14-cycle stage rule, read as first read to last write, could not
       be met by any schedule.
     - medium
     - The rule is per word pair, from its read request to its write
       request, and a stage takes ``1024 / BUTTERFLIES + 14`` cycles.
     - assertion in ``fft_sequencer``; the workload's
       ``measurement_cycles``
   * - The sizing rule could pick one butterfly and miss a fixed 24,000-cycle
       limit.
     - medium
     - The limit scales as ``12,700 + 22,600 / BUTTERFLIES``.
     - goal ``measurement_cycle_margin`` from bench ``workload``
   * - The transform could not fit between two SRAM channels at a sane
       density.
     - medium
     - The transform takes the band over all four transform SRAMs, and
       search and result take the east strip.
     - the first placement and the floorplan check (``channel_blockages``,
       ``macro_row``)
   * - The grid had no path from M8 down to M6.
     - medium
     - Vertical M7 straps join M6 to M8, with the cut pitches the deck needs.
     - ``check_power_grid`` at floorplan
   * - Flops behind a clock gate never saw their synchronous reset.
     - medium
     - The ``clock_gate`` wrapper enables on its enable ORed with the
       domain's reset.
     - bench ``core_reset`` (the timestamp slot after reset)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A clean strong path has sidelobes about 13.5 dB down at tap -3. A
       threshold set from the noise floor alone crosses near tap -89, about
       280 ns early, and no single noise ratio serves both strong and weak
       paths.
     - high
     - The search also finds the peak power, and the threshold is the larger
       of the noise term and ``PEAK_FACTOR`` times the peak (1/16 by
       default, above the sidelobes).
     - model test ``sidelobes``; bench ``paths``
   * - A core reset in mid-frame paired every later frame with the wrong
       timestamp, because the rest of the cut frame looked like a legal
       frame.
     - high
     - ``est_first`` and a 2-bit frame number on both input streams. After a
       reset the engine discards beats until ``est_first``, and the timestamp
       slot is matched by frame number.
     - bench ``core_reset`` and ``framing`` (stale and missing timestamps)
   * - After a ring reset alone the node took a data beat for a header and
       stayed misaligned.
     - high
     - ``ring_in_first`` and ``ring_out_first`` mark the header. After a
       reset the node discards beats until a header, and a header ends any
       unfinished message.
     - bench ``ring_reset`` and ``registers``
   * - A core reset during the status handshake let the ring record cleared
       or changing status as valid.
     - medium
     - The payload registers have no reset, and after a core reset the core
       starts no status handshake for 64 cycles and until it sees the
       acknowledge low.
     - unit bench of ``status_crossing`` with a core reset in mid-handshake

Third review
------------

Each case below failed its testbench run on the RTL frozen before this
review and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A frame of one beat (``est_first`` and ``est_last`` together) hung
       the engine. Measurement control went from idle to ingress on the
       frame start and lost the frame end that came with it, and inside a
       frame the restart put it back in ingress. No result left, and only
       ``rst_n`` recovered.
     - high
     - A frame end ends the frame in idle and in ingress alike, with its
       framing error, and a frame start alone (re)enters ingress.
     - bench ``one_beat`` (from idle and inside a frame)
   * - With frames 0 to 2 each cut by the next ``est_first`` and the MAC
       holding timestamps 1 to 3 behind the slot, frame 3 met timestamp 0,
       took it as the next frame's and was sent with ``TIMESTAMP_MISSING``.
       Every later result was then four frames late.
     - high
     - The ingress keeps the numbers of dropped frames, and a timestamp
       with such a number is discarded as it reaches the slot. The MAC may
       hold the timestamps of at most three frames.
     - bench ``dropped_timestamps``; model test ``dropped_frames``
   * - A lost timestamp was flagged only when a later one arrived, maybe
       a burst later or never, and ``est_ready`` stayed low meanwhile.
     - medium
     - A measurement waits at most 65,536 cycles for its timestamp, then
       sends its result with ``TIMESTAMP_MISSING``.
     - bench ``timestamp_wait``; model test ``timestamp_wait``
   * - The ingress took the frame length from the configuration copy at the
       first beat, and measurement control latched the rest two edges
       later. A ``TWO_SEGMENTS`` write landing between them ran passes 1
       and 2 over 1,024 tones of a 512-beat frame.
     - high
     - The whole configuration is latched once, at the edge that accepts
       the first beat, and carried with the frame.
     - bench ``config_edge``

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Release 1.2's leakage recovery left endpoints at its 5 ps setup
       floor. A clock leaf that gains a new register moves the clock of
       every register on it by a few ps, so one of them reads +3 ps, and a
       setup repair that takes only negative slack leaves it there. A
       +5 ps setup or +8 ps hold bar at sign-off then fails by design,
       since the hold repair stops at 8 ps by its own timing and sign-off
       can read 2 ps less.
     - medium
     - The timing targets are the limits' (slack of at least 0). The ECO
       repairs hold to its 8 ps margin and setup to a 5 ps margin of its
       own (``FTM_ECO_SETUP_MARGIN``), and both sets of figures are
       reported side by side.
     - ECO report ``build/clipping/eco.rpt``; sign-off ``slack`` of
       ``ftm_engine_clipping``; run record of release 1.3
   * - ``result_data[63:57]`` leave one register, loaded with 0 at every
       beat and without a reset, through one inverter. The ECO must move
       bit 57's port buffer off that register, and a new register under a
       bit-57 name could collide with the merged one's name and pair the
       wrong registers in equivalence.
     - medium
     - The ECO finds every point that the change takes over from the
       patched netlist, lists each one's driver in the block by query
       before it edits, moves the port buffer of bit 57, and renames any
       register of the block that holds a new register's name.
     - sign-off ``equiv`` and ``frozen`` of ``ftm_engine_clipping``; the
       points table in ``eco.rpt``
   * - The plan put fill back at the end of the functional change and ran
       the hold and setup ECO after it, but that ECO stops on any FILLER or
       DECAP cell in its input.
     - medium
     - Fill and decap come out once. The change and the hold and setup
       repair both run on that database, and fill goes back after the last
       routing.
     - ``make clipping`` (the repair refuses fill); sign-off ``placement``
       and ``frozen`` of ``ftm_engine_clipping``

Release 1.4 faults
------------------

Release 1.4 mends two faults of release 1.3's timestamp pairing, both of
which hold for inputs that keep every rule of the interface description. Each
case fails its testbench run on release 1.3's RTL and passes on release 1.4's.
The testbench allows twelve runs, so these cases follow the older timestamp
tests inside the runs named below.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A frame cut without a timestamp kept its number in the dropped set
       through the three frames after it, so the next frame with that number
       lost a timestamp sent ahead of its first beat and was sent with
       ``TIMESTAMP_MISSING`` after the full wait.
     - high
     - A timestamp that is kept in the slot clears the whole set, because
       timestamps come in frame order and no earlier frame's can follow it.
     - ``+test=timestamp_wait`` (its second part, frame 1 cut after 40 beats);
       model test ``test_timestamp_after_unstamped_cut``
   * - A timestamp that came after its frame's wait had run out was judged
       only by the distance of its number from the frame being measured.
       With two cut frames in between it was kept as the next frame's, and
       a later frame with its number was sent with another frame's
       timestamp and no flag.
     - high
     - A wait that runs out puts the frame's number in the set, so its late
       timestamp is discarded. A kept timestamp with another number than
       the measured frame's belongs to a later frame, so the measurement
       ends at once as missing and the timestamp stays, where release 1.3
       discarded one two or three frames ahead. A first beat that cuts a
       frame with the same number discards a timestamp with that number
       already in the slot, which is the cut frame's.
     - ``+test=timestamp_wait`` (its third part); ``+test=dropped_timestamps``
       (its second and third parts: a cut with the same number, and a
       timestamp two frames ahead); model tests
       ``test_late_timestamp_after_cut_frames``, ``test_later_frames_timestamp``
       and ``test_dropped_frames``

Release 1.5 faults
------------------

Release 1.5 mends one fault of release 1.4's timestamp slot, which holds for
inputs that keep every rule of the interface description. Each case fails its
testbench run on release 1.4's RTL and passes on release 1.5's.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The slot judged a timestamp against the discard set and the
       same-number cut as they stood before a first beat that the port had
       already accepted. A timestamp taken at that beat's edge, or at the
       next edge after a cut by a frame with the same number, can only be
       the new frame's, but it was discarded, and the new frame was sent
       with ``TIMESTAMP_MISSING`` after the full wait.
     - high
     - A register beside the slot marks a timestamp taken before the last
       accepted first beat. Only such a timestamp is discarded by the
       same-number cut, or by the number that the beat takes out of the
       set in the cycle before the set changes.
     - ``+test=timestamp_wait`` (its fifth part, a same-number cut with the
       timestamp taken at the accepting edge and at the next one, and its
       sixth part, a number in the discard set with the timestamp taken at
       the accepting edge, each with a round at the edge before); the
       response testbench's ``ts_recut_*`` and ``ts_limit_*`` items
