First placement at 1.0 GHz
==========================

The RTL of commit b6a285e (one butterfly) went through synthesis, the scan
swap, the floorplan, the power grid, global placement with the scan stitch,
timing repair and detailed placement, with the flow scripts as they stood in
the work tree at that time (they were committed later, unchanged in the
settings that matter here). Timing is with ideal clocks at the slow corner
for setup and the fast corner for hold, 30 ps of setup uncertainty, 5% derates
on cells and nets, 10% on the SRAMs and every port budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 211.8 x 151.2 um, 1.40 to 1
   * - Cells placed (taps not counted)
     - 54,602, with 4,326 taps and 6 SRAMs
   * - Scan flops swapped and stitched
     - 8,354 in 8 chains (7 x 1,165 on clk, 199 on ring_clk)
   * - Utilisation after detailed placement
     - 51%
   * - Setup WNS and TNS at SS
     - 0 ps and 0 ps (worst slack +5.2 ps)
   * - Hold at FF, before the tree
     - -9.6 ps, at an SRAM address pin

From the report of the detailed placement::

    tns max 0.00
    wns max 0.00
    worst slack max 5.20
    Design area 16410 um^2 51% utilization.

Timing-driven global placement saw +41 ps at 19% overflow, and repair_timing
took 521 violating endpoints to zero in 46 s, so no RTL change was needed for
the 5% margin. The one hold miss sits on an SRAM input with ideal clocks and
is left to hold repair after the tree. The 56% utilisation target is for the
finished block, after the tree and hold buffers.
