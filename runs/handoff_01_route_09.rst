Hand-off 1: the views of route 9
================================

``make handoff`` wrote every hand-off view of route 9's layout into
``build/flow/handoff/`` (28 lines of ``MANIFEST.tsv``: 25 views, run name
``route_09_clock_spacing``). The views were built in a checkout of ``e3e645d``
on a copy of route 9's build folder, and that folder then served the release
run. The first two attempts stopped in the calibration of the shift models:

.. code-block:: text

   calibrate_timing_model: round 4: 141 port slacks read better in the model, by up to 0.6 ps
   calibrate_timing_model: the model still reads 0.6 ps better after 4 rounds
   ...
   calibrate_timing_model: round 8: 11 port slacks read better in the model, by up to 0.6 ps
   calibrate_timing_model: the model still reads 0.6 ps better after 8 rounds

The 11 ports were outputs and reset inputs whose worst shift-mode path is a
combinational arc through the test bypass of the reset synchronizers
(``core_rst_n`` to ``host_cmd_tready``, for example). The calibration shifted
only the clocked arcs, so these stayed 0.55 ps better than the block whatever
margin was added. It now shifts the combinational arcs too (``e3e645d``),
after a first change that allowed eight rounds and added 0.1 ps beyond the
optimism found in each (``eb7d33a``), and all six models calibrate.

Both checks of the views were then run on them by their scripts, outside
make, beside the release run:

.. code-block:: text

   PASS check_timing_model: largest model minus block port slack: func SS hold -0.1 ps, func SS setup -0.1 ps,
     func TT hold +0.5 ps, func TT setup -0.1 ps, func FF hold +0.4 ps, func FF setup -0.1 ps, shift SS hold -0.1 ps,
     shift SS setup -0.1 ps, shift TT hold -0.1 ps, shift TT setup -0.1 ps, shift FF hold -0.1 ps,
     shift FF setup -0.1 ps (tolerance 10 ps)
   PASS handoff_check_sdc: largest stand-alone minus project port slack: func SS 0.01 ps, func TT 0.01 ps,
     func FF 0.01 ps, shift SS 0.01 ps, shift TT 0.01 ps, shift FF 0.01 ps (tolerance 0.5 ps)

Not run: LVS of ``xcopy_engine_lvs.v`` in any tool, and a read of the
stand-alone constraints by a tool other than OpenSTA.
