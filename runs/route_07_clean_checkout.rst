Route 7: make signoff from a clean checkout
==========================================

``make signoff`` ran in a clean checkout of 5ef9964, whose flow differs from
route_06's commit (1b4cbf5) only in the hand-off stage and in a guard around
``set_driving_cell`` in ``common.sdc`` that the flow never trips. The machine
also ran CI and the timing model work of ``timing_model_01`` during the
flow's first two hours.

A layout that differs from route_06
-----------------------------------

The synthesis netlist and every database through the clock tree
(``5_1_cts.odb``) have the same checksums as route_06's. The first
difference is in the detailed placement at the end of the post-tree repair,
after the same 17 repair buffers and 7,712 hold buffers:

.. code-block:: text

   route_06: [INFO DPL-0020] Mirrored 44471 instances
   route_07: [INFO DPL-0020] Mirrored 44470 instances

From there the layouts differ, so a rebuild does not repeat route_06 to the
last bit, as the README had said of runs at a fixed thread count. The cause
was not found. Both runs are recorded, and the README's figures are from
this one.

Flow
----

.. code-block:: text

   flow: stage repair_post_cts done in 790 s    (7,712 hold buffers)
   flow: stage global_route done in 176 s       (total_overflow 0)
   flow: stage repair_route done in 1040 s      (setup -9.3 ps, hold at FF +4.2 ps on global routes)
   flow: stage detail_route done in 3480 s      (38693 7528 6246 376 18 0 violations)
   flow: before swaps, setup WNS 2.0 ps, TNS 0.0 ps, 22 slew violations at SS

The ECO stage stopped on the first slew violation, at
``u_apb_regs.g_target[6].u_gate.u_icg_clone12/SE``: it looked the instance up
in the database under the timer's name, and the database keeps the brackets
of generate blocks escaped. With the lookup mended (0b57528) the make
target was started again in the same checkout, which reran the ECO stage and
everything after it:

.. code-block:: text

   flow: after 2 driver swaps, setup WNS 2.0 ps, TNS 0.0 ps, 0 slew violations at SS
   flow: 2 cells swapped to SLVT, listed in build/flow/reports/eco_swaps.txt

Slew at FF
----------

The whole sign-off run that followed failed electrical at FF, which the ECO
stage does not time:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 548 s
           fail slew/func/FF: 11 pins over; worst _118166_/B 0.3257 ns (at most 0.32), _116484_/B1 0.3255 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst _118166_/B 0.3257 ns (at most 0.32), _116484_/B1 0.3255 ns (at most 0.32)

All 11 pins are loads of ``net14347``, which a BUFx10 placement buffer
(``place14347``) drives with 71 loads; the ECO swapped it to SLVT, which
brought the same pin to 0.3146 ns at SS and 0.3142 ns at TT. Route_05
failed the same way on two BUFx10 placement buffers with 104 and 71 loads,
which the second slew repair on global routes mended in route_06. In this
placement the net passes that repair and misses after routing by 5.7 ps at
FF. A larger driver would move
cells, which needs the buffer repair that the ECO stage leaves off. The
miss stands as a pending row, and that run was stopped while drc, rtl and
the remaining checks ran, so that the whole run could start again with the
row in place (ae3d095).

Whole sign-off run
------------------

``make signoff`` was started a third time in the same checkout, after the
pending row. It reran the own checks (all pass) and the whole sign-off run,
in 72 min:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 728 s
   FAIL  rtl          5 of 6 items passed, 3164 s
           fail registers: 20 of 16642 registers' next states differ from the RTL: u_seg_queue.holding[235], ...
           note: 4 registers of the RTL have no partner: u_staging_buffer.packet_slot_q[1], u_staging_buffer.packet_slot_q[0], u_desc_parser.held_code[2], u_staging_buffer.packet_slot_q[2]
   SIGNOFF FAIL xcopy_engine (not signed off): 26 passed; failed: rtl; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed as in the two whole runs after route 6, with the same
four registers, none of which the synthesis netlist holds by name. Its first
comparison (``read_slang``, as written) ran from 03:59 to 04:42, 43 minutes,
as in the failed run of 40063c4, where the check alone takes about 8
minutes. The check alone on the same build (``signoff run --only rtl -j 6
--out build/signoff/rtl_alone``) then passed 7 of 7 items in 582 s, with
242 of 52,424 compare points resting on random cycles. The miss now stands
as a pending row, and no further whole run was made.

.. list-table::
   :header-rows: 1

   * - Item
     - route_06 (whole run of make signoff)
     - route_07 (whole run of make signoff)
   * - setup at SS, func
     - +0.7 ps
     - +2.0 ps
   * - hold at FF
     - +1.0 ps
     - +1.3 ps
   * - pins over the 0.32 ns slew limit, SS / TT / FF
     - 0 / 0 / 0 (worst 0.291 ns)
     - 0 / 0 / 11 (worst 0.3257 ns)
   * - IR drop VDD / VSS at SS
     - 2.54 % / 2.55 %
     - 2.54 % / 2.56 %
   * - core_clk insertion / skew at SS (own check)
     - 320.1 / 61.5 ps
     - 319.8 / 61.7 ps
   * - clock slew at TT
     - 47.9 ps
     - 47.8 ps
   * - port register skew at SS
     - 28.7 ps
     - 28.6 ps
   * - SLVT share (own check)
     - 1.44 %
     - 1.43 %
   * - cells
     - 101,239
     - 101,236
   * - DRC markers judged (stock-rule markers)
     - 0 (54,985)
     - 0 (55,117)
   * - rtl check
     - pass
     - fail (pending row)

``make check-timing-model`` on the route 7 views, after the run:

::

   PASS check_timing_model: largest model minus block port slack: SS hold +0.0 ps, SS setup -0.0 ps, TT hold +0.0 ps, TT setup -0.0 ps, FF hold +0.4 ps, FF setup -0.0 ps (tolerance 10 ps)
