Fifth pass: register copies, a 5 ps tree hold margin and the post-route hold ECO
=================================================================================

The fifth pass is the first layout of the RTL with register copies (run
record "Register copies for the selects that span the SRAM interface"), with
the tree stage's margins of 5 ps for hold and 10 ps for setup (run record
"Hold margin of the tree stage") and the ECO that places hold buffers after
routing, with fill and decap moved behind it. It was built stage by stage in
one build folder while those changes landed. Every stage input of the
finished build equals that of commit a94a5bc (the stamps compare content),
and its views are committed at 3c73010. The fourth pass, release 1.0, was rebuilt from 548503f in a build
folder of its own to the routed database, for the comparisons below.

Stage by stage
--------------

Placement. The repair after global placement started from no setup miss
(TNS 0 ps, where the fourth pass had -485 ps) and ended at +14.2 ps of setup
(+2.2 ps). The estimate's worst path is no longer a read select.

Tree. With the hold margin at 5 ps the tree stage placed 115 hold buffers
where the fourth pass placed 3,525. Setup was repaired to its new 10 ps
margin and read +10.6 ps at SS in ``func``, hold +4.9 ps at FF in ``func``
and +5.2 ps in ``shift``, all on the placement estimate. The tree stage took
4 minutes.

Global routing. Before its repair global routing read -27.8 ps of setup, on
the row arithmetic from ``u_fft_sequencer.stage[1]`` into the address
registers, 48 endpoints below the 10 ps margin. Resizing 53 cells took setup
to +10.1 ps, and 3 buffers took hold to +5.3 ps. There was no overflow.

::

    repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -27.757 |      -74.2 |     -325.6 |     48 | _100458_/D
        final |       0 |      53 |        0 |      0 |     0 |    +0.0% |   10.066 |        0.0 |        0.0 |      0 | ...
        final |       0 |       3 |            0 |    +0.0% |   5.261 |   0.000 | u_path_search.square_high[53]$_DFF_P_/SI

Detailed routing took 52 minutes on eight threads with a peak of 24 GB and
ended with no violation.

ECO. Each mode timed alone on the extracted routed block:

::

    mode     corner   database        setup       hold
    func     SS       routed          13.89       5.99
    func     FF       routed         208.90      -0.15
    shift    SS       routed         442.63       6.98
    shift    FF       routed         661.77      -0.02

Setup at SS met the aim of +5 ps before the ECO with 8.9 ps to spare, so the
ECO made no Vt swap. Four endpoints missed the ECO's 3 ps hold margin (three
D pins and one SI pin) and took one HB1xp67 each.

What failed on the way
----------------------

The copies. ``(* keep *)`` on a variable does not stop Yosys from merging
equal flops, and on a process that assigns a vector of copies it keeps only
one, because ``wreduce`` shrinks a register whose bits are equal. Each copy
now sits alone in a one-bit process marked keep. A first try with one place
copy a bank gave each copy 132 loads, since synthesis then folded the
enable into every bit, and the copies are now one a lane.

The first ECO. With only delay cells for hold, the ECO placed four HB1xp67
and routed their eight nets. The detailed router reads the whole block in
its own session, and it moved wires of the clock root nets as well, which
carry a non-default rule of double spacing. It stopped at 49 markers, all
metal spacing between those nets and the supply rails on M1 and M2, with
gaps of 18 to 27 nm that meet the layers' own spacing but not the rule's:

::

    eco: 9 nets rerouted, 1 of them untouched nets where the router found no pin access
    eco: 49 DRC markers after detailed routing, 0 nets without wires
    Error: eco.tcl, 151 eco: routing left 49 DRC markers and 0 nets without wires

The same router on the rebuilt fourth pass had routed 741 new cells clean.
We did not find why it could not clear these. None of the 49 is among the
markers that ``drt::check_drc`` reports on the routed database before the
ECO, so the router made them in the ECO session, where it starts from the
routed wires rather than from the global routes alone. The ECO now tries slower Vt
swaps on the data path of each hold miss before it places a delay cell, and
starts the incremental global router only after them, because a second try
showed the router taking the wires off every net of a swapped cell. On the
fifth pass four swaps mended all four endpoints, so no cell was placed and
the detailed router did not run. Where a future layout needs delay cells,
the router's markers on the clock roots may stop the ECO again.

Leakage recovery, fill and the final database
----------------------------------------------

::

    swaps kept: 11186 L to R, 3225 SL to R, 573 SL to L; 23 taken back on paths and nets that missed
    func     recover.odb              5.01           3.53            0
    shift    recover.odb            350.56           3.80            0

Recovery spent setup down to its own 5 ps margin, which it now keeps
everywhere, and left hold where the ECO put it.

Sign-off
--------

``make signoff`` on the build (without ``--record``) ran every check in
both modes at SS, TT and FF in 9 minutes. 29 checks passed and one failed,
``record``, which compares with release 1.0's recorded figures: cell area
fell 4.1% (8,531.8 to 8,180.3 um2) and the excepted endpoints rose from
1,374 to 1,548, the copies with a synchronous reset that the reset bound
reaches in ``shift``, each counted under the bound and its hold false path
(run record "Excepted endpoints"). Both are expected. The recorded clean run
is still to be made.

::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 8180.3, recorded as 8531.8 (within 171)
            fail excepted_endpoints: 1548, recorded as 1374 (within 0.02)
    SIGNOFF FAIL ftm_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The project's own scripts passed on the same block: scan shift through the
eight chains (6 x 1,184, 1,180 and 198 flops), the four-state check, the Vt
shares and the floorplan check (14 of 14).

Release 1.0 against the fifth pass
----------------------------------

Release 1.0's figures are its recorded run's (commit 7c40a27), and for the
stages before sign-off the rebuild of 548503f. The fifth pass's are from the
run above on the build of 3c73010. Figures that cross an SRAM rest on its
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fifth pass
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
   * - Setup and hold at sign-off (ps)
     - +2.3, +19.2
     - +5.0, +3.7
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

Of the leakage at TT 0.77 mW is the SRAMs' typical view at both corners.

Not done
--------

The clean run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
3c73010, has not been made, so this layout is not yet signed off and not
released. The ECO's detailed router was not tried again on the clock-root
markers above. The setup margin of 10 ps at the tree was not derived from a
measured difference as the hold margin was. It rests on the fourth pass's
one path that lost 68 ps.
