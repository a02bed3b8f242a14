Route 9: clock spacing on the long nets, hold at FF alone, fixed outline
=======================================================================

``make signoff`` ran in a clean checkout of ``2df6533``. Against route 8 it
changes three things:

- The doubled clock spacing is kept only on the long clock nets. On route 8
  the global router spent all 50 extra iterations on the rule of
  ``clknet_l2_7`` and detoured signal nets round the staging columns
  meanwhile (``runs/groute_01_detours.rst``).
- A new stage repairs hold on global routes with FF loaded alone, as sign-off
  times it, and the ECO stage times FF and SS each alone after its swaps and
  takes back any swap on a hold path that misses at FF.
- The outline is fixed at route 8's core (279.936 x 199.80 um). Synthesis,
  floorplan, grid, placement, tree and post-tree repair gave the same files
  as route 8, byte for byte.

Flow
----

.. code-block:: text

   global_route:  8 extra iterations, 192 s (route 8: 50, 1367 s); setup SS -74.3 ps before repair
   repair_route:  setup SS -6.0 ps, TNS -81.7 ps; hold FF +6.6 ps (SS and FF loaded)
   repair_hold:   266 endpoints under the 10 ps margin at FF alone, 266 hold buffers, hold FF +9.9 ps
   detail_route:  39231 7758 6478 381 35 5 1 1 0 violations, 2918 s on 12 threads; antennas clean
   eco:           setup SS -14.0 ps, TNS -251.0 ps; hold FF +2.4 ps (extracted)
   eco_swap:      after setup round 1, 26 swaps, setup WNS 14.0 ps, TNS 0.0 ps, 0 slew violations at SS
   eco_check_FF:  FF alone, setup +195.4 ps, hold +2.4 ps; 0 swaps taken back
   eco_check_SS:  SS alone, setup +14.0 ps, hold +12.5 ps

Synthesis to GDS took 1 h 46 min (route 8: about 2 h 35 min). The detailed
route lost 8 ps of setup against the global-route estimate, where route 8's
had gained 36.5 ps, and left -14.0 ps at SS before the ECO stage, against
the aim of about 11 ps (1 % of the period). The ECO stage then needed 26
threshold swaps (route 8: 270).
