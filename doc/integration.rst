Integration
===========

``ftm_engine`` is a hard macro of 211.14 x 152.01 um in ASAP7, a core of
206.82 x 147.69 um with 2.16 um to the edge on every side. It holds the whole
fine timing measurement engine with its six 256x128 SRAMs. The core runs on
``clk`` at 1.0 GHz at SS and the register ring on ``ring_clk`` at 100 MHz.
Signals route on M2 to M7 and the supply comes in on M9. The streams, the ring
and the registers are described in the interface description, and this note
gives what the chip team needs to place, supply, clock and time the block.

Release 1.3 adds the ``CLIPPED`` result flag by a functional ECO on release
1.2's routed block (run record "Release 1.3: the clipping flag by functional
ECO"). Its views are committed under ``views/clipping/`` with the same macro
name. Its LEF equals release 1.2's, since the ECO keeps every port, pin and
the outline, so a floorplan made for release 1.2 takes it unchanged. Its
Liberty views differ from release 1.2's most at ``result_data[57]``, which
now leaves a register of its own: clock to output is 43 ps shorter at SS and
15 ps shorter at FF. The ECO's rerouted nets and Vt swaps move the arcs of
247 pins, 22 of them by more than 5 ps at SS (at most 19.5 ps, at
``result_data[49]``, then ``result_last`` and ``ring_in_first``) and 8 at FF
(at most 8.1 ps), so the chip should time release 1.3 with its own views.
Release 1.3's recorded clean run gave setup +5.0 ps at SS and hold +10.5 ps
at FF in both modes, a clock skew of 29 ps, an insertion delay of 315 ps at
SS, a port skew of 15 ps and the same drop. The port arcs tabled below are
release 1.2's, and release 1.3's differ from them by the amounts above.

Release 1.4 changes how the engine pairs timestamps with frames, by a
functional ECO on release 1.3's routed block. Its views are under
``views/timestamp/`` with the same macro name and pins, and its LEF equals
release 1.3's. The interface description gives the timestamp rules and how
they differ from those of earlier releases (section Timestamp stream). Its
Liberty views move the arcs of 247 pins against release 1.3's, 9 of them by
more than 5 ps at SS and 2 at FF (``scripts/view_difference.py``). The
largest is the setup of ``ts_valid``, 77 ps shorter at SS and 39 ps shorter
at FF, where its path now ends in the ECO's new logic, while its hold at
FF grows by 9.7 ps (from 38.1 to 47.8 ps on the falling input). The others stay
within 11 ps (``est_ready`` +10.3 ps and ``ts_ready`` +9.7 ps clock to
output at SS). Release 1.4's recorded clean run gave
setup +5.0 ps at SS and hold +8.4 ps at FF in both modes, a port skew of 14 ps and the same drop
(run record "Release 1.4: the timestamp mend by functional ECO"). Hold keeps the ECO's 8 ps margin, 2 ps less
than release 1.3, so a chip that times the block flat should check hold on
the slot-to-timestamp paths of ``u_result_formatter``.

Release 1.5 changes how the slot judges a timestamp taken at a frame's first
beat, by a functional ECO on release 1.4's routed block. Its views are under
``views/first_beat/`` with the same macro name and pins, and its LEF equals
release 1.4's. The MAC's rule for a timestamp sent ahead of its frame is in
the interface description (section Timestamp stream). Its Liberty views move
the arcs of 247 pins against release 1.4's, 5 of them by more than 5 ps at SS
and 2 at FF. ``est_first`` now also feeds the new ``slot_early`` register, so
its setup grows by 9.4 ps at SS and 5.1 ps at FF and its hold shrinks by up
to 6.6 ps. The setup of ``ts_valid`` grows by 8.8 ps at SS and its hold at FF
by 11.8 ps on the rising input, and the clock to output of the others moves
by at most 6.1 ps (``scan_out[6]``). Release 1.5's recorded sign-off run
gave setup +5.0 ps at SS and hold +7.2 ps at FF in both modes, a port skew of
15 ps and the same drop (run record "Release 1.5 ECO"). Hold is 0.8 ps under
the ECO's 8 ps margin, on the path from ``slot_time[25]`` into
``timestamp[25]`` of ``u_result_formatter``, so a chip that times the block
flat should check hold on the slot-to-timestamp paths.

