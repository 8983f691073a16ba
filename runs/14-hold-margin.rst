Hold margin of the tree stage, from the routed-to-tree difference
=================================================================

The fourth pass carried 3,585 hold buffers, 3,336 of them on scan links. The
tree stage repaired hold to a margin of 20 ps, and a QN-to-SI link on one
leaf has only about 15 ps of hold slack at FF, so nearly every such link took
a buffer that sign-off did not need. The margin stayed that high because
routing cost some links up to 21 ps and the ECO could not add cells. Now that
the ECO can place delay cells on the routed block, the tree's margin only has
to keep that work small. We measured how far routing moves each endpoint's
hold slack on the fourth pass and chose the margin from that.

Measurement
-----------

The fourth pass was rebuilt from release 1.0 (548503f) in a build folder of
its own, through detailed routing. ``scripts/hold_slacks.tcl`` wrote the hold
slack at FF of every endpoint below 60 ps, one mode at a time with that
mode's own SDC: on ``cts.odb`` with the tree stage's placement estimate, and
on the unfilled routed database with parasitics from ``flow/extract.tcl``.
``scripts/hold_difference.py`` pairs the endpoints by name and gives the
distribution of the difference, routed minus tree, by kind of endpoint.

::

    RESULT cts.odb func estimate: 12272 endpoints below 60 ps, worst 19.59 ps
    RESULT v10_route.odb func extracted: 12323 endpoints below 60 ps, worst 14.64 ps

    endpoints in both: 12033 (tree 12272, routed 12323)
    difference routed - tree, ps
    kind      count     min    0.1%      1%      5%  median     95%     max
    data       6295   -16.9    -8.7    -5.2    -2.4     0.1     3.2    21.7
    port         15    -1.6    -1.6    -1.6    -1.6    -0.9     2.2     2.9
    scan       5721   -24.8   -19.0    -4.6    -1.6    -0.1     1.7    18.9
    sram          2    -1.4    -1.4    -1.4    -1.4    -1.4    -0.6    -0.6
    all       12033   -24.8   -16.9    -5.0    -2.0    -0.0     2.7    21.7

In ``shift`` the quantiles agree within 0.2 ps. The histogram is narrow, with
10,560 of the 12,033 endpoints within 2 ps, and a thin tail on both sides: 23
endpoints lost more than 12 ps and 14 of those more than 16 ps.

::

    [ -26,  -24)  1     [  -8,   -6)  37      [   6,    8)  76
    [ -24,  -22)  1     [  -6,   -4)  101     [   8,   10)  35
    [ -22,  -20)  1     [  -4,   -2)  438     [  10,   12)  46
    [ -20,  -18)  6     [  -2,    0)  5624    [  12,   14)  23
    [ -18,  -16)  5     [   0,    2)  4936    [  14,   16)  18
    [ -16,  -14)  5     [   2,    4)  502     [  16,   18)  12
    [ -14,  -12)  4     [   4,    6)  135     [  18,   20)  3
    [ -12,  -10)  3                           [  20,   22)  3
    [ -10,   -8)  18

Choice
------

An endpoint that the tree stage leaves at its margin :math:`M` stays at or
above zero after routing unless routing costs it more than :math:`M`. The 1%
point of the difference is -4.6 ps for scan links and -5.2 ps for data
pins, so we set ``HOLD_SLACK_MARGIN`` to 5 ps (``flow/cts.mk``). The ECO then
mends the rest to its own 3 ps. The derivation is also in the floorplan
document, under Repair margins.

The same script predicts what the ECO will meet. It moves each tree-stage
endpoint of a new layout by the fourth pass's differences of its kind and
counts the expected endpoints below 3 ps. On the tree stage of the RTL with
register copies (commit 04f4437, margin 5 ps) it predicted 13 in each mode.
The scan links there mostly lie well above the margin without any buffer
(their 1% point is 13.3 ps and their median 21.4 ps), so the prediction
hardly changes between margins of 0 and 10 ps. It is set by the tail, which
no margin short of 25 ps would cover.

Result on the fifth pass
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass, margin 20 ps
     - Fifth pass, margin 5 ps
   * - Hold buffers after the tree
     - 3,525 (3,287 scan, 126 data, 1 port, 111 other)
     - 115 (4 scan, 65 data, 46 other)
   * - Hold buffers after global routing's repair
     - 3,585
     - 118
   * - Worst hold at FF after routing, func and shift
     - +14.6, +14.6
     - -0.15, -0.02
   * - Endpoints below 3 ps after routing, func and shift
     - 0, 0
     - 4, 2

On the fifth pass the difference from the tree to the routed block had the
same shape as on the fourth (1% point -5.2 ps over all endpoints, least
-23.4 ps). The ECO brought the four endpoints under its 3 ps margin to +3.4 ps
in ``func`` and +3.7 ps in ``shift`` with four Vt swaps, LVT to RVT on the input
buffers of ``scan_in[4]``, ``est_frame[1]``, ``ts_data[14]`` and
``ts_data[18]``, and placed no delay cell. The final database
carries the 118 hold buffers of the tree and of global routing, against
3,585 in release 1.0.

Files: ``scripts/hold_slacks.tcl`` stops when a variable is missing, when
the SDC can't be read (``STA-0340``, exit 1) and when no endpoint lies below
its bound. ``scripts/hold_difference.py`` stops on a file without its
header:

::

    FAIL /tmp/bad.csv: header ['name', 'slack'], expected endpoint,kind,slack_ps

Not checked: the differences come from our own extraction with
``flow/extract.tcl``, not from the sign-off's, and from one layout. The
prediction assumes that a new layout's endpoints move like the old one's of
the same kind.
