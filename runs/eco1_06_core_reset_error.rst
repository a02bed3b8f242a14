ECO 1, sixth record: the core reset's error on an ending core register access
==============================================================================

This record follows ``runs/eco1_05_clean_checkout.rst``. It covers the
second change of release 1.1, the bench test that shows the fault, the
gate-level patch written again for both changes, and the ECO's layout and
sign-off from release 1.0 rebuilt in an empty build folder.

The fault
---------

A core register access that the core performed just before a core reset
ended without ``apb_pslverr`` while the core was already in reset. The APB
side sees both the acknowledge and the core reset through two-flop
synchronizers of the same latency, so an acknowledge raised before the reset
reached the APB side first, and the access ended at its usual edge without
an error. No synchronized copy of the reset can close the window, because the
reset can start after the edge that decides the access.

The mend (``eco/control_rtl.patch``, ``rtl/apb_regs.sv``) adds a reset
synchronizer of the core reset on the APB side, ``core_reset_stage`` and
``core_running_now``, cleared at once by the core's synchronized reset, and
drives ``apb_pslverr`` from the registered error OR ``apb_pready`` AND a core
register address AND that synchronizer in reset. The error register keeps its
name, so release 1.0's flip-flop stays in the layout.

Bench
-----

The ECO bench's ``control`` run now sweeps ``core_rst_n`` falling 0.5 to 33.5
ns after the third ``apb_clk`` edge of a core register access, in 1 ns steps,
at the minimum length of 50 ns, for writes and reads of CONTROL, COPY_LIMIT
and NAMESPACE[5] (204 accesses). Every access that had not ended when the
reset fell must end with ``apb_pslverr`` within four edges, every access that
ended before it must end without an error, and each register must read its
reset value afterwards.

On the patched copy with the RTL patch from before the mend (the CONTROL
register alone), ``signoff run signoff/xcopy_engine_eco1.toml --only
design,bench``:

.. code-block:: text

   [110039] 204 accesses across a core reset: 110 refused with pslverr, 24 ended before it, 70 missed
   BENCH FAIL: 70 errors
   FAIL  bench        14 of 15 items passed, 138 s

Every miss ended at the sixth edge without ``apb_pslverr``, with the reset
falling 18.5 to 29.5 ns after the third edge, and a read returned the value
from before the reset. With the mend, ``make eco1-ci`` passed the bench (15
of 15):

.. code-block:: text

   [110039] 204 accesses across a core reset: 180 refused with pslverr, 24 ended before it, 0 missed

