Mutant proofs of the clipping flag
==================================

Release 1.3's hand-made probe of the clipping logic left two mutants alive
on the whole patched bench, and the run record of the release 1.3 ECO
(section "The patch and its bench") argued without a proof that neither can
change a port. Both arguments hold on the patched RTL, and ``tests/formal``
now proves both mutants. The patched RTL is the copy that ``make
clipping-source`` writes to ``build/clipping/src`` from ``eco/clipping.patch``.
Nothing in ``rtl/``, ``tb/`` or the patch changed for this record.

The mutants
-----------

Both change the ``frame_clipped`` register of the patched
``estimate_ingress``. Without its reset (``clipped_reset``) the reset branch
holds the bits:

::

    -      frame_clipped <= 2'b00;
    +      frame_clipped <= frame_clipped;

With beats outside a frame counted (``clipped_outside``) a beat that is not
a first beat sets the bits while no frame is open, as well as in a frame
before it is late:

::

    -      end else if (in_frame && !late) begin
    +      end else if (!in_frame || !late) begin

The arguments against the RTL
-----------------------------

The bits go only to ``result_formatter``. It reads them when it loads a
beat into its output register and when the last beat is taken, which sets
``LAST_FLAGS``, and both happen only at ``EMIT``. The formatter leaves
``IDLE`` only on ``result_start``, which ``measurement_control`` raises
only after a ``frame_end``. The framing raises ``frame_end`` only for a
first beat or inside a frame, and ``in_frame`` is cleared by reset and set
only by a first beat. Every result after a reset therefore follows a first
beat after that reset, and the first beat loads the bits in both copies.
The first argument holds.

A beat outside a frame must have been accepted while the port was open.
The port closes at the edge that accepts a frame's last beat, while
``frame_end`` is still a cycle away, and it opens two cycles after the
formatter's ``done``, when ``release_frame`` has cleared ``held``. From
that last beat to the end of the result no beat is taken, so a beat outside
a frame reaches the framing only while control and formatter are idle. It
leaves ``in_frame`` low, so the next result again needs a first beat, which
loads the bits. The second argument holds too, with "no measurement is
running" read as covering the formatter up to its ``done``.

The proofs
----------

A mutation of the ingress can reach the ports only through the formatter
and, after it, the status counters of ``measurement_control``, so each
miter holds two copies of those three units wired as in ``ftm_engine``.
The units behind the SRAMs (offset sequencer, transform and path search)
are cut at their ports, and their outputs are free inputs shared by both
copies. The proofs therefore hold for any behaviour of those units. Every
signal that the three units send to the rest of the engine or to the
block's ports is compared in every cycle after a reset in the first cycle.
The cluster's connections were compared with the instances in the patched
``ftm_engine`` by a script, which the proofs don't repeat.

The formatter clocks its timestamp slot through the kit's clock gate, so
the folders read the behavioural cell model that the bench uses and run in
``multiclock on``, where the clock is a free input. A first trial without
auxiliary assertions, ``abc pdr`` on the whole ``clipped_reset`` miter, was stopped
by its 1,800 s limit at frame 68. The committed miters assert every
register but the bits equal to its twin, and that the bits differ only
while the ingress has no frame open and control and formatter are idle
(``quiet``). ``clipped_outside`` also assumes ``lemma_idle``, which proves
on one copy of the original that a beat outside a frame comes only in that
state.

``tests/formal/run.sh`` at 5fff2ff, with ``BUILD_DIR`` set to a folder of
its own, ran every folder one proof at a time and passed 17 of 17 in 35
minutes on the shared machine (``pass_slope``'s ``lemma_fits`` alone took
549 s, against 201 s in the last recorded run). The two new folders gave:

.. list-table::
   :header-rows: 1

   * - Folder
     - Steps and engines
     - Time
     - ``broken.diff``
   * - ``clipped_reset``
     - miter (``smtbmc yices``, depth 3)
     - 25 s
     - induction fails, 29 s
   * - ``clipped_outside``
     - ``lemma_idle`` (``abc pdr``), miter (``smtbmc yices``, depth 3)
     - 4 s, 21 s
     - induction fails, 20 s

Both miters ended with "successful proof by k-induction" and the lemma with
a pass from ``abc pdr``, each in ``mode prove``. Both copies hold 135
registers of 1,969 bits, tied at power-up.

In both folders ``broken.diff`` makes a first beat OR its bits into the old
ones, on top of the folder's mutation, so a result can carry bits from
before the frame. Both fail the induction on the assertion about the bits.
A bounded search for a counterexample from reset (``smtbmc yices`` and
``abc bmc3``) did not reach the 37 steps after which a cover in the same
setup first saw ``result_valid``, and was stopped. A trial that also
assumed a regular clock passed 44 steps, but with that assumption a cover
reached no control step after reset, so it proved nothing and was dropped. A directed simulation of the two
clusters in Verilator, which is not kept, shows the difference instead. A
one-beat frame with ``i0`` = -32,768, then a reset, then a one-beat frame
without full scale gives, for ``clipped_reset``'s ``broken.diff``:

::

    cycle 46: result_valid 11 last 00  original 0044000000001000  mutant 0244000000001000  DIFFERENT
    cycle 47: result_valid 11 last 00  original 0045000000001000  mutant 0245000000001000  DIFFERENT
    cycle 48: result_valid 11 last 11  original 0066000000001000  mutant 0066000000001000
    cycle 50: LAST_FLAGS original 0044 mutant 0244

``clipped_outside``'s ``broken.diff`` gives the same beats when a beat
outside a frame with ``i0`` = -32,768 takes the place of the reset. Both
mutants themselves give the original's beats in these runs. Without its
lemma, a copy of the patched RTL whose ingress sets ``ready`` from
``config_valid`` alone fails ``lemma_idle`` with a counterexample at step 7.

Two other readings of the mutants were proved with the same miters
(``prove.sh NAME FILE``): the reset taken out of the register altogether
(14 s), and ``in_frame`` dropped so that only beats after a late frame stay
out (5 s and 11 s).

Open points
-----------

The proofs cover the three units of the patched RTL with the kit's clock
gate as the bench's behavioural model, and they take the rest of the engine
on trust through its connections. The sign-off's mutant check does not read
them, and its draw still places no mutant in the new logic.
