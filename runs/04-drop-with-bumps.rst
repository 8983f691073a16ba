Static drop with the bump pattern
=================================

The first full pass read 0.47% of static drop with the grid fed over all its
top straps, which says little. We gave the sign-off command the chip's bumps
instead (``scripts/bump_sources.tcl``, ``signoff/power_sources.toml``): 12
bumps a rail at a 50 um pitch, VSS half a pitch east of VDD, the first row over
the middle of the SRAM row, and each bump as four points on the M9 straps of
its rail under its 16 um pad. The routed block of the first full pass was
reused, at the workload's power of 71.7 mW with 5 mW for each SRAM on top of
its Liberty figure.

::

    PASS  power        4 of 4 items passed, 251 s
    PASS  ir           2 of 2 items passed, 429 s
            note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
    figures: ir_drop_pct=2.167 ir_drop_mv=15.167

.. list-table::
   :header-rows: 1

   * - Feed
     - Worst drop
   * - every top strap (first full pass)
     - 0.47%, 3.3 mV
   * - bumps at a 50 um pitch, four points a pad
     - 2.17%, 15.2 mV

The drop stays under the 3% limit with the widest M8 straps over the SRAM
row. The SRAM power is the Liberty figure plus the specification's 5 mW, so
this figure is an estimate.
