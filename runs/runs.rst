Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, ps
     - Setup TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cell area, um²
   * - trial synthesis, two butterflies
     - 578c4a5
     - synthesis
     -
     -
     -
     -
     -
     - 8,235
   * - trial synthesis, one butterfly
     - 578c4a5
     - synthesis
     -
     -
     -
     -
     -
     - 7,071
   * - first placement
     - b6a285e
     - detailed placement
     - 0 (+5.2)
     - 0
     - -9.6 (ideal clocks)
     -
     -
     - 7,857
   * - first full pass, routed and signed off in both modes
     - b6a285e
     - GDS, whole sign-off run
     - +11.0
     - 0
     - +4.6
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,675
   * - second pass, committed flow, checks in groups
     - 48e5aa7
     - GDS, sign-off timing, logic, layout, decks
     - +5.5
     - 0
     - +11.6
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,693
   * - rtl check on the synthesis of packed register arrays
     - 6a9bfbf
     - synthesis, sign-off rtl
     -
     -
     -
     -
     -
     - 7,028
   * - third pass, routed
     - 6a9bfbf
     - GDS, sign-off timing and logic
     - -6.9
     - -6.9
     - +12.1
     - 0 (global route)
     - 0 router
     - 8,648
   * - third pass after the ECO, whole sign-off run, SIGNOFF PASS
     - dd1773a
     - GDS, whole sign-off run, recorded
     - +6.9
     - 0
     - +9.5
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,648
   * - hold repair at its causes, tree stage on the third pass's placement
     - 01e98b5
     - clock tree and its repair
     - +1.6 (estimate)
     - 0
     - +19.1 (estimate)
     -
     -
     - 8,443
   * - fourth pass, routed
     - 916700d
     - GDS
     - -30.6
     - -31.9
     - +14.6
     - 0 (global route)
     - 0 router
     - 8,532
   * - fourth pass after the ECO and leakage recovery, whole sign-off run
     - 916700d
     - GDS, whole sign-off run, not recorded (fails only record)
     - +2.3
     - 0
     - +19.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,532
   * - clean run, make signoff from a fresh clone (fails only rebuilt, stale views)
     - 916700d
     - GDS, whole sign-off run, recorded
     - +2.3
     - 0
     - +19.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,532
   * - clean run's build, whole sign-off run, SIGNOFF PASS
     - 7c40a27
     - whole sign-off run, recorded
     - +2.3
     - 0
     - +19.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,532
   * - fourth pass rebuilt from release 1.0, for the comparisons of the fifth
     - 548503f
     - detailed routing
     - -30.6
     -
     - +14.6
     - 0 (global route)
     - 0 router
     -
   * - fifth pass, tree stage with margins of 5 ps hold and 10 ps setup
     - a94a5bc
     - clock tree and its repair
     - +10.6 (estimate)
     - 0
     - +4.9 (estimate)
     -
     -
     -
   * - fifth pass, routed
     - a94a5bc
     - detailed routing
     - +13.9
     - 0
     - -0.15
     - 0 (global route)
     - 0 router
     -
   * - fifth pass after the ECO and leakage recovery, whole sign-off run
     - 3c73010
     - GDS, whole sign-off run, not recorded (fails only record)
     - +5.0
     - 0
     - +3.7
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,180
   * - release 1.1 clean run, make signoff from a fresh clone, recorded, SIGNOFF PASS
     - 6383dbc
     - GDS, whole sign-off run, recorded
     - +5.0
     - 0
     - +3.7
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,180
   * - release 1.1, release run on the clean run's build, SIGNOFF PASS
     - 6383dbc and its recorded figures (tag v1.1)
     - whole sign-off run with the release bars
     - +5.0
     - 0
     - +3.7
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,180
   * - ECO at an 8 ps hold margin on release 1.1's routed block (failed: 51 router markers)
     - 0b07357
     - ECO, 44 hold swaps and 32 delay cells, routing stopped
     - +13.9
     - 0
     - +8.1 (unrouted cells)
     -
     - 51 router
     -
   * - ECO at 8 ps with the clock nets' rule off for its route, whole sign-off run on a copy of the clean run's build (not recorded; fails only rebuilt against release 1.1's views)
     - 056e8be
     - GDS, whole sign-off run
     - +5.0
     - 0
     - +10.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,182
   * - release 1.2 clean run, make signoff from a fresh clone, recorded, SIGNOFF PASS
     - 10d3440
     - GDS, whole sign-off run, recorded
     - +5.0
     - 0
     - +10.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,182
   * - release 1.2, release run on the clean run's build, SIGNOFF PASS
     - 10d3440 and its recorded figures (tag v1.2)
     - whole sign-off run with the release bars
     - +5.0
     - 0
     - +10.2
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,182
   * - release 1.3 ECO, first build on a copy of release 1.2's build, whole sign-off run (failed: slew on one input, removed gates not excepted, no views, no record)
     - 341297c
     - ECO to GDS, whole sign-off run
     - +5.0
     - 0
     - +10.6
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,201
   * - release 1.3 ECO, second build with input buffers, whole sign-off run (fails only record, which has no row yet)
     - 29ea7b7, views in 68774db
     - ECO to GDS, whole sign-off run
     - +5.0
     - 0
     - +10.5
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,202
   * - release 1.3 clean run, make signoff from a fresh clone, recorded, SIGNOFF PASS in both configurations (the ECO's own checks raced in make and ran right after)
     - 28976e8
     - base and ECO to GDS, whole sign-off runs, recorded
     - +5.0
     - 0
     - +10.5
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,202
   * - release 1.3, release runs of both configurations on the clean run's build, SIGNOFF PASS
     - 28976e8 and its recorded figures (tag v1.3)
     - whole sign-off runs with the release bars
     - +5.0
     - 0
     - +10.5
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,202
   * - make signoff at ee72edc on a copy of release 1.3's clean build, own checks one after the other, SIGNOFF PASS in both configurations, exit 0
     - ee72edc
     - ECO stages rerun to GDS, whole sign-off runs compared with the record
     - +5.0
     - 0
     - +10.5
     - 0 (global route)
     - 0 router, 0 beyond stock
     - 8,202
   * - mutant proofs of the clipping flag's two surviving hand-made mutants, with every other folder of tests/formal
     - 5fff2ff
     - formal proofs in mode prove, each broken.diff refuted
     -
     -
     -
     -
     -
     -
   * - response testbench on release 1.4's RTL, 30 items passing, 23 fail checks caught (25)
     - after v1.4
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - spare ECO on release 1.3, first build (22)
     - 869028d
     - held route of the groups, stopped on 1 marker
     -
     -
     -
     - 0 (global route)
     - 1 router
     -
   * - spare ECO on release 1.3, second build, private scan links (22)
     - 27572ef
     - held route of the groups, stopped on 1 marker at a spare's SI pin
     -
     -
     -
     - 0 (global route)
     - 1 router
     -
   * - releases 1.2 and 1.3 rebuilt from an empty build folder, views byte for byte as committed, slack from release 1.3's ECO report (23)
     - 659150a
     - base and release 1.3's ECO to views
     - +5.0
     - 0
     - +10.5
     - 0 (global route)
     - 0 router
     - 8,202
   * - release 1.4 ECO on release 1.3's final database, whole sign-off run (fails only record, which has no row yet) (23)
     - 659150a, views and bounds in 9d6f141
     - ECO to GDS, whole sign-off run
     - +5.0
     - 0
     - +8.4
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,203
   * - release 1.4, the same build, recorded, SIGNOFF PASS (23)
     - 9d6f141
     - whole sign-off run, recorded
     - +5.0
     - 0
     - +8.4
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,203
   * - make signoff on the same build, nothing rebuilt, SIGNOFF PASS in all three configurations, own scripts passing, exit 0 (23)
     - 023c90b
     - whole sign-off runs of releases 1.2, 1.3 and 1.4
     - +5.0
     - 0
     - +8.4
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,203
   * - release 1.4 clean run, make signoff from a fresh clone, recorded, SIGNOFF PASS in all three configurations, own scripts passing, exit 0 (24)
     - 8c4f675
     - base and both ECOs to GDS, whole sign-off runs, recorded
     - +5.0
     - 0
     - +8.4
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,203
   * - release 1.4, release runs of all three configurations on the clean run's build, SIGNOFF PASS (24)
     - 8c4f675 and its recorded figures (tag v1.4)
     - whole sign-off runs with the release bars
     - +5.0
     - 0
     - +8.4
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,203
   * - response testbench on release 1.5's RTL, 30 items passing, 26 fail checks caught (26)
     - ece6a7a
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - release 1.5 ECO on release 1.4's final database, from an empty build folder, stage by stage (26)
     - ee94dbf
     - base and three ECOs to GDS, views
     - +5.0
     - 0
     - +7.2
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,206
   * - release 1.5, sign-off runs of all four configurations on that build, recorded, SIGNOFF PASS (26)
     - ee94dbf to 26bcf95
     - whole sign-off runs, recorded
     - +5.0
     - 0
     - +7.2
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,206
   * - release 1.5, release runs of all four configurations on that build, SIGNOFF PASS (26)
     - ee94dbf to 26bcf95 and the recorded figures
     - whole sign-off runs with the release bars
     - +5.0
     - 0
     - +7.2
     - 0 (incremental global route)
     - 0 router, 0 beyond stock
     - 8,206
   * - release 1.5 clean run, make signoff SIGNOFF_FLAGS=--record from a fresh clone, stopped in release 1.4's ECO before any sign-off run (27)
     - 7dcf9a3 (tag v1.5)
     - base and release 1.3's ECO to GDS and views, equal to the committed views
     -
     -
     -
     -
     -
     -

The first full pass's own scripts on its final netlist and database: scan
shift through all eight chains passed (7 x 1,165 and 199 flops), the
four-state check passed once ``scan_out`` was taken out of its control
outputs (it shows the last flop of each chain, a data register without
reset), the Vt shares passed (RVT 69.6%, LVT 19.8%, SLVT 10.6%) and the
floorplan check passed 14 of 14 once fill and decap cells were no longer
counted as logic.

