Release 1.4 ECO: the timestamp mend built into release 1.3's routed block
=========================================================================

These runs rebuilt releases 1.2 and 1.3 from an empty build folder and then
built release 1.4's ECO stage by stage on release 1.3's final database, at
eight threads.

The patch and its bench
-----------------------

``eco/timestamp.patch`` changes three RTL files (``estimate_ingress``,
``result_formatter`` and the top), the case generator's stream model, the
model tests, the testbench and the bench's run list, and make applies it
after ``eco/clipping.patch``. The mend adds one register,
``u_estimate_ingress.frame_recut``, and changes the next state of the
dropped set, the slot, the discard pulse, the formatter's state and the
timestamp register. The generated case files come out bit for bit as in
release 1.3.

The sign-off command allows twelve bench runs, and the first try with four
new runs stopped on it (``fail bench/runs: 16 runs (at most 12)``). The new
cases therefore follow the older timestamp tests in two runs:
``dropped_timestamps`` goes on with a cut by a frame with the same number
(three rounds) and a timestamp two frames ahead, and ``timestamp_wait``,
now on ``config.hex``'s frame under ``CONTROL`` = 0, goes on with the two
cases of the faults and a timestamp taken at the edge where the wait runs
out. Each part counts its results and discards from where the one before
it ended.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 277 s

Coverage was 99.1% of lines and 99.2% of branches, and the mutants 96.7% of
the general draw and 85% in control logic. The survivors are release 1.1's
four, which ``tests/formal`` proves. Two mutants of the draw fell in the new
logic (``frame_offset[0]`` inverted in the found test, ``wait_over``
inverted), and both were caught. That run was at the bench before its last
part, the timestamp at the wait's last edge.

On release 1.3's RTL the bench's cases of the two faults, of the cut by a
frame with the same number and of a timestamp two frames ahead fail, each
run alone before they were folded into the two runs::

    FAIL unstamped_cut: result beat 12 mismatch: expected 001400000005755f, got 009400000005736b
    FAIL late_timestamp: result beat 6 mismatch: expected 001000010005736b, got 009000000005736b
    FAIL recut_timestamp: result beat 0 mismatch: expected 011412346176fd9a, got 011412346076fd9a
    FAIL stamp_ahead: frame 1 with frame 3's timestamp in the slot: 3 of 6 result beats after 28678 cycles

The folded runs fail there too, at their first new part. The third round
of the same-number cut and the timestamp at the wait's last edge guard
details of the mend and, by reasoning, pass on release 1.3 as well; no run
checked that.

Release 1.3's bench on release 1.4's RTL fails one run::

    FAIL test=registers,case=tests/cases/short.hex,seed=8 (exit 1): 75863.500 ns: ERROR: result beat 3 mismatch: expected 011412345676fd9a last 0, got 0194fffffffe62de last 0

Its discards part sends timestamps numbered two and three ahead of the last
frame and then a frame with the last frame's own number, which breaks the
numbering rule. Release 1.4 keeps those timestamps for their frames, so the
frame leaves with ``TIMESTAMP_MISSING``. The patched ``registers`` sends
frames that follow the rule: three stray beats, two cut frames and their
timestamps, then the measured frame, seven discards.

