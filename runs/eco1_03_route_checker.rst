ECO 1, third record: repair rounds, the router's checker, and a hold swap
=========================================================================

This record follows ``runs/eco1_02_proved_patch.rst``. It covers the repair
rounds that ended the route's own violations, the trial sign-off run of that
layout, which found what the rounds' own check cannot see, the two checks
added to the route rounds for it, the rounds that followed, a trial that
held the untouched nets as regular nets, and the hold step after release
1.0's threshold swaps. The runs used release 1.0's build folder (route 9),
the patch stage's database of ``eco1_02`` (unchanged), 12 threads for each
route round, and the commits from ``90c821e`` to the commit that adds this
record.

Rounds 1 and 2 again
--------------------

``make build/eco1/flow/7_routed.odb ROUTE_THREADS=12``, with the rounds then
written in the recipe of ``eco/eco1.mk`` (their commands for rounds 1 and 2
since moved unchanged into ``eco/route_rounds.sh``, whose own path for round
1 has not run), repeated ``eco1_02``'s first two rounds exactly; the run was
stopped by its process group's id once round 2's report was written, so that
the repair rounds could start with the checks below:

.. code-block:: text

   flow: route round 1 of 1597 nets, at most 8 passes
   flow: 747 routing violations left on the touched nets
   flow: stage eco1_route done in 1553 s
   flow: route round 2 of 2340 nets, at most 64 passes
   flow: 9 routing violations left on the touched nets
   flow: stage eco1_route done in 2442 s

The layout spliced after round 2 was byte for byte the one that a scratch
trial had spliced from ``eco1_02``'s round 2 (``cmp``).

Repair round: the route's own violations end
--------------------------------------------

A new round from the patched database with more nets released had only moved
``eco1_02``'s violations (9 at two spots became 10 at five others). A repair
round instead reads the layout spliced so far (``ECO_REPAIR_FROM``) and
reroutes only the nets, routed or held, that a violation names or that have
a wire on its layer within 1.0 um of it; every other net keeps its wires. In
a layout read from DEF no net has a guide, and the global router routed only
the listed nets (``GRT-0014 Routed nets: 120``, 9 s). In scratch, on round
2's layout: 120 nets (4 named, 116 near), 0 violations and 0 unrouted nets
after 648 s.

Trial: the layout that the route called clean
---------------------------------------------

In a scratch folder the repair round's nets were spliced in and merged
(1,275 refill cells, 295 empty nets removed), release 1.0's
``flow/eco.tcl``, ``flow/eco_swap.tcl`` and ``flow/eco_check.tcl`` ran (3
threads), then ``flow/finish.tcl`` and the GDS. ``signoff run`` of a scratch
copy of ``signoff/xcopy_engine_eco1.toml`` whose ``files.odb`` and
``files.gds`` name that layout, ``--only frozen,routing,drc,lvs -j 3``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 462 s
   FAIL  lvs          6 of 7 items passed, 637 s
           fail shorts: 15 shorts: _006931_ to grant_write[26] to the inside of u_translator.retry$_DFFE_PP_, ...
   FAIL  routing      4 of 17 items passed, 2016 s
           fail rules/Corner_Spacing/M2: 40 ..., M3: 71, M4: 25, M5: 14, M6: 1
           fail rules/Lef58EolKeepOut/M2: 12 ..., M4: 84, M5: 33
           fail rules/Lef58SpacingEndOfLine/M4: 26 ..., M5: 4
           fail rules/Metal_Spacing/M4: 2 ...
           fail rules/Short/M2: 33 ...
   FAIL  drc          3 of 6 items passed, 4198 s
           fail rule/M3.S.6: 36, rule/M4.S.2: 24, rule/M5.S.2: 4

Two causes, both outside what a round's router checks:

