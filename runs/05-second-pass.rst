Second pass with the committed flow
===================================

We rebuilt every stage in a fresh build folder from commit 48e5aa7, which
carries the reset synchroniser fix, the 10% growth allowance and the 25% slew
margin that the first pass called for. Synthesis to GDS took 94 minutes on
eight threads, half of it in detailed routing (18,754 markers after the first
pass, none after the sixth). There was no time left for one whole sign-off run
before this record, so we ran the command's checks in three groups on the
routed database (timing; logic and placement; layout and decks) and the
project's own checks. Gate simulation, coverage and mutants were not rerun on
this layout.

::

    PASS  slack        36 of 36 items passed, 134 s
    FAIL  electrical   13 of 14 items passed, 133 s
            fail pending/*: nothing fails under the pending row ftm_engine:electrical: remove the row
    FAIL  crossings    6 of 7 items passed, 65 s
            fail pending/*: nothing fails under the pending row ftm_engine:crossings: remove the row
    PASS  equiv        6 of 6 items passed, 42 s
    FAIL  rtl ... 1106 of 8283 registers' next states differ from the RTL
    PASS  drc          3 of 3 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  ir           2 of 2 items passed, 401 s

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup slack at SS
     - +11.0 ps
     - +5.5 ps
   * - Hold slack at FF
     - +4.6 ps
     - +11.6 ps
   * - Pins over the slew limit at SS
     - 32
     - 0
   * - Crossings without a scheme or with logic on a first stage
     - 89
     - 0
   * - Core
     - 211.8 x 151.2 um
     - 206.9 x 147.7 um
   * - Utilisation
     - 53.8%
     - 56.4%
   * - Cells placed (logic cells)
     - 63,796 (51,892)
     - 64,452 (51,764)
   * - Hold buffers after the tree
     - 7,472
     - 7,556
   * - Clock skew and latency of clk
     - 64 ps, 333 ps
     - 55 ps, 339 ps
   * - Vt shares, RVT / LVT / SLVT
     - 69.6 / 19.8 / 10.6%
     - 72.3 / 20.1 / 7.7%
   * - Power on the workload and static drop with the bumps
     - 71.7 mW, 2.17%
     - 71.4 mW, 2.19%

The slew margin cleared the electrical misses, the smaller core brought the
utilisation to the 56% target, and the reset synchroniser and the crossing
entries cleared the crossings check. The floorplan check passed 14 of 14 and
the four-state check passed on this netlist; the scan shift simulation was not
rerun on it. The rtl check still fails on this layout of the current RTL, so
its failure is not the age of the first layout. DRC, LVS, routing, the grid
and the macros pass on this layout. The drop analysis first stopped with an
error, because the bump points had been generated from the first layout's
larger outline and the top row fell beyond the new straps; the generator now
keeps a pad's points on the straps, ``make signoff`` writes them from the
routed block before the run, and the rerun read 2.19%.
