ECO 1, second record: a proved patch and the route in rounds
=============================================================

This record follows ``runs/eco1_01_control_register.rst``. It covers the
gate-level patch made again with every choice proved, the patch stage with
the new cells spread, the checks of the logic on the patched database, the
trials that found why the route of the touched nets did not end, and the
route, sign-off and hand-off of the ECO level that followed. The runs used
release 1.0's build folder (route 9) and the commits from ``8e30e7d`` to the
commit that adds this record.

Gate-level patch, proved
------------------------

The first patch chose cut points and override conditions whose values agreed
on random patterns; six next states then differed from the patched RTL
(``eco1_01``). ``eco/control_patch.py`` now proves each choice with
yosys-abc's SAT solver and copies the cones again without the false ones
(plan, First functional ECO). On release 1.0's ``final.v`` and the synthesis
of the patched RTL, with 2^16 patterns a word (the default):

.. code-block:: text

   control_patch: 15 registers added, 88 registers with a new next state, seen in 27993 of 65536 patterns (263 s)
   control_patch: copied 470 cells into the cones (405 s)
   control_patch: proof 1: 3227 cut points (33 false), 103 next states (1 differ), 470 cells (407 s)
   control_patch: copied 471 cells into the cones (440 s)
   control_patch: proof 2: 0 cut points (0 false), 103 next states (0 differ), 471 cells (441 s)
   control_patch: proof 2: 17158 other next states and outputs, 0 differ (471 s)
   control_patch: every patched next state proved equal to the new synthesis (103 registers, 3194 cut points, 0 overrides taken back)
   control_patch: 295 old cells left without a load
   control_patch: 16 registers renamed to the new synthesis' names

