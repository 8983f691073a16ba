Third pass, ECO and the first whole sign-off pass
=================================================

We rebuilt every stage from the RTL of 6a9bfbf, the packed register arrays
of the previous record, in a fresh build folder. Synthesis to GDS took 91
minutes on eight threads, 47 of them in detailed routing (18,230 markers
after the first iteration, none at the end). The flow's final report and
sign-off's slack check agreed on one miss:

::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.006943 ns (at least 0),
          u_fft_sequencer.span_two$_SDFFE_PP0P_/QN to
          u_fft_sequencer.units[0].u_butterfly.dr[13]$_DFF_P_/D;
          1 of 17533 endpoints miss, by 0.006943 ns in all

The path runs from ``span_two`` through a buffer with 37 loads into the
butterfly's carry chain. The rest of the timing, logic and crossing checks
passed on the routed block, ``rtl`` among them.

ECO
---

We added the ECO stage between routing and the final database (``make eco``,
``flow/extract.tcl`` and ``flow/eco.tcl``). It took three tries to get a
database that the layout checks accept.

#. ``repair_timing -setup -sequence vt_swap`` with the global router in
   incremental mode mended the path with two swaps, but the whole run then
   failed ``lvs`` and ``parasitics``: five nets on the swapped cells were
   open. The incremental global route had taken the wires off every net of
   a cell the resizer changed. Without it, ``repair_timing`` crashed in the
   global router's callback.
#. Swaps with odb's ``swapMaster``, one Vt step on the worst path at a time,
   kept those wires. ``lvs`` still failed ``gds/wires``: six M2 shapes of the
   database were missing from the GDS. ``extract_parasitics`` drops the
   router's patches, and the ECO had written its database after extracting.
#. The extraction now runs in a session of its own that writes only the
   SPEF. One swap, ``_67361_`` (XNOR2x2) from RVT to LVT, took setup at SS
   from -6.94 to +6.92 ps, and ``lvs`` passed.

An incremental detailed route on the routed block, which hold buffers would
need, did not converge here. After the fill was removed, the router worked
the whole block again and stood at 1.2 million markers and 28 GB at 60%
before it was stopped. The stage therefore stops with an error when a miss
needs new cells.

Whole run
---------

``make signoff BUILD=build/third SIGNOFF_FLAGS=--record`` on commit dd1773a
ran every check in both modes at SS, TT and FF in 19 minutes on eight cores
and wrote ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  rtl          7 of 7 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  mutants      2 of 2 items passed, 1119 s
    SIGNOFF PASS ftm_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (48e5aa7)
     - Third pass after the ECO
   * - Setup slack, worst at SS
     - +5.5 ps
     - +6.9 ps
   * - Hold slack, worst at FF
     - +11.6 ps
     - +9.5 ps
   * - Cells placed (logic cells)
     - 64,452 (51,764)
     - 63,814 (51,588)
   * - Utilisation
     - 56.4%
     - 56.3%
   * - Clock skew and latency of clk at SS
     - 55 ps, 339 ps
     - 56 ps, 337 ps
   * - Power on the workload (TT), of it in the SRAMs
     - not run
     - 71.4 mW, 47.5 mW
   * - Static drop with the bumps, VDD and VSS
     - 2.19%
     - 1.36% and 2.20%
   * - Hold buffers after the tree
     - 7,556
     - 7,466
   * - Mutants caught, all and control
     - not run
     - 27 of 30, 17 of 20

The mutants that survived this draw are listed in the README. The project's
own scripts on this block are in the run table.
