Release 1.5: clean run of make signoff, stopped in release 1.4's ECO
=====================================================================

This run was to sign off release 1.5 as the requirements define it: one
``make signoff`` from a clean checkout, every level rebuilt to GDS with
its ECOs, the sign-off command on all four configurations and the own
scripts beside them. It did not reach its end. It rebuilt releases 1.2 and
1.3 and was stopped during release 1.4's ECO, since this machine ran every
stage about 2.2 times as long as release 1.4's clean run did, which puts the
whole run at about ten hours, and the machine was available for eight.
No sign-off run and no own script ran, so release 1.5 is still not signed
off.

The run
-------

A fresh clone of commit 7dcf9a3 (tag ``v1.5``) stood beside the folder
that holds the locked files, so that the lock check would have had them to
compare, with ``build/`` linked to an empty folder. In it, with only
``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT`` and an empty ``HOME``
in the environment and nothing else running on the machine (15 cores of an
AMD EPYC at 2.0 GHz, 47 GB)::

    make signoff SIGNOFF_FLAGS=--record

It started at 01:17 UTC on 24 December 2026 on eight threads.
It was stopped at 06:46, after 329 minutes, in the detailed route of
release 1.4's change, to leave time to record it before the machine's
eight hours ran out.

Stage times against release 1.4's clean run (run record "Release 1.4: the
timestamp mend by functional ECO"), in minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4's clean run
     - This run
   * - Synthesis
     - 2
     - 5.3
   * - Floorplan
     - 2
     - 5.4
   * - Placement
     - 15
     - 35.9
   * - Clock tree
     - 4
     - 7.1
   * - Routing (of it detailed routing)
     - 39 (32)
     - 74.3 (53.3)
   * - Extraction and hold ECO
     - 22
     - 49
   * - Leakage recovery
     - 11
     - 29
   * - Fill, final database and views
     - 5
     - 13
   * - Release 1.3's ECO (its change's route)
     - 28 (14)
     - 78 (36.5)
   * - Release 1.4's ECO
     - 42
     - 31 to the stop (synthesis, cone search and change 10, its change's route 21 and unfinished)

The base took 219 minutes to its views, against about 100 in release 1.4's
clean run. The detailed route of the base peaked at 23.3 GB (23.8 GB for
the whole process), with nothing else running.

What it showed
--------------

The base's hand-off views came out byte for byte equal to the committed
ones in ``views/`` (LEF and the Liberty views at SS and FF), and its
reports give release 1.2's figures: the hold ECO's report reads setup
+13.89 ps at SS and hold -0.15 ps at FF on the routed database before 44 Vt
swaps for hold, and leakage recovery ends at setup +5.01 ps and hold
+10.09 ps in the flow's timing, with 57,002 standard cells, RVT 92.02% of
them, and leakage of 1.034 mW at SS and 0.806 mW at TT (estimates, since
the SRAM view is typical only)::

    after recovery: setup at SS 5.01 ps, hold at FF 10.09 ps, 0 slew or capacitance violators (flow constraints)
    swaps kept: 11133 L to R, 3231 SL to R, 562 SL to L; 20 taken back on paths and nets that missed

Release 1.3's ECO on that final database gave views equal byte for byte
to those in ``views/clipping/``, and its report gives release 1.3's
change: 215 cells added (7 registers, 203 gates, 5 buffers), 11 gates
removed, 380 nets rerouted with 0 DRC markers after detailed routing, and
21 Vt swaps for setup and none for hold::

    eco: func     SS       repaired         5.01      22.99
    eco: func     FF       repaired       196.17      10.55
    eco: shift    SS       repaired       345.89      33.19
    eco: shift    FF       repaired       628.40      12.98

The columns are setup and hold in ps, each mode and corner timed alone in
the flow. The checkout's files were unchanged when the run was stopped.

Not run
-------

- Release 1.5's ECO, whose repair route was the one run by hand in the
  stage-by-stage build (run record "Release 1.5 ECO"), was not reached, so
  no run has yet shown that make in one go gives release 1.5's database.
- None of the four sign-off runs ran, nor any set of own scripts, and
  ``runs/signoff.csv`` was not written.
- Release 1.4's ECO made its change, with 210 cells added (1 register,
  205 gates, 4 buffers) and 205 gates removed as before, and was stopped
  in the second iteration of its change's detailed route, so its views
  were not rebuilt.

At the pace of this machine the whole run needs about ten hours: the
stages of releases 1.2 to 1.4 above, release 1.5's ECO (about 45 minutes
at release 1.4's clean-run pace, so about 100 here) and four sign-off runs
of about 13 minutes each at that pace, so about 30 here. Release 1.4's clean run took 206
minutes for three releases on a faster machine, so on such a machine the
run of release 1.5 fits in about four and a half hours.
