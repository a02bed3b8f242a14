Route 8: register names, a fanout bound and repeatable mirroring
================================================================

``make signoff`` ran in a clean checkout of ``f27b116``. Against route 7 it
changes three things, each from a report of route 7:

- Synthesis marks every register as kept through the generic synthesis and
  takes the mark off afterwards, so that the merge of identical cells no
  longer takes one register into another. In route 7 it had taken
  ``u_staging_buffer.packet_slot_q`` into ``read_done_slot`` (both load
  ``beat_slot`` every cycle) and ``u_desc_parser.held_code[2]`` into
  ``held_code[0]``. The sign-off comparison with the RTL then had to find
  those four registers by search, and in the whole runs its search ran out.
  The synthesis netlist now holds 16,615 flops against 16,611, the four
  registers among them.
- Electrical repair bounds fanout at 40 loads. In route 7 the only pins
  within 20 % of the 0.32 ns slew limit at FF were the loads of placement
  buffers with 48 to 111 loads in 10 to 80 um (206 pins over 256 ps), and one
  of them failed sign-off at FF (0.3257 ns).
- Mirroring after the post-tree repair moved into the global route stage
  (``runs/repeat_01_mirroring.rst``).

Flow
----

.. code-block:: text

   repair_design: Found 351 fanout violations. Inserted 2000 buffers in 364 nets.   (route 7: 547 in 20)
   repair_post_cts: 7,576 hold buffers; setup SS +0.9 ps, hold FF +8.3 ps (placement estimates)
   global_route: 50 extra iterations to remove overflow (route 7: 5), 1,034,503 um (route 7: 986,836), 1367 s
   repair_route, before:  setup SS -1175.3 ps, FF -666.0 ps   (route 7: -50.5, +143.9)
   repair_route, after:   setup SS -83.9 ps, hold FF +4.9 ps  (route 7: -9.3, +4.2)
   detail_route: 39464 8111 6630 435 39 12 9 9 0 violations, 3656 s
   eco:      setup SS -47.4 ps, hold FF +1.7 ps (extracted, SS and FF in one session)
   eco_swap: after setup round 2, 69 swaps, setup WNS 4.3 ps, TNS 0.0 ps, 0 slew violations at SS
             270 cells swapped to SLVT

The fanout bound cost 1,450 buffers at placement, and the global router
needed all 50 extra iterations to clear its overflow. The nets that it then
detoured ran round the staging columns: the worst path after the repair
on global routes, from ``u_completion_tracker.epoch_q`` to
``u_staging_buffer.hold_word_q[134]``, went from the channel between the
first staging column pair (x = 183 um) north to y = 200 um, west to
x = 146 um, south to y = 16 um and east to x = 265 um, through four wire
buffers of 50 to 106 ps each. The detailed route gained 36.5 ps, and the
threshold swaps of the ECO stage closed the remaining 47.4 ps at SS.

Hold at FF
----------

Timed at FF alone with the flow's extraction of the final layout, two input
paths of ``host_cmd`` miss hold:

.. code-block:: text

   Startpoint: host_cmd_tuser[31] (input port clocked by core_clk)
   Endpoint: u_host_cmd_slice.skid_data[319]$_DFFE_PP_
     181.32 ^ u_apb_regs.copy_limit[0]$_SDFFE_PN1P_/CLK   (input budget reference)
     233.76   data arrival time
     224.23 ^ u_host_cmd_slice.skid_data[319]$_DFFE_PP_/CLK
     -3.82   slack (VIOLATED)
   u_host_cmd_slice.skid_data[315]: -2.04 ps

The ECO stage, which times SS and FF in one session, read +1.7 ps of hold at
FF before its swaps, and no swapped cell lies on either path. On these
figures a pending row for hold at FF was committed (``e62c924``) and copied
into the checkout before its sign-off run began; the rest of the checkout
stayed at ``f27b116``.

First sign-off run
------------------

The own checks all passed, and the sign-off run passed every check that it
had judged when it was stopped, except slack:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 747 s
   PASS  electrical   13 of 13 items passed, 1655 s
   FAIL  slack        48 of 49 items passed, 1669 s
         fail pending/hold/*/FF: nothing fails under the pending row xcopy_engine:slack:hold/*/FF: remove the row
   PASS  ir           2 of 2 items passed, 2196 s

Sign-off's own extraction timed hold at FF at +0.2 ps, so the row stood over
nothing. The flow's extraction had read the same paths 4.0 ps worse, and the
row had been written from that figure rather than from a sign-off figure.
The row was removed (``cbc95f5``), the run was stopped while DRC and the
mutants were still running, and the sign-off command of ``make signoff``
(``signoff run signoff/xcopy_engine.toml --record``, at 12 jobs) was run again
on the same build, with the specification's locked limits beside the
checkout so that lock is compared too (the first run had found none and
reported lock as N/A).

Second sign-off run
-------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 687 s
   PASS  electrical   13 of 13 items passed, 676 s
   PASS  rtl          6 of 6 items passed, 810 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2181 s
   PASS  mutants      2 of 2 items passed, 2210 s
   SIGNOFF PASS xcopy_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7
     - Route 8
   * - Setup at SS / hold at FF
     - +2.0 / +1.3 ps
     - +4.3 / +0.2 ps
   * - Worst slew, SS / FF
     - 0.3146 / 0.3257 ns (11 pins over at FF)
     - 0.2867 / 0.2574 ns (0 over)
   * - rtl in the whole run
     - 20 of 16,642 next states unmatched
     - 16,646 of 16,646 proved, 810 s
   * - IR drop VDD / VSS
     - 2.54 / 2.56 %
     - 2.54 / 2.63 %
   * - Clock slew at TT, port skew at SS
     - 47.8 ps, 28.6 ps
     - 39.7 ps, 22.9 ps
   * - core_clk insertion / skew (own check)
     - 319.8 / 61.7 ps
     - 317.0 / 59.5 ps
   * - Cells, cell area
     - 101,236, 13,945.8 um2
     - 103,085, 14,275.3 um2
   * - Power on the workload at SS
     - 71.61 mW
     - 72.85 mW

The own checks all passed: 8 chains of 16,605 flops (longest 2,362) shift,
11 control outputs known after reset, SLVT 2.72 % of the cells, 0 shapes
above M7, utilization 50.1 %. ``make check-timing-model`` on this layout's
hand-off views passed within 0.5 ps at SS, TT and FF over 1,287 port bits
(14 min, run after the sign-off runs). Not run: a second build of the commit
to show that the layout repeats.
