Hold 1: FF hold on the host command inputs, flow against sign-off
=================================================================

On route 8's final layout three timings of hold at FF disagreed. The ECO
stage, which times SS and FF in one session, read +1.7 ps. A session at FF
alone with the flow's final extraction read -3.82 ps on
``host_cmd_tuser[31]`` to ``u_host_cmd_slice.skid_data[319]`` (-2.04 ps on
``skid_data[315]``). Sign-off read +0.2 ps on the same path. This run splits
those paths into their parts in each kind of session.

The extractions are not the cause. The flow's ``final.spef`` and sign-off's
``FF.spef`` differ only in their date line, so every net and cell delay is the
same in every session. The whole difference lies in the input budget, that is
in the register that ``at_mean_arrival`` gives the SDC as ``-reference_pin``.
Which register it picks depends on what is annotated when the SDC is read and
on which corners are loaded.

What was run
------------

``runs/hold_01/run_study.tcl`` was run on route 8's build folder. It links
``final.odb`` and both SPEF files into ``build/hold_study/study/layout``,
which serves as ``FLOW_BUILD``, with ``KIT_DIR`` set to route 8's kit, and runs
``runs/hold_01/hold_session.tcl`` once for each setting below, four sessions
at a time on one thread each. Every session opens the layout with
``open_stage`` from ``flow/load.tcl`` and reads ``constraints/func.sdc`` with
``read_constraints``. It records the register chosen for ``core_clk``, times
hold at FF and splits each path into its parts, which must add up to the
reported arrival and required times. Each session took 5 to 7 minutes.
``runs/hold_01/compare_spef.tcl`` then compared the two SPEF files net by net.

.. list-table::
   :header-rows: 1

   * - Setting
     - Corners
     - SPEF
     - SDC read
   * - a ``flow_FF``
     - FF
     - flow ``final.spef``
     - before the SPEF, as in the flow stages
   * - b ``signoff_FF``
     - FF
     - sign-off ``FF.spef``
     - before the SPEF
   * - c ``flow_SS_FF``
     - SS and FF
     - flow ``final.spef``
     - before the SPEF, as in the ECO stage
   * - d ``signoff_order_FF``
     - FF
     - sign-off ``FF.spef``
     - after the SPEF, as in sign-off
   * - e ``signoff_order_SS_FF``
     - SS and FF
     - sign-off ``FF.spef``
     - after the SPEF

Settings d and e read the SPEF again after the SDC, as sign-off does.

Extraction
----------

.. code-block:: text

   compare: 0 of 105136 nets differ in capacitance or resistance
     < *DATE "09:17:51 Sunday December 27, 2026"
     > *DATE "10:35:27 Sunday December 27, 2026"
   compare: 1 of 368629 header and connection lines differ

Both extractions run the platform's single rule file on the same database
with the same via resistances (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5,
8.2 ohm on V6). The flow sets them through ``set_layer_rc -via`` in the kit's
``set_rc.tcl`` when it opens the stage, and sign-off sets them on the cut
layers before it extracts. Sign-off's SS, TT and FF files are one file, since
ASAP7 has one rule set. The nets of the two worst paths carry the same values
in both files:

.. list-table::
   :header-rows: 1

   * - Net (path to ``skid_data[319]``)
     - Total (fF)
     - Coupling (fF)
     - Resistance (ohm)
     - Wire delay at FF (ps)
   * - ``host_cmd_tuser[31]``
     - 0.079
     - 0.003
     - 72.09
     - 0.000
   * - ``net23816``
     - 0.043
     - 0.026
     - 77.05
     - 0.034
   * - ``net17085``
     - 5.905
     - 1.668
     - 2095.93
     - 7.757
   * - ``_031056_``
     - 0.065
     - 0.045
     - 61.57
     - 0.036

On the path to ``skid_data[315]``, ``net17083`` (2.267 fF, 801.56 ohm) and
``net21699`` (1.921 fF, 463.41 ohm) carry most of its 1.726 ps of wire delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Setting
     - Register chosen for ``core_clk``
     - Budget (ps)
     - ``skid_data[319]`` (ps)
     - ``skid_data[315]`` (ps)
     - Worst at FF (ps)
   * - a
     - ``u_apb_regs.copy_limit[0]``
     - 181.318
     - -3.819
     - -2.037
     - -3.82
   * - b
     - ``u_apb_regs.copy_limit[0]``
     - 181.318
     - -3.819
     - -2.037
     - -3.82
   * - c
     - ``u_staging_buffer.channel_a_word_q[0]``
     - 190.178
     - +5.042
     - +6.824
     - +1.72
   * - d
     - ``u_status_out.g_group[0].g_entry[2].fields[33]``
     - 185.356
     - +0.220
     - +2.002
     - +0.22
   * - e
     - ``u_status_out.g_group[7].g_entry[4].fields[20]``
     - 185.038
     - -0.098
     - +1.684
     - -0.10

The budget is the early clock arrival at FF at the chosen register's clock
pin, where the input delay of 0 ps counts from. Setting d chose the register
that sign-off's FF session chose (its ``nearest`` record), and its path to
``skid_data[319]`` matches sign-off's hold report (185.4 ps at the reference,
+0.22 ps of slack against sign-off's 0.00022 ns).

Every other part of the path is the same in all five settings:

