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

Why the detailed route lost 8 ps
--------------------------------

Both before and after the detailed route the worst setup paths at SS run
from the parser's body register ``held_body`` into the target table
(``u_desc_parser.g_target[N].target_q``), whose registers sit behind the
table's clock gates. Timed at SS on the global routes of ``6_2_hold.odb``
and on the extraction of ``7_routed.odb``:

.. code-block:: text

                          launch clock   data path   capture clock   slack
   global routes          347.3 ps       1015.3 ps   289.2 ps        -6.0 ps   (held_body[52] -> g_target[7].target_q[1])
   extracted, routed      291.8 ps       1033.6 ps   248.2 ps        -14.0 ps  (held_body[48] -> g_target[4].target_q[12])

The gated capture clock arrives 44 to 58 ps before the launching register's,
so these paths lose that much to skew, and the routed wires added 18 ps to
a data path of about 1.03 ns. Moving the target table's gated branches later
in the tree (useful skew) or shortening that data path is the next step;
neither was tried in this run.

Sign-off
--------

The one invocation ran the hand-off views of that commit (func mode only),
the own checks, which all passed, and the whole sign-off run at 12 jobs
(54 min), with the locked limits beside the checkout and an empty pending
list:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 1063 s
   PASS  electrical   13 of 13 items passed, 1057 s
   PASS  rtl          6 of 6 items passed, 1369 s
   PASS  ir           2 of 2 items passed, 2397 s
   PASS  clocks       16 of 16 items passed, 3028 s
   PASS  drc          3 of 3 items passed, 3177 s
   PASS  mutants      2 of 2 items passed, 3252 s
   SIGNOFF PASS xcopy_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 8
     - Route 9
   * - Setup at SS / hold at FF (sign-off)
     - +4.3 / +0.2 ps
     - +14.0 / +2.4 ps
   * - Setup at SS before the ECO stage (flow)
     - -47.4 ps
     - -14.0 ps
   * - Threshold swaps in the ECO stage
     - 270
     - 26
   * - Hold at FF, flow's timing at FF alone
     - -3.8 ps
     - +2.4 ps
   * - Worst slew, SS / FF
     - 0.2867 / 0.2574 ns
     - 0.3018 / 0.2584 ns
   * - IR drop VDD / VSS
     - 2.54 / 2.63 %
     - 2.54 / 2.60 %
   * - Clock slew at TT, port skew at SS
     - 39.7 ps, 22.9 ps
     - 40.0 ps, 22.1 ps
   * - core_clk insertion / skew (own check)
     - 317.0 / 59.5 ps
     - 316.9 / 56.6 ps
   * - Cells, cell area
     - 103,085, 14,275.3 um2
     - 102,861, 14,204.3 um2
   * - Wire length (sign-off)
     - 849,700 um
     - 835,375 um
   * - Power on the workload at SS
     - 72.85 mW
     - 72.43 mW

The worst setup path at SS now runs from ``u_desc_parser.held_body[65]`` to
the target table register ``u_desc_parser.g_target[1].target_q[19]``
(+14.0 ps); the tracker's retirement path of route 8 is no longer among the
worst, so the retirement logic was not restructured. The worst hold path at
FF is a register path of the status block (+2.4 ps), and the input paths of
``host_cmd`` that limited route 8 are no longer the worst. The rtl check
proved 16,646 of 16,646 next states (1,369 s), coverage was 100 % of lines
and 99.83 % of branches, and 29 of 30 and 18 of 20 mutants were caught.

The flow's budgets still take their reference register with the SDC read
before any parasitics (``runs/hold_01_extraction.rst``), which reads input
paths about 4 ps worse at FF than sign-off does. That is on the safe side
for hold, and no sign-off figure rests on it.

A second build of the same commit gave the same layout
(``runs/repeat_02_route_09.rst``).
