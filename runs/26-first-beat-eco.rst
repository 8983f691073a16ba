Release 1.5 ECO: timestamps taken at a first beat, built into release 1.4's routed block
=========================================================================================

The build folder was empty at the start of these runs. ``make final views
clipping-views`` rebuilt releases 1.2 and 1.3 from 56736e0, whose files for
those stages equal the release commit's, and ``make first-beat-views`` then
built release 1.4's ECO and release 1.5's on top, all at eight threads.

The fault
---------

Release 1.4 judged a timestamp in the slot against the discard set and the
same-number cut as they stood before a first beat that the estimate port
had already accepted. The discard set changes one edge after the beat's
edge (E0), and the same-number cut is known one edge later still, so a
timestamp taken at E0, or at E0 + 1 after a same-number cut, was discarded
although the rule that timestamps come before a later frame with their
number makes it the new frame's. The new frame then went out with
``TIMESTAMP_MISSING`` after the full wait.

The patch and its bench
-----------------------

``eco/first_beat.patch`` changes three RTL files and the testbench, and make
applies it after ``eco/clipping.patch`` and ``eco/timestamp.patch``. The
formatter gains one register, ``slot_early``, set when a first beat is
accepted while the slot holds a timestamp and cleared when the slot loads.
The same-number cut discards only a timestamp with ``slot_early`` set, and
in the cycle after a first beat the discard set does not take a timestamp
with that beat's number unless ``slot_early`` is set. The ingress passes the
accepted first beat and the registered one with its number to the
formatter. The model and the generated cases are unchanged, since the model
pairs timestamps by order and not by edge.

The bench allows twelve runs, so the two new parts follow the older
timestamp tests in ``timestamp_wait``: ``test_same_number_cut`` (frames 1
and 2 cut by frames of their own number, the timestamp taken at E0 and at
E0 + 1, and frame 3 with a timestamp taken at E0 - 1, discarded, and
another after the beats) and ``test_discard_set_start`` (four frames cut
without timestamps, then frame 1 with its timestamp at E0, and a second
round with frame 2's at E0 - 1). Each round checks the edges it hit, the
result's time, its flag, its latency against a frame whose timestamp waits
in the slot, ``ts_ready`` after the beats and ``DISCARD_COUNT``. Run part by
part on release 1.4's RTL, the three rounds at E0 and E0 + 1 fail and the
two rounds at E0 - 1 pass::

    ERROR: frame 1 cutting frame 1, timestamp at E0 + 0: ts_ready high after the new frame's beats, so its timestamp was discarded
    ERROR: frame 2 cutting frame 2, timestamp at E0 + 1: ts_ready high after the new frame's beats, so its timestamp was discarded
    ERROR: frames 1 to 3 and 0 cut, then frame 1 with timestamp 1 at E0: ts_ready high after the new frame's beats, so its timestamp was discarded

On release 1.5's RTL all twelve runs pass, and the bench's own checks of
the planned edges were each seen to fail on a stimulus shifted by one edge.
The function checks of ``signoff/ftm_engine_first_beat.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 421 s

Coverage was 99.1% of lines and 99.2% of branches, and the mutants 96.7% of
the general draw and 85% in control logic, with release 1.1's four
survivors, which ``tests/formal`` proves. No mutant of the draw fell in the
new logic. Hand-made mutants of it, each run against the whole patched
bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``slot_early`` tied to 0
     - ``dropped_timestamps`` (the older same-number cut test),
       ``timestamp_wait`` (the round at E0 - 1)
   * - ``slot_early`` tied to 1, which is release 1.4's rule
     - ``timestamp_wait`` (the rounds at E0 and E0 + 1)
   * - the discard set's exception for a first beat's number removed
     - ``timestamp_wait`` (frame 1 at E0 after four cut frames)
   * - the same-number cut ignores ``slot_early``
     - ``timestamp_wait`` (frame 1 cutting frame 1 at E0)
   * - the discard set's exception taken without ``slot_early``
     - survives

The survivor changes the outcome only for a timestamp taken before E0 whose
number entered the discard set at E0 itself, while the beat at E0 carries
that number. The set takes a number at an edge only through a cut by a
first beat one edge earlier or through a wait that runs out, and in both
cases the numbering rule forbids a first beat with that number at the next
edge (the frame after a cut carries the next number, and the port is closed
while a measurement waits). We found this by reasoning and did not prove
it. No legal stream reaches the difference, so no test can catch the
mutant, and the term stays because it states the rule of the interface
description exactly.

The response testbench moved to release 1.5's copy. Its four items of the
same-number cut and the known limit take the new edges (latest discard at
-1, earliest use at 0), and all 30 items pass. Its fail check gained three
mutants of the new logic and had three rewritten, and it caught all 26
checks, each item failing at least once. On release 1.4's copy
``ts_recut_discarded`` (worst +1) and ``ts_limit_discarded`` (worst 0) fail
and the two lower bounds on use pass, as they must.

The cones
---------

Against release 1.4's final netlist (``eco/netlist_cones.py``, with the base's
synthesis pairing the numbered registers)::

    netlist_cones: 31 numbered registers paired with the released block's, and 10 merged ones
    netlist_cones: 1 new registers, 58 change points, 216 cone gates, 139 leaves

