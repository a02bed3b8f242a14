Timing model 1: Liberty views against the routed block
======================================================

The hand-off Liberty views had not been compared with the block they model.
Two changes and one new check came out of this run, on the routed layout of
route_06_ir_slew_hold, with the views written by ``flow/handoff.tcl`` of
commit ``5ef9964``.

Input drivers
-------------

The views were first written with the block's constraints as they stand,
which drive every input, clock pins included, from a BUFx2. write_timing_model
counts that driver into every arc. Writing the FF view again without the
drivers (``::handoff_view`` set, which skips ``set_driving_cell`` in
``common.sdc``) changed the arcs as follows:

.. list-table::
   :header-rows: 1

   * - Arc (FF)
     - Arcs
     - Change without drivers
   * - Clock to output
     - 639
     - -18.2 to -6.7 ps
   * - Clock tree path, min and max
     - 4
     - -18.2 to -5.6 ps
   * - Hold constraint
     - 648
     - -15.9 to -2.5 ps
   * - Setup constraint
     - 648
     - +1.1 to +15.3 ps

The views are now written without drivers, because the parent brings its own.

Port slacks, raw model against block
------------------------------------

``scripts/check_timing_model.py`` times, in separate OpenROAD sessions at one
corner each, the routed block (``final.odb``, ``final.spef``) and a generated
parent that holds one instance of the model. Both read ``func.sdc`` without
input drivers and without ``clock_tree_built``, so that port budgets count
from the clock edge, which the model also sees. It compares the worst setup
and hold slack through each of the 1,418 signal port bits (1,287 of them
timed), with a tolerance of 10 ps.

.. code-block:: sh

   python3 scripts/check_timing_model.py build/flow/final.odb build/flow/final.spef \
     build/flow/final.v build/flow/handoff --corners SS

::

   FAIL check_timing_model: 1856 port slacks differ by more than 10 ps; largest model minus block port slack: SS hold +266.6 ps, SS setup +30.1 ps (tolerance 10 ps)
   FAIL check_timing_model: 1820 port slacks differ by more than 10 ps; largest model minus block port slack: TT hold +207.9 ps, TT setup +24.5 ps (tolerance 10 ps)
   FAIL check_timing_model: 1294 port slacks differ by more than 10 ps; largest model minus block port slack: FF hold +174.7 ps, FF setup +21.7 ps (tolerance 10 ps)

A first FF attempt stopped in the parent's session, which needs the
technology LEF and the block's abstract before it can link; the script reads
both since, and the FF figures are from its run after that. Model slack minus
block slack, over all timed port bits:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - SS
     - +7.1 to +30.1 ps
     - +0.1 to +0.6 ps
     - +7.0 to +23.4 ps
     - +9.7 to +266.6 ps
   * - TT
     - +5.2 to +24.5 ps
     - +0.1 to +0.6 ps
     - +5.3 to +17.9 ps
     - +7.3 to +207.9 ps
   * - FF
     - +4.0 to +21.7 ps
     - +0.1 to +0.6 ps
     - +4.3 to +15.0 ps
     - +5.8 to +174.7 ps

The model never reads worse than the block.

Causes
------

The input arcs leave out the on-chip variation. A FF view written after
setting every derate to 1 has the same 648 setup and 648 hold constraints as
the view written with the block's 5 % derates, to the last digit, so the
derated data and clock paths inside the block never reach those arcs.

Each output has one clock-to-output table, from its slowest path. At FF,
``host_sts_tlast`` is reached in 253.9 ps by its fastest path (clock
187.1 ps, then the flop and three gates), and the model's table gives about
451 ps at the port's 3 fF load, so hold at that output reads 174.7 ps too
well. The outputs with the largest errors (105 to 175 ps at FF) are the ready
and valid outputs and the tlast bits, which are gated with the synchronized
reset.

Correction
----------

``flow/calibrate_timing_model.py`` now follows write_timing_model at each
corner in ``make handoff``. It times the routed block once and the parent
with the model in rounds, and adds each port's optimism to that port's arcs
of the raw model: to the setup and hold constraints of an input, and to the
clock-to-output tables of an output. Because one table per output can't
hold both the slowest and the fastest path, it writes two views, the
maximum view (``xcopy_engine_CORNER.lib``) with the slowest path and the
minimum view (``xcopy_engine_CORNER_min.lib``) with the fastest, read with
``read_liberty -max`` and ``-min``. A first try with the fast arc as a
second timing group in the same view changed nothing: OpenSTA kept one arc
and hold at ``host_sts_tlast`` still read 174.8 ps too well after three
rounds. The parent derates the shifted arcs again, so the first round leaves
5 % of each margin, and the rounds go on until no port reads more than
0.5 ps better than the block.

::

   calibrate_timing_model: round 1: 2574 port slacks read better in the model, by up to 266.6 ps
   calibrate_timing_model: round 2: 642 port slacks read better in the model, by up to 13.3 ps
   calibrate_timing_model: round 3: 639 port slacks read better in the model, by up to 0.7 ps
   calibrate_timing_model: round 4: 142 port slacks read better in the model, by up to 0.0 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - Rounds
     - Largest setup margin
     - Largest hold margin
   * - SS
     - 4
     - 30.1 ps
     - 280.7 ps
   * - TT
     - 4
     - 24.5 ps
     - 218.8 ps
   * - FF
     - 3
     - 21.7 ps
     - 183.4 ps

The correction and the check use the same constraints, so a pass of the check
shows that the views carry the margins at the block's own port conditions.
Each margin is one figure over its table, and nothing was checked at other
loads or slews.

``scripts/check_timing_model.py`` on the corrected views, one corner a run
(``--corners SS`` and so on), on the same build:

::

   PASS check_timing_model: largest model minus block port slack: SS hold +0.0 ps, SS setup -0.0 ps (tolerance 10 ps)
   PASS check_timing_model: largest model minus block port slack: TT hold +0.0 ps, TT setup -0.0 ps (tolerance 10 ps)
   PASS check_timing_model: largest model minus block port slack: FF hold +0.4 ps, FF setup -0.0 ps (tolerance 10 ps)
