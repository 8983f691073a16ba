First full pass to GDS and a whole sign-off run
===============================================

The RTL of commit b6a285e went from the first placement through the clock
tree, global and detailed routing, fill and the GDS, with the flow scripts as
they stood in the work tree at 19:00 (committed as cd49363 with later edits to
the chain order, the pin script and the growth allowance). The whole
``signoff run`` then ran in both modes at SS, TT and FF with extracted
parasitics. It took 24 minutes on six cores.

::

    PASS  slack        36 of 36 items passed, 307 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 202 s
    FAIL  electrical   7 of 13 items passed, 305 s
            fail slew/func/SS: 32 pins over; worst hold7480/A 0.3945 ns (at most 0.32)
    FAIL  crossings    1 of 2 items passed, 168 s
    FAIL  rtl          3 of 6 items passed, 1002 s
    SIGNOFF FAIL ftm_engine (not signed off): 25 passed; failed: rtl, crossings, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func and shift at SS
     - +11.0 ps
   * - Hold slack, worst at FF
     - +4.6 ps
   * - Clock skew and latency of clk
     - 64 ps and 333 ps, clock slew 37.7 ps at TT
   * - Cells placed, of which logic
     - 63,796 and 51,892 (the rest are the tree, hold and repair buffers)
   * - Utilisation
     - 53.8% of a 211.8 x 151.2 um core
   * - Vt shares of the logic cells (``scripts/vt_share.py``)
     - RVT 69.6%, LVT 19.8%, SLVT 10.6%
   * - Power on the workload, and static drop
     - 71.7 mW (47.5 mW in the SRAMs), 0.47% with the default feed
   * - Router markers and DRC markers beyond a stock block's
     - 0 and 0
   * - Wire length
     - 446 mm, none above M7

Hold repair after the tree inserted 7,472 buffers, most of them on the SRAM
inputs and on the shift paths between scan flops. Global routing had no
overflow (19% of the resources used), and detailed routing went from 17,951
markers to none in seven iterations.

Three failures have causes we understand. The crossings check found the
first stage of each reset synchroniser feeding the port-close register, a
metastability hazard. The RTL now closes the port on the second stage ORed
with the logic reset, with the same edges at the ports, and the handshakes
and payloads have their ``[[crossing]]`` entries. The slew misses come from
routed parasitics above the estimates that repair worked to, so repair now
works to a 25% margin. Utilisation came out at 53.8% because the floorplan
allowed 25% of growth where the block grew 10.5%; the allowance is now 10%.

The ``rtl`` failure is not diagnosed. Part of it is expected, since the
layout is older than the reset synchroniser fix, but the reported registers
(in ``line_fit``, the butterfly and the flags of ``result_data``) lie outside
that change and need a look at ``rtl/points.txt`` on a layout of the current
RTL. The static drop was read with the grid fed over all its top straps; the
bump pattern over the SRAM row has not been given to the sign-off command yet,
so 0.47% says little about the 3% limit.

The scan shift simulation and the four-state check on this netlist, and the
floorplan check on the final database, were run separately; their results are
in the run table.