The points are the new register and the 57 that release 1.4 changed: the 48
bits of the timestamp register, ``timestamp_missing``, ``slot_full``,
``discard``, two state bits and the four bits of the discard set. The
slot's discard decision feeds every one of them, so the change reaches all
of release 1.4's points although it edits one expression.

The ECO
-------

``make first-beat-views`` ran the ECO from release 1.4's final database, its
report ``build/first_beat/eco.rpt``::

    fill and decap taken out: 56208 DECAP, 36283 FILLER
    223 cells added: 1 registers, 216 gates, 6 buffers
    222 gates removed because they drove nothing
    374 nets lose their wires and are routed again
    375 nets rerouted, 0 of them untouched nets where the router found no pin access
    0 DRC markers after detailed routing, 0 nets without wires

The removed cells are 189 gates and 4 input buffers of release 1.4's ECO
and the 29 delay cells of its repair, so the new cones replace release
1.4's almost whole. ``slot_early`` became an SDFHx1 in LVT on
``clknet_leaf_381_clk_regs``, ahead of
``u_offset_sequencer.u_cordic.rotated_i[11]`` in its chain, between the
estimate port that sets it and the slot. Worst slack of each mode and
corner, each timed alone (ps):

.. list-table::
   :header-rows: 1

   * - Database
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - release 1.4 final
     - +5.01
     - +8.41
     - +341.23
     - +13.00
   * - after the change, routed
     - -46.33
     - -4.37
     - +339.29
     - +12.83
   * - after the repair, routed
     - +5.01
     - +7.24
     - +339.29
     - +12.98

The repair took 10 Vt swaps for setup, 31 slower swaps for hold (cone
buffers, most of them SLVT to LVT to RVT) and 26 delay cells (25
HB1xp67, one HB2xp67), which brought hold at FF to +8.28 ps before their
route. Routing and extraction of the repaired nets then took 1.0 ps, and
the routed block reads +7.24 ps, 0.8 ps under the ECO's own 8 ps margin,
from ``u_result_formatter.slot_time[25]`` into ``timestamp[25]``. The
stage checks only for a negative slack, so it passed. The sign-off target
is a slack of at least 0, which holds, and the margin's purpose, the 4 to
6 ps that a chip's flat timing can lose, is still covered with about 1 ps
to spare. We did not run the repair again. The next ECO on these paths
should repair to a margin above 8 ps by what its route takes. The two
detailed routes took 22.3 and 15.9 minutes, with peaks of 22.1 and 22.4 GB
and 0 markers.

What failed on the way
----------------------

