After release 1.1: ECO at an 8 ps hold margin, setup from tree to route, SRAM clock offsets
==========================================================================================

These runs came after the release, on copies of the clean run's build of
6383dbc. None of them changes release 1.1's layout.

An ECO at an 8 ps hold margin
-----------------------------

Hold at FF is +3.7 ps at sign-off, and the sign-off command's notes on
closing report hold inside a block reading 4 to 6 ps worse in flat timing
of a chip on this kit. We ran the ECO on release 1.1's routed database with
``FTM_ECO_HOLD_MARGIN=8`` to see what a margin that covers that would cost,
and whether the ECO's delay cells now route. The repair session and the
route session were run by hand with ``flow/eco.tcl`` at four threads,
beside the clean run.

The first attempt stopped at once:

::

    Error: eco.tcl, 486 eco: no cells read from the hold path report to u_path_search.word_rank[8]$_DFF_P_/SI

The path is a direct link from one flop's QN to the next flop's SI. The ECO
read the cells of a hold path from its report and looked each name up in the
database, which keeps a flop's name with its brackets escaped
(``tag_tap\[52\]$_DFF_P_``), so the launching flop was not found and the list
came back empty. The ECO now looks up each pin of the report through the
timer and stops if a named pin is not found (commit 0b07357). Rerun at 3 ps
on the clean run's routed database, the fixed ECO wrote a database
byte-identical to the release's, with the same four swaps.

At 8 ps the repair session then made 44 slower Vt swaps, all on input
buffers of ports, and placed 32 HB1xp67 cells (23 on D pins, 9 on SI pins):

::

                                  setup func setup shift   hold func  hold shift
                                          SS          SS          FF          FF
    routed database                    13.89      442.63       -0.17        0.14
    after 44 hold swaps                13.89      442.63        3.56        3.87
    after hold buffers (no wires)      13.89      442.63        8.08        8.08

The route session took 49 minutes at four threads with a peak of 21.8 GB.
Its first detailed route stopped with DRT-1231 on the SE pin of
``u_measurement_control.discard_count[4]``, a net that the ECO had not
touched. The ECO took that net's wires off and routed again, as it should.
The router then ended at 51 markers and did not clear them in its later
iterations:

::

    eco: 65 nets rerouted, 1 of them untouched nets where the router found no pin access
    eco: 51 DRC markers after detailed routing, 0 nets without wires
    Error: eco.tcl, 151 eco: routing left 51 DRC markers and 0 nets without wires

47 of them are metal spacing between a clock net and a supply rail (27 VDD,
20 VSS; 18 on M1 and 29 on M2). Among the clock nets are the root nets
``clknet_0_ring_clk`` (7), ``clknet_0_clk`` and ``clknet_0_clk_regs``, and
the upper tree nets ``clknet_1_*`` and ``clknet_2_*``. These carry the
tree's double-spacing rule. Two more are metal spacing between a clock net
(``clknet_0_clk``, ``delaynet_0_clk``) and a signal net, and two are shorts
between signal nets on M2 and M3 near (191.1, 141.0) um. No clock net was
touched by the repair. The ECO failed as it is meant to, and wrote no
database.

This is the same failure as the first ECO of the fifth pass (49 markers, all
clock roots against rails), now seen with swaps and delay cells together.

To see what the router did, the ECO now writes a failed route to
``FTM_ODB_OUT.failed`` beside its output before it stops. The route session
was run again at eight threads on the same placed database. It took 24.6
minutes and gave the same 51 markers, and its database was compared with the
routed one net by net, on the decoded wire paths and vias
(an OpenROAD Python session, not committed):

::

    nets                         count   wires changed
    clock, untouched               882              17
    signal, touched by the ECO      64              64
    signal, untouched           56,338              13
    nets with a non-default rule    19    16 of them among the 17 clock nets changed

