Floorplan
=========

``ftm_engine`` is one flat ASAP7 block. The six SRAMs stand upright in a row
along the south edge of the core, the logic fills the band above them and the
strip east of them, and the pins sit on the west, north and east edges. The
flow is OpenROAD-flow-scripts driven stage by stage from the top-level
``Makefile``, with the settings in ``flow/`` and the constraints in
``constraints/``.

Core size
---------

The core is sized from the synthesized netlist after the scan swap, so that
cells, taps and macros fill 56% of it once repair and the clock tree have added
their cells. We allow 10% of growth over the scan netlist (``FTM_GROWTH``),
which is what the first routed block grew from its scan netlist to routing,
hold buffers included (7,850 to 8,675 um2). With 25% allowed that block
finished at 53.8% against the 56% target:

.. math::

   A_{core} = \frac{1.10\,A_{cells} + A_{taps} + A_{macros}}{0.56},
   \qquad W = \sqrt{1.4\,A_{core}}, \qquad H = W / 1.4

The macros are 6 x 16.72 x 84 um = 8,427 um2. Taps are estimated at both ends
of each row and every 50 um along it, which is about 100 um2. For example a scan
netlist of 7,850 um2 gives a core of about 30,600 um2, or about 207 x 148 um,
which is 53% full at the floorplan. Height is rounded to the 0.27 um row and width to the
0.054 um site. The outline was frozen with the RTL at 206.820 x 147.690 um
(``FTM_CORE_SIZE``), the core derived from the netlist of the RTL freeze, so
that the chip's floorplan can rely on it. The formula still runs on every
netlist, and the floorplan stops if its core differs from the frozen one by
more than 2% of the area. The fixes of the third design review added 1.7 um2
of cells, which moved the derived width by one site (206.874 um). The die is the core plus 2.16 um on every side (eight rows), which
keeps the core and the SRAM pins on the M4 track grid. The floorplan step prints
its ``core size:`` lines, and it stops if the strip east of the SRAM row would be
narrower than 20 um.

SRAM row
--------

The LEF puts every signal pin of ``fakeram_256x128`` on M4 along its west
edge, so an instance in MY has its pins on the east edge. The SRAMs are placed
west to east from the core's south-west corner, flush with the south edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x from the core's west edge (um)
     - Pins face
   * - ``u_ram_ing0``
     - MY
     - 0
     - channel 1
   * - ``u_ram_ing1``
     - R0
     - 34.72
     - channel 1
   * - ``u_ram_xa0``
     - MY
     - 51.44
     - channel 2
   * - ``u_ram_xb0``
     - R0
     - 86.16
     - channel 2
   * - ``u_ram_xa1``
     - MY
     - 102.88
     - channel 3
   * - ``u_ram_xb1``
     - R0
     - 137.60
     - channel 3

Each pair faces an 18 um channel with its pins, and the backs of neighbouring
pairs meet, so the row spans 6 x 16.72 + 3 x 18 = 154.32 um. The estimate
ingress sits by the west pins, and the transform logic above the four transform
SRAMs. We use no placement regions. Timing-driven placement pulls the logic to
the pins it talks to.

Rows are cut 1 um beside each SRAM and 2 um above it. That leaves 15.9 um rows
in the channels, above the 14 um below which a row gets no tap. A soft blockage
covers each channel up to the top of the SRAMs, so global placement leaves it to
the SRAM wiring, while repair can still put its buffers there. The SRAM inputs
need about 50 ps of hold at every corner, which the SRAM clock offset below
provides.

Pins
----

The pins are placed in a fixed order by ``flow/pins.tcl``, just before the
second global placement, so that the PHY on the west, the MAC on the east and
the ring and scan wiring on the north can be planned against them. Each pin is
fixed, which leaves nothing for the ORFS pin placer that runs after it to move.
The south edge carries no pins.