.. list-table::
   :header-rows: 1

   * - Part of the path to ``skid_data[319]``
     - ps
   * - port driver (``host_cmd_tuser[31] (in)``)
     - 0.785
   * - cells (``hold23826``, ``input17085``, ``_160320_``)
     - 43.831
   * - nets
     - 7.827
   * - capture clock at ``skid_data[319]/CLK``
     - 224.231
   * - clock uncertainty
     - 8.000
   * - library hold time
     - 5.349

So the slack moves by exactly the budget. From a to d the budget grows by
4.038 ps and the slack by 4.039 ps, and from a to c both move by 8.86 ps.
The register paths do not depend on the budget, and the worst of them, the
scan path from ``u_desc_parser.window_high[76]`` into the SI pin of
``window_high[108]``, reads +1.719 ps in every setting. This is the path that
gave the ECO stage its +1.7 ps. In setting c the input paths lie at +5.04 ps
and above, so they do not show among the stage's worst paths.

.. code-block:: text

   a  0.459  181.318 ^ u_apb_regs.copy_limit[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
      0.000  181.318 v input external delay
             233.761   data arrival time
            -3.819   slack (VIOLATED)
   c  0.765  190.178 ^ u_staging_buffer.channel_a_word_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             242.621   data arrival time
             5.042   slack (MET)
   d  0.555  185.356 ^ u_status_out.g_group[0].g_entry[2].fields[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             237.799   data arrival time
             0.220   slack (MET)
   all       224.231 ^ u_host_cmd_slice.skid_data[319]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             237.579   data required time

Cause
-----

The flow stages after the clock tree open the database with ``open_stage``
and read the SDC before any parasitics are present. When the SDC ran ``at_mean_arrival``,
105,274 drivers were unannotated, against 138 once the SPEF was read, so the
clock arrivals that it ranked were those of a tree without wires. At FF the
register mean was then 96.51 ps, and ``copy_limit[0]`` lay 0.01 ps from it.
With the extracted wires the mean is 200.10 ps, and ``copy_limit[0]`` lies
4.66 ps below it (195.44 ps, midway between early and late). Its early
arrival, which sets the hold budget, is 4.04 ps below that of the register
sign-off chose. A lower budget launches the port data earlier, so setting a
reads hold 4.04 ps worse than sign-off.

With SS and FF loaded, the register must be near the mean at both corners,
and without wires the pick was ``channel_a_word_q[0]`` (148.51 ps against
149.03 ps at SS, 96.11 ps against 96.51 ps at FF). Once wired, it lies 5.2 ps
above the SS mean and 5.05 ps above the FF mean, so the ECO stage read these
inputs 4.82 ps better than sign-off. Even with every wire annotated the pick
depends on the corners. Setting e chose ``fields[20]``, within 0.06 ps of both
means, whose early arrival at FF is 0.32 ps below that of sign-off's FF
choice.

Sign-off times each corner in a session of its own, with the SPEF read before
the SDC, and chose a different register at each corner (FF ``fields[33]``,
TT ``fields[55]``, SS ``u_desc_parser.g_target[0].target_q[17]``). Only a
session set up this way gives its FF budget.

Fix
---

No fix was applied in this run. To read the budgets that sign-off will
read, a timing session must annotate the clock tree (``read_spef`` on the
routed layout, ``estimate_parasitics`` before that) ahead of the SDC, and
take the FF hold budget from a session with FF alone. The repairs after the
clock tree, the routed repair and the ECO stage all read the SDC first and set
their budgets against the tree without wires. Since the same mechanism gives
+4.82 ps in the ECO session and -4.04 ps at FF alone, a hold margin alone does
not cover it.

Checks and what was left out
----------------------------

Each script stops with an error, and the driver exits non-zero, on a missing
tool or file, a line that it cannot parse, a failed session or a time-out.
Each was shown failing once:

.. code-block:: text

   hold_session.tcl, HOLD_SETTING=flow_only          hold: unknown setting flow_only
   hold_session.tcl, no signoff_FF.spef in FLOW_BUILD hold: missing .../nospef/signoff_FF.spef
   first run of the sessions                         hold: path header not understood
                                                      (the start point's kind on the next line)
   compare_spef.tcl, SPEF cut inside the first net   compare: truncated.spef ends inside net _000000_
   run_study.tcl, a route folder that does not exist study: missing /nonexistent/build/flow/final.odb
   run_study.tcl, HOLD_SESSION_LIMIT=20              flow_FF failed (124), ... sessions failed

The parser was corrected after that first run and every session was run
again. The figures above come from the last run.

Left out:

* The ECO stage timed ``7_routed.odb`` before its threshold-voltage swaps.
  This run timed ``final.odb``, which carries the 270 swaps. Setting c gave
  the ECO stage's +1.7 ps on the same register path, but the earlier
  database was not timed.
* 138 drivers stay unannotated in every setting after the SPEF is read. They
  were not examined. Since the number is the same in every setting, they
  cannot explain any of the differences.
* Sign-off reads copies of the sequential Liberty files with the ``when``
  condition removed from the clock gates' ``GCLK`` arcs. The sessions here used
  the platform's files. Setting d still matched sign-off's path to
  0.01 ps, but the edited files were not tried.
* TT was not timed.
* The session also reports the D pin of ``window_high[108]``, which was meant
  for the scan path. That path ends at SI, so the D row (+38.9 ps) is of no
  use. The SI path is in each setting's list of the ten worst paths.
* The ten worst hold paths of each setting and the split of each path are in
  ``build/hold_study/study/<setting>/facts.tsv`` and ``worst_hold_FF.rpt``.
