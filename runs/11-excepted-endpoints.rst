Excepted endpoints of the third and fourth passes
=================================================

The sign-off records how many endpoints the timing exceptions cover
(``excepted_endpoints`` in the run table's figures). The fourth pass recorded
1,374 against the third pass's 1,334, and the 40 were not traced when the
fourth pass was signed off. Both passes read the same ``func`` and ``shift``
constraints, so the change had to come from the netlist.

We wrote ``scripts/excepted_endpoints.tcl`` to list, for one mode, every
exception of its SDC with the endpoints it covers. Endpoints are register
data pins (clock gate enables among them), SRAM pins and output ports. The
script reads the SDC with ``read_sdc`` but holds back the path exceptions
until ``find_timing_paths`` has found the paths of each one, by its own
``-from``, ``-through`` and ``-to`` and with no exception set, because a false
path removes the very paths that show what it covers. A case analysis covers
the endpoints that it holds at a constant, and those that keep a clocked
check only while it is taken out. The timer also ends some paths at gate
inputs where a constant stops them, and the script lists those apart as
other pins. An endpoint covered by several exceptions is listed under each
and counted once in the distinct total.

The script stops with exit code 1 if a pattern in an exception matches
nothing, if the timer can't find an object or the paths, or if the SDC holds
no exception. We tried it on two broken copies of ``func.sdc``, one with
``ring_reset_n`` for ``ring_rst_n`` in line 88, the other with its clocks
alone:

::

    FAIL func: bad_unmatched.sdc line 88: get_ports ring_reset_n matches nothing: set_false_path -hold -from [get_ports {rst_n ring_reset_n}]
    FAIL func: bad_none.sdc holds no exception

What was run
------------

The fourth pass is a rebuild of release 1.0 (548503f) in a worktree of its
own. We read its ``place.odb``, and its ``global_place.odb`` gave the same
lists in both modes. The third pass was built from dd1773a, the commit that
its whole sign-off run was made on, through ``make global-place`` in a
worktree with ``build/`` linked to an empty folder. That took 17 minutes on
the flow's eight threads, 11 of them in global placement. We read its
``global_place.odb`` with that commit's SDC files, which equal the fourth
pass's. Each mode was one session of about 20 s on four threads:

::

    FTM_ODB=.../place.odb FTM_SDC=constraints/shift.sdc FTM_MODE=shift FTM_SLOW_LIBS="<slow libraries and the SRAM>" \
      openroad -no_init -threads 4 -exit scripts/excepted_endpoints.tcl

To tie the lists to the recorded figure, we ran ``signoff run
signoff/ftm_engine.toml --early`` on both globally placed databases, each
with its own ``--out`` folder and four threads. The third pass's run came
from its own worktree, where ``lock`` failed because the locked files have
changed since dd1773a. The other checks passed, and the figures equal the
recorded ones:

::

    figures: timed_endpoints=35326 exceptions=16 excepted_endpoints=1374 max_delays_ns=1    (fourth pass)
    figures: timed_endpoints=35254 exceptions=16 excepted_endpoints=1334 max_delays_ns=1    (third pass)

The complete lists are not kept, since the script writes them again in
about 20 s a mode. The fourth pass's summary in ``shift`` reads

::

    Excepted endpoints of shift in place.odb, shift.sdc (endpoints, other pins)
      shift.sdc line 10        8473    0  set_case_analysis 1 [get_ports scan_enable]
      shift.sdc line 11           4    0  set_case_analysis 1 [get_ports scan_mode]
      shift.sdc line 54          40    0  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
      ...
      shift.sdc line 63         509    0  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
      shift.sdc line 64         509    0  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
      path exceptions and clock groups, summed: 1192 endpoints, 1192 with the other pins
    RESULT shift: 8 exceptions, 8977 distinct endpoints of 26038, 8976 register pins, 0 SRAM pins, 1 output ports

Endpoints by exception
----------------------

The lines are those of ``func.sdc`` and ``shift.sdc``. Other pins are given
in parentheses where there are any.

.. list-table::
   :header-rows: 1

   * - Exception
     - Lines
     - func, third
     - func, fourth
     - shift, third
     - shift, fourth
   * - ``set_case_analysis`` on ``scan_enable``
     - 10, 10
     - 8,354
     - 8,372
     - 8,455
     - 8,473
   * - ``set_case_analysis`` on ``scan_mode``
     - 11, 11
     - 0
     - 0
     - 4
     - 4
   * - ``set_max_delay`` from ``clk`` to ``ring_clk``
     - 78, 54
     - 40
     - 40
     - 40
     - 40
   * - ``set_max_delay`` from ``ring_clk`` to ``clk``
     - 79, 55
     - 47
     - 47
     - 47
     - 47
   * - ``set_false_path -hold`` from ``clk`` to ``ring_clk``
     - 81, 57
     - 40
     - 40
     - 40
     - 40
   * - ``set_false_path -hold`` from ``ring_clk`` to ``clk``
     - 82, 58
     - 47
     - 47
     - 47
     - 47
   * - ``set_max_delay`` from ``rst_n`` and ``ring_rst_n``
     - 87, 63
     - 2 (2)
     - 2 (2)
     - 489
     - 509
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - 88, 64
     - 2 (2)
     - 2 (2)
     - 489
     - 509
   * - Path exceptions summed
     -
     - 178 (182)
     - 178 (182)
     - 1,152
     - 1,192
   * - Distinct, path exceptions
     -
     - 89
     - 89
     - 534
     - 554
   * - Distinct, all exceptions
     -
     - 8,443
     - 8,461
     - 8,939
     - 8,977

The crossing lists are the same pins by name in both passes and both modes,
and so are the resets' lists in ``func``. The scan enable rows differ by the
18 scan flops that the fourth pass adds, each with its SE pin.

How the figure is counted
-------------------------

The recorded figure is neither a union nor one mode. It is the sum, over both
modes, of the count of each ``set_max_delay`` and ``set_false_path``, with
case analysis left out. An endpoint counts once under every exception that
covers it, so a crossing or reset endpoint counts twice in a mode, once for
its bound and once for its dropped hold check. The figure also counts the
two other pins in ``func``. These are AND2 inputs (``_83301_/A`` for ``rst_n``
and ``_82651_/B`` for ``ring_rst_n`` in the fourth pass) where ``scan_mode`` at 0
stops the reset on its way to the logic that ``scan_mode`` selects. The
sign-off's early run gives 4 for lines 87 and 88 of ``func.sdc``, where the
script finds two endpoints and these two pins, and it writes what the
exceptions cover at the slow corner only. The script reads the slow
libraries as well.

.. list-table::
   :header-rows: 1

   * - Pass
     - func
     - shift
     - Sum
     - Recorded
   * - Third, endpoints only
     - 178
     - 1,152
     - 1,330
     - 1,334
   * - Third, with the other pins
     - 182
     - 1,152
     - 1,334
     - 1,334
   * - Fourth, endpoints only
     - 178
     - 1,192
     - 1,370
     - 1,374
   * - Fourth, with the other pins
     - 182
     - 1,192
     - 1,374
     - 1,374

Our endpoint sums are therefore 4 below the figure in each pass, and our
distinct totals are far above it, because they hold the 8,372 SE pins that
case analysis takes out of timing.

The 40
------

Every one of the 40 is in ``shift``, under the reset bound (line 63) and the
reset hold false path (line 64), 20 endpoints each. Both lists gain 22 pins
and lose 2:

::

    + u_estimate_ingress.dropped_frames[0..3]$_SDFF_PP0_/D     (4)
    + u_result_formatter.wait_count[0..15]$_SDFF_PP0_/D        (16)
    + u_result_formatter.timestamp_frame[0..1]$_SDFF_PP0_/D    (2)
    - u_result_formatter.slot_frame[0..1]$_SDFF_PP0_/D         (2)

``dropped_frames`` came with the second case of the third design review
(timestamps of dropped frames are discarded) and ``wait_count`` with the
third (a measurement gives up on its timestamp after 65,536 cycles). Both are
reset synchronously by ``rst``. In ``shift``, ``scan_mode`` routes ``rst_n`` straight
to ``rst``, so every such register's D pin falls under both reset
exceptions, and 20 new registers make 40. The two ``slot_frame`` flops of the
third pass are the fourth pass's ``timestamp_frame``, which Yosys now names
after the new output of ``result_formatter``. The 45 configuration flops that
the fourth case moved from ``measurement_control`` to ``estimate_ingress``
have no reset and count in neither pass.

The reset bound in shift
------------------------

In ``shift`` the reset bound reaches 509 endpoints, 508 register D pins and
the enable of the timestamp slot's clock gate
(``u_result_formatter.u_slot_gate.u_cell/ENA``). Two of the D pins, the
first stages of the two reset synchronisers, are bound in ``func`` too, and
42 of them are crossing endpoints as well.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
   * - ``u_measurement_control``
     - 100
   * - ``u_offset_sequencer``
     - 86
   * - ``u_control_registers``
     - 83
   * - ``u_result_formatter`` (with the gate enable)
     - 80
   * - ``u_path_search``
     - 51
   * - ``u_fft_sequencer``
     - 41
   * - ``u_estimate_ingress``
     - 25
   * - ``u_status_crossing``, ``u_ring_node``, ``u_config_crossing``
     - 14, 8, 7
   * - the six SRAM wrappers
     - 2 each
   * - ``u_core_reset``, ``u_ring_reset``
     - 1 each

Whether each exception covers what it should
--------------------------------------------

We compared each exception's comment in the SDC with its lists.

The crossing bounds and their hold false paths cover 87 D pins in each mode.
We traced the fanin of each one in a separate openroad session, and every
startpoint in the other domain is a register named in the sign-off
configuration's crossing list. On ``ring_clk`` these are the two request
synchronisers and the status payload (``frame_count`` 16, ``discard_count``
16, ``last_flags`` 6). On ``clk`` they are the two acknowledge synchronisers
and the configuration payload (noise and peak factors 16 each, window start
11, ``two_chains``, ``two_segments``). No SI pin is among them, so the chains
do not mix the clocks, as ``shift.sdc`` says.

In ``func`` the reset bound and its hold false path cover the D pins of the
two ``request_meta`` flops, as meant. In ``shift`` they cover the 509
endpoints above, which the comment expects, since ``scan_mode`` routes the
resets there.

Case analysis on ``scan_enable`` takes the 8,372 SE pins (8,371 scan flops
and the clock gate) out of timing, as meant. Note that it does so in both
modes, so the SE pins are timed only by the flow's constraints and never in
sign-off. In ``shift`` it also covers the D and SI pins of the 50 registers
behind the timestamp slot's clock gate and ``scan_out[6]``, which the last of
them drives. This is not meant. With SE held at 1, those registers launch and
capture nothing in our session, as ``flow/check_constraints.tcl`` already
notes. The sign-off's early run lists their SI pins among its timed
endpoints, so the loss is our session's.

Case analysis on ``scan_mode`` covers no endpoint in ``func``. There it only
stops the resets at the two AND2 inputs. In ``shift`` it takes the own-domain
clocked check off the first stages of the four handshake synchronisers,
because ``scan_mode`` replaces their synchronised reset with the port. They
stay bounded by the crossing and reset bounds.

Not checked
-----------

The script ran on rebuilt databases at placement, not on the recorded final
databases, and only at the slow corner. Its branches for multicycle paths,
minimum delays, disabled arcs and clock groups were never exercised,
because no SDC of the project uses them. An endpoint held at a constant only
by two case analyses together would fall under neither. Whether the
crossings' payloads really hold still is the sign-off's ``crossings`` check,
and it was not run here.