Each edge holds one run of pins, one on every fourth routing track (0.192 um on
M4 and on M5) without a gap. The interfaces follow each other as listed below,
and within an interface the handshake comes first, then the framing, then the
bus from bit 0 up. Every pin is the layer's width (0.024 um) across and 0.084
um deep, the least that meets the layer's minimum area.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Run
     - First pin
     - Ports in order
   * - west
     - M4
     - northward
     - first track at or above the top of the SRAM row plus its 2 um halo
       (``FTM_HALO_Y``)
     - ``est_valid``, ``est_ready``, ``est_first``, ``est_last``,
       ``est_frame[0..1]``, ``est_data[0..63]``
   * - east
     - M4
     - southward
     - last track at or below the top edge of the core
     - ``ts_valid``, ``ts_ready``, ``ts_frame[0..1]``, ``ts_data[0..47]``,
       ``result_valid``, ``result_ready``, ``result_last``,
       ``result_data[0..63]``
   * - north
     - M5
     - eastward
     - 2 (n - 1) tracks west of the last track at or west of the die's centre
       line, for n pins, so that the run is centred on the die
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_first``,
       ``ring_in_data[0..15]``, ``ring_out_valid``, ``ring_out_ready``,
       ``ring_out_first``, ``ring_out_data[0..15]``, ``ring_clk``,
       ``ring_rst_n``, ``clk``, ``rst_n``, ``scan_enable``, ``scan_mode``,
       ``scan_in[0..7]``, ``scan_out[0..7]``

The estimates thus enter just above the ingress SRAMs, the timestamps and
results share the north end of the east edge, and the clocks sit near the
middle of the north edge. On the third pass's floorplan the runs come out as
follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - First pin (um)
     - Last pin (um)
   * - west
     - 70
     - y = 88.188
     - y = 101.436
   * - east
     - 119
     - y = 149.820
     - y = 127.164
   * - north
     - 60
     - x = 99.900
     - x = 111.228

The tracks and the edges are read from the database, so a new core size moves
the runs with it. ``flow/pins.tcl`` stops if a run would leave the track grid,
reach below the SRAM row's halo on the west or east, or pass the ends of the
core on the north, and also if a port is in no group or a group names no port.

Placement by unit
-----------------

.. image:: pictures/units.png
   :alt: Placed ftm_engine coloured by unit, with the SRAM row outlined

The picture shows the final database of the fourth pass, the first with the
fixed pin order (runs record "Fourth pass and the clean sign-off run"), with
each cell coloured by its top-level unit. It is drawn by
``scripts/unit_picture.py`` (``make pictures``). The flat netlist keeps the
unit prefix (``u_path_search`` and so on) only on registers and a few other
named cells. About two thirds of the cells are anonymous ``_NNNNN_`` gates,
so each of them takes the unit that it shares the most nets with, counted
outward from the named cells over nets of up to 16 pins. The colours of those
gates are therefore an estimate. Repair and hold buffers and the clock tree
have colours of their own, and the registers in the SRAM wrappers
(``u_ram_*``) form one class. The legend gives the cell count of each class.

The data flows west to east along the band above the SRAM row. The offset
sequencer fills the west half of the band and the north-west corner, the FFT
sequencer the middle over the transform SRAMs, and the path search the east
end and the upper part of the east strip. The SRAM wrappers' registers sit
along the top of the SRAM row and fill the lower east strip by the pins of
``u_ram_xb1``. The result formatter lies in the north-east corner, by the
timestamp and result pins, and the ring and crossings lie in the middle of the
north edge, by their pins. The estimate ingress is small. Its registers centre
on the band's south-west part (x about 38 um, y about 98 um), by its west pins
and above the ingress SRAMs, with a few spread further east.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     -
     - 0.54
   * - M5
     - straps, vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - straps, horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - straps, vertical
     - 0.544
     - 0.5
     - 10.8
   * - M8
     - straps over the SRAM row
     - 2.0
     - 1.0
     - 10.8
   * - M8
     - straps above the SRAM row
     - 1.6
     - 1.0
     - 21.6
   * - M9
     - straps and supply pins
     - 1.6
     - 1.0
     - 21.6

The SRAM supply pins are M4 bars across each macro. A macro grid adds M5
straps at 2.7 um over every SRAM and connects M4 to M5 and M5 to M6. The SRAM
row draws the most current per area (5 mW a macro), so its M8 straps are the
widest and closest. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to
M9 vias one of 0.114 um, because the default arrays break the deck's V6 spacing
and its wire rules. The floorplan step runs ``check_power_grid`` on VDD and VSS
and stops on any unconnected shape or instance. Signals route on M2 to M7.