The views under ``views/`` are release 1.2's (run record "Release 1.2: hold
margin for flat timing"): release 1.1's routed database with the ECO bringing hold
at FF to 8 ps, by 44 slower Vt swaps on input buffers and 32 delay cells.
Release 1.1's views are those of its tag. Release 1.2's recorded clean run
gave
setup +5.0 ps at SS and hold +10.2 ps at FF, a clock skew of 29 ps, an
insertion delay of 314 ps at SS, a port skew of 15 ps and a drop of 1.38% on
VDD and 2.19% on VSS. The port arcs below were timed on the fifth pass's
build and timed again on release 1.2's layout, where each figure of the table
came out within 0.1 ps. The sections
below give the fourth pass's figures (release 1.0, run record "Fourth pass
and the clean sign-off run") only where the later layouts were not
measured, and say so.

Hold at FF is +10.2 ps at release 1.2's sign-off, with each mode timed alone
(+3.7 ps for release 1.1).
The sign-off command's notes on closing report hold inside a block reading
4 to 6 ps worse in flat timing of a chip than in the block alone, on this
kit, and the ECO's 8 ps margin is set to cover that. It rests on those
notes, not on a flat run of ours, so the chip's flat timing should still
check hold on the block's internal paths as well as at its ports.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/ftm_engine/views`` (the folder follows ``BUILD``), with each Liberty
corner in its own session. The LEF and both Liberty files are committed under
``views/``, and the sign-off run checks that a new build reproduces them.

.. list-table::
   :header-rows: 1

   * - Written by ``make views``
     - Committed
     - Contents
   * - ``ftm_engine.lef``
     - ``views/ftm_engine.lef``
     - abstract with the signal pins, the M9 supply pins and obstructions over
       the occupied layers
   * - ``ftm_engine_ss.lib``
     - ``views/ftm_engine_ss.lib``
     - timing model at SS (0.63 V, 100 C) in the functional mode
   * - ``ftm_engine_ff.lib``
     - ``views/ftm_engine_ff.lib``
     - timing model at FF (0.77 V, 0 C) in the functional mode
   * - ``ftm_engine.v``
     - no
     - final netlist
   * - ``ftm_engine_ss_ff.spef``
     - no
     - parasitics of the final database, one extraction for both corners
       because the kit has one set of extraction rules
   * - ``ftm_engine.gds``
     - no
     - layout
   * - ``func.sdc``, ``shift.sdc``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the constraints of the two modes

The committed LEF and Liberty files are release 1.2's, identical to the
files in its clean run's build folder, and the clean run's sign-off found
that they match the build. Against release 1.1's, 93 entries of each
Liberty view changed, the setup and hold constraints of the input ports
whose buffers the ECO moved to a slower Vt. No Liberty view is written for the shift mode.

Pins
----

