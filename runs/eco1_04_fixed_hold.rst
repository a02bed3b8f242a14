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

After the route
---------------

``make signoff-xcopy_engine_eco1 THREADS=12 ROUTE_THREADS=12`` then ran
release 1.0's extraction, swap and check scripts in the ECO's folder, the
ECO's hold step, the final views, the GDS, the hand-off views and the own
checks on the ECO's database. The patch stage's figures are ``eco1_02``'s
(unchanged): 486 patch cells and 18 repair cells added, 295 logic cells
removed, 599 fill and decap cells displaced, 3 threshold swaps of release
1.0 cells kept, 0 cells moved, 1,597 nets touched, 16 registers renamed.

.. code-block:: text

   flow: slack before
   setup_SS_wns_ps -9.7
   setup_SS_tns_ps -277.4
   hold_SS_wns_ps 12.5
   setup_FF_wns_ps 182.8
   hold_FF_wns_ps 3.2
   flow: after setup round 1, 82 swaps, setup WNS 16.5 ps, TNS 0.0 ps, 0 slew violations at SS
   flow: FF alone, final
   setup_FF_wns_ps 191.5
   hold_FF_wns_ps 3.2
   flow: 0 swaps taken back at FF
   flow: before hold swaps, hold WNS 3.2 ps, TNS 0.0 ps at FF
   hold_FF_wns_ps_after 3.2
   flow: SS alone, after_swaps
   setup_SS_wns_ps 16.5
   hold_SS_wns_ps 12.5
   flow: setup WNS 16.5 ps, hold WNS 12.5 ps at SS on the extracted layout

The ECO's hold step had nothing to swap (hold at FF +3.2 ps after release
1.0's swaps). The own checks, all on the ECO's database:

.. code-block:: text

   scan_shift     PASS   every chain shifts with its listed length and inversion (8 chains, 16620 flops, longest 2371)
   reset_x        PASS   all 11 control outputs are 0 or 1 in every cycle after the reset pins rise (400 core_clk and 44 apb_clk cycles)
   slvt_share     PASS   SLVT 1.99 % of 103070 cells (limit 32 % of the count), 3.32 % of the cell area
   clock_tree     PASS   core_clk insertion 318.6 ps (limit 350), skew 57.3 ps (limit 80) at SS
   upper_layers   PASS   0 shapes above M7 under xcopy_engine, 0 cells of the file hold any
   utilization    PASS   utilization 50.0 % (target at the floorplan 46 %, placed 48.0 %), 35.1 % of the area outside the macros and halos
   clock_slew     PASS   no clock-path slew limit is set in the SDC, so there is nothing to measure
   abstract       PASS   all 13 occupied layers blocked over the 282.096 x 201.96 um die, SIZE equal to the die
   own-checks: all checks passed

Sign-off of the ECO level
-------------------------

The make target's sign-off run (``-j 12 --record``) failed on nothing but
the 26 rows of ``signoff/pending`` that stood for the unrouted ECO: each of
those checks reported "nothing fails under the pending row ...: remove the
row", and no other item failed. With the rows removed, ``signoff run
signoff/xcopy_engine_eco1.toml -j 6 --record --out build/signoff/eco1_run2``
on the same build gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  design       14 of 14 items passed, 339 s
   PASS  frozen       6 of 6 items passed, 528 s
   PASS  parasitics   3 of 3 items passed, 796 s
   PASS  electrical   13 of 13 items passed, 797 s
   PASS  slack        48 of 48 items passed, 803 s
   PASS  corners      11 of 11 items passed, 803 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  bench        15 of 15 items passed, 981 s
   PASS  crossings    6 of 6 items passed, 1010 s
   PASS  power        4 of 4 items passed, 1411 s
   PASS  macros       15 of 15 items passed, 1412 s
   PASS  rtl          6 of 6 items passed, 1418 s
   PASS  coverage     3 of 3 items passed, 1476 s
   PASS  ir           2 of 2 items passed, 2362 s
   PASS  routing      6 of 6 items passed, 2586 s
   PASS  gatesim      22 of 22 items passed, 2837 s
   PASS  exceptions   3 of 3 items passed, 3068 s
   PASS  constrained  19 of 19 items passed, 3070 s
   PASS  clocks       16 of 16 items passed, 3070 s
   PASS  sdc          21 of 21 items passed, 3072 s
   PASS  drc          3 of 3 items passed, 3868 s
   PASS  mutants      2 of 2 items passed, 3938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_staged_bytes_per_cycle=32 bench_cycles=35334 synth_cells=90774 die_area_um2=56972 core_area_um2=55931 cell_area_um2=14231 wire_length_um=8.5233e+05 power_mw=72.455 period_ns=1.111 setup_slack_ns=0.016545 hold_slack_ns=0.003168 timed_endpoints=72320 exceptions=8 excepted_endpoints=7972 max_delays_ns=11.111
   SIGNOFF PASS xcopy_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

From its report: ``frozen`` cells_added 520, cells_removed 311,
cells_resized 85, cells_moved 0, nets_rerouted 2,278 (goals: at most 1,040,
0 and 3,194); setup slack at SS +16.5 ps, hold at FF +3.2 ps (func); IR drop
2.60 % (16.4 mV); DRC 0 violations; mutants 29 of 30, 18 of 20 in
``control``; coverage 100 % of lines, 99.83 % of branches. The run wrote
the ECO level's 15 main figures into ``runs/signoff.csv`` (the failed run
before it had written the same values). ``make release`` of both levels and
one ``make signoff`` from a clean checkout were not run.