Hand-made mutants of the new logic, each run against the whole patched
bench in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - a kept timestamp never clears the set
     - ``timestamp_wait``
   * - any timestamp in the slot clears the set, kept or not
     - ``dropped_timestamps``
   * - a wait that runs out never marks its frame
     - ``timestamp_wait``
   * - a wait that runs out marks its frame even when the timestamp is found
       in that cycle
     - ``timestamp_wait``, its part on the wait's last edge, added for this
       mutant, which survived the bench before it
   * - no same-number cut discard
     - ``dropped_timestamps``
   * - every cut discards the slot's timestamp of the new number
     - ``one_beat``, ``timestamp_wait``
   * - every first beat with the slot's number discards it
     - five runs, ``framing`` and ``dropped_timestamps`` among them
   * - a same-number cut discards a timestamp of any number
     - ``dropped_timestamps``, its third round, added for this mutant, which
       survived the bench before it
   * - only a timestamp one frame ahead ends the wait (release 1.3's rule)
     - ``dropped_timestamps``
   * - the wait marks the next frame's number
     - ``timestamp_wait``
   * - the kept timestamp's clear of the set left out
     - ``timestamp_wait``

Rebuild of releases 1.2 and 1.3
-------------------------------

The build folder was empty at the start, so ``make views clipping-views``
built release 1.2 and then release 1.3 from the committed files (synthesis
at 04:29, release 1.3's views at 07:01). The committed views of both,
``views/`` and ``views/clipping/``, came out byte for byte. The first start,
``make clipping-views`` alone, stopped after release 1.2's final database,
because release 1.3's ECO stamp reads release 1.2's view SPEF and its rule
did not name the views; the rule names them now.

The cones
---------

Against release 1.3's final netlist (``eco/netlist_cones.py``, with the base's
synthesis pairing the numbered registers)::

    netlist_cones: 31 numbered registers paired with the released block's, and 8 merged ones
    netlist_cones: 1 new registers, 58 change points, 205 cone gates, 135 leaves

Before the merged pairing, a trial against release 1.3's synthesis netlist
found nine new registers: ``frame_recut`` and the eight ingress SRAM address
registers, which the patched synthesis keeps under ``u_ram_ing1``'s names
where release 1.3 has ``u_ram_ing0``'s. Both read ``u_ram_ing0.address``, so
they are the same registers under another of their merged names, and the
cone finder now pairs them by their D net.

The ECO
-------

``make timestamp-views`` ran the ECO from release 1.3's final database, its
report ``build/timestamp/eco.rpt``::

    fill and decap taken out: 56214 DECAP, 36264 FILLER
    210 cells added: 1 registers, 205 gates, 4 buffers
    205 gates removed because they drove nothing
    378 nets lose their wires and are routed again
    379 nets rerouted, 0 of them untouched nets where the router found no pin access
    0 DRC markers after detailed routing, 0 nets without wires

The removed cells are 148 gates of the old next-state logic and the 46 hold
cells and 11 placement buffers on those paths. Worst slack of each mode and
corner, each timed alone (ps):

.. list-table::
   :header-rows: 1

   * - Database
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - release 1.3 final
     - +5.01
     - +10.55
     - +345.89
     - +12.98
   * - after the change, routed
     - -30.37
     - -4.96
     - +341.23
     - +12.93
   * - after the repair, routed
     - +5.01
     - +8.41
     - +341.23
     - +13.00

The repair took 9 Vt swaps for setup, 26 slower swaps for hold (13 cone
buffers, each SLVT to LVT to RVT) and 29 delay cells (28 HB1xp67, one
HB2xp67) where hold at FF was still under 8 ps. The hold misses are the
paths from the slot into the timestamp register, which release 1.3 held
with the tree stage's 46 hold cells that went with the old logic. The two
detailed routes took 18.6 and 15.2 minutes, both with 0 markers, and the
whole ECO, fill and views 51 minutes.

Sign-off
--------

The first whole run of ``signoff/ftm_engine_timestamp.toml`` on the build
failed only ``record``, which had no row for the configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ftm_engine_timestamp: run once with --record, and commit it
    SIGNOFF FAIL ftm_engine_timestamp (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The second, with ``--record`` on the same build and configuration, wrote the
16 figures to ``runs/signoff.csv`` and gave::

    PASS  frozen       (placement, ports, pins, pin order and outline: 0 changes; 0 excepted names unused)
    PASS  goals        6 of 6 items passed: cells_moved 0, cells_added 239 (at most 450), cells_removed 205 (263), nets_rerouted 651 (1240)
    SIGNOFF PASS ftm_engine_timestamp: 30 passed; not applicable: antenna, levels, faults, record

The check counts the 29 delay cells among the added cells, and no fill. The
worst slew is 0.312 ns at ``u_result_formatter.timestamp[46]``'s D pin at
SS, against the limit of 0.32 ns, on one of the new cones' buffer trees.
The equivalence with the patched synthesis passed, and the rtl check notes
that 1 of 26,697 compare points (``result_data[62]``) rests on 20,000
random cycles instead of a proof.

The project's own checks (``make timestamp-checks``) first failed in
``scripts/cell_classes.tcl``, which knew release 1.3's ``clipping_buffer``
cells but not the new ``timestamp_buffer`` ones::

    Error: cell_classes.tcl, 36 cell_classes: timestamp_buffer1 (BUFx4_ASAP7_75t_R) is a buffer of no known class

With the prefix added, the whole set passed on the same build: scan shift
through all eight chains (1,184, 1,184, 1,184, 1,185, 1,186, 1,184, 1,184
and 199 flops, the new register in chain 6), the four-state check on the
patched RTL, the Vt shares, the floorplan check 14 of 14 and the cell and
hold buffer counts.

Release 1.3 against release 1.4
-------------------------------

Figures that cross an SRAM rest on its typical-only view and are estimates.
Leakage was computed with ``flow/recover.tcl`` (``FTM_STEP=leakage``) on both
final databases of this build, and the Liberty differences with
``scripts/view_difference.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Standard cells (logic, clock tree, hold buffers, repair buffers, ties)
     - 57,206 (52,528, 1,519, 150, 3,005, 4)
     - 57,240 (52,586, 1,519, 133, 2,998, 4)
   * - Setup at SS, func and shift, sign-off (ps)
     - +5.0, +345.9
     - +5.0, +341.2
   * - Hold at FF, func and shift, sign-off (ps)
     - +10.5, +10.5
     - +8.4, +8.4
   * - Port skew of clk at SS (ps)
     - 15
     - 14
   * - Vt shares of cells, RVT, LVT, SLVT
     - 91.9%, 4.0%, 4.1%
     - 91.8%, 4.0%, 4.2%
   * - Leakage at SS and TT (mW)
     - 1.036, 0.806
     - 1.040, 0.807
   * - Power on the workload at TT (mW)
     - 70.9
     - 70.9
   * - Static drop, VDD and VSS
     - 1.38%, 2.19%
     - 1.38%, 2.19%
   * - Liberty arcs moved against the release before, pins (over 5 ps at SS)
     - 247 (22)
     - 247 (9)

Hold at FF fell from +10.5 to +8.4 ps, on the slot-to-timestamp paths that
the repair brought to its 8 ps margin. That is still above the 4 to 6 ps
that a chip's flat timing can lose on this kit, with 2 ps to spare instead
of 4.

``make signoff`` at 023c90b on the same build then rebuilt nothing (no
stamp changed), ran the three configurations in turn and the three sets of
own scripts, and exited 0 after 40 minutes::

    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ftm_engine_clipping: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ftm_engine_timestamp: 31 passed; not applicable: antenna, levels, faults

The last one compared the figures recorded just before (``record`` passed).
Scan shift, four states, Vt shares and the floorplan check (14 of 14) passed
on each release, and the cell counts were 57,206 and 57,240 for releases
1.3 and 1.4.

Not run: the clean run (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build) and the ``--release`` runs, so release 1.4 is not
tagged.
