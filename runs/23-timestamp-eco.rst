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

BUILD_RECORD
