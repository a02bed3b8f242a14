Route 6: grid, slew and hold fixes, one make signoff from a clean checkout
=========================================================================

The whole sign-off run on route_05 left three misses: the VDD drop (3.97 %),
slew behind two placement buffers of 104 and 71 loads (up to 0.344 ns at FF),
and hold at FF on the scan_in[3] path (-2.9 ps). Three changes went in
(commits 5fd711a to 1b4cbf5), and ``make signoff`` ran once in a clean
checkout of 1b4cbf5, from synthesis through GDS, the project's own checks and
the whole sign-off run, in 198 min (flow on 8 threads, detailed route on 12,
sign-off on 8).

Changes
-------

Power grid. M7 straps in groups of seven, 0.408 um M5 straps over the token
table and segment queue macros, and the bump lattice moved 12 um north, so
that the VDD rows lie at 24.5 to 174.5 um (run ``ir_02_bump_origin``, where
this grid was judged at 2.59 % on VDD and 2.54 % on VSS before the flow ran).

Slew. The repair on global routes ran its slew repair once, before setup and
hold repair, and those repairs left the two nets at 278 and 262 ps on global
routes, over the 256 ps that the 20 % margin allows. A second slew repair
now follows the hold repair. In this run the first pass buffered 12 nets and
the second found none over the margin.

Hold. The first flop of each scan chain gets 25 ps of hold uncertainty at its
clock pin for the repairs, as the macros' clock pins do, since its path from
the scan_in port crosses the core and came out slower once routed than on
global routes.

Flow
----

.. code-block:: text

   flow: stage repair_post_cts done in 741 s    (7,712 hold buffers)
   flow: stage global_route done in 174 s       (total_overflow 0)
   flow: stage repair_route done in 1168 s
   flow: stage detail_route done in 3483 s      (38646 7430 6250 327 14 4 4 0 violations)
   flow: before swaps, setup WNS 0.7 ps, TNS 0.0 ps, 0 slew violations at SS
   flow: setup WNS 0.7 ps, hold WNS 12.3 ps at SS on the extracted layout

The ECO stage found nothing to swap. The hand-off views (block LEF and a
Liberty model for each corner, ``make handoff``) were written from the same
final database in a session after the run, from commit 91cc224, whose
Makefile first has the target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - route_05 (whole run)
     - route_06 (whole run of make signoff)
   * - setup at SS, func
     - +6.2 ps (after 66 swaps)
     - +0.7 ps
   * - hold at FF
     - -2.9 ps
     - +1.0 ps
   * - pins over the 0.32 ns slew limit, SS / TT / FF
     - 5 / 11 / 42
     - 0 / 0 / 0 (worst 0.291 ns)
   * - IR drop VDD / VSS at SS
     - 3.97 % / 2.84 %
     - 2.54 % / 2.55 %
   * - core_clk insertion / skew at SS (own check)
     - 314.6 / 61.4 ps
     - 320.1 / 61.5 ps
   * - clock slew at TT
     - 47.2 ps
     - 47.9 ps
   * - SLVT share (own check)
     - 1.59 %
     - 1.44 %
   * - utilization, final
     - 49.6 %
     - 49.5 %
   * - cells
     - 101,374
     - 101,239

The run ended SIGNOFF FAIL with 26 checks passed, because the committed
pending rows for hold, slew and the VDD drop still stood and nothing failed
under them (``nothing fails under the pending row ...: remove the row``).
Every check ran; ir, slack and electrical failed on those rows alone. The
rows were removed (commit 40063c4) and the whole sign-off run was repeated on
the same build from that commit (``signoff run signoff/xcopy_engine.toml -j 8
--record``), which also ran the bench with its new partial-keep test. That run ended
SIGNOFF FAIL with 27 checks passed and rtl failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3315 s
           fail registers: 20 of 16642 registers' next states differ from the RTL: u_seg_queue.holding[235], ...
           note: 4 registers of the RTL have no partner: u_staging_buffer.packet_slot_q[1], u_staging_buffer.packet_slot_q[0], u_desc_parser.held_code[2], u_staging_buffer.packet_slot_q[2]

In the make signoff run the same check on the same final netlist and RTL
passed 7 of 7 items (16,802 of 17,044 next states proved, 0 differences in
64 random runs). The database, netlist, SPEF, GDS and synthesis netlist of
the two runs have the same checksums; the checkouts differ in the bench, the
pending rows and documents. Runs of the rtl check alone
(``signoff run --only rtl -j 6``) from 79639bc on the same build and from
the clean checkout of 1b4cbf5 both passed (597 s from 79639bc). The whole run
of 40063c4 and a second whole run in the same checkout, which both failed
it, ran while another whole run and CI shared the machine. The cause is not
found, and the check stands open until one whole run passes it.

While the run was going, the VDD voltage file of the ir check read 14.70 %
after one of the check's solves, with the drop climbing north of the 74.5 um
row: the feed points of the 124.5 and 174.5 um rows had not yet met a solver
node. The check's next solve, after it stretched those points onto their
nodes, gave the 2.54 % above. Setup at SS is met by 0.7 ps, so the design
has almost no setup margin at the slow corner.