Clocking
--------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to it. The
constraints come in two modes: ``func`` holds ``scan_enable`` and
``scan_mode`` at 0, and ``shift`` holds them at 1 with both clocks at 10 ns.
The flow itself reads ``flow/flow.sdc``, which is the functional mode with the
two scan controls left free, so that repair also fixes hold on the shift paths.

The clock tree is built from BUFx12 in LVT, with clock wires estimated at M5's
resistance. Before the tree the SRAM clock pins are taken off, because the tree
builder would give the macros a tree of their own that runs well ahead of the
registers. After the tree the scan chains are put in tree order (see Scan), and
each SRAM is clocked from a node of its clock's register tree that runs ahead of
its input registers, as derived below. The constraints are then read again,
since the port budgets count from the mean clock arrival at the registers. Setup
is repaired first, to a margin of 10 ps, and hold after it, to a margin of 5 ps
(see Repair margins). Hold repair
alone may use the RVT delay cells HB1xp67 to HB4xp67, which the platform's
``*xp*`` pattern bars everywhere else. At the fast corner an HB4xp67 gives about
35 ps into a light load where a BUFx2 gives 14 ps, for 1.4 times the area.

The clock gates are the RTL's ICGx1 cells. Their SE pin takes ``scan_enable``,
so that shift clocks every gated register.

Repair margins
--------------

The tree stage repairs with slacks that it estimates from the placement, and
global routing repairs again with its own estimate. Routing then moves each
endpoint's slack by a small amount in either direction. Hold that routing
breaks is mended after routing by the ECO, which can place delay cells on the
routed block (see ECO). The tree stage's hold margin only has to keep that
work small, and every picosecond of it costs buffers. A QN-to-SI link between
two flops on one leaf has about 15 ps of hold slack at FF, so a margin of
20 ps put a buffer on nearly every such link (3,336 of the fourth pass's 3,585
hold buffers).

We measured the change from the tree stage to the routed block on the fourth
pass, endpoint by endpoint, with ``scripts/hold_slacks.tcl`` (the tree's
placement estimate against the extracted routed block, each mode with its own
SDC at FF) and ``scripts/hold_difference.py``. Of the 12,033 endpoints below
60 ps in ``func``, the difference (routed minus tree) has these quantiles:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Least
     - 0.1%
     - 1%
     - 5%
     - Median
     - 95%
   * - SI of a scan flop
     - 5,721
     - -24.8
     - -19.0
     - -4.6
     - -1.6
     - -0.1
     - +1.7
   * - D of a flop
     - 6,295
     - -16.9
     - -8.7
     - -5.2
     - -2.4
     - +0.1
     - +3.2

``shift`` gives the same figures within 0.2 ps. An endpoint that the tree
stage leaves at its margin :math:`M` keeps positive hold after routing unless
routing costs it more than :math:`M`, so we take :math:`M` = 5 ps, the 1%
point of both kinds. On the RTL with register copies the tree stage then
placed 115 hold buffers. Moving each of its endpoints by the fourth pass's
differences of its kind predicts about 13 endpoints below the ECO's 3 ps
target after routing in each mode. Nearly all scan links lie well above the
margin (their 1% point at the tree is 13.3 ps), so the count barely depends
on :math:`M` between 0 and 10 ps. It comes from the few links that routing
costs 10 to 25 ps, which no margin short of 25 ps would cover.

Setup moves the other way on average, but not on the paths that matter. On
the fourth pass the worst routed path had 38 ps at the tree and -30.6 ps after
routing, on the long wire of a select with 132 loads. The tree stage and
global routing therefore repair setup to a margin of 10 ps, so that the
routed block starts the ECO with margin to spare.

