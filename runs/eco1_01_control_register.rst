ECO 1: the CONTROL register on release 1.0
==========================================

The first functional ECO adds the CONTROL register (plan, First functional
ECO) to release 1.0's routed database. This record covers the patched copy's
bench, the gate-level patch, the patch and repair stage, three attempts at
the route of the touched nets, and the checks run on the patched netlist.
The runs used release 1.0's build folder, rebuilt by route 9
(``runs/route_09_clock_spacing.rst``), and the commits ``84d0cbc`` to the
commit that adds this record. The ECO level is not signed off: its layout is
not routed clean, and its gate-level patch fails ``rtl`` on six registers.

Bench on the patched copy
-------------------------

``signoff run signoff/xcopy_engine_eco1.toml --only design,bench,coverage,mutants -j 6``
on ``1fed0a6``'s patches: the eleven runs pass (release 1.0's ten and the new
``control``), staged copy rate 32.00 B/cycle in the workload with CONTROL at 0
and at 3, segment to first command 6 cycles against the bound of 10, coverage
100 % of lines and 99.83 % of branches, mutants 29 of 30 and 18 of 20 in
control, the survivors release 1.0's three. ``tests/refcheck.py`` of the
patched copy matches all eleven transcripts and fails on the new hand-edited
case ``control_bad_old_bits``. Release 1.0's ten runs give transcripts equal
to release 1.0's, cycle for cycle, with CONTROL at 0. The 1.0 smoke run
listed 01Ch among the unlisted addresses; the patch moves that probe to 038h.

Gate-level patch
----------------

``eco/control_patch.py`` against release 1.0's ``final.v`` and the synthesis
of the patched RTL (frozen script, 90,785 cells):

.. code-block:: text

   control_patch: 15 registers added, 88 registers with a new next state, seen in 105588 of 262144 patterns (982 s)
   control_patch: copied 469 cells into the cones (1540 s)
   control_patch: 294 old cells left without a load

Of the 88 registers, 48 were patched by an override of release 1.0's next
state and 40 by a copy of their cone. A first version compared on uniform
patterns only and saw 37 of the 40 APB holding registers change; the focused
patterns (the patterns that showed a change, repeated with a few bits
flipped) find all 40. A version without overrides copied 761 cells and
removed 637.

Patch and repair stage
----------------------

``eco/eco1_stage.tcl`` on release 1.0's ``final.odb``, with the committed
patch:

.. code-block:: text

   flow: patch added 484 cells (with 0 tie cells) and removed 294
   flow: repair added 18 cells
   flow: 3 threshold swaps of release 1.0 cells kept, 4 wider resizes taken back
   worst slack max 20.40
   worst slack min 6.48
   flow: placed 502 new cells, displacing 588 fill and decap cells
   flow: 1598 nets touched

The slacks are on placement estimates, with the setup margin of 20 ps that
the stage repairs to. A first run held every release 1.0 cell as
``dont_touch`` and stopped when the repair had to buffer a changed net with a
held load (RSZ-3006); a second let the repair widen four release 1.0 cells,
which then overlapped their neighbours (DPL-0033). The stage now holds only
the untouched nets and takes back any resize that widens a cell.

Sign-off's ``frozen`` on the patched database (before routing) passes 6 of 6
items, with the 294 removed cells as the only ``except`` entries:
``cells_added`` 502, ``cells_moved`` 0 (the fill and decap cells are not
judged).

Route of the touched nets
-------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Outcome
   * - 1
     - Incremental global route of the touched nets among release 1.0's wires,
       then the detailed router on the whole database (release 1.0's own ECO
       method)
     - Global route crashed (signal 11 in ``updateDirtyRoutes``) while the
       patch deleted nets inside the incremental session. With the patch
       applied before the session, the detailed router stopped 8 minutes in
       on three pins without an access point on untouched scan enable nets
       (DRT-1231). With those nets' wires removed too, the second round's
       violations grew from 2,861 to 21,414 within its first pass; stopped.
   * - 2
     - Every untouched net held as special shapes (1,970,311 shapes on
       103,816 nets), a fresh global route of the touched nets, then the
       detailed router
     - The global router does not count the held shapes (1.04 % usage), so
       its guides run through full regions: 12,201 violations after the first
       pass, then 4,187, 3,240, 1,865, 1,565, 1,454 and 1,371 after pass 7;
       stopped.
   * - 3
     - Incremental global route among release 1.0's wires (so that the guides
       see them), then every untouched net held as special shapes and the
       detailed router on the touched nets
     - 6,954 violations after the first pass, then 1,734, 1,155, 464, 350
       and down to 169 after pass 16; the router's wider passes then rose to
       397 and 508, with 206 after pass 24. Stopped unfinished when the work
       landed, after 26 passes in about 45 minutes.

Checks on the patched netlist
-----------------------------

On the database of the patch and repair stage (not routed), with a copy of
the ECO level's configuration that points at it:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 89 s
   PASS  crossings    6 of 6 items passed, 193 s
   PASS  frozen       6 of 6 items passed, 372 s
   FAIL  equiv        4 of 6 items passed, 606 s
   FAIL  rtl          5 of 6 items passed, 720 s
           fail registers: 6 of 16661 registers' next states differ from the RTL: u_apb_regs.read_hold[18], u_apb_regs.read_hold[22], u_apb_regs.read_hold[24], u_apb_regs.read_hold[28], u_apb_regs.read_hold[30] and 1 more

The sixth register is ``u_translator.retry``. These are real faults of the
patch. The patch script takes a net of release 1.0 as a cut point, and an
override's condition and value as valid, when they carry the same values on
every pattern; the five read-back bits are high bits of the occupancy counts
(ring entries and valid tokens), which random patterns almost never set, and
``retry``'s load enable was cut at a net that agrees with the translator's
record-taken signal on every pattern but not in every state. ``fua``, built
the same way, took another net and is correct. The own check ``patch``
(``eco/check_patch.py``) passed the same netlist on 262,144 uniform patterns
and so missed these faults too; it failed on release 1.0's unpatched netlist
(88 registers and 15 unmatched), as a bad input.

``equiv`` also lists the sixteen TOKEN_TIMEOUT registers and seven read-back
bits as unmatched or differing, and 14 of the token table's write data
inputs. The new synthesis names the TOKEN_TIMEOUT registers with another
suffix (``$_SDFFE_PN0P_`` for ``$_SDFFE_PN0N_``), so the comparison by name
does not pair them, and what they feed follows; ``rtl``, which pairs by the
RTL's names, finds them equal.

What follows
------------

- Prove each cut point and override before it is used (a SAT check of the
  two cones, not random patterns), and rename the layout's registers to the
  new synthesis's names where the suffix changed.
- Finish the route (attempt 3 or its successor), then run release 1.0's
  extraction, threshold swap and final view scripts in the ECO's folder, the
  ECO's hand-off views, own checks and the whole sign-off run of the ECO
  level.
- Release 1.1 was not made.
