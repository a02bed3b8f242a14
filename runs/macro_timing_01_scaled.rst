Macro timing 1: SRAM paths with the macro views scaled to SS and FF
===================================================================

The flow and sign-off read one Liberty view per fakeram master and load the
same file at SS, TT and FF. The kit characterizes those views at one point
only (``tt_1.0_25.0``, 0.7 V, 25 C): the read of every master is a flat
218 ps from ``clk`` to ``rd_out``, and every setup and hold check a flat
50 ps, at every corner. The constraints give the macro arcs a late derate of
1.10 and an early one of 0.90 (``common.sdc``), so sign-off's SS setup and FF
hold figures of the macro paths rest on the typical view with 10 % either
way. This run times the macro paths of release 1.0's and the ECO level's
routed layouts again with the macro views scaled the way the kit's own cells
move between corners, and with the kit's views beside them.

Method
------

``scripts/macro_scaled_timing.py`` measures the ratios, writes the scaled
views into the output folder and runs ``scripts/macro_scaled_timing.tcl`` in
one OpenROAD session for each mode, corner and view: ``func.sdc`` and
``shift.sdc`` as committed, setup at SS and hold at FF, each with the scaled
views and with the kit's, eight sessions in all, two at a time on two threads
each. ``make macro-timing`` runs it on ``build/flow`` into
``build/macro_timing``, and ``make eco1-macro-timing`` on ``build/eco1/flow``
into ``build/eco1/macro_timing``.

Ratios. The script compares, entry by entry, the ``cell_rise``,
``cell_fall``, ``rise_transition`` and ``fall_transition`` tables of the 69
INVx and BUFx cells of ``asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}`` (stamp 220122)
at SS and FF with the same table at TT, and takes the median of the 13,522
ratios of each corner. The tables have the same indices at all three corners.

.. list-table::
   :header-rows: 1

   * - Ratio
     - Median
     - 5 % to 95 %
     - Medians by flavour (delay tables)
   * - SS/TT
     - 1.3696
     - 1.229 to 1.555
     - RVT 1.38 to 1.41, LVT 1.34 to 1.38, SLVT 1.31 to 1.35
   * - FF/TT
     - 0.7754
     - 0.696 to 0.878
     - RVT 0.74 to 0.75, LVT 0.76 to 0.78, SLVT 0.78 to 0.79

The ratio grows with the load: the first row of BUFx2_ASAP7_75t_R
``cell_rise`` runs from 17.1 to 197.7 ps at TT, 24.4 to 316.3 ps at SS and
12.8 to 133.4 ps at FF (1.43 to 1.60 at SS, 0.75 to 0.67 at FF). Over all
entries the median lies lower at SS and higher at FF than that row.

