Global route trials: the detours round the staging columns
==========================================================

On route 8 the global router needed all 50 of its extra iterations, and the
repair on global routes ended at -83.9 ps of setup at SS (route 7: -9.3 ps).
The record of route 8 put this down to the fanout bound of 40, which had
added 1,450 placement buffers. The router's own log points elsewhere. The
overflow that it fought for 49 iterations went only when it dropped the
clock rule on one net:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_l2_7
   [INFO GRT-0102] Start extra iteration 1/50
   [INFO GRT-0018] Total wirelength: 1034503 um
   [INFO GRT-0303] Global routing runtime = 00:21:28

``clknet_l2_7`` is a second-level net of nine pins over 40 x 13 um in the
west logic (x = 62 to 103 um, y = 99 to 112 um). The rule doubles the
spacing on M6 and M7. While the router kept it, each iteration ripped up
signal nets round it, and these ended on long detours: the worst path after
repair went from the channel between the first column pair north to
y = 200 um, west, south to y = 16 um and east to x = 265 um. The congestion
over and beside the staging columns was the same in both routes (M2 to M4
over the macros at 98 to 100 %, the east region at 84 % on M2 and 81 % on
M3), so the columns only gave the detours their length.

Trials
------

Both trials start from route 8's databases, which the fixed outline leaves
exactly as they were (synthesis to global placement of ``2df6533`` in a new
checkout gave the same files, byte for byte). Each trial ran to the repair
on global routes.

- G1: the doubled spacing only on the long clock nets (the trunk, root,
  branches and third level), the second level at the default spacing.
  Global route from route 8's post-tree database.
- T1: as G1, with the fanout bound raised from 40 to 64, from route 8's
  globally placed database. The bound then splits 79 nets with 1,126
  buffers, against 364 nets and 2,000 buffers at 40.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 8
     - G1 (bound 40)
     - T1 (bound 64)
   * - Extra iterations, global route time
     - 50, 1,367 s
     - 7, 170 s
     - 10, 204 s
   * - Wire length on global routes
     - 1,034,503 um
     - 1,015,192 um
     - 1,009,377 um
   * - Setup at SS on global routes, before repair
     - -1,175.3 ps
     - -74.3 ps
     - -55.6 ps
   * - Setup at SS after repair (WNS / TNS)
     - -83.9 / -21,049.7 ps
     - -6.0 / -81.7 ps
     - -7.1 / -43.6 ps
   * - Hold at FF after repair (SS and FF loaded)
     - +4.9 ps
     - +6.6 ps
     - +0.3 ps
   * - Repair on global routes
     - 25 min
     - 454 s
     - 8 min

The rule on the second level was the cause. With the fanout bound at 64
the worst slack is the same within 1.1 ps, so the bound stays at 40, which
keeps every placement buffer's load within the slew limit at FF (the reason
for it in route 8). The worst endpoints of G1 after repair are the target
table registers of the parser (``u_desc_parser.g_target[7].target_q[1]``,
-6.0 ps, and ten more within 5 ps) and ``u_completion_tracker.ring_used_q[6]``
(-4.9 ps). The tracker's retirement path of route 8 is no longer among the
worst.

The new stage ``repair_hold`` was tried on G1's repaired database with FF
loaded alone: hold at FF was +4.9 ps there against +6.6 ps with SS and FF
loaded together, 266 endpoints lay under the 10 ps margin, and the stage
inserted 266 hold buffers and left +9.9 ps. Setup at SS on the result was
unchanged (-6.0 ps, TNS -81.7 ps).

Not run in these trials: detailed route. The first build with G1's rule
(``route_09``) carries it to GDS.