``make eco1-bench`` gave 100 % of lines and 99.83 % of branches, and mutants
29 of 30 and 18 of 20 in control; the survivors are release 1.0's three.
Survivor 25 (the core side's refusal held at 0) shows only for a core reset
shorter than the 50 ns minimum, so the sweep at the minimum length leaves it.

Gate-level patch
----------------

``eco/control_patch.py`` now also patches an output whose function changes
and adds flip-flops with an asynchronous reset under their own master, off
the scan chains. Written from release 1.0's rebuilt netlist and the synthesis
of the patched RTL (``make eco1-patch``, 451 s):

.. code-block:: text

   control_patch: proof 1: 3535 cut points (27 false), 110 next states (1 differ), 507 cells (383 s)
   control_patch: proof 2: 0 cut points (0 false), 110 next states (0 differ), 508 cells (409 s)
   control_patch: proof 2: 17157 other next states and outputs, 0 differ (435 s)
   control_patch: every patched next state and output proved equal to the new synthesis (105 registers, 1 outputs, 3508 cut points, 0 overrides taken back)
   control_patch: 348 old cells left without a load

``apb_pslverr`` is a cone copy of three cells (an OAI21 fed by a NAND2 of
``core_running_now`` and the address decode). The synthesis of the patched
RTL numbers every gate afresh, so the CONTROL register's cones were matched
again too: 508 cells copied where the CONTROL register alone took 471, and
348 old cells removed where it removed 295.

.. table:: The patch and the ECO stage

   ========================  ===================  ==================
   Figure                    CONTROL alone        Both changes
   ========================  ===================  ==================
   Flip-flops added          15                   17
   Cells copied              471                  508
   Old cells removed         295                  348
   Repair cells              18                   19
   ``cells_added`` (stage)   504                  544
   Nets touched              1,597                1,752
   ========================  ===================  ==================

The goals are derived from this patch as the plan says: ``cells_added`` at
most 1,120 and ``nets_rerouted`` at most 3,504.

Layout
------

Release 1.0 was rebuilt from synthesis to GDS in an empty build folder
(``make build/flow/final.gds THREADS=8 ROUTE_THREADS=12``, commit
``7b3c7d1``'s flow). Its sign-off run was not repeated in this session.

The ECO stage (``make eco1 THREADS=8 ROUTE_THREADS=12``) placed 544 new cells,
displacing 659 fill and decap cells, and moved none:

.. code-block:: text

   patch_cells 525
   repair_cells 19
   cells_added 544
   cells_moved 0
   nets_touched 1752

Route round 1 (1,794 nets, 8 passes) left 478 violations (the CONTROL
register alone: 620).
Round 1 released 669 held nets (169 named by its violations, 500 within
0.2 um of one). Round 2 routed 2,463 nets to 0 violations and left 3
checker markers, round 3 rerouted the 6 nets they name and left 5 markers of
its own, all on M2 around (30.4, 46.0) um between three nets, and round 4
rerouted those to a clean layout:

.. code-block:: text

   route_rounds: round 1 left 478 violations after 8 passes
   route_rounds: round 2 left 0 violations, 0 nets on new cells and 3 checker markers
   route_rounds: round 3 left 0 violations, 0 nets on new cells and 5 checker markers
   route_rounds: round 4 left 0 violations, 0 nets on new cells and 0 checker markers
   route_rounds: clean after 4 rounds, 2467 nets routed in all

Round 1 took 1,931 s and round 2 2,591 s at 12 threads, while CI and a
timing run shared the machine.

SRAM macro paths
----------------

Release 1.0's layout, timed with the fakeram views scaled by the kit's
SS/TT ratio (run ``macro_timing_01``), misses setup at SS by 48.5 ps on the
token table's read into ``tokens_valid``, a walker path of 20 cells after
the read. The ECO stage now times the layout with the scaled SS views after
its hold step and gives every cell of a failing path its SLVT twin of the
same footprint (``eco/eco1_macro_swap.tcl``); with the kit's views no path
fails, so every path that fails there is a macro path. The swaps go into the
swap list, so that the FF check after them can take back any that breaks
hold. On a scratch copy of release 1.0's ECO database the stage took the
scaled worst slack from -48.5 ps to +14.0 ps with 110 swaps. On the ECO's
layout:

.. code-block:: text

   flow: before swaps, setup WNS 2.8 ps, TNS 0.0 ps, 0 slew violations at SS
   flow: 0 cells swapped to SLVT, listed in .../eco1/flow/reports/eco_swaps.txt
   flow: before swaps, setup WNS -49.8 ps, TNS -1376.2 ps at SS with the scaled macro views
   flow: after round 1, 110 swaps, setup WNS 2.8 ps, TNS 0.0 ps at SS with the scaled macro views
   flow: 0 swaps taken back at FF
   setup_SS_wns_ps 2.8
   hold_FF_wns_ps 2.8

The first two lines are release 1.0's swap stage (kit views), which found
nothing to swap. After the macro swaps the worst path with the scaled views
is no longer a macro path but the recovery check of ``core_rst_n`` at
``u_core_reset.stage2_q``, +2.8 ps, the same figure as with the kit's views.
That path's input budget counts from the clock arrival at the register
nearest the mean arrival (``u_completion_tracker.c1_live_q``, 282.2 ps), and
the ECO's new flip-flops move that mean; the path itself is release 1.0's.

Sign-off
--------

On that build, ``signoff run signoff/xcopy_engine_eco1.toml -j 10 --record``
(3,350 s, beside the ECO's hand-off views and own checks):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 536 s
   FAIL  electrical   12 of 13 items passed, 554 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pslverr
   PASS  crossings    6 of 6 items passed, 562 s
   PASS  slack        48 of 48 items passed, 595 s
   PASS  frozen       6 of 6 items passed, 688 s
   PASS  rtl          6 of 6 items passed, 1295 s
   PASS  routing      6 of 6 items passed, 2336 s
   PASS  ir           2 of 2 items passed, 3236 s
   PASS  drc          3 of 3 items passed, 3278 s
   SIGNOFF FAIL xcopy_engine_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

.. table:: Sign-off figures, the CONTROL register alone (``eco1_05``) and both changes

   ============================  ==============  ==============
   Figure                        CONTROL alone   Both changes
   ============================  ==============  ==============
   ``cells_added``               520             560
   ``cells_moved``               0               0
   ``nets_rerouted``             2,278           2,447
   Setup at SS (func)            +16.5 ps        +2.8 ps
   Hold at FF (func)             +3.2 ps         +2.8 ps
   IR drop                       2.60 %          2.60 %
   Power                         72.46 mW        72.45 mW
   ============================  ==============  ==============

The one failing item is the patch's: ``patch_port`` keeps the port on its net
and moves release 1.0's driver, an output buffer, onto the net of the old
value, so the new OAI21 drives ``apb_pslverr`` directly. The mend is for
``eco/control_patch.py`` to patch the net ahead of that buffer (the port's
function is the buffer's input's), which changes the patch and needs the
ECO's layout and sign-off again; it was not made in this run. The row stands
in ``signoff/pending``.

Setup at SS fell from +16.5 ps to +2.8 ps. The worst path is release 1.0's
recovery check of ``core_rst_n`` at ``u_core_reset.stage2_q``, whose input
budget counts from the register nearest the mean clock arrival, which the
new flip-flops move; it is met.

Own checks (``make eco1-own-checks``): insertion 318.9 ps and skew 57.6 ps at
SS, SLVT 2.02 % of 103,057 cells, utilization 50.0 %, no shape above M7, the
abstract covering the die, and no clock-path slew limit to measure.
The four-state reset check passed (all 11 control outputs known), and the
scan shift simulation passed (8 chains, 16,620 flops, longest 2,371), so every
own check passes (``own exit 0``).

What this does not show
-----------------------

Release 1.0's sign-off run was not repeated on its rebuilt database, and
whether that database equals route 9's byte for byte was not compared (the
earlier build folders were gone). The ECO's route rounds ran once, at 12
threads.