Scaled views. Each copy multiplies every value of the delay, transition and
setup/hold tables of the kit's view by the corner's ratio (4 delay and
transition tables and 16 check tables a master) and renames the library; pin
capacitances, ``min_period`` and power stay as they are. The script reads each
copy back and holds every table to the source times the ratio. With the
scaled views the read is 298.58 ps and each check 68.48 ps at SS, and 169.04
and 38.77 ps at FF. The SDC's macro derate applies on top, so the read arc in
the SS setup sessions is 328.44 ps (239.80 ps with the kit's view) and in the
FF hold sessions 152.14 ps (196.20 ps). The checks carry no derate. The
script reads the macro's own arc and check out of every worst path and stops
where they differ from the loaded view times the derate.

Sessions. Each session loads one corner alone with ``read_libraries`` from
``flow/load.tcl``, the given macro views in place of the kit's, then the
database and ``final.spef``, sets ``clock_tree_built``, reads the SDC with
``read_constraints``, propagates the clocks, turns on on-chip variation and
the recovery, removal and gated-clock checks, and reads the SPEF once more,
as sign-off does. Sign-off extracts afresh; the flow's ``final.spef`` equals
its extraction net for net (run ``hold_01_extraction``). For each of the 11
macro instances it reports the worst path from ``clk`` (reads) and to each
input bus (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``), then the worst
path of the whole design. Every session left 138 drivers without parasitics,
as in run ``hold_01_extraction``.

Release 1.0
-----------

Release 1.0's ``final.odb`` and ``final.spef``, written by ``make`` in the
main build (the finish stage reported setup WNS 14.0 ps at SS), timed by
``make macro-timing`` with the main build's files named in
``MACRO_TIMING_ODB`` and ``MACRO_TIMING_SPEF``. The eight sessions took 186
to 225 s each, 831 s in all.

With the kit's views the whole design reads what sign-off recorded for
route 9: setup +14.0 ps at SS in func (sign-off 0.013995 ns), hold +2.4 ps at
FF (0.002413 ns), and setup +1,231 ps at SS in shift, on the same worst
paths (``held_body[65]`` to ``g_target[1].target_q[19]``, and
``g_group[5].g_entry[5].fields[35]`` to ``g_group[4].g_entry[1].fields[35]``).

Worst slack in ps of each master's paths, kit's view / scaled view:

.. list-table::
   :header-rows: 1

   * - Master
     - Paths
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - ``fakeram_256x128`` (8)
     - reads
     - +463.5 / +373.4
     - +210.3 / +165.7
     - +9,352.5 / +9,262.4
     - +210.3 / +165.7
   * - 
     - address
     - +719.5 / +701.0
     - +20.2 / +31.4
     - +9,608.5 / +9,590.0
     - +20.2 / +31.4
   * - 
     - data
     - +594.0 / +575.6
     - +21.9 / +33.1
     - +9,483.0 / +9,464.6
     - +21.9 / +33.1
   * - 
     - enables
     - +758.2 / +739.7
     - +29.9 / +41.1
     - +9,647.2 / +9,628.7
     - +29.9 / +41.1
   * - ``fakeram7_64x256`` (1)
     - reads
     - +40.7 / **-48.5**
     - +162.5 / +118.1
     - +8,929.7 / +8,840.5
     - +168.9 / +135.8
   * - 
     - address
     - +405.6 / +387.1
     - +35.9 / +47.1
     - +9,294.6 / +9,276.1
     - +35.9 / +47.1
   * - 
     - data
     - +64.2 / +41.2
     - +25.6 / +36.8
     - +8,953.2 / +8,930.2
     - +29.9 / +41.1
   * - 
     - enables
     - +188.1 / +80.4
     - +34.7 / +45.9
     - +9,077.1 / +8,969.4
     - +34.7 / +45.9
   * - ``fakeram7_128x64`` (2)
     - reads
     - +645.1 / +554.3
     - +190.4 / +145.7
     - +9,534.1 / +9,443.3
     - +190.4 / +145.7
   * - 
     - address
     - +615.4 / +596.9
     - +28.0 / +39.3
     - +9,504.4 / +9,485.9
     - +28.0 / +39.3
   * - 
     - data
     - +408.3 / +389.8
     - +20.7 / +31.9
     - +9,297.3 / +9,278.8
     - +20.7 / +31.9
   * - 
     - enables
     - +645.1 / +626.6
     - +25.7 / +36.9
     - +9,534.1 / +9,515.6
     - +25.7 / +36.9
   * - Whole design
     - every path
     - +14.0 / **-48.5**
     - +2.4 / +2.4
     - +1,231.3 / +1,231.3
     - +3.8 / +3.8

Reads lose 90 ps at SS and 45 ps at FF with the scaled views, inputs 18.5 ps
at SS, the scaled check. At FF the inputs gain 11.2 ps, since the scaled hold
check falls from 50 to 38.77 ps; nothing says that the macro's hold need
shrinks at FF, so the kit's view (+20.2 ps into ``bank1_low``'s address) is
the figure to hold the inputs to. The token table's data and enables lose
more than the check at SS because their worst paths start at the same
macro's read (the walker's write-back). Per instance figures are in
``build/macro_timing/summary.txt``.

The one miss
------------

With the scaled views one group misses: the token table's read into
``tokens_valid``, at SS in func, -48.5 ps, which is then also the worst path
of the design. It is the walker's expiry: ``read_row.timer == 16'd0``
decides ``walk_expire``, which counts ``tokens_valid`` down, all in the cycle
after the read (``rtl/token_table.sv``). The tool's lines:

