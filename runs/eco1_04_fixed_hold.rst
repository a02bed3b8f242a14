ECO 1, fourth record: held nets as FIXED wires, and the route ends clean
========================================================================

This record follows ``runs/eco1_03_route_checker.rst``. It covers why the
rounds' markers did not converge, two scratch trials that hold the untouched
nets as regular nets with FIXED wiring, and the route of the ECO from its
start with that hold, by ``make``. The runs used release 1.0's build folder
(route 9) and the patch stage's database of ``eco1_02`` (unchanged).

Why the special-net hold did not converge
-----------------------------------------

After round 4 the router's checker found 162 markers on the spliced layout,
159 of them between a net that round 4 rerouted and a net that it held. The
rounds were not halving the markers, as ``eco1_03`` read them: each repair
round left about one marker for every two nets that it rerouted (round 4: 349
nets, 159 new markers), so round 5 (305 nets) would have left about as many
again. The held nets were special shapes, and the router's checks of its new
wires against them let through corner-spacing and end-of-line spacing that
the checker finds between two regular nets.

The detailed router's source (OpenROAD's ``drt``, read for this) marks a
regular net as fixed when its wiring is FIXED: such a net is never routed or
ripped up, and once any net is fixed, the passes that would rip up every net
in a window take up only the nets without wires. A FIXED net's wires stay a
regular net's wires; whether the router's checks against them are the same as
between two routed nets was not read in the source but judged by the
checker's markers after the trial below.

Trials (scratch, round 5's list)
--------------------------------

Both trials read the layout spliced after round 4 (``eco1_03``), with every
regular net's wiring set to FIXED in the DEF, and routed round 5's list of
305 nets (the nets that the checker's 162 markers name), every other net
held by its wires, in a scratch copy of ``eco/eco1_route.tcl``:

- Held nets' cell pins connected, 12 threads: the router stopped in its first
  pass (40 % done, 1,656 violations) on pins of held nets without access
  (``DRT-1231``, the scan enable pins of ``u_status_out`` flops), as the
  regular-net trial of ``eco1_03`` with ROUTED wiring had. A stand-alone
  ``pin_access`` on the same layout found an access point on every standard
  cell pin (the pins without one were all macro pins).
- Held nets' cell pins disconnected (the router then computes no access to
  them; the layout written before they are disconnected keeps every
  connection), 8 threads: passes from 5,309 violations to 445, 63, 8, and 0,
  the round done in 1,730 s. Spliced into the layout with ROUTED wiring back,
  the router's checker (``eco/eco1_check_route.tcl``) found 175 markers with
  the grid of 17 tracks and 54 with 21, none at the same place in both (0
  markers), and ``eco/conflict_nets.py`` found 0 nets of release 1.0 on a new
  cell.

The rounds now hold every untouched net so (``eco/hold_def.py`` sets the
wiring status; ``eco/eco1_route.tcl`` disconnects the held nets' pins), and
start from the patched database written as DEF (``eco/eco1_def.tcl``), so
that every round reads its layout from DEF; the first round routes the
touched nets and the nets that lie on new cells (35 found on the patched
layout). Since the first round no longer stops early and releases
neighbours, ``ECO_FIRST_ROUND_PASSES`` is gone.

The route from its start
------------------------

``make build/eco1/flow/7_routed.odb ROUTE_THREADS=12`` with the rounds so
held. A first attempt ran the first round to the end: its passes went from
10,309 violations to 2,315, 1,785, 1,032, 813, 750, 700, 647, 620, 608 and
574, about 30 a pass where the new cells crowd, and it was stopped by its
process group's id in its twelfth pass. The first round now stops after 8
passes and releases the held nets in and beside its violations, as the
special-shape rounds did, and the run from the start gave:

.. code-block:: text

   conflict_nets: 504 changed cells (2781 shapes), 103819 nets with release 1.0's wires checked, 35 lie on a changed cell within 0.036 um
   flow: route round 1 of 1632 nets, at most 8 passes, from build/eco1/flow/eco1_round_in.def
   flow: held 103784 nets by their FIXED wires, cell pins disconnected
   flow: 620 routing violations left on the touched nets
   flow: stage eco1_route done in 1634 s
   release_nets: 620 violations, 183 held nets named by them (5 clock nets among them stay held), 483 more within 0.2 um, 0 listed besides; 666 released in all (0 before)
   flow: route round 2 of 2298 nets, at most 64 passes, from build/eco1/flow/eco1_round_in.def
   flow: stage eco1_route done in 1649 s
   route_rounds: round 2 left 0 violations, 0 nets on new cells and 2 checker markers
   flow: route round 3 of 4 nets, at most 64 passes, from build/eco1/flow/eco1_round_in.def
   flow: stage eco1_route done in 884 s
   route_rounds: round 3 left 0 violations, 0 nets on new cells and 0 checker markers
   route_rounds: clean after 3 rounds, 2300 nets routed in all
   refill_cells 1275
   empty_nets_removed 295

Round 2's passes: 12,914, 1,874, 1,241, 150, 42, 13, 13, then 2 for twelve
passes, 155 in the pass that rips up more widely, and 0. Its two checker
markers (corner spacing on M2, the checker's two grids agreeing; 133 and 51
markers with one grid alone) were each between a net that round 2 rerouted
and a held net; round 3 rerouted those four nets (passes 42, 5, 7, 7, 0).
The checker took 191 s and 165 s on 12 threads. The nets routed in all,
2,300 (1,597 touched by the patch, 35 on new cells, 666 released, 2 more in
round 3), are within the goal of 3,194 by the route's own
count; sign-off's ``frozen`` counts ``nets_rerouted`` itself.
