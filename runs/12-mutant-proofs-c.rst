Mutant proofs after the register copies
=======================================

Commit 6516e98 gave the selects that span the SRAM interface registered
copies, without a change of function. The sign-off's mutant check on that
RTL, with the shortened chain and lane tags of the offset sequencer that
04f4437 later committed (``signoff run signoff/ftm_engine.toml --only
mutants``), still met its bars (93.3% of all and 85% of control mutants
caught) and left five survivors:

::

    3,all,survived,,"rtl/fft_sequencer.sv:244: u_fft_sequencer.token_valid[8] stuck at 1 in
      'place_lane[copy / 4][copy % 4] <= 1'b0;', in the logic of u_fft_sequencer.place_lane"
    4,all,survived,,"rtl/path_search.sv:354: u_path_search.peak_before[0] stuck at 1 ..."
    92,control,survived,,"rtl/reset_synchronizer.sv:35: bit 0 of 'hold_count - 2'd1' stuck at 0 ..."
    94,control,survived,,"rtl/offset_sequencer.sv:195: u_measurement_control.start_pass2 stuck at 1 ..."
    99,control,survived,,"rtl/parabolic_interpolator.sv:49: 'state == IDLE' inverted ..."

Survivor 3 is new. The other four have proofs in ``tests/formal`` whose
mutations still apply. The old survivor 0 (``stage[0]`` stuck at 1 in the
write of XA1) is no longer drawn, because that expression now reads
``request_odd[1]``, and its two diffs no longer applied. We ported that
folder and added ``tests/formal/place_lane`` for survivor 3.

Survivor 3, ``place_lane``
--------------------------

The message names the generate loop but not the copy, so we read it from
the mutated netlist of the draw (``mutated.v``). The select of mutant 3 is
ORed into ``token_valid[8]`` on the data side of the reset mux of exactly
one of the eight place flops. The other seven take ``token_valid[8]`` as it
is. The mutated flop is the hold select of the 32-bit register that forms
bits 127:96 of the write data of ``u_ram_xb1``, which is
``bank1_write_data``. In the draw's ``rtl.json`` the eight ``place_lane``
flops select, in order, ``banks`` bits 0, 32, ... 224, so the mutant is copy
7, ``place_lane[1][3]``, which places lane 3 of bank 1. With the mutant
selected the flop loads ``!rst``, so ``mutant.diff`` reads
``token_valid[PLACE_STAGE-1] || copy == 7``.

In the original every place copy equals ``token_valid[9]``. The mutant's
copy is high in every cycle after reset, so lane 3 of bank 1 also takes a
butterfly result in idle cycles, whenever the place group and swap left in
the token line route one there. The four groups of a pair reach the place
stage in four consecutive cycles with one swap and one span, and between
them they place every lane of both banks once. The last of them requests the
write, so the idle load is overwritten by the pair's own result before the
SRAM is asked to write. A stage ends with the write of its last pair and
an empty token line, and the span copies change only then, so stage starts
and ends hold no exception.

The write data ports themselves do differ in cycles without a write. A
bounded trial that compared every port in every cycle (``mode bmc``, depth
8) failed at step 3, with ``xa1_write_data`` and ``xb1_write_data`` at
``0x8000001e`` in bits 127:96 for the original and 0 for the mutant and
neither SRAM enabled. The miter therefore compares those 32 bits of each
port only while that SRAM is enabled for a write, and every other port and
bit in every cycle. ``lemma_write_data`` proves that ``sram_256x128``
presents the same macro pins on every edge where the kit's macro model
reads them (``wd_in`` only with ``ce_in`` and ``we_in`` high) when its
write data is free in all other cycles. In the engine the XB1 write pin is
``fft_owns_copies[3] & fft_xb1_write``, and XA1 takes its pins and its data
slices through other bits of ``fft_owns_copies``, which the
``measurement_control`` proof of ``register_copies`` shows equal to
``fft_owns_sets`` in every cycle after reset. No other cycle reaches the
macros.

The miter follows ``xa1_write``. A matching step proves every register but
the place copies and the result lanes equal (3,051 ``$equiv`` cells), and
the miter assumes that. The induction then closes at depth 1 with the
original's order invariants from ``xa1_write`` and four more groups of
facts: the place copies follow ``token_valid[9]``, the request and span
copies follow the stage, a token of groups 1 to 3 follows its pair's group
before it with the same swap, and lane 3 of bank 1 differs only while the
pair at the place stage has not yet placed it. The first draft lacked the
copy facts, and the induction failed on a state with request copies
``1011`` and span copies ``0100``. Without the last fact the port assertion
fails the induction.

