ECO 1, seventh record: ``apb_pslverr`` behind release 1.0's port buffer
========================================================================

This record follows ``runs/eco1_06_core_reset_error.rst``, whose sign-off
run failed one item: ``electrical`` ``port_buffers``, since the patch drove
``apb_pslverr`` straight from a new OAI21. It covers the patch written again
with the port kept behind its buffer, and the ECO's layout and sign-off run
from it, on release 1.0's database of that record (rebuilt from synthesis to
GDS in an empty build folder, ``7b3c7d1``'s flow).

The change
----------

``eco/control_patch.py`` (``a291146``) now patches an output whose function
changes at the input of the buffer that drives it, when release 1.0's driver
is a one-input cell whose input carries the port's value on every pattern
(the flow's port buffer ``output17138``, a BUFx2, for ``apb_pslverr``). The
buffer's ``A`` pin takes the new value by ``patch_connect``, like a
register's ``D``, so the port keeps its net, its pin and its buffer; the
proof pairs the port of the new synthesis with the new value as before.
``patch_port`` stays for an output without such a buffer. ``make
eco1-patch`` (411 s):

.. code-block:: text

   control_patch:     3 cells for port:apb_pslverr (cone, a cone copy would take 3, through its buffer output17138)
   control_patch: proof 2: 0 cut points (0 false), 110 next states (0 differ), 508 cells (363 s)
   control_patch: proof 2: 17157 other next states and outputs, 0 differ (391 s)
   control_patch: every patched next state and output proved equal to the new synthesis (105 registers, 1 outputs, 3508 cut points, 0 overrides taken back)
   control_patch: 349 old cells left without a load

Against the patch of ``eco1_06`` the only changes are the port line, which
became ``patch_connect {output17138} A {new eco1_net_926}``, and one more
removed cell, release 1.0's gate that drove the buffer's input
(``_089611_``); the frozen table lists it. The patch touches 1,753 nets
(one more), so the ``nets_rerouted`` goal is derived again as at most 3,506;
``cells_added`` stays at most 1,120.

Layout
------

``make eco1 THREADS=8 ROUTE_THREADS=12`` on the tree of ``a291146``
(2 h 39 min, nothing else running but this session's edits):

.. code-block:: text

   flow: placed 544 new cells, displacing 659 fill and decap cells
   patch_cells 525
   repair_cells 19
   cells_added 544
   cells_moved 0
   nets_touched 1753
   route_rounds: round 1 left 489 violations after 8 passes
   route_rounds: round 2 left 0 violations, 0 nets on new cells and 8 checker markers
   route_rounds: round 3 left 0 violations, 0 nets on new cells and 2 checker markers
   route_rounds: round 4 left 0 violations, 0 nets on new cells and 0 checker markers
   route_rounds: clean after 4 rounds, 2450 nets routed in all
   refill_cells 1328

The rounds took 1,890 s, 2,536 s, 1,094 s (7 nets) and 873 s (3 nets) at
12 threads; a round of a few nets still costs the router's first passes over
the whole block. The ECO steps after the route:

.. code-block:: text

   flow: before swaps, setup WNS 1.8 ps, TNS 0.0 ps, 0 slew violations at SS
   flow: 0 cells swapped to SLVT, listed in .../eco1/flow/reports/eco_swaps.txt
   flow: before swaps, setup WNS -54.0 ps, TNS -1405.9 ps at SS with the scaled macro views
   flow: after round 1, 110 swaps, setup WNS 1.8 ps, TNS 0.0 ps at SS with the scaled macro views
   flow: 0 swaps taken back at FF
   flow: 0 swaps taken back at SS
   setup_SS_wns_ps 1.8
   hold_FF_wns_ps 3.0

The worst setup path at SS is again release 1.0's recovery check of
``core_rst_n`` at ``u_core_reset.stage2_q`` (+1.85 ps in the final report),
whose input budget counts from the register nearest the mean clock arrival;
the macro paths were -54.0 ps with the scaled views before the 110 swaps.

Sign-off
--------

``signoff run signoff/xcopy_engine_eco1.toml -j 10 --record`` on the tree of
``0b1ec26`` (the pending row removed), 3,110 s, beside ``make
eco1-own-checks THREADS=4`` and, from its eighth minute, the release run of
``runs/release_1_1.rst`` in another checkout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        48 of 48 items passed, 389 s
   PASS  frozen       6 of 6 items passed, 597 s
   PASS  lvs          7 of 7 items passed, 892 s
   PASS  rtl          6 of 6 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 2615 s
   PASS  ir           2 of 2 items passed, 2779 s
   PASS  drc          3 of 3 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3110 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS xcopy_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

An earlier run of the same layout with the pending row still in place
failed only ``electrical``, with ``fail pending/port_buffers: nothing fails
under the pending row``; it was stopped after its ``rtl`` check, before it
recorded, and the row was removed.

.. table:: Sign-off figures, ``eco1_06`` and this layout

   ============================  ==============  ==============
   Figure                        ``eco1_06``     This layout
   ============================  ==============  ==============
   ``cells_added``               560             560
   ``cells_moved``               0               0
   ``nets_rerouted``             2,447           2,427
   Setup at SS (func)            +2.8 ps         +1.8 ps
   Hold at FF (func)             +2.8 ps         +3.0 ps
   IR drop                       2.60 %          2.60 % (16.4 mV)
   DRC markers                   0               0
   Power                         72.45 mW        72.45 mW
   ``port_buffers``              fails           passes
   ============================  ==============  ==============

Own checks (``make eco1-own-checks THREADS=4``): insertion 318.3 ps and skew
57.0 ps at SS, SLVT 2.02 % of 103,056 cells, utilization 50.0 %, no shape
above M7, the abstract covering the die, the four-state reset (11 control
outputs known), no clock-path slew limit to measure, and the scan shift
simulation (8 chains, 16,620 flops, longest 2,371): ``own-checks: all checks
passed``.

What this does not show
-----------------------

The ECO's route rounds ran once, at 12 threads. Setup at SS is met by
+1.8 ps only; the worst path is release 1.0's recovery check of
``core_rst_n``, and the macro paths rest on the scaled views, an estimate.