On release 1.1 we measured setup the same way (``FTM_CHECK=setup`` at SS in
``func``, the tree's placement estimate against the extracted routed block,
805 endpoints below 150 ps at both stages). Routed minus tree has a least
value of -46.1 ps, a 1% point of -35.9 ps, a 5% point of -17.0 ps, a median
of -2.1 ps and a 95% point of +21.4 ps. The largest losses fall on endpoints
that had 68 ps or more at the tree. The 8 endpoints under 20 ps at the tree
gained 22 to 34 ps and the 77 between 20 and 40 ps lost at most 16 ps,
because global routing repaired them again to the same margin; these two
files cannot tell the repair's gain from routing's change. The 10 ps margin
therefore does not cover routing by itself: a path that both repairs leave
at 10 ps and that routing then costs the 1% loss would miss by some 26 ps.
What kept the routed block at +13.9 ps is the second repair at global
routing, with the ECO's setup swaps behind it. The margin stays at 10 ps,
and this is listed as a weakness (run record "After release 1.1").

SRAM clock offset
-----------------

The registers that write an SRAM drive its pins directly. At the fast corner
the hold check at such a pin reads

.. math::

   s_{hold} = t_{reg} + t_{cq} + t_{w} - (t_{ram} + 1.1\,t_{h} + u)

where :math:`t_{reg}` and :math:`t_{ram}` are the clock arrivals at the
register and at the macro, :math:`t_{cq}` is the register's clock-to-output,
:math:`t_w` the wire, :math:`t_h` = 50 ps the macro's hold time (1.1 is the
derate on its typical-only view) and :math:`u` = 8 ps the hold uncertainty. With
the macro on a leaf next to its registers (:math:`t_{ram} \approx t_{reg}`) and
an SDFHx1 launching in about 27 ps, a pin misses by some 36 ps, or 56 ps against
the flow's 20 ps margin. On the third pass that took 2,906 hold buffers for
the 828 inputs.

Clocking the macro :math:`\Delta` ahead of its earliest input register gives

.. math::

   s_{hold} = t_{cq} + t_{w} + \Delta - 63\ \text{ps}

so we take :math:`\Delta` = 63 ps (``FTM_SRAM_CLOCK_OFFSET``), the derated hold
time plus the uncertainty. The slack is then the register's own
clock-to-output, which meets the margin without padding.

The offset is paid on the write side and earned on the read side. At the slow
corner the same branch runs :math:`\Delta_{SS}` ahead, and a write pin keeps

.. math::

   s_{setup} = T - \Delta_{SS} - t_{cq} - t_{w} - 1.1 \times 50\ \text{ps} - 30\ \text{ps}

out of the 1,000 ps period :math:`T`. A read path starts at the macro's clock,
takes its 218 ps access time (240 ps with the derate) and the wire into the
read-data register, and gains :math:`\Delta_{SS}`. On the third pass's
placement the SRAMs were clocked 65 to 79 ps ahead of their first input
registers at FF, and 135 to 170 ps ahead of the registers' mean arrival at SS.
The worst write setup went from +607 to +497 ps, the worst read setup from
+416 to +579 ps, and the SRAM inputs met hold at +59 ps without a single hold
buffer (run record "Hold repair at its causes").

After the tree, ``flow/cts_post.tcl`` looks for each SRAM at the nodes of the
register tree that arrive at the fast corner between 63 and 88 ps (one tree
level) ahead of the SRAM's earliest input register, and takes the one nearest
its clock pin. Two BUFx12 carry that node to the macro, one beside the node's
driver for the long wire and one at the clock pin for its 25 fF, so that
neither load sits on the tree's own registers. The buffers and the wire add
40 to 55 ps, so a branch whose SRAM still arrives late moves up the tree one
level at a time. A branch that reaches the top of the tree stays there, and hold
repair pads what is left.

Scan
----

At the floorplan every DFFHQN becomes the SDFH of the same size and Vt, with
SE on ``scan_enable``. Synthesis never maps to DFFHQx4, which has no scan twin.
SDFH has only QN, so each chain inverts its data. After the first global
placement the flops are grouped by clock domain and by the clock gate (or port)
that clocks them. Each group is ordered in a serpentine over 5 um bands, the
groups follow each other by their centres, and the order is cut into eight
chains: chains 0 to 6 hold the ``clk`` registers in equal parts and chain 7 the
``ring_clk`` registers, so that a shift path seldom crosses between branches of
the clock tree. ``scan_in[i]`` feeds the
first SI of chain ``i``, and the last QN drives ``scan_out[i]`` in place of the
RTL's tie.