Port of ``xa1_write``
---------------------

``mutant.diff`` now sets ``xa1_write <= 1'b1 && write_issue`` and
``broken.diff`` inverts ``request_odd[1]`` there. ``miter.sv``,
``diverging``, ``matching`` and the SRAM lemma needed no change, because
they name neither ``stage[0]`` nor any copy. The draw no longer picks this
mutant, but the proof still states a real property of the sequencer, and
``run.sh`` keeps running it.

Results
-------

``BUILD_DIR=/var/cache/wv/mp tests/formal/run.sh`` ran twice, one proof at a
time. The first run, on the RTL of 6516e98 with ``register_copies`` still
uncommitted, gave 10 passed and 3 failed in 651 s:

::

    12 flop bits have no named register: ['u_mutant.wait_lane', 'u_original.wait_lane']
    FAIL pass_slope: no common state
    FAIL pass_slope: broken.diff not refuted
    FAIL __pycache__: no modules in .../tests/formal/register_copies/__pycache__
    .../tests/formal/register_copies/prove.sh: line 161: syntax error near unexpected token `('

At 6516e98 the last stage of ``wait_lane`` in ``offset_sequencer`` was left
unread, so Yosys removed its flops and ``common_state.py`` found no name
covering the rest. ``register_copies`` was being written during that run.
Commit 04f4437 then shortened the tags and added ``register_copies``. The
second run, on the RTL and scripts of 04f4437 with our two folders,
passed 13 of 13 in 660 s. It is the run of record.

.. list-table::
   :header-rows: 1

   * - Folder
     - Steps and engines
     - Time
     - ``broken.diff``
   * - ``hold_count``
     - miter (``abc pdr``)
     - 0 s
     - counterexample, 1 s
   * - ``magnitude``
     - two lemmas (``abc pdr``), miter (``smtbmc yices``)
     - 4 s, 5 s, 1 s
     - counterexample, 1 s
   * - ``pass_slope``
     - two lemmas (``abc pdr``), miter (``smtbmc yices``)
     - 201 s, 23 s, 9 s
     - counterexample, 6 s
   * - ``peak_before``
     - miter (``smtbmc yices``)
     - 33 s
     - induction fails, 29 s
   * - ``place_lane``
     - write data lemma (``abc pdr``), matching, miter (``smtbmc yices``)
     - 2 s, untimed, 2 s
     - induction fails, 2 s
   * - ``register_copies``
     - five units (``smtbmc yices``)
     - 1 s to 50 s
     - five counterexamples
   * - ``xa1_write``
     - SRAM lemma (``abc pdr``), matching, miter (``smtbmc yices``)
     - 1 s, untimed, 2 s
     - induction fails, 2 s

The script does not time the matching steps. Whole runs of ``prove.sh``
took 8.5 s for ``place_lane`` and 9.9 s for ``xa1_write`` in trials.

The place copy's ``broken.diff`` holds copy 7 at 0, so lane 3 of bank 1 is
never placed. In ``run.sh`` it fails the induction on the fact that the
mutant's copy is high, not on a port. A bounded trial of it with only the
port assertion (depth 20) found a counterexample from reset at step 15,
where XB1 is written and bits 127:96 of ``xb1_write_data`` are
``0xf8dc099f`` in the original and 0 in the mutant. A copy of
``sram_256x128`` that delays its write data by one more register fails
``lemma_write_data`` at step 2, on the write data at an enabled write edge
(a trial of ``prove.sh`` on a copy of ``rtl/`` holding the edit).

Open points
-----------

Both transform proofs cover one butterfly, as built, and ``BUTTERFLIES`` =
2 was not run. The connection of the sequencer's write data to the two
SRAM wrappers in ``ftm_engine`` was read from the RTL and is not part of
any proof, and neither is the kit's macro model, which we read to store
``wd_in`` only on an edge with ``ce_in`` and ``we_in`` high. The sign-off's mutant check does not read these proofs, so all five
still count as survivors there. Nothing in ``rtl/`` or ``tb/`` changed for
this record.