The router rerouted 16 of the block's 19 nets with a non-default rule,
though the ECO touched none of them. Of the 49 markers that involve a clock
net, 48 lie within 0.3 um of a point where that net's wire changed (for
example
``clknet_0_ring_clk``'s M1 point at (122.625, 129.825) um moved to
(122.607, 129.789) um, on the marker there); the other is ``delaynet_0_clk`` against the
rerouted signal net ``net5517``. The markers lie 0.1 to 30 um
from the nearest new delay cell, so the router's changes are not confined to
the new cells' neighbourhood. The router read guides for every net (543,966)
and ran track assignment over the whole block. Why it takes up the wires of
the untouched clock nets, and why it cannot then meet their spacing rule
against the rails where the full route did, we did not prove. A reading of
the router's source (not a test) points at the taper of a wire near a pin:
the full route marks those pieces tapered and holds them only to the
layer's spacing, the database keeps no taper flag, and a router that reads
the wires back would hold the whole net to the double spacing. We did not
confirm that reading.

The fix follows from the comparison rather than from the reading. In the
ECO's route session the untouched nets with a non-default rule now lose it
before the detailed router starts and get it back before the database is
written. On the same placed database (8 ps margin, eight threads, with a first
version of the change that printed the first line below):

::

    eco: rule taken off 19 untouched nets for routing
    eco: detailed routing done at 11.2 min
    eco: 64 nets rerouted, 0 of them untouched nets where the router found no pin access
    eco: 0 DRC markers after detailed routing, 0 nets without wires

    nets                         count   wires changed
    clock, untouched               882               0
    signal, touched by the ECO      64              64
    signal, untouched           56,338               2

No clock wire moved, and there was no DRT-1231 this time. The new wires
keep the layers' own spacing to the clock nets but not the rule's double
spacing. ``drt::check_drc`` on the routed block and on the ECO's result
(with the rules back) reports the same 561 markers, none of them new. Those
561 are what the checker finds on a routed database read back, where the
router itself reported none and the sign-off DRC passed; it needs 38 GB for
this block, and a first run beside a detailed route was stopped by the
kernel for lack of memory. The change is commit 056e8be. The ECO also stops
if DRT-1231 would make it reroute a net with a rule.

Setup from the tree to the routed block
---------------------------------------

``scripts/hold_slacks.tcl`` now writes setup slack too (``FTM_CHECK=setup``,
seen failing on ``FTM_CHECK=bogus``). At SS in ``func`` on release 1.1:

::

    RESULT cts.odb func estimate setup: 830 endpoints below 150 ps, worst 10.60 ps
    RESULT route.odb func extracted setup: 879 endpoints below 150 ps, worst 13.89 ps

    endpoints in both: 805 (tree 830, routed 879)
    difference routed - tree, ps
    kind      count     min    0.1%      1%      5%  median     95%     max
    data        803   -46.1   -43.0   -35.9   -17.0    -2.1    19.2    72.0
    port          2    14.1    14.1    14.1    14.1    14.1    24.5    24.5
    all         805   -46.1   -43.0   -35.9   -17.0    -2.1    21.4    72.0

By the tree slack of the endpoint:

::

    tree [0,20):   n=8    difference 21.7 to 33.5 (median)            routed min 34.0
    tree [20,40):  n=77   difference min -16.0, 5% -8.5, median 12.8  routed min 13.9
    tree [40,80):  n=206  difference min -42.1, 1% -37.3, median -0.3 routed min 21.6
    tree [80,150): n=514  difference min -46.1, 1% -35.9, median -3.5 routed min 45.8

The endpoints nearest the margin gained, because global routing repaired
them again, and the largest losses fell on endpoints with 68 ps or more at
the tree. The two files cannot tell the global-route repair's gain from
routing's own change. The tree stage's 10 ps margin does not cover the
routed-minus-tree loss by itself (1% point -35.9 ps). The floorplan
document, Repair margins, says so, and the README keeps it as a weakness.

SRAM clock offsets of the release
---------------------------------