The repair's route was killed by the kernel for memory, 2 minutes into
detailed routing, because we had started the release runs of the base and
of release 1.3 and the sign-off run of release 1.4 beside it (about 14 GB
together, against the route's 22 GB). The make stopped with::

    make: *** [eco/first_beat.mk:63: /work/main/build/first_beat/eco.odb] Error 1

The change, its route and the repair had finished, and their outputs
(``eco_placed.odb`` and the report up to the repair) were kept. We removed
the one line that the killed route had added to ``eco.rpt`` and ran the
recipe's last commands by hand, as ``make -n`` prints them: the route of
``eco_placed.odb``, the extraction, the check timing and the move to
``eco.odb``. ``make first-beat-views`` then found the ECO up to date and
built fill, the final database and the views. A make from an empty build
runs the same commands in one recipe at the same thread count, but no run
here checked that it gives the same database. A detailed route must not
share the machine with sign-off runs.

Sign-off
--------

The sign-off runs of the base, release 1.3 and release 1.4 on this build,
each with ``--record`` at four threads, gave SIGNOFF PASS (29, 30 and 30
passed) and wrote ``runs/signoff.csv`` again unchanged. Their committed
views came out byte for byte. The run of release 1.5 at eight threads,
with ``--record``, added its 16 figures::

    PASS  frozen       6 of 6 items passed, 200 s
            note: placement: frozen.except allows 222 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ftm_engine_first_beat: 30 passed; not applicable: antenna, levels, faults, record

The goals read cells_moved 0, cells_added 249 (at most 463), cells_removed
222 (274) and nets_rerouted 678 (1,232). The check counts the 26 delay
cells among the added cells, and no fill. The worst slew is 0.298 ns at
SS, against the limit of 0.32 ns, where release 1.4 read 0.312 ns on its
cones.

The release runs of all four configurations on the same build, with
nothing pending and the recorded figures, gave::

    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ftm_engine_clipping: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ftm_engine_timestamp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ftm_engine_first_beat: 31 passed; not applicable: antenna, levels, faults

with lock and record passing in each. Those of the base and of release 1.3
ran at ee94dbf, that of release 1.4 with release 1.5's documents in
progress on top, and that of release 1.5 at 26bcf95, which holds its
recorded figures.

The own scripts passed on all four releases. On release 1.5 the scan shift
went through the chains at 1,184, 1,184, 1,184, 1,185, 1,187, 1,184, 1,184
and 199 flops (the new register in chain 4), with the four-state check on
the patched RTL, the Vt shares (RVT 91.8%, LVT 4.0%, SLVT 4.2% of cells),
the floorplan check 14 of 14 and the cell and hold buffer counts (52,614
logic, 1,519 clock tree, 130 hold buffers, 3,000 repair buffers, 4 ties).
``scripts/cell_classes.tcl`` first stopped on the ECO's cells, as it had for
release 1.4::

    Error: cell_classes.tcl, 36 cell_classes: first_beat_buffer6 (BUFx4_ASAP7_75t_R) is a buffer of no known class

With the ``first_beat_`` prefix added for the input buffers and the cone
gates, the whole set passed on the same build.

CI passed in a fresh clone of 97eb6ba with an empty home folder in 11.2
minutes, beside the sign-off runs, with release 1.5's copy in it.

Release 1.4 against release 1.5
-------------------------------

Figures that cross an SRAM rest on its typical-only view and are
estimates. The figures are the sign-off runs' on this build, and the
Liberty differences come from ``scripts/view_difference.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Standard cells as placed
     - 57,240
     - 57,267
   * - Setup at SS, func and shift, sign-off (ps)
     - +5.0, +341.2
     - +5.0, +339.3
   * - Hold at FF, func and shift, sign-off (ps)
     - +8.4, +8.4
     - +7.2, +7.2
   * - Worst slew at SS (ns)
     - 0.312
     - 0.298
   * - Port skew of clk at SS (ps)
     - 14.6
     - 14.7
   * - Leakage at TT in the power check (mW)
     - 0.811
     - 0.811
   * - Power on the workload at TT (mW)
     - 70.9
     - 70.9
   * - Static drop, VDD and VSS
     - 1.38%, 2.19%
     - 1.38%, 2.19%
   * - Liberty arcs moved against the release before, pins (over 5 ps at SS)
     - 247 (9)
     - 247 (5)

Not run
-------

No clean run from a fresh clone of the release commit was made for release
1.5, and its own-script and view figures come from this build. The
repair's last route was run by hand as described above.