The pins sit on the west, east and north edges, one run an edge, and the south
edge is left to the SRAM row. Each pin is 0.024 um wide and 0.084 um deep, and
a run places one pin on every fourth routing track (0.192 um) without a gap.
Within an interface the handshake comes first, then the framing, then the bus
from bit 0 up. The floorplan document gives the full order and the rule for the
first pin of each run (section Pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Run
     - Interfaces in order
     - Pins
     - Pin centres in the LEF (um)
   * - west
     - M4
     - northward
     - estimate stream
     - 70
     - y = 88.188 to 101.436
   * - east
     - M4
     - southward
     - timestamp stream, then result stream
     - 119
     - y = 149.820 to 127.164
   * - north
     - M5
     - eastward
     - ring input, ring output, ``ring_clk``, ``ring_rst_n``, ``clk``,
       ``rst_n``, ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 60
     - x = 99.900 to 111.228

The estimates thus enter just above the ingress SRAMs, and the clocks sit near
the middle of the north edge.

Supplies
--------

``VDD`` and ``VSS`` are LEF pins on M9, ten straps a net, 1.6 um wide at a 21.6
um pitch. They run the full height of the core (y = 2.151 to 149.859 um), and
each VSS strap lies 2.6 um west of its VDD strap. Under them the block's own
grid steps down through M8 to M5 to the rails on M1 and M2, with its widest M8
straps over the SRAM row.

The drop analysis feeds the M9 straps from the chip's bumps in this pattern:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch of each rail
     - 50 um in x and y, 12 bumps a rail
   * - VDD columns
     - x = 25, 75, 125 and 175 um
   * - VSS columns
     - half a pitch east of VDD, x = 50, 100, 150 and 200 um
   * - Rows
     - y = 44.16, 94.16 and 144.16 um, the first over the middle of the SRAM
       row
   * - Pad
     - 16 um, feeding every M9 strap of its rail under it (the nearest one if
       none is) at four points 4 um apart, three on the top row where the
       straps end

With these bumps as ideal sources release 1.2's clean run showed a
static drop of 1.378% (9.65 mV) on VDD, worst at an SRAM clock buffer near
(123.3, 86.1) um, and 2.189% (15.3 mV) on VSS, worst at ``u_ram_ing0``. Its
power on the testbench workload at TT was 70.9 mW, 47.4 mW of it in the SRAMs.
The activity comes from a simulation without cell delays, so glitch power is
left out. The drop rests on the SRAM power, which comes from the typical-only
view, so both drop figures are estimates. Static drops add from the chip's
supply through its grid and bumps to the block's cells, so the specification's
3% static drop budget for each rail must leave the block its measured share.
With release 1.2's figures the drop from the chip's supply to the bumps
may be at most 1.622% on VDD and 0.811% on VSS. The block's share holds only
for the bump pattern above, and another pattern needs a new drop run on the
block.

Leakage recovery left 92% of the standard cells in RVT, up from 67%. Its
report gives the leakage as falling from 0.861 to 0.806 mW at TT and from 1.432
to 1.033 mW at SS. At TT the standard cells leak 0.032 mW of that, down from
0.088 mW, and the rest is the SRAMs' 0.773 mW, an estimate from the
typical-only view.

Clocks
------

``clk`` and ``ring_clk`` enter on the north edge and are asynchronous to each
other. Each has its own tree inside the block, and the Liberty views give each
clock pin its insertion delay as a min and a max clock tree path, so that the
chip's tree can balance the block's registers with its own. The registers use
the rising edge. At SS release 1.2's clean run gave these figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the registers (ps)
     - Port skew (ps)
   * - ``clk``
     - 314
     - 15
   * - ``ring_clk``
     - 113
     - 6

The port skew is the furthest that a register on a port path lies from the
mean arrival. The run also reports a clock skew of 29 ps. The latency range
over the sinks of each clock at SS and FF, as ``report_clock_latency`` finds
them, is given in the section Liberty views against sign-off (rows min and max
insertion). For ``clk`` the low end of that range is an SRAM clock pin, not a
register. Timed as for sign-off, the fourth pass's database clocked
``u_ram_ing0`` first, at 153 ps at SS and 88 ps at FF, while the earliest
register took the clock at 277 ps and 156 ps. Release 1.1's database also
clocks ``u_ram_ing0`` first, at 153.5 ps at SS and 86.4 ps at FF, and its views
give a min insertion of 110 ps at SS and 71 ps at FF against a max of 282
and 176 ps. The view's min insertion of
``clk`` is therefore set by the SRAMs and says nothing about the registers.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Each SRAM is clocked ahead of its input registers, by at least 63 ps at FF.
That is the macro's 50 ps hold time with the 1.1 derate of its typical-only
view, plus the 8 ps hold uncertainty, and it lets the SRAM inputs meet hold
without buffers. In release 1.1's final database, timed with the sign-off
run's parasitics of each corner and the functional SDC
(``scripts/sram_clock_offset.tcl``), the six SRAM clock pins take the clock 63
to 80 ps ahead of their earliest input register at FF, and 101 to 136 ps
ahead at SS, or 128 to 161 ps ahead of the registers' mean arrival of 314 ps.
These are early arrivals. The SRAM inputs meet hold at FF with at least
62.9 ps of slack (``u_ram_ing1``), an estimate, and none of the block's 118
hold buffers is at an SRAM input. Release 1.2 has the same clock tree and
the same registers at the SRAM inputs, and none of its 150 hold buffers is
at an SRAM input; its offsets were not measured again.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin at FF (ps)
     - First input register at FF (ps)
     - Offset at FF (ps)
     - Offset at SS (ps)
     - Input hold slack at FF (ps)
   * - ``u_ram_ing0``
     - 86.4
     - 166.4
     - 80.0
     - 135.8
     - 84.5
   * - ``u_ram_ing1``
     - 104.3
     - 167.5
     - 63.2
     - 101.2
     - 62.9
   * - ``u_ram_xa0``
     - 97.1
     - 165.9
     - 68.7
     - 111.9
     - 65.9
   * - ``u_ram_xa1``
     - 93.6
     - 166.9
     - 73.3
     - 118.6
     - 71.3
   * - ``u_ram_xb0``
     - 93.0
     - 165.4
     - 72.4
     - 117.8
     - 68.9
   * - ``u_ram_xb1``
     - 96.3
     - 167.4
     - 71.0
     - 114.6
     - 73.4

On the fourth pass the offsets were 65 to 79 ps at FF and 106 to 134 ps at SS.

A timing report that counts the SRAM clock pins among the sinks will therefore
show a skew of 210 ps at SS and 126 ps at FF, as ``report_clock_latency`` does
on the fourth pass. That is the offset, not a fault of the tree.

Clock domains
~~~~~~~~~~~~~

Signals pass between ``clk`` and ``ring_clk`` only through the two four-phase
handshakes, and each reset port enters its own domain through a reset
synchroniser. The configuration and status handshakes take their request and
acknowledge through two-flop synchronisers and hold their payloads stable while
the other side copies them. The block's SDC bounds every crossing to 1,000 ps
without clock latency and drops the hold checks between the clocks. The chip
should treat the two clocks as asynchronous (for example with
``set_clock_groups -asynchronous``), and the views carry no arc between them.

Port budgets
------------

The block was closed against the two mode files, ``constraints/func.sdc`` and
``constraints/shift.sdc``, which are handed over as they are. Every input and
output delay counts from the mean clock arrival at the block's registers, not
from the clock port, because the SDC names the register nearest that mean as
its reference pin. Every minimum delay is 0. In the functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``est_valid``, ``est_first``, ``est_last``, ``est_frame``,
       ``est_data``
     - ``clk``
     - 400
     -
   * - ``est_ready``
     - ``clk``
     -
     - 400
   * - ``ts_valid``, ``ts_frame``, ``ts_data``
     - ``clk``
     - 500
     -
   * - ``ts_ready``
     - ``clk``
     -
     - 550
   * - ``result_ready``
     - ``clk``
     - 550
     -
   * - ``result_valid``, ``result_last``, ``result_data``
     - ``clk``
     -
     - 550
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 500
     - 550
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``,
       ``ring_out_ready``
     - ``ring_clk``
     - 4,500
     -
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data``
     - ``ring_clk``
     -
     - 4,500
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4,500
     - 4,500

``scan_enable`` and ``scan_mode`` are held at 0 in this mode. ``rst_n`` and
``ring_rst_n`` have no input delay. They are bounded like the crossings, to
1,000 ps without clock latency, and have no hold check. Every input, the clocks
included, is driven by a BUFx2_ASAP7_75t_R, and every output drives 10 fF. Both
clocks have 30 ps of setup and 8 ps of hold uncertainty, and the derates are 5%
on cells and nets and 10% on the SRAMs.

In the shift mode both clocks run at 10 ns, ``scan_enable`` and ``scan_mode``
are held at 1, and every stream, ring and scan port has an input or output
delay of 4,500 ps against its own domain's clock, with chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. Drivers, loads, uncertainty and derates are those
of the functional mode.

Liberty views against sign-off
------------------------------

The Liberty views are written by ``write_timing_model`` from the final database
and its SPEF with the functional SDC. The model is timed without the SDC's
port delays, loads, derates and clock uncertainty, and the views are written
without the input driver. ``scripts/view_timing.tcl`` shows what
that costs. For a few ports it times the final database with its SPEF and the
mode's SDC at one corner, and prints the view's figure for the same arc beside
it. A setup or hold figure is the constraint at the port, counted from the
clock edge at the clock pin as a Liberty check is. A clock to output figure is
the latest (late) or earliest (early) arrival at the output after that edge,
and the view's table is read at the SDC's 10 fF. The script fails when a port,
a path or an arc of the view is missing, and when the view and the cell
libraries are of different corners.

On the fifth pass, in ps, each cell giving the rise and the fall of the input
or output:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - SS, database
     - SS, view
     - FF, database
     - FF, view
   * - ``est_data[0]``
     - setup
     - -113.6 / -97.1
     - -120.2 / -103.2
     - -68.8 / -66.8
     - -93.7 / -91.7
   * - ``est_data[0]``
     - hold
     - 237.8 / 227.8
     - 159.9 / 147.1
     - 152.9 / 152.0
     - 114.5 / 112.8
   * - ``est_valid``
     - setup
     - 242.2 / 238.2
     - 207.6 / 205.4
     - 147.8 / 142.6
     - 109.0 / 103.8
   * - ``est_valid``
     - hold
     - 106.1 / 108.0
     - 33.6 / 34.3
     - 82.2 / 72.6
     - 44.9 / 35.1
   * - ``ts_data[0]``
     - setup
     - -139.3 / -148.0
     - -143.6 / -151.1
     - -74.2 / -79.2
     - -97.1 / -102.0
   * - ``ts_data[0]``
     - hold
     - 252.0 / 266.2
     - 177.9 / 190.6
     - 151.5 / 158.8
     - 114.8 / 121.9
   * - ``result_data[0]``
     - late clock to output
     - 554.4 / 549.3
     - 506.4 / 495.5
     - 294.1 / 292.2
     - 273.0 / 270.0
   * - ``result_data[0]``
     - early clock to output
     - 481.8 / 476.3
     - 506.4 / 495.5
     - 256.8 / 254.6
     - 273.0 / 270.0
   * - ``est_ready``
     - late clock to output
     - 863.6 / 821.5
     - 802.3 / 756.6
     - 424.1 / 421.1
     - 397.3 / 393.9
   * - ``est_ready``
     - early clock to output
     - 575.7 / 564.3
     - 802.3 / 756.6
     - 304.2 / 305.8
     - 397.3 / 393.9
   * - ``clk``
     - min insertion
     - 153.5 / 155.5
     - 109.6 / 120.3
     - 86.4 / 88.6
     - 70.7 / 73.7
   * - ``clk``
     - max insertion
     - 352.6 / 370.9
     - 281.6 / 307.7
     - 207.0 / 214.1
     - 176.2 / 183.5
   * - ``ring_clk``
     - min insertion
     - 98.9 / 105.9
     - 81.6 / 92.5
     - 56.4 / 57.7
     - 50.3 / 51.9
   * - ``ring_clk``
     - max insertion
     - 129.1 / 136.3
     - 98.9 / 109.6
     - 76.8 / 78.9
     - 63.5 / 65.8

None of these paths passes through an SRAM, because the wrapper registers every
SRAM input and output, and none of them rests on the typical-only SRAM view.

Timed without the driver, derates and uncertainty (``FTM_CONDITIONS=view``),
the database gives every setup, hold and insertion figure of the view to
0.1 ps at both corners. The late clock to output does not match as closely.
The view puts it 27 to 34 ps after the database at SS and 13 to 15 ps after it
at FF, which errs on the safe side for setup at the receiver. The gap in the
table is what the views leave to the chip's own constraints. At SS the view
asks 3 to 35 ps less setup and 73 to 81 ps less hold than sign-off, and gives
outputs 48 to 65 ps and the latest insertion of ``clk`` 63 to 71 ps earlier.
At FF the gaps are 23 to 39 ps of setup, 37 to 39 ps of hold, 21 to 27 ps on
the outputs and 31 ps on the latest insertion of ``clk``. The chip's
timing of the block from the views must therefore add its own derates and
uncertainty and use the real drivers.

The views hold one clock to output table an output, the late one. The earliest
output comes sooner, so a hold check at the receiving end that reads the view
is optimistic. At SS the view puts ``result_data[0]`` 19 to 25 ps and
``est_ready`` 192 to 227 ps later than its earliest arrival, and at FF 15 to
16 ps and 88 to 93 ps. On the fourth pass the latest ``est_ready`` at SS
started at a register of the core reset synchroniser and the earliest at the
ready register itself. The block
guarantees only what its SDC asks, an output that changes no earlier than the
clock's mean arrival at its registers (a minimum output delay of 0). Hold at
the receivers is best checked with the netlist and SPEF.

The script runs one corner a session. For a build, for example at SS:

::

    B=build/ftm_engine
    FTM_CORNER=ss \
      FTM_SLOW_LIBS="$(make -s --eval 'libs: ; @echo $(call ORFS_VAR,SLOW_LIB_FILES)' libs)" \
      FTM_ODB=$B/final.odb FTM_SPEF=$B/views/ftm_engine_ss_ff.spef \
      FTM_SDC=constraints/func.sdc FTM_VIEW=$B/views/ftm_engine_ss.lib \
      openroad -no_init -no_splash -threads 4 -exit scripts/view_timing.tcl

At FF ``FTM_CORNER=ff`` reads ``FTM_FAST_LIBS`` (``FAST_LIB_FILES``) and
``ftm_engine_ff.lib``. ``FTM_ARCS`` takes another list of port arcs, such as
``{ring_in_data[0] setup} {ring_out_valid late}``. Each session takes under a
minute and 1.2 GB.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
active low, asynchronous to its clock and enters through a reset synchroniser
whose flops have no reset, so it must stay low for at least three cycles of its
clock with the clock running. A port closes (ready or valid low) one cycle
before the logic behind it enters reset, and it opens no earlier than three
cycles after the reset ends. Counted in rising edges of the domain's clock, the
logic enters reset at the fourth edge after the reset input falls and leaves it
at the fourth edge after it rises, and the port opens at the seventh edge at
the earliest, so the first handshake can complete at the seventh edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - measurement, timestamp slot, discard set (interface description,
       Timestamp stream) and output register cleared, ``est_ready``,
       ``ts_ready`` and ``result_valid`` low, and the engine then waits for a
       beat with ``est_first``
     - registers and configuration kept, and the counters keep their values
       until the next result
   * - ``ring_rst_n`` alone
     - a measurement in progress finishes with the configuration it sampled,
       and a configuration request is answered with the default values once
       the ring leaves reset
     - registers back to their reset values, ``ring_in_ready`` and
       ``ring_out_valid`` low, and the node discards beats until a header
   * - both
     - as for each alone
     - as for each alone

At power-up neither reset may be released before both have acted, that is
before each has been low for at least four rising edges of its own running
clock. Until then the flops of a domain are random, and the other domain would
take them over through a crossing, as configuration into the core or as status
into the ring registers.

After a core reset ``est_ready`` stays low until the core holds its first copy
of the configuration, at most 200 ns once both domains are out of reset. With
``scan_mode`` high the synchronisers are bypassed and each reset follows its
port directly. The views give ``rst_n`` and ``ring_rst_n`` a setup arc only,
and the chip should time them as asynchronous, as the block's SDC does.

Scan
----

The block has eight scan chains of SDFH flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0 to 5
     - ``clk``
     - 1,184
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
   * - 6
     - ``clk``
     - 1,180
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - 198
     - ``scan_in[7]``, ``scan_out[7]``

These are release 1.2's chains, which its clean run's scan shift simulation checked end
to end. Shift runs both clocks at 100 MHz with ``scan_enable`` and
``scan_mode`` high. ``scan_enable`` drives the SE pin of every scan flop and of
every clock gate, so that shift clocks every gated register, and ``scan_mode``
routes each reset straight from its port. SDFH has only a QN output, so every
link of a chain inverts the data. Release 1.2's chains have even lengths and
return the stream as sent, but the ECOs of later releases add registers, so a
chain of odd length returns it inverted. The pattern generator must take the
inversions along each chain from the netlist of the release. No chain ends on the first stage of a
synchroniser.

Estimates
---------

The SRAM model ``fakeram_256x128`` has a typical view only, which the flow
reads at SS and at FF with a 10% derate. Every figure that rests on it is an
estimate:

* the timing of every path into or out of an SRAM,
* the SRAM clock offset, derived from the macro's hold time,
* the power and leakage on the workload and the static drop (section
  Supplies), and with them the share of the drop budget left to the chip.

Open items
----------

* Why the views' late clock to output lies after the database's even without
  derates and driver (section Liberty views against sign-off) is not known.
* The views hold no derates, uncertainty or drivers, and only the late clock to
  output, as described above.
* There is no Liberty view for the shift mode, so shift timing at the chip
  level needs the netlist and SPEF with ``constraints/shift.sdc``.
* The SRAM figures stay estimates until the SRAM has views at SS and FF.
* The block has no spare cells, so a fix after tape-out needs every layer.
