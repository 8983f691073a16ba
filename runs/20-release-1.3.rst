Release 1.3: the clipping flag by functional ECO
================================================

Release 1.3 is release 1.2's routed block with the ``CLIPPED`` flag built in
by the functional ECO (run record "Release 1.3 ECO"). Its sign-off comes from
one clean run: a fresh clone of commit 28976e8, which holds the ECO's views,
with ``build/`` linked to an empty folder, and in it

::

    make signoff SIGNOFF_FLAGS=--record
    make clipping-checks
    signoff run signoff/ftm_engine.toml --release
    signoff run signoff/ftm_engine_clipping.toml --release

The commit tagged ``v1.3`` adds that ``runs/signoff.csv``, this record, its
rows in the run table and the README to 18e5595, which differs from
28976e8 only in the README and the run records.

The clean run
-------------

It started at 04:18 UTC, 1 h 59 min into the session, and ended after 126
minutes on eight threads. A first start at 04:10 was stopped within a
minute, once to empty the pending list (its row for the record would have
had nothing failing under it) and once more at 04:18 to let the cell classes
script count the ECO's copied gates; the build folder was emptied each
time. The base took 2 minutes in synthesis, 11 in placement, 2 in the tree,
35.5 in routing (detailed routing 30 minutes, peak 23.9 GB), 19.5 in the
hold ECO, 7 in leakage recovery, 5 in fill and the final database and 1 for
the views. The ECO took 3.5 minutes to patch, copy and synthesise, 17 for
the change and its route (detailed routing 13.8 minutes), 2.5 for the
repair, 4 for fill and the final database and 1 for the views. The two
sign-off runs took 9.5 and 8.5 minutes.

Every base database up to ``final.odb`` equals release 1.2's clean run's
byte for byte, and so do the base's ECO report and views. The synthesis
netlist differs only in the source paths of its attributes. The ECO's
report, final database and views equal those of the stage-by-stage build
(run record "Release 1.3 ECO", second build) byte for byte.

::

    SIGNOFF PASS ftm_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ftm_engine_clipping: 30 passed; not applicable: antenna, levels, faults, record

The base's own scripts passed inside ``make signoff``. The ECO's did not
start there: ``make signoff`` runs the two sets of own checks as two make
processes side by side, both of which check the base's stamps, and one
removed a stamp's temporary file while the other was about to move it:

::

    mv: cannot stat '/work/rel13/build/ftm_engine/.eco.stamp.new': No such file or directory
    make[1]: *** [Makefile:150: /work/rel13/build/ftm_engine/.eco.stamp] Error 1

``make signoff`` therefore ended with an error although both sign-off runs
passed. We ran ``make clipping-checks`` in the same clone and build right
after; it rebuilt nothing and every script passed:

::

    SCAN SHIFT PASS: 8 chains      (1,184, 1,184, 1,184, 1,185, 1,186, 1,184, 1,183 and 199 flops)
    FOUR-STATE PASS: 2019 samples, control outputs known after reset      (patched RTL)
    vt_share: PASS
    14 passed, 0 failed                      (floorplan, pin plan and scan check of the ECO's database)
    hold buffers in final.odb: 150 of 153938 instances

The race is a fault of the Makefile, mended after the release by running
the two sets of own checks one after the other.

The mutant checks caught 96.7% of the whole draw and 85% of the control
draw in both configurations, with survivors 3, 92, 94 and 99, which
``tests/formal`` proves. Mutant 4, which release 1.2's clean run judged a
survivor, was judged equivalent again, as in release 1.1's. The recorded
figures of ``ftm_engine`` equal release 1.2's, and ``ftm_engine_clipping``
has its first row.

The release runs
----------------

On the same build, with the recorded ``runs/signoff.csv`` and nothing
pending, the two release runs ran side by side, in 8.5 and 12 minutes:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine_clipping: 31 passed; not applicable: antenna, levels, faults

The routing check notes, for both, that nets with a non-default rule were
held to the LEF's spacing and not to the rule's, which is the ECO route
session's weakness listed in the README.

Release 1.2 against release 1.3
-------------------------------

Figures that cross an SRAM rest on its typical-only view and are estimates.
Leakage was computed with ``flow/recover.tcl`` (``FTM_STEP=leakage``) on the
final databases of the stage-by-stage builds, which equal the clean run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Standard cells (logic, clock tree, hold buffers, repair buffers, ties)
     - 57,002 (52,329, 1,519, 150, 3,000, 4)
     - 57,206 (52,528, 1,519, 150, 3,005, 4)
   * - Cells added, removed, moved, resized by the ECO (frozen check)
     -
     - 215, 11, 0, 17
   * - Nets rerouted (frozen check; the ECO's router routed 380)
     -
     - 468
   * - Scan chain lengths
     - 6 x 1,184, 1,180, 198
     - 1,184, 1,184, 1,184, 1,185, 1,186, 1,184, 1,183, 199
   * - Setup at SS, func and shift (ps)
     - +5.01, +350.56
     - +5.01, +345.89
   * - Setup at FF, func and shift (ps)
     - +200.71, +630.76
     - +196.17, +628.40
   * - Hold at FF, func and shift (ps)
     - +10.17, +10.17
     - +10.55, +10.55
   * - Hold at SS, func and shift (ps)
     - +22.41, +22.41
     - +22.99, +22.99
   * - Clock skew, insertion delay at SS, port skew (ps)
     - 29.4, 314.2, 14.8
     - 29.4, 314.9, 15.2
   * - Leakage at SS and TT (mW)
     - 1.034, 0.806
     - 1.036, 0.806
   * - RVT, LVT, SLVT by count
     - 92.02%, 3.94%, 4.04%
     - 91.94%, 3.97%, 4.09%
   * - RVT, LVT, SLVT by area
     - 91.16%, 5.50%, 3.34%
     - 91.09%, 5.55%, 3.37%
   * - Power on the workload at TT (mW)
     - 70.90
     - 70.91
   * - Static drop, VDD and VSS
     - 1.38%, 2.19%
     - 1.38%, 2.19%
   * - Cell area, utilisation
     - 8,182.2 um2, 54.78%
     - 8,201.6 um2, 54.84%
   * - Die area
     - 32,095.4 um2
     - 32,095.4 um2

What failed on the way
----------------------

The first build of the ECO failed the slew limit on one input net and the
frozen placement check on the gates it removed (run record "Release 1.3
ECO"). The first whole sign-off of the second build failed only ``record``.
The cell classes script stopped on the copied gates' buffers before the
clean run, and ``make signoff``'s own checks raced on a stamp in it, as
above.

After the release
-----------------

At ee72edc ``make signoff`` runs the two sets of own checks one after the
other, and the ECO's scripts lost their long headers. We ran ``make
signoff`` of that commit in a fresh clone, on a copy of the clean run's
build. The base reran nothing. The ECO's stages reran from the cones on,
because their stamps name the ECO's files by absolute path and the clone
sat at another path (README, open items), and gave the same ECO report,
the same ``eco.odb`` and ``final.odb`` byte for byte, and the same views.
With the recorded figures compared:

::

    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ftm_engine_clipping: 31 passed; not applicable: antenna, levels, faults

Both sets of own scripts passed inside ``make signoff``, which exited 0.