Once the tree is built, each chain is put in tree order. It keeps its flops, its
first and its last, and takes the others leaf net by leaf net in the tree's
depth-first order, nearest neighbour first within a leaf. A flop's SI moves to
the net that held its new predecessor's old successor, so that no repair buffer
loses its load and no net gains one. On the third pass's placement this raised
the links within one leaf net from 3,786 to 7,227 of 8,345, and cut the hold
buffers on scan inputs from 4,511 to 3,287. Shift hold is set less by skew than
by the flop itself. A link within one leaf has about 15 ps of hold slack at
FF, which the tree stage's 5 ps margin leaves alone. With the 20 ps margin of
the fourth pass, nearly every such link took a buffer.

No chain ends on the first stage of a synchroniser, since its output would then
reach a port. A first stage is a register named ``first_stage`` (or
``stage_q[0]``) inside an instance whose name contains ``sync``, or a register
whose name ends in ``_meta``, as in the reset synchronisers. A register whose D
comes through buffers and inverters alone from another clock's register, or
from ``rst_n`` or ``ring_rst_n``, counts as one too.

ECO
---

The route stage stops after detailed routing, without fill or decap, so that
the ECO can still place cells. ``make eco`` first extracts the routed
database in a session of its own (``flow/extract.tcl``), because extracting
in the session that writes a database dropped the router's patches. Each
mode is then timed alone with its own SDC at SS and at FF on that SPEF, as
sign-off times it, and the four worst slacks go to ``eco.rpt``.

The repair itself holds both modes in one session, each at both corners.
Setup misses at SS are mended by Vt swaps alone: a cell on the worst failing
path moves one Vt faster, the swap that gains the endpoint most first. The
flavours share their layouts apart from the implant, so no wire changes.
Hold at FF is then brought to ``FTM_ECO_HOLD_MARGIN`` (8 ps, ``flow/eco.mk``)
in both modes, first by the same kind of swap the other way: a cell on the
data path of a miss moves one Vt slower, the swap that gains the endpoint
most first, while every path through the cell keeps 5 ps of setup. Swaps
come before the incremental global router is started, which would take the
wires off the nets of every swapped cell. An endpoint that swaps can't bring
to the margin gets an HB delay cell in front of its pin, the smallest that
reaches the margin, or a short chain of them. A cell is kept only while the
endpoint keeps 5 ps of setup in both modes. The margin
covers the new cells' wires, which are timed without parasitics until the
block is extracted again. The new cells are legalized with every other cell
locked, and the detailed router, in a session of its own, routes only the
nets that the repair touched, whose wires are taken off first. It still
reads the whole block and needs about 22 GB, however few the nets, and it
does not run when no cell was added. Nets with a non-default rule that the
repair did not touch, the clock tree's upper nets, lose the rule for the
router's session and get it back before the database is written. With the
rule on, the router took up 16 of the 19 such nets and stopped on 51 markers
between them and the rails; with it off, their wires stay as they are and
the new wires keep the layers' own spacing to them (run record "After release
1.1"). Where the router stops with
DRT-1231 on a pin of a net that was not touched, that net loses its wires
too and the router runs again. The block is then extracted again and each
mode timed alone once more, and the stage fails on any setup or hold miss
in either mode, on a router marker, or on a net left without wires. The
resizer names the delay cells ``eco_holdN``, and ``scripts/hold_buffers.tcl``
counts them with the tree stage's ``holdN``.

The margin was 3 ps for release 1.1, which left +3.7 ps of hold at
sign-off. The sign-off command's notes on closing report hold inside a block
reading 4 to 6 ps worse in a chip's flat timing on this kit, and on release
1.1 the ECO's own timing read hold within 0.3 ps of sign-off (+3.41 against
+3.65 ps in ``func``). A margin of 8 ps covers the 4 to 6 ps that flat
timing can lose, with 2 ps for the difference between the ECO and sign-off. On release 1.1's routed block
it took 44 Vt swaps and 32 delay cells.

Functional ECO of release 1.3
-----------------------------

Release 1.3 adds the ``CLIPPED`` flag to release 1.2's routed block without
running the flow again. The base's RTL, constraints and scripts stay as they
are, so ``make`` still builds release 1.2. ``make clipping-source`` copies the
RTL, model, bench and cases into ``build/clipping/src`` and applies
``eco/clipping.patch`` there, and ``make clipping-synth`` synthesises the copy
with the base's own synthesis rules. That netlist is the equivalence reference
of the ECO's sign-off configuration, ``signoff/ftm_engine_clipping.toml``.