The 33 false cut points include the one that took ``u_translator.retry``'s
enable from a net that agrees with the segment take on every pattern
(``_073646_``), and nets of the register block's read path that differ only
when high bits of the occupancy counts are set, the causes of the six misses
of the first patch. Run with 2^14 patterns a word, the patterns saw only 45
of the 88 changed registers; the proof of the other next states found the 43
others, and the script patched them too (103 registers, 517 cells). With
2^18 (the first patch's setting) the script takes 26 minutes; 2^16 gave one
cell more than 2^18's first patch and takes 8.

The same script renames the 16 TOKEN_TIMEOUT flip-flops, whose mapped names
changed with the enable's polarity (``$_SDFFE_PN0N_`` to ``$_SDFFE_PN0P_``);
the frozen table lists their old names with the reason.

Patch stage with the new cells spread
-------------------------------------

``eco/eco1_stage.tcl`` on release 1.0's ``final.odb`` with the new patch:

.. code-block:: text

   flow: patch added 486 cells (with 0 tie cells) and removed 295
   flow: repair added 18 cells
   worst slack max 20.40
   worst slack min 6.48
   flow: placed 504 new cells, displacing 599 fill and decap cells
   flow: 1597 nets touched
   flow: renamed 16 registers to the new synthesis' names

Logic of the patched database
-----------------------------

``signoff run`` of a scratch copy of ``signoff/xcopy_engine_eco1.toml`` whose
``files.odb`` names the patched, unrouted database (``7_0_patched.odb``, the
stage run before the spread; the spread moves no logic), ``--only
equiv,rtl,structure,crossings,frozen -j 3``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 82 s
   PASS  crossings    6 of 6 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  frozen       6 of 6 items passed, 382 s
           note: placement: frozen.except allows 311 changes
   PASS  rtl          6 of 6 items passed, 394 s

``equiv``: 631 of 631 outputs, 16,630 of 16,630 next states, clocks and
resets, 1,525 of 1,525 macro inputs proved equal to the synthesis of the
patched RTL. ``rtl``: 16,661 of 16,661 next states proved equal to the
patched RTL. ``frozen``: cells_added 520, cells_removed 311, cells_resized 3,
cells_moved 0.

The own check ``patch`` (a comparison of the two netlists on random
patterns) passed the first patch, which ``rtl`` failed; it was a weaker copy
of sign-off's ``equiv`` and is removed.

Why the route did not end
-------------------------

The third attempt of ``eco1_01`` was run again to pass 10 (12 threads): 6,954
violations after pass 0, 195 after pass 9. All 195 involved a touched net;
176 lay in the area of 120 new cells between x = 30 and 60 um and y = 30 and
60 um, and 142 were on M2 between a touched net and a held one (88 held nets
named). The session then crashed as the router wrote its access points back
(``odb::dbITerm::setAccessPoint`` in ``io::Writer::updateDbAccessPoints``),
so that attempt could never have saved its route. Trials to find the cause,
each from the patched database:

- ``pin_access`` alone, every net regular: completes (13 min).
- ``pin_access`` after the nets are held as special nets: the same crash.
- ``pin_access`` before holding, then ``detailed_route -no_pin_access``:
  stops on pins of untouched flip-flops without an access point (DRT-1231).
- The held nets' cell pins disconnected (ports kept): two passes, 7,997 and
  2,201 violations, and the route written back without a crash.
- The held nets' ports disconnected too: the router's reader crashed
  (``TopLayerBTermHandler::processBTermsAboveTopLayer``).

The route stage now disconnects the held nets' cell pins in its session, and
routes in rounds, releasing the held nets beside the violations left after
the first 8 passes.

The guides were the next cause. The merge of that trial's route failed on
504 nets without wires: the patch's new nets had no global routing guide,
since the incremental global route (``-start_incremental``,
``-end_incremental``) changed no guide at all (counted before and after it:
798 of the old touched nets with release 1.0's guides, 0 of the 471 new
nets with two pins or more), and the detailed router left every net without
a guide unrouted and reported no violation for it. So every earlier route
attempt, the third of ``eco1_01`` included, had routed the old touched nets
only. A plain ``global_route`` on the same database routes the nets without
guides and keeps the others' (GRT: 504 nets routed, 15 s); the route stage
now uses it and fails on a routed net left without wires.

Route in rounds
---------------

``make build/eco1/flow/7_routed.odb ROUTE_THREADS=12`` (the stage, then round
1); round 2 was started by hand with the same command after
``eco/release_nets.py`` had failed the first time (it unescaped the
database's names and released the supply net VDD; both are mended).

.. code-block:: text

   flow: route round 1 of 1597 nets, at most 8 passes
   flow: 1597 nets touched: 1093 lost their wires, 504 had no guide and were routed globally
   flow: held 103819 nets as 1969997 special shapes
   flow: 747 routing violations left on the touched nets
   flow: 0 routed nets left without wires
   release_nets: 747 violations, 193 held nets named by them (3 clock nets among them stay held), 550 more within 0.2 um; 743 released in all (0 before)
   flow: route round 2 of 2340 nets, at most 64 passes
   flow: 2340 nets touched: 1836 lost their wires, 504 had no guide and were routed globally
   flow: held 103076 nets as 1915191 special shapes

Round 1's violations by pass: 7,997 (pass 0), 2,730, 2,126, 1,187, 947, 871,
818, 789, 747. Of the 747, 403 lay in one 10 um square (x and y from 40 to
50 um), where 69 new cells sit; 468 were between a touched and a held net,
216 between two touched nets, mostly shorts and end-of-line keep-outs on
M2. With the named and neighbouring held nets released, round 2 went 2,113,
274, 75, 47, 30, 14 in its first passes and then held between 5 and 38.

Round 2 ended after its 64 passes with 9 violations at two spots, each a
4 nm gap on M2 between a touched net and a held one (x = 30.41, y = 46.01 um
and x = 48.59, y = 54.14 um). Round 3 released 14 more held nets (757 in
all, 2,354 nets routed) and went 2,579, 2,416, 247, 46, 23, 18 in its first
passes, then held between 7 and 23 and ended after its 64 passes with 10
violations (57 minutes on 12 threads): 4 corner spacings and 6 end-of-line
keep-outs on M2 at five other spots (x from 44.6 to 56.6 um, y from 39.9 to
70.1 um), round 2's two spots mended. The make recipe stops there
(``flow: violations left after 3 route rounds``); no routed database was
saved.

Round 2's layout, merged and timed (trial)
------------------------------------------

In a scratch folder, round 2's routed nets were spliced into its held layout
(``splice_def: 2340 touched nets taken from the routed layout``) and merged
(``eco/eco1_merge.tcl``: 1,275 refill cells, 295 empty nets removed), and
release 1.0's ``flow/eco.tcl``, ``flow/eco_swap.tcl`` and ``flow/eco_check.tcl``
ran on it (3 threads). With the 9 violations left this is not a sign-off
layout; it shows what the ECO's timing will be close to.

.. code-block:: text

   flow: slack before
   setup_SS_wns_ps -33.1
   hold_SS_wns_ps 12.5
   setup_FF_wns_ps 182.0
   hold_FF_wns_ps -0.3
   flow: after setup round 1, 203 swaps, setup WNS 18.2 ps, TNS 0.0 ps, 0 slew violations at SS
   eco_check FF alone, final: setup 187.2 ps, hold -0.3 ps (TNS -0.3 ps)
   eco_check SS alone, final: setup 18.2 ps, hold 12.5 ps

The worst setup paths before the swaps run from the register block's target
entries into the parser's target registers (-33.1 ps), as in release 1.0
before its swaps. The one hold miss at FF is a scan path,
``u_desc_parser.window_low[128]`` through its hold buffer ``hold23070`` to
``window_high[79]/SI`` (-0.3 ps); release 1.0 had +2.4 ps at FF. It needs a
hold repair on the routed database, which release 1.0's ECO scripts do not
make (their buffer repair is off).

What is left
------------

- A route that ends clean: the rounds bring the violations from 747 to 9
  and 10, but each round leaves a few spots on M2 between touched and held
  nets, and a new round moves them rather than ending them. Next: cap each
  round's passes (8, 24, 64) with a DRC report every few passes, so that a
  stalled round hands its spots on; release with a wider margin at the last
  spots; and spread the new cells by count per bin (a trial took the worst
  10 um square from 69 to 47 new cells), which the route has not been run on.
- A hold repair of the ECO's own on the routed database (one scan path at FF).
- Then the merge, release 1.0's ECO scripts, final views, hand-off views, own
  checks and the whole sign-off run of the ECO level; release 1.1.
- The ECO's stages after the patch stage were run by hand in this session
  with the make recipe's commands (the rounds after the release script was
  mended), so one ``make`` of the ECO from its start has not been shown.
  ``make eco1-patch`` did write the patch, chain order and frozen table again
  equal to the committed ones.
