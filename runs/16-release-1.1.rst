Release 1.1: the recorded clean run of the fifth pass
=====================================================

Release 1.1 is the fifth pass (run record "Fifth pass: register copies, a 5
ps tree hold margin and the post-route hold ECO"). Its sign-off comes from
one clean run: a fresh clone of commit 6383dbc, which holds the fifth pass's
views (equal to 3c73010's) and no pending row, with ``build/`` linked to an
empty folder, and in it

::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/ftm_engine.toml --release

The first command built every stage and ran the whole sign-off with
``--record`` and the project's own scripts. The second ran the whole
sign-off again on that build, with the figures that the first wrote into
``runs/signoff.csv`` and with the release bars. The commit tagged ``v1.1``
adds that ``runs/signoff.csv``, this record, its row in the run table and
the README. Its other files equal 6383dbc.

The clean run
-------------

It started at 20:07 UTC and ended after 67 minutes on eight threads. The
stages took 1.5 minutes in synthesis, 1.3 in the floorplan, 9 in placement,
2 in the tree, 29 in routing (24.4 of them in detailed routing, with a peak
of 24.0 GB), 2.3 in the ECO, 6.4 in leakage recovery, 4.4 in fill and the
final database, 1 for the views, and 10 in the sign-off. The stage-by-stage
build of the fifth pass took 62 minutes in routing alone on the same kind of
machine, so plan the release run by the longer figure.

Every database up to the tree equals, byte for byte, the stage-by-stage
build's. The routed database is not: it is 112 bytes longer (93 MB), and
the cause was not looked for. Its timing at the ECO is the same to the
hundredth of a picosecond. The ECO
report and the hand-off views equal the stage-by-stage build's, and the
``rebuilt`` check found the committed LEF and Liberty views equal to the
rebuilt ones.

::

    mode     corner   database        setup       hold
    func     SS       routed          13.89       5.99
    func     FF       routed         208.90      -0.15
    shift    SS       routed         442.63       6.98
    shift    FF       routed         661.77      -0.02

    4 Vt swaps for hold
      input buffers of scan_in[4], est_frame[1], ts_data[14] and ts_data[18], BUFx2 LVT to RVT
    0 Vt swaps
    0 hold buffers where hold at FF missed 3 ps

The recorded run gave SIGNOFF PASS with 29 checks passed and ``record``
not applicable, since it wrote the figures rather than comparing them. The
own scripts that ``make signoff`` runs beside it all passed.

::

    SIGNOFF PASS ftm_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SCAN SHIFT PASS: 8 chains
    FOUR-STATE PASS: 2019 samples, control outputs known after reset
    vt_share: PASS
    14 passed, 0 failed                      (floorplan, pin plan and scan check)
    hold buffers in final.odb: 118 of 153697 instances (sram 0, scan 6, data 65, port 0, other 47)

The recorded figures against release 1.0's, from ``git diff
runs/signoff.csv``:

::

    cell_area_um2        8531.81   ->  8180.33
    excepted_endpoints   1374      ->  1548
    hold_slack_ns        0.019218  ->  0.003652
    power_mw             71.1027   ->  70.8971
    setup_slack_ns       0.002276  ->  0.005006
    synth_cells          55049     ->  55701
    timed_endpoints      35326     ->  35770
    wire_length_um       439250    ->  435767

``signoff/power_sources.toml``, which the run writes from the routed
block's straps, did not change.

The release run
---------------

On the same build, with the recorded ``runs/signoff.csv`` and nothing
pending, the release run took 8.6 minutes:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ftm_engine: 30 passed; not applicable: frozen, antenna, levels, faults

It printed the same notes as the runs before it. They say what the checks
could not judge: the SRAM's typical-only view (timing, power and drop across
it are estimates), one set of RC rules for both corners, no LVS deck in the
kit (metal and vias traced to the cells' pins), 71 of 352 windows in the
DRC deck's run, equivalence with the scan inputs held at 0 and one of 26,674
compare points on 20,000 random cycles, and the four surviving mutants 3,
92, 94 and 99, which the mutant proofs settle (README, Own scripts and
mutants).

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are its recorded run's (commit 7c40a27) and, for the
stages before sign-off, the rebuild of 548503f. Release 1.1's are the clean
run's above, and for the tree stage the stage-by-stage build, whose
databases up to the tree equal the clean run's. Figures that cross an SRAM
rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers after the tree (SRAM, scan, data, port, other)
     - 3,525 (0, 3,287, 126, 1, 111)
     - 115 (0, 4, 65, 0, 46)
   * - Hold buffers in the final database
     - 3,585 (0, 3,336, 133, 1, 115)
     - 118 (0, 6, 65, 0, 47)
   * - Standard cells (logic, clock tree, hold, other repair, ties)
     - 60,496 (51,667, 1,560, 3,585, 3,680, 4)
     - 56,970 (52,329, 1,519, 118, 3,000, 4)
   * - Setup at SS before the ECO, func and shift (ps)
     - -30.6, +378.6
     - +13.9, +442.6
   * - Hold at FF before the ECO, func and shift (ps)
     - +14.6, +14.6
     - -0.15, -0.02
   * - ECO
     - 2 setup Vt swaps
     - 4 hold Vt swaps, no delay cell
   * - Setup at SS after the ECO, func and shift (ps)
     - +2.3, +378.9
     - +13.9, +442.6
   * - Hold at FF after the ECO, func and shift (ps)
     - +14.6, +14.6
     - +3.4, +3.7
   * - Setup at SS and hold at FF at sign-off, func and shift (ps)
     - +2.3 and +236, +19.2 and +19.2
     - +5.0 and +350.6, +3.7 and +3.7
   * - Clock skew, insertion delay at SS, port skew (ps)
     - 41, 317, 19
     - 29, 314, 15
   * - Leakage at TT, before and after recovery (mW)
     - 0.84, 0.80
     - 0.86, 0.81
   * - Leakage at SS, before and after recovery (mW)
     - 1.33, 1.02
     - 1.43, 1.03
   * - RVT, LVT, SLVT by count after recovery
     - 93.3%, 3.6%, 3.1%
     - 92.0%, 3.9%, 4.0%
   * - RVT, LVT, SLVT by area after recovery
     - 92.0%, 5.3%, 2.7%
     - 91.2%, 5.5%, 3.3%
   * - Power on the workload at TT (mW), of it the SRAMs
     - 71.1, 47.5
     - 70.9, 47.4
   * - Static drop, VDD and VSS
     - 1.38%, 2.21%
     - 1.38%, 2.19%
   * - Utilisation, die area
     - 55.9%, 32,095.4 um2
     - 54.8%, 32,095.4 um2

Of the leakage at TT, 0.77 mW is the SRAMs' typical view at both corners.
The hold after the ECO is the ECO's own session, both modes in one (+3.4 ps
in ``func``). Sign-off times each mode alone and reads +3.7 ps in both.

What failed on the way
----------------------

Nothing failed in the clean run or the release run. On the way to them, as
the run record of the fifth pass says: Yosys merged the first register
copies until each sat alone in a one-bit process marked keep, a first place
copy a bank gave each copy 132 loads, and the first ECO of the fifth pass,
with delay cells only, stopped on 49 router markers between the clock root
nets and the supply rails. The ECO now tries slower Vt swaps first, which
mended all four endpoints here without routing. The markers' cause was not
found, so a layout that needs delay cells may meet them again.

Not done
--------

The aims of the job were met: setup at SS was +13.9 ps before the ECO
(aim: +5 ps), the ECO made no setup swap, recovery kept its 5 ps margin,
and the final database holds 118 hold buffers (aim: fewer than 2,000).
Hold at sign-off is +3.7 ps, close to the ECO's 3 ps margin. The integration
notes still give the fourth pass's SRAM clock pin arrivals in the routed
database, and this record does not measure them again.
