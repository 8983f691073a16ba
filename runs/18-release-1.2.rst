Release 1.2: hold margin for flat timing
========================================

Release 1.2 is release 1.1's layout up to the routed database, with the ECO
bringing hold at FF to 8 ps instead of 3 ps and routing its delay cells with
the clock nets' rule taken off for that session (run record "After release
1.1"). Its sign-off comes from one clean run: a fresh clone of commit
10d3440, which holds the views of that layout, with ``build/`` linked to an
empty folder, and in it

::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/ftm_engine.toml --release

The commit tagged ``v1.2`` adds that ``runs/signoff.csv``, this record, its
rows in the run table and the README. Its other files equal 10d3440.

The clean run
-------------

It started at 23:35 UTC and ended after 121 minutes on eight threads, at
about half the speed of release 1.1's clean run on the same machine, with
nothing else running for most of it: 2 minutes in synthesis, 2 in the
floorplan, 12 in placement, 2.5 in the tree, 55 in routing (47 of them in
detailed routing, with a peak of 23.8 GB), 22 in the ECO, 8 in leakage
recovery, 5.5 in fill and the final database, 1 for the views and 11.5 in
the sign-off. A continuous-integration run shared the machine for 11 minutes
of the routing.

Every database up to the tree equals release 1.1's clean run's byte for
byte, and the routed database times the same. The ECO report equals that of
the earlier unrecorded run of this layout on a copy of release 1.1's build
(run record "After release 1.1"), to the last digit:

::

    44 Vt swaps for hold (input buffers, LVT to RVT)
    32 hold buffers where hold at FF missed 8 ps (HB1xp67: data 23, scan 9)
    19 untouched nets routed around without their non-default rule, which they get back
    64 nets rerouted, 0 of them untouched nets where the router found no pin access
    0 DRC markers after detailed routing, 0 nets without wires
    func     SS       eco             13.92      19.98
    func     FF       eco            208.81       7.95
    shift    SS       eco            442.63      27.26
    shift    FF       eco            661.77       8.08

The recorded run gave SIGNOFF PASS with 29 checks passed and ``record``
written rather than compared, and the project's own scripts all passed:

::

    SIGNOFF PASS ftm_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SCAN SHIFT PASS: 8 chains
    FOUR-STATE PASS: 2019 samples, control outputs known after reset
    vt_share: PASS
    14 passed, 0 failed                      (floorplan, pin plan and scan check)
    hold buffers in final.odb: 150 of 153755 instances (sram 0, scan 15, data 88, port 0, other 47)

The hand-off views in the build equal the committed ones, which ``rebuilt``
confirmed. The mutant check caught 93.3% of the whole draw and 85% of the
control draw, against 96.7% and 85% in release 1.1's clean run. The draw is
the same and the RTL is unchanged. Mutant 4, ``peak_before[0]`` stuck at 1
in ``path_search.sv``, was judged equivalent in release 1.1's run and
survived in this one, and we did not find why the verdict changed. It is
the ``peak_before`` survivor that ``tests/formal`` proves equal to the
original at the ports (README, Own scripts and mutants). The other
survivors are 3, 92, 94 and 99, as before.

The recorded figures against release 1.1's, from ``git diff
runs/signoff.csv``:

::

    cell_area_um2        8180.33   ->  8182.19
    hold_slack_ns        0.003652  ->  0.01017
    wire_length_um       435767    ->  435780

``signoff/power_sources.toml`` did not change.

The release run
---------------

On the same build, with the recorded ``runs/signoff.csv`` and nothing
pending, the release run took 14.8 minutes:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Its notes are those of release 1.1's runs, with survivor 4 added to the
mutant check's list.

Release 1.1 against release 1.2
-------------------------------

Both releases share every database up to the routed one. Figures that
cross an SRAM rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ECO hold margin (ps)
     - 3
     - 8
   * - ECO: hold Vt swaps, delay cells, nets routed
     - 4, 0, 0
     - 44, 32, 64
   * - Hold at FF after the ECO, func and shift, ECO's timing (ps)
     - +3.42, +3.71
     - +7.95, +8.08
   * - Setup at SS and hold at FF at sign-off (ps)
     - +5.0, +3.7
     - +5.0, +10.2
   * - Hold buffers in the final database (SRAM, scan, data, port, other)
     - 118 (0, 6, 65, 0, 47)
     - 150 (0, 15, 88, 0, 47)
   * - Standard cells, cell area
     - 56,970, 8,180.3 um2
     - 57,002, 8,182.2 um2
   * - RVT, LVT, SLVT by count after recovery
     - 92.03%, 3.94%, 4.04%
     - 92.02%, 3.94%, 4.04%
   * - Leakage at SS and TT after recovery (mW)
     - 1.033, 0.806
     - 1.034, 0.806
   * - Power on the workload at TT (mW)
     - 70.90
     - 70.90
   * - Clock skew, insertion delay, port skew (ps)
     - 29, 314, 15
     - 29, 314, 15
   * - Static drop, VDD and VSS
     - 1.38%, 2.19%
     - 1.38%, 2.19%
   * - Utilisation
     - 54.77%
     - 54.78%

What failed on the way
----------------------

Nothing failed in the clean run or the release run. On the way: the ECO at
8 ps first stopped on a flop-to-SI link, whose flop it could not look up
in the database, and then on 51 router markers between untouched clock nets
and the rails; both are mended (run record "After release 1.1"). A first
copy of the clean build, run with make's ``-o`` on the routed database,
started a rebuild from the floorplan in the own scripts' sub-make, which
does not inherit ``-o``, and was stopped.
