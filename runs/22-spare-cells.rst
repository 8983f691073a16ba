Release 1.4: spare cells by a held-wire ECO (first builds)
==========================================================

This record covers the first session on release 1.4: the rebuild of
releases 1.2 and 1.3, the held route's trials, and the first two spare ECO
builds on release 1.3's final database. Release 1.4 is not signed off yet.

Rebuild and copied build
------------------------

The machine came with an empty build folder, so ``make views clipping-views``
built release 1.2 and then release 1.3 from commit a2b46b4 on eight threads.
Both sets of committed views (``views/`` and ``views/clipping/``: LEF, SS and
FF Liberty) came out byte-identical, and the ECO's report gave release 1.3's
figures again (shift setup +345.89 ps at SS, hold +12.98 ps at FF).

a2b46b4 also makes the build stamps name files relative to the checkout as
well as to the base's build folder. We copied that build (``cp -a`` of
``build/ftm_engine`` and ``build/clipping``) under a fresh clone of 869028d
at ``/work/copytest`` and ran ``make views clipping-views`` there. No stamp
changed and no stage ran (2.7 s, all of it make's own lookups), where at
release 1.3 the ECO's stages ran again.

Held route trials
-----------------

``eco/held_route.py`` was first tried on ORFS's small asap7 design, with the
wires of two signal nets and a clock net with a non-default rule taken off:
it routed the three nets in 0.3 min, and ``scripts/held_wires.py`` found the
other 430 nets unchanged. Against the design's own final database it failed
on exactly those three nets, as it should::

    held_wires: 0 new cells, 433 nets with wires compared, 430 identical
      _001_                                                        wires differ
      _100_                                                        wires differ
      clknet_0_clk                                                 wires differ
    SystemExit: held_wires: 3 nets that touch no new cell changed

We then placed 59 groups on release 1.2's routed database (no fill yet at
that stage) and routed them held, three times, changing one cause each
time:

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups' spots and stitch
     - Markers after 20 iterations
   * - 1
     - nearest free sites, nearest register
     - 65, stuck from the 5th iteration (28 M2 shorts, 21 EOL keep-out)
   * - 2
     - spots ranked by held M2 tracks above them
     - 24
   * - 3
     - spots with no or few held M2 tracks first
     - 5 to 8 (one short, EOL keep-out)

The markers that stayed lay between a held net and either a spare's tie net
or a rerouted scan link. The links are QN nets that feed logic as well as
the next SI (seven pins in trial 3), so splitting one reroutes a functional
net among held wires. The first iteration took 7.7 minutes on eight
threads, and the later ones peaked at 37 GB, so the held route must not run
beside another detailed route on this machine.

Spare ECO, first build
----------------------

On release 1.3's final database ``eco/spares.py`` took out 56,214 DECAP and
36,264 FILLER cells, placed 60 groups (59 on the grid, one added for
``_092505_``), 1,020 cells and 84.0 um2, four of them with a ``ring_clk``
flop, and took the wires off 318 nets (47 leaves, 44 ``scan_enable`` nets,
60 split links, with 120 tie nets and 60 links new). The held route held
57,350 nets (1,178,551 shapes) and routed in 17.1 minutes, leaving one
marker::

    violation type: Short
        srcs: net:_008085_ net:net7064
        bbox = (109.8710, 111.3480) - (110.0030, 111.3660) on Layer M2

``_008085_`` is the split link ahead of ``spare_g10_10_sdfh_1``, a QN net
with two other pins (a register and a MAJ gate), and ``net7064`` a held net.
The ECO stopped there, as it must.

Spare ECO, second build
-----------------------

The stitch now takes the nearest register within 25 um whose SI net feeds
nothing else, and only failing that the register within 12 um whose SI net
has the fewest pins. On the same groups 55 of the 60 split links are then
two-pin nets (4 with three pins, 1 with four), against 32 before, and 296
nets lose their wires instead of 318. The held route took 18.6 minutes and
again left one marker, at exactly the same place::

    violation type: Short
        srcs: net:net6371 net:net7064
        bbox = (109.8710, 111.3480) - (110.0030, 111.3660) on Layer M2

``net6371`` is now a two-pin link, from the hold buffer ``place6378`` to
the SI pin of ``spare_g10_10_sdfh_1``, and ``net7064`` the same held net.
The marker therefore belongs to that spare's SI pin, over which a held M2
wire leaves no legal access, not to the functional net of the first build.
The spot rule ranks a cell by the held M2 tracks over its sites as a whole,
and a flop 25 sites wide can sit where one pin is covered. The next build
should judge each signal pin's own access (the held M2 tracks over the pin,
or the router's access points in the scratch session) before a spot is
taken. The stitch change stays, since it halves what the links reroute.

Not done yet
------------

Both builds used the plan's mix of four NAND2 and two INV; the mix is now
three and three (floorplan document, Spare cells). The repair after the
groups, the held route of its delay cells, fill, the
views, the spare map and picture, the trial of a metal-only buffer, the
sign-off configuration's run and the own checks on the spare database have
not run. ``signoff/ftm_engine_spares.toml`` holds the bounds derived in the
floorplan document, checked only by ``signoff validate`` so far.