.. code-block:: text

   Startpoint: u_token_table.u_token_rows.u_macro
   Endpoint: u_token_table.tokens_valid[3]$_SDFFE_PN0P_
                    20.15    2.55  295.12 ^ u_token_table.u_token_rows.u_macro/clk (fakeram7_64x256)
        3    7.55   13.87  328.44  623.56 v u_token_table.u_token_rows.u_macro/rd_out[2] (fakeram7_64x256)
        3    2.63   34.60   59.24  682.80 v _097263_/Y (OR4x1_ASAP7_75t_L)
        ...
        2    5.16   61.42   33.50 1066.32 ^ _097273_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.28   28.67   56.94 1123.26 ^ _097275_/Y (AND3x1_ASAP7_75t_R)
        ...
        4    6.59   21.65   31.52 1257.06 v wire17823/Y (BUFx4f_ASAP7_75t_L)
        ...
                    13.72    0.04 1369.23 ^ u_token_table.tokens_valid[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                    14.32    1.32 1365.62 ^ u_token_table.tokens_valid[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                           -35.00 1330.62   clock uncertainty
                            14.62 1345.24   clock reconvergence pessimism
                           -24.49 1320.75   library setup time
                                   -48.48   slack (VIOLATED)

With the kit's view the same path reads ``239.80  534.92 v ... rd_out[2]``
and ``40.69   slack (MET)``. Where the time goes:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Clock to the macro's ``clk``
     - 295.1
   * - Macro read (298.58 x 1.10; kit's view 239.80)
     - 328.4
   * - Timer zero test, 11 cells (three OR4, NOR2, INV rounds, OR3, NOR2)
     - 442.8
   * - AND3, BUFx6f and NOR2 to ``walk_expire``
     - 99.3
   * - Three wire repeaters (``wire17825`` to ``wire17823``)
     - 91.4
   * - INV and two OA21 of the counter into ``D``
     - 112.2
   * - Arrival
     - 1,369.2
   * - Required: 1,111 + 254.6 capture clock - 35.0 uncertainty + 14.6
       pessimism removed - 24.5 setup
     - 1,320.8

The path has 745.7 ps of logic in 20 cells after a macro read that the
scaled view makes 88.6 ps longer; the slower ``rd_out`` slew costs another
0.5 ps. It misses at any SS ratio above about 1.17 (40.7 ps over 241 ps a
unit of ratio), and the 5 % point of the kit's ratios is 1.23. At the 95 %
point (1.555) it would read about -93 ps: that is arithmetic on this run, not
a session. Nothing was changed in this run. Release 1.0's layout keeps the
miss; the ECO level's stage swaps cells of the macro paths to SLVT against the
scaled views, which puts this path at +143.7 ps (next section). A fix in the
logic would take the zero test out of the read cycle, for example by
registering ``walk_expire`` and counting one cycle later.

No path misses hold at FF with the scaled views; the worst macro hold is
the kit view's +20.2 ps above.

.. code-block:: text

   Startpoint: u_staging_buffer.port_row_q[1][0]$_DFF_P_
   Endpoint: u_staging_buffer.u_bank1_low.u_macro
                    23.10    1.88  272.03 v u_staging_buffer.u_bank1_low.u_macro/addr_in[0] (fakeram_256x128)
                    13.41    3.09  203.86 ^ u_staging_buffer.u_bank1_low.u_macro/clk (fakeram_256x128)
                             8.00  211.86   clock uncertainty
                           -10.02  201.84   clock reconvergence pessimism
                            38.77  240.61   library hold time
                                    31.42   slack (MET)

(scaled view; with the kit's view the hold time is 50.00 ps and the slack
+20.19 ps.)

ECO level
---------

The ECO level's ``final.odb`` and ``final.spef`` from the main build, timed
by ``make eco1-macro-timing`` with those files named in
``ECO1_MACRO_TIMING_ODB`` and ``ECO1_MACRO_TIMING_SPEF`` (eight sessions of
197 to 212 s, 821 s in all; 139 drivers without parasitics). Its ECO stage
had already swapped cells of the macro paths to SLVT against the scaled SS
views; its log reads:

.. code-block:: text

   flow: before swaps, setup WNS -49.8 ps, TNS -1376.2 ps at SS with the scaled macro views
   flow: after round 1, 110 swaps, setup WNS 2.8 ps, TNS 0.0 ps at SS with the scaled macro views

Worst slack in ps, kit's view / scaled view, where the ECO level differs
from release 1.0 by 0.3 ps or more:

.. list-table::
   :header-rows: 1

   * - Master
     - Paths
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - ``fakeram7_64x256``
     - reads
     - +232.8 / +143.7
     - +162.5 / +118.1
     - +9,121.8 / +9,032.7
     - +168.9 / +135.8
   * - 
     - data
     - +49.0 / +30.5
     - +25.6 / +36.8
     - +8,938.0 / +8,919.5
     - +29.9 / +41.1
   * - 
     - enables
     - +302.5 / +202.8
     - +34.7 / +45.9
     - +9,191.5 / +9,091.8
     - +34.7 / +45.9
   * - ``fakeram_256x128``
     - address
     - +719.2 / +700.7
     - +19.9 / +31.1
     - +9,608.2 / +9,589.7
     - +19.9 / +31.1
   * - 
     - data
     - +594.2 / +575.7
     - +21.6 / +32.8
     - +9,483.2 / +9,464.7
     - +21.6 / +32.8
   * - Whole design
     - every path
     - +2.8 / +2.8
     - +2.8 / +2.8
     - +1,222.6 / +1,222.6
     - +3.3 / +3.3

No macro path misses with the scaled views. The token table's read into
``tokens_valid`` now reads +143.7 ps (+232.8 ps with the kit's view), and the
worst macro path at SS is the token table's write data from
``list_state[2]``, +30.5 ps:

.. code-block:: text

   Startpoint: u_token_table.list_state[2]$_SDFFE_PN0P_
   Endpoint: u_token_table.u_token_rows.u_macro
                    70.27    3.90 1263.65 v u_token_table.u_token_rows.u_macro/wd_in[54] (fakeram7_64x256)
                    20.05    2.31 1367.80 ^ u_token_table.u_token_rows.u_macro/clk (fakeram7_64x256)
                           -68.48 1294.16   library setup time
                                    30.50   slack (MET)

The whole design's worst setup at SS, +2.8 ps, lies off the macros
(``u_apb_regs.g_target[1].entry[27]`` to
``u_desc_parser.g_target[1].target_q[19]``) and is the same with either
view; the worst hold at FF, +2.8 ps, is the register path of release 1.0
(``g_group[5].g_entry[5].fields[35]``). The worst macro hold is again the
address of ``bank1_low``, +19.9 ps with the kit's view and +31.1 ps scaled.
No sign-off run of this ECO database was there to compare with.

Checks and what was left out
----------------------------

The script stops with ``FAIL macro_scaled_timing`` and make with an error on
a missing input, an OpenROAD session that fails or times out, a report
without its end line, a line that it cannot read (any warning but STA-1010,
which the crossings' bounds between the two clocks give), a group without a
path, or a macro arc or check that differs from the loaded view. Each was
seen once, the last four with ``MACRO_TIMING_FLAGS=--read-only`` on copies
of the reports:

.. code-block:: text

   MACRO_TIMING_SPEF=.../final_missing.spef   FAIL macro_scaled_timing: missing or empty extraction .../final_missing.spef
   the ECO level before its route ended        FAIL macro_scaled_timing: missing or empty database .../eco1/flow/final.odb
   func_FF_kit.rpt cut to 1,500 lines          FAIL macro_scaled_timing: .../func_FF_kit.rpt is truncated (no end line)
   a slack line garbled                        FAIL ...: a path from u_seg_queue.u_queue_high.u_macro without an endpoint or a slack line
   another warning in a group                  FAIL ...: cannot read '[WARNING STA-1551] other warning'
   the kit's report in place of the scaled one FAIL ...: u_seg_queue.u_queue_high.u_macro read arc 239.8 ps, the view and derate give 328.44 ps

The script was tried first on the power grid stage's ``3_pdn.odb`` with
placement estimates (``--kit-dir`` in place of ``--spef``). That run stopped
twice: once because the sessions could not open their reports (the folder was
not made), and once on the STA-1010 lines, which the reader has known since.
A reading of its reports then hung in the pattern for a path's pin lines and
was stopped by hand; the pattern was rewritten before the run above.

Left out:

* TT was not timed, nor hold at SS or setup at FF.
* One ratio a corner serves delay, transition and checks alike. The
  delay-only and transition-only medians are in ``ratios.txt``; no session
  ran with them apart, nor at the 5 % or 95 % points.
* Only the INV and BUF cells were measured; the kit's flip-flops' clock to
  output and their checks were not.
* Sign-off reads copies of the sequential views with the clock gates' arc
  condition removed; these sessions read the kit's files. The whole design's
  kit-view figures equal sign-off's all the same.
* The scaled views are no characterization of the macros, and the figures
  above are estimates of what an SS and FF view would give.