- **Release 1.0 wires on the new flops.** The 15 shorts are release 1.0
  wires of nets that no round routed, crossing the M2 pins and obstructions
  of new scan flops that the patch stage put where a decap cell had been
  (``u_translator.retry`` replaced ``FILLER_426_2102``, a ``DECAPx10``, under
  ``_006931_``'s M2 wire at y = 116.181 um). Those nets are held as special
  shapes, and the router reports nothing between two fixed objects.
- **The rounds' check against held shapes.** Of the 345 markers of the
  routing check, 289 lie between a net routed in round 2 and a held net of
  release 1.0, 18 between a repair-round net and a held net, 15 between a
  repair-round net and a round 2 net (held in the repair round), and 23
  between a held net and a new cell. The router checked its new wires against
  the special shapes of the held nets with fewer rules than sign-off's run of
  the same checker applies between regular wires: corner spacing and
  end-of-line rules above all.

Two checks in the route rounds
------------------------------

- ``eco/conflict_nets.py`` lists the nets that no round has routed with an
  M1, V1 or M2 shape within 0.036 um of an M1, V1 or M2 shape of a new or
  changed cell, other than a pin of the same net (cells that the patch only
  renamed, or whose threshold flavour changed, are not changes). On the
  trial's layout it found 29 nets, among them every net of the 15 shorts
  (``_006931_``, ``grant_write[26]``, ``_001718_``, ``net15947``,
  ``_011856_``, ...), all on the M2 obstructions of new flops; on the layout
  after the next repair round it found 0.
- ``eco/eco1_check_route.tcl`` runs the router's checker (``drt::check_drc``)
  on the spliced layout, every net regular, with two global-cell grids (17
  and 21 tracks), and keeps the markers that both find at one place, as a
  bare check also reports false markers at its tiles' edges. On the layout
  after the conflict nets were rerouted it kept 319 of 499 and 368 markers
  (154 corner spacings, 129 end-of-line keep-outs, 33 end-of-line spacings, 3
  metal spacings), 232 s on 12 threads.

A repair round now lists the nets at and beside the route's own violations
(1.0 um), the conflict nets, and the nets that the checker's markers name
(``ECO_CHECK_MARGIN``, 0 um, so as to stay within the goal of nets
rerouted); the rounds go on until all three are 0.

Rounds 3 to 5 (make, resumed after round 2)
-------------------------------------------

``make build/eco1/flow/7_routed.odb ROUTE_THREADS=12 ECO_ROUTE_RESUME=2``, then
``ECO_ROUTE_RESUME=3`` once the checker was added. That make was stopped by
its process group's id in round 5's first minutes, to run the trial below on
its cores; round 5 then ran again by hand with the script's commands (the
same command line), beside CI at low priority, and was stopped by its
process group's id in its 49th pass, since it would not have ended within
this session's time:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets
     - Route's own violations
     - Conflict nets after it
     - Checker markers after it
     - Nets routed so far
     - Time
   * - 2
     - 2,340
     - 9
     - 29
     - not run
     - 2,340
     - 2,442 s
   * - 3 (repair)
     - 149 (4 named, 116 near, 29 conflict)
     - 0
     - 0
     - 319
     - 2,464
     - 600 s
   * - 4 (repair)
     - 349 (named by the markers; 13 clock nets named stay held)
     - 6
     - 0
     - 162
     - 2,628
     - 2,454 s
   * - 5 (repair)
     - 305 (171 at and beside the 6 violations, 157 named by markers)
     - not ended: stopped in pass 49 (35 violations after pass 48; passes 17 to 48 held between 20 and 165)
     - n/a
     - n/a
     - n/a
     - n/a

Round 4's passes went 3,448, 1,229, 878, 243, 136, 87, 56, 49 and then held
between 6 and 27 to its 64th. Of the 162 markers after round 4, 159 lie
between a net that round 4 routed and a net that it held (92 of release 1.0,
67 routed in an earlier round), and 3 between two nets of round 4: each
repair round leaves about half as many markers as it reroutes nets, against
the nets that it holds, so the markers fall by about half a round while the
nets rerouted grow.

Trial: the untouched nets held as regular nets
----------------------------------------------

To give the router its full rules against the nets that a round does not
route, round 5's repair (305 nets, from the same spliced layout) was run in
scratch twice with the other nets kept regular, wires and all, instead of
held as special shapes; only the listed nets had guides.

- Pins kept connected (12 threads): the first pass stopped on pins of
  untouched flip-flops without an access point (``DRT-1231``,
  ``u_status_out.g_group[7].g_entry[0].fields[53]/SE`` and others), as the
  incremental route of ``eco1_01`` had.
- Pins of the other nets disconnected, as for special shapes (3 threads, 4
  passes at most): the first pass counted 370,546 violations at 50 % and
  588,154 at 60 %, against wires that now end on pins of no net; stopped
  there (process group ended by its id).

Neither was kept.

Hold at FF after the swaps (trial)
----------------------------------

On the trial layout above (scratch), release 1.0's scripts gave:

.. code-block:: text

   flow: before swaps, setup WNS -34.8 ps, TNS -8686.5 ps, 0 slew violations at SS
   flow: after setup round 1, 209 swaps, setup WNS 18.0 ps, TNS 0.0 ps, 0 slew violations at SS
   eco_check FF alone, final: setup 187.2 ps, hold -0.3 ps (TNS -0.3 ps)
   eco_check SS alone, final: setup 18.0 ps, hold 12.5 ps

The hold miss is ``eco1_02``'s: ``u_desc_parser.window_low[128]`` through
``hold23070`` (``BUFx2_ASAP7_75t_R``, the slowest flavour already) to
``window_high[79]/SI``. The new step ``eco/eco1_hold.tcl`` swaps one cell of
a missing hold path's data path, nearest the endpoint, to the next slower
flavour of the same footprint; it runs after the FF check, and the FF check
runs again after it:

.. code-block:: text

   flow: before hold swaps, hold WNS -0.3 ps, TNS -0.3 ps at FF
   flow: hold round 1, 1 endpoints missing, 1 swaps, hold WNS 1.5 ps, TNS 0.0 ps at FF
   u_desc_parser.window_low[128]$_DFFE_PP_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
   eco_check FF alone, final: setup 187.2 ps, hold 1.5 ps
   eco_check SS alone, final: setup 18.0 ps, hold 12.5 ps

The swap keeps the cell's pins and wires; setup at SS stayed at +18.0 ps.
These are trial figures on a layout that is not clean; they were not made
by sign-off.

What is left
------------

- A clean route: 6 route violations and 162 checker markers after round 4. The rounds' check against the held nets'
  special shapes misses rules that the checker applies between regular
  wires, and holding the other nets as regular nets stops the router on pin
  access; each repair round halves the markers and adds nets, in about 40
  minutes on 12 threads, most of them in passes that hold between 6 and 30
  violations. Next: repair rounds capped at a few passes (their first eight
  take the violations from over 3,000 to under 60), so that many more rounds
  fit a session, with the nets rerouted counted against the goal (at most
  3,194; 2,628 after round 4) each round.
- Everything after the route (the ECO's timing, the hold step on the clean
  layout, final views, GDS, hand-off views, own checks, the sign-off run of
  both levels and release 1.1) waits for it.