``scripts/sram_clock_offset.tcl`` times the final database with the sign-off
run's parasitics of one corner and the functional SDC. For each SRAM it gives
the early clock arrival at the macro's clock pin and at the first of the 138
registers that drive its inputs, their difference, and the worst hold slack
at its inputs. It fails below ``FTM_MIN_OFFSET``. It was seen failing at
70 ps (``u_ram_ing1`` at 63.2 ps and ``u_ram_xa0`` at 68.7 ps) and passes at
63 ps, the macro's 50 ps hold with its 1.1 derate plus the 8 ps uncertainty:

::

    FF  sram            clock_pin  first_reg     offset     regs input_hold
        u_ram_ing0.u_macro       86.4      166.4       80.0      138       84.5
        u_ram_ing1.u_macro      104.3      167.5       63.2      138       62.9
        u_ram_xa0.u_macro        97.1      165.9       68.7      138       65.9
        u_ram_xa1.u_macro        93.6      166.9       73.3      138       71.3
        u_ram_xb0.u_macro        93.0      165.4       72.4      138       68.9
        u_ram_xb1.u_macro        96.3      167.4       71.0      138       73.4
        PASS 6 SRAMs, each offset at least 63 ps
    SS  offsets 135.8, 101.2, 111.9, 118.6, 117.8, 114.6 ps in the same order

The integration notes now give these figures in place of the fourth pass's.
Every figure here crosses an SRAM, whose view is typical only, so these are
estimates.

Build stamps
------------

Copying the clean run's build to another checkout made ``make eco`` start
again from the floorplan, because each stamp hashed the output of
``sha256sum``, which names the build files by their absolute path. The stamps
now name build files relative to the build folder (commit 144f4d3). A copy of
a build under another checkout then reran nothing (0.2 s), and the old
Makefile on the same copy reported ``.floorplan.stamp changed``. The views
stage, which went by file dates, is now stamped by content as well. With the
new stamp, ``make views`` on a copy of the clean run's build wrote views equal
to the committed ones, a second run did nothing, and a change to
``flow/views.tcl`` made it run again. An existing build folder reruns every
stage from the floorplan once under the new stamps.

The 8 ps ECO through sign-off
-----------------------------

With the fixed route session, ``make signoff FTM_ECO_HOLD_MARGIN=8`` ran on a
copy of the clean run's build from its routed database (make's ``-o`` kept
the routed database as it was), at commit 056e8be. The ECO took 44 hold
swaps and 32 delay cells as above, routed 64 nets clean and read, extracted
again:

::

    func     SS       eco             13.92      19.98
    func     FF       eco            208.81       7.95
    shift    SS       eco            442.63      27.26
    shift    FF       eco            661.77       8.08

Leakage recovery ended at +5.01 ps of setup and +10.09 ps of hold, with the
same Vt shares within 0.02 points (RVT 92.02%, LVT 3.94%, SLVT 4.04% of
cells). The sign-off run passed every check but ``rebuilt``, which compared
the committed views of release 1.1 with the new ones and failed, as it
should. Its ``record`` compared with release 1.1's figures and passed:

::

    setup_slack_ns=0.005006 hold_slack_ns=0.01017 cell_area_um2=8182.2 power_mw=70.897
    SIGNOFF FAIL ftm_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Hold at FF is +10.2 ps in both modes against release 1.1's +3.7 ps, setup
is unchanged, and the block has 57,002 standard cells, 150 of them hold
buffers (15 scan, 88 data, 47 other). Clock skew (29 ps), insertion delay
(314 ps), port skew (15 ps), power (70.9 mW) and drop (2.19% on VSS) are as
for release 1.1. The ``make signoff`` target's own scripts started a
rebuild from the floorplan in that copy, because its stamps were written
under the old stamp format and the sub-make does not inherit ``-o``; we
stopped it and ran ``make own-checks`` on the same final database, with
``-o`` on it: scan shift through the eight chains, the four-state check,
the Vt shares and the floorplan check (14 of 14) passed.

This layout becomes the candidate for release 1.2: ``flow/eco.mk`` now sets
the margin to 8 ps, and its views and pictures are committed.