No tool computes the functional patch for us, so ``eco/netlist_cones.py``
reads it off the two netlists. The new registers are those of the patched
netlist that the released block lacks. The 31 registers that Yosys numbers
instead of naming (those kept apart by a keep attribute) take other numbers
in the patched netlist, and they are paired in order, each pair checked to
read the same named registers and ports. The points that change are the new
registers' D pins and every register pin or output port that a new register
reaches through logic: on release 1.3 that is ``result_data[57]`` and bit 9
of both ring entries (``u_ring_node.entry_data[9]`` and ``[25]``), whose read
multiplexer now takes ``LAST_FLAGS`` bit 9. Each point's fan-in cone is traced
back to register outputs and input ports, and the script writes the cones
as Tcl lists. The change is 7 registers and 203 gates, with 5 buffers for
long inputs (below). Most of the gates are
two copies of the ring's read multiplexer for bit 9, because a cone is
copied whole rather than merged with the logic the block already has.

``eco/clipping.tcl`` then edits release 1.2's final database:

#. Fill and decap come out (36,207 FILLER and 56,292 DECAP cells), and the
   incremental global router starts.
#. Each point's present driver is found and listed. ``result_data[57]``
   leaves its port buffer ``output218``, which an inverter feeds from the
   register that the RTL holds at 0 for bits 63 to 57. A register of the
   block that holds a new register's name would be renamed first; none
   does.
#. The registers are made as the scan twin of the patched netlist's flop
   (SDFHx1 for DFFHQNx1), under its names, and the gates under the patched
   netlist's names with a ``clipping_`` prefix. A cone input that the block
   already has is the register's own QN net, or for an input port the net
   behind its input buffer. Each point is then moved to its new cone, and a
   gate that drives nothing afterwards goes, with the gates behind it.
#. Each new cell starts at the mean of the pins it connects, and detailed
   placement moves it to the nearest free site with every other cell locked.
   The farthest moved 2.3 um from that estimate. No start cell moves. A cone
   input whose new loads would lie more than 40 um from its driver feeds
   them through a BUFx4 at the driver, so that the block's own net gains
   only a short branch. Without that, ``beat_data[57]``, which release 1.2
   places 120 um east of the chain 1 compare, reached a slew of 0.37 ns
   against the limit of 0.32 ns. Five inputs take such a buffer.
