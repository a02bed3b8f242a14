ECO 1, fifth record: both levels from a clean checkout in one make signoff
=========================================================================

This record follows ``runs/eco1_04_fixed_hold.rst``. It covers one ``make
signoff`` of both levels in a clean clone of ``236e5d7`` with an empty build
folder: release 1.0 from synthesis to GDS, its hand-off views, own checks
and sign-off run, then the ECO from release 1.0's new database to GDS, its
hand-off views, own checks and sign-off run.

The run
-------

In a clean clone of ``236e5d7``, with the specification's locked limits
beside it and an empty HOME, ``make signoff THREADS=8 ROUTE_THREADS=12``
ran from 01:21 to 07:06 and exited 0 (20,708 s, 5 h 45 min). For most of that time the release runs
of ``runs/release_1_1.rst`` and their stopped attempts shared the machine,
at lower priority.

- Release 1.0: synthesis to GDS took 2 h 3 min (the detailed route 3,638 s,
  against route 9's 2,398 s alone on the machine), the hand-off views 16
  minutes, the own checks 20 minutes, and its sign-off run 4,593 s at 6
  jobs, beside the ECO's build.
- The ECO: the patch stage 214 s, the route rounds 2,177 s, 2,021 s and
  939 s, then release 1.0's extraction, swap and final view scripts, the
  GDS, the hand-off views and the own checks; then its sign-off run at 8
  jobs (3091 s).

Release 1.0 repeats route 9
---------------------------

Every database of release 1.0 that was compared equals route 9's, byte for
byte (sha256): ``6_2_hold.odb``, ``7_routed.odb``, ``final.odb``,
``final.v``, ``final.def`` and ``scan_chains.txt``. ``final.spef`` equals
route 9's but for its ``*DATE`` line, and ``final.gds`` has the same size,
with 1,672 bytes that differ (its time stamps, as in
``runs/repeat_02_route_09.rst``). The own checks gave route 9's figures
(insertion 316.9 ps, skew 56.6 ps, SLVT 1.91 %, utilization 50.0 %, 8 chains
shift), and the sign-off run ended:

.. code-block:: text

   SIGNOFF PASS xcopy_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``runs/signoff.csv`` unchanged by ``--record`` (the clone's tree stayed
clean).

The ECO repeats its route
-------------------------

The synthesis of the patched RTL, the gate-level patch
(``control_patch.tcl``), the frozen table and the patched database
(``7_0_patched.odb``) equal those of ``eco1_04``. The route rounds gave the
same figures as there: round 1 of 1,632 nets left 620 violations after 8
passes, 666 nets were released, round 2 of 2,298 nets left 0 violations and
2 checker markers, and round 3 routed the 4 nets that they name, clean. The
routed database ``7_routed.odb`` equals the one of ``eco1_04`` byte for byte,
at the same thread count (12). The ECO stage ran on 8 threads here (12 in
``eco1_04``) and gave the same swaps: setup at SS -9.7 ps before and
+16.5 ps after 82 SLVT swaps.

The ECO's ``7_1_eco.odb``, ``final.odb``, ``final.v`` and ``final.def`` equal those of
``eco1_04`` byte for byte too.

The ECO's own checks:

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
   signoff 1.6d: xcopy_engine_eco1 (block, asap7); logs in build/signoff/xcopy_engine_eco1

Its sign-off run (``--record``; ``runs/signoff.csv`` unchanged, the clone's tree
clean), frozen included (cells_added 520, cells_moved 0, as in ``eco1_04``):

.. code-block:: text

   SIGNOFF PASS xcopy_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

What this does not show
-----------------------

Both levels repeated at the thread counts they were built with (12 for the
detailed route and the ECO's rounds). Whether the ECO's rounds repeat at
another thread count was not tried.
