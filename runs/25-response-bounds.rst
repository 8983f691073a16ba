Response bounds of the interface description
============================================

The interface description gives bounds on how soon the block answers at its
ports (``est_ready`` after a result, ``ts_ready`` after a discard, the
timestamp wait, the ring node, the status and configuration crossings and
the resets). Until now they rested on scratch simulation probes that were
not kept, and on reading the RTL. The response testbench in
``tests/response`` now holds release 1.4's RTL to each of them, and
``make ci`` runs it (``make response-bounds``).

The testbench was written from the interface description, with one
``+test=`` entry for each group of items, and sweeps the ring clock's phase
and period, the gaps between results and the stalls on ``result_ready``.
Every item also counts its events, so an item that a run never exercises
fails. Its README lists the 30 items with their sections, bounds and worst
figures, and the four bounds that needed a reading the description leaves
open.

Results
-------

``make response-bounds`` on release 1.4's patched copy, 36 s from an empty
build folder and 4 s with the testbench built:

::

    PASS est_ready_reopen: worst 3 edges, bound <= 3 edges (est_ready_1, 5797 events in 20 runs)
    PASS ts_discard_ready: worst 2 edges, bound <= 2 edges (ts_ready, 21 events in 1 runs)
    PASS ring_data: worst 2 ring edges, bound <= 2 ring edges (ring, 81731 events in 18 runs)
    PASS status_bound: worst 89.092 ns, bound <= 100 ns (status_10.013_4.05, 4508 events in 14 runs)
    PASS status_idle: worst 33.035 ns, bound <= 40 ns (status_10.013_4.05, 877 events in 14 runs)
    PASS status_reset: worst 70.800 ns, bound <= 100 ns (status_3.3, 224 events in 14 runs)
    PASS config_apply: worst 61.200 ns, bound < 200 ns (config_10_3.3, 1160 events in 3 runs)
    PASS reset_first_core: worst 7 edges, bound == 7 edges (resets_10_3.3, 96 events in 4 runs)
    RESPONSE BOUNDS PASS: 30 items

No bound of the description was broken, so the description stands as it
is. The figures agree with those of the earlier probes (status load 89 ns
at worst against the bound of 100).

Fail check
----------

``tests/response/mutants.sh`` builds 21 copies of the patched RTL, each with
one change that breaks a bound by a cycle or more, and runs the entries
that own the item. Two bounds have about three times the margin that a
small change of the RTL can use up (``est_ready`` after the resets and the
configuration write's 200 ns), so their check runs the clean testbench with
the bound tightened below the measured figure. From an empty build folder:

::

    caught   wait_length_long: FAIL ts_wait_length: worst 65536 edges, bound == 65535 edges (ts_wait_error, 4 events in 1 runs)
    caught   status_sync_slow: FAIL status_bound: worst 118.800 ns, bound <= 100 ns (status_3.3, 690 events in 2 runs)
    caught   reset_open_early: FAIL reset_first_core: worst 6 edges, bound == 7 edges (resets_10_3.3, 24 events in 1 runs)
    caught   tight_config_apply: FAIL config_apply: worst 61.200 ns, bound < 30 ns (config_10_3.3, 423 events in 1 runs)
    MUTANTS PASS: 23 checks caught

Each of the 30 items failed at least once. ``run.sh`` itself failed with
Verilator taken off the path.

Not covered
-----------

The testbench runs on the RTL only, not on the netlist, and only on release
1.4. The fail check is not part of ``make ci``.