#. Each new register takes the leaf net of the nearest register of its own
   clock whose clock is not gated, and goes into that register's scan chain
   just ahead of it (SI from the old predecessor, QN to the register's SI).
   The ring domain's ``LAST_FLAGS`` bit lands in chain 7 that way, and every
   ``clk`` register in one of chains 0 to 6.
#. The nets whose pins changed lose their wires and get new guides, and the
   database is written.

The detailed router then routes those nets in a session of its own, the same
session as the hold ECO's, which takes the non-default rule off the 19
untouched clock nets that carry it and gives it back afterwards. The leaf nets
that gain a register carry no rule, so none of the change's nets is routed
under it. The new wires keep the layers' own spacing to the 19 ruled nets,
not the rule's double spacing, as release 1.2's ECO wires do.

The block is extracted again, each mode timed alone at SS and FF, and the
base's hold and setup repair runs on the same database, still without fill.
It repairs hold to 8 ps as for release 1.2, and setup to a margin of 5 ps
(``FTM_ECO_SETUP_MARGIN``) instead of to 0. A leaf that gains a sink moves
the clock of every register on it by a few ps, and release 1.2's recovery
left endpoints at its 5 ps floor, so a repair of negative slack alone could
leave them at +3 ps. Fill and decap go back only after the last routing,
because the repair refuses a database with fill, and the final database, GDS
and views are written as for the base, into ``build/clipping``.

The ECO's sign-off configuration holds the result to release 1.2's final
database under ``[frozen]``: ports, pin shapes, pin order and outline are
kept, and no start cell may move. The 11 gates of the ring entries' old
bit-9 read logic, which drive nothing after the change, are removed and
listed as exceptions. The check counts no fill or decap cell. Of release
1.2's 92,499, 395 are not back under the same name, master and place, and
374 fill cells are new, where the new cells took sites. The goals bound
what the change may add, remove and reroute, from the change's own size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every start cell is locked while the new cells are placed
   * - cells added
     - 303
     - the 215 cells of the change (7 registers, 203 gates, 5 input
       buffers), and at most four delay cells for each of the 22 endpoints
       that the change creates or rewires (7 D and 7 SI pins of new
       registers, 7 SI pins of their successors in the chains, 2 ring entry
       D pins and 1 port)
   * - cells removed
     - 30
     - the gates that only the two rewired ring entries used, at most 15
       an entry (11 in all on release 1.3)
   * - nets rerouted
     - 936
     - twice the 380 nets that the change makes or rewires, because the
       detailed router also moves neighbouring wires, and two nets for each
       of the 88 delay cells allowed above

Functional ECO of release 1.4
-----------------------------

Release 1.4 mends the timestamp pairing (interface description, Timestamp
stream) in release 1.3's routed block, by the same scripts and in the same
order as release 1.3. ``make timestamp-source`` applies ``eco/clipping.patch``
and then ``eco/timestamp.patch`` to a copy in ``build/timestamp/src``, ``make
timestamp-synth`` synthesises it with the base's rules, and that netlist is
the equivalence reference of ``signoff/ftm_engine_timestamp.toml``.
``eco/netlist_cones.py`` compares it with release 1.3's final netlist, and
``eco/clipping.tcl`` edits release 1.3's final database, with its new gates
and nets under a ``timestamp_`` prefix (``FTM_ECO_NAME``).

Synthesis merges equal registers and keeps one of their names, and which
one it keeps can change with an unrelated edit. The patched netlist keeps
the eight address registers of the ingress SRAMs under ``u_ram_ing1``'s
names, where release 1.3 has ``u_ram_ing0``'s. The cone finder pairs a new
register with a released one that the patched netlist lacks when both read
a D net of the same name and the same registers and ports, so these eight
are not taken for new registers. The mend has one new register,
``u_estimate_ingress.frame_recut``, and changes 57 more points that it
reaches through logic: the 48 bits of the formatter's timestamp register,
``timestamp_missing``, ``slot_full``, ``discard``, two bits of the
formatter's one-hot state and the four bits of the dropped set. Their cones
are 205 gates, of which 78 are the buffer trees that synthesis put on the
found and lost decisions, which load all 48 timestamp bits.

The ECO took out 36,264 FILLER and 56,214 DECAP cells, built the register
(an SDFHx1 on the nearest ungated ``clk`` leaf, ahead of its neighbour in
that chain) and the 205 gates, and gave four cone inputs more than 40 um
from their new loads a BUFx4 at the driver, 210 cells in all. The sweep
then removed 205 cells that drove nothing once the points had moved: 148
gates of the old next-state logic, most of them the timestamp register's
load and hold, with the 46 hold cells of the tree stage and 11 placement
buffers that sat on those paths. No start cell moved, and 378 nets lost
their wires and were routed again.

.. image:: pictures/timestamp_eco.png

The new cells (red) sit in the result formatter at the north-east and along
the band towards the ingress, and the cells of the setup repair's Vt swaps
are blue. The repair then took 9 Vt swaps for setup, and 29 delay cells
where hold at FF missed 8 ps, on the paths from the slot into the timestamp
register, whose hold cells went with the old logic. Fill, the final database
and the views follow as for release 1.3 (run record "Release 1.4 ECO").

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every start cell is locked while the new cells are placed
   * - cells added
     - 450
     - the 210 cells of the change (1 register, 205 gates, 4 input
       buffers), and at most four delay cells for each of the 60 endpoints
       that the change creates or rewires (58 D pins, the new register's SI
       and its successor's SI)
   * - cells removed
     - 263
     - the old logic of the 58 rewired points, at most the 205 gates of the
       new cones that replace it, and one hold or repair buffer on each
       rewired D pin
   * - nets rerouted
     - 1,240
     - twice the 380 nets that the change makes or rewires, and two nets for
       each of the 240 delay cells allowed above

The ECO's sign-off configuration, ``signoff/ftm_engine_timestamp.toml``,
holds the result to release 1.3's final database under ``[frozen]`` as
release 1.3's does to release 1.2's, with the removed cells listed as
exceptions (``scripts/removed_cells.py`` writes the list from ``eco.rpt``).

Functional ECO of release 1.5
-----------------------------

Release 1.5 mends the slot's judgement of a timestamp taken at a first
beat (interface description, Timestamp stream) in release 1.4's routed
block, by the same scripts and in the same order. ``make first-beat-source``
applies ``eco/clipping.patch``, ``eco/timestamp.patch`` and then
``eco/first_beat.patch`` to a copy in ``build/first_beat/src``, and
``eco/clipping.tcl`` edits release 1.4's final database with its new gates
and nets under a ``first_beat_`` prefix. Against release 1.4's final
netlist the cone finder paired 31 numbered and 10 merged registers and found
one new register, ``u_result_formatter.slot_early``, and the same 57 points
that release 1.4 changed, because the slot's discard decision feeds all of
them. Their cones are 216 gates.

The ECO added that register (an SDFHx1 on the nearest ungated ``clk``
leaf), the 216 gates and six input buffers, 223 cells in all, and removed
the 222 cells that drove nothing afterwards: 189 gates and 4 input buffers
of release 1.4's ECO and the 29 delay cells of its repair. No start cell
moved, and 374 nets lost their wires and were routed again. The repair took
10 Vt swaps for setup, 31 slower swaps and 26 delay cells for hold at FF,
again on the paths from the slot into the timestamp register.

.. image:: pictures/first_beat_eco.png

The new cells (red) sit where release 1.4's did, in the result formatter at
the north-east and along the band towards the ingress, and the setup
repair's Vt swaps are blue.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every start cell is locked while the new cells are placed
   * - cells added
     - 463
     - the 223 cells of the change (1 register, 216 gates, 6 input
       buffers), and at most four delay cells for each of the 60 endpoints
       that the change creates or rewires (58 D pins, the new register's SI
       and its successor's SI)
   * - cells removed
     - 274
     - the old logic of the 58 rewired points, at most the 216 gates of the
       new cones that replace it, and one hold or repair buffer on each
       rewired D pin
   * - nets rerouted
     - 1,232
     - twice the 376 nets that the change makes or rewires (374 routed
       again and the new register's two scan links), and two nets for each
       of the 240 delay cells allowed above

``signoff/ftm_engine_first_beat.toml`` holds the result to release 1.4's
final database under ``[frozen]``, with the removed cells listed as
exceptions.

Leakage recovery
----------------

Once timing is closed, ``make recover`` (``flow/recover.tcl``) moves every
standard cell to the lowest-leakage Vt that its paths allow, RVT before LVT,
by the same footprint-preserving swaps. Cells go in order of slack, in
batches, and a batch that costs a path its margin is taken back cell by cell.
The margin is 5 ps of setup at SS and 5 ps of hold at FF, against both modes.
On the third pass the ECO's timing read setup within 0.01 ps of sign-off and
hold 2.6 ps above it, and the swapped cells' pin capacitances come from
Liberty while the SPEF is not extracted again, so the margin covers both.
Clock tree buffers and clock gates keep their Vt, because a slower buffer
would move its branch's latency. Each mode is then timed alone with its own
SDC in a fresh session, and the stage fails on any setup, hold, slew or
capacitance miss, or on a missed Vt mix. ``recover.rpt`` gives each Vt's
share of the standard cells by count and by area, and leakage at TT and SS,
before and after. The shares count every standard cell, the clock tree, hold
buffers and ties included, and leave out taps, fill, decap and the SRAMs.

Checks
------

``make ci-flow`` runs the flow through global placement and then
``scripts/check_floorplan.tcl`` and ``flow/check_constraints.tcl``. The first
holds the database and the flow's settings to the targets above: core shape and
utilisation, the SRAM row, channels, rows and taps, the pin plan, supply
connections and grid, signal layers, and the scan chains traced from
``scan_in`` to ``scan_out``. The second reads each SDC on the placed netlist and
fails on a name that matches nothing or on an unconstrained endpoint. ``make
check`` runs the same on the detailed placement.
