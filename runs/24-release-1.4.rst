Release 1.4: the timestamp mend by functional ECO
=================================================

Release 1.4 is release 1.3's routed block with the timestamp mend built in
by a second functional ECO (run record "Release 1.4 ECO"). Its sign-off
comes from one clean run: a fresh clone of commit 8c4f675 with ``build/``
linked to an empty folder, and in it

::

    make signoff SIGNOFF_FLAGS=--record

which builds releases 1.2, 1.3 and 1.4 in turn, signs off all three
configurations and runs the three sets of own scripts. The release runs
then ran on that build from a second clone of 8c4f675:

::

    signoff run signoff/ftm_engine.toml -D build=build/ftm_engine --release
    signoff run signoff/ftm_engine_clipping.toml -D build=build/clipping -D base=build/ftm_engine --release
    signoff run signoff/ftm_engine_timestamp.toml -D build=build/timestamp -D base=build/clipping --release

The commit tagged ``v1.4`` adds this record, its rows in the run table and
the README to 8c4f675. Its other files equal 8c4f675's.

The clean run
-------------

It started at 09:27 UTC, a minute into the session, and ended after 206
minutes on eight threads with exit 0. The base took 2 minutes in
synthesis, 2 in the floorplan, 15 in placement, 4 in the tree, 39 in
routing (detailed routing 32 minutes, peak 24.1 GB), 22 in the hold ECO,
11 in leakage recovery, 4 in fill and the final database and 1 for the
views. Release 1.3's ECO took 28 minutes (its change's route 14) and
release 1.4's 42 (its change's route 14 and the repair's route 13.5, peak
22.2 GB). The three sign-off runs took 12, 12.5 and 13 minutes, with the own
scripts running beside them.

The final netlists and ECO reports of all three releases equal those of
the stage-by-stage build (run record "Release 1.4 ECO") byte for byte, and
the committed views in ``views/``, ``views/clipping/`` and
``views/timestamp/`` came out unchanged. The base's extracted SPEF differs
from the stage-by-stage build's only in its date line. The routed
databases differ by 112 bytes, which we did not trace further, since the
wires extract the same. ``runs/signoff.csv`` was written again with the
same figures, and ``signoff/power_sources.toml`` came out the same.

::

    SIGNOFF PASS ftm_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS ftm_engine_clipping: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS ftm_engine_timestamp: 29 passed; not applicable: lock, antenna, levels, faults, record

The fresh clone stood outside the folder that holds the locked files, so
the lock check had nothing to compare in the clean run. The release runs
stood beside them and compared the lock.

Every set of own scripts passed inside ``make signoff``:

::

    SCAN SHIFT PASS: 8 chains
    FOUR-STATE PASS: 2019 samples, control outputs known after reset
    vt_share: PASS
    14 passed, 0 failed
    hold buffers in final.odb: 150 of 153755 instances      (release 1.2)
    hold buffers in final.odb: 150 of 153938 instances      (release 1.3)
    hold buffers in final.odb: 133 of 153985 instances      (release 1.4)

The mutant checks caught 96.7% of the whole draw and 85% of the control
draw in every configuration, with release 1.1's four survivors, which
``tests/formal`` proves.

The release runs
----------------

The clone of 8c4f675 for the release runs had ``build/`` linked to the clean
run's build folder and nothing pending, and its ``runs/signoff.csv`` equals
the one the clean run wrote. The base's run took 22 minutes. The two ECO
configurations then ran side by side with it and with each other, in 23
and 25 minutes, four threads each:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine_clipping: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine_timestamp: 31 passed; not applicable: antenna, levels, faults

The routing check notes, for each, that nets with a non-default rule were
held to the LEF's spacing and not to the rule's, which is the ECO route
session's weakness listed in the README.

Release 1.3 against release 1.4
-------------------------------

The figures are those of the stage-by-stage build (run record "Release 1.4
ECO", Release 1.3 against release 1.4), since the clean run recorded the
same figures and gave the same views. Figures that cross an SRAM rest on
its typical-only view and are estimates.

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
   * - Cell area
     - 8,201.6 um2
     - 8,203.3 um2

What failed on the way
----------------------

The first release runs of the two ECO configurations were started with the
base's build folder (``-D build=build/ftm_engine``) by mistake. They failed
``rebuilt``, since the base's views are not the ECO's, and the timestamp
configuration also failed ``frozen`` and ``rtl`` against the wrong
database. We stopped both and ran them again with the folders that
``make signoff`` passes, as above.

Not run
-------

The clean run's lock check, which the release runs made. Hold at FF stays at +8.4 ps and the
worst slew at 0.312 of 0.32 ns, both on the new timestamp logic (README,
open items).
