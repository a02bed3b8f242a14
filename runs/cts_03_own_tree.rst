Clock tree 3: a tree of our own for core_clk
=============================================

The first tree (record cts_01) came from the tree builder and missed both
targets: 473.2 ps of insertion and 122.4 ps of skew. Reading its paths showed
three causes:

- The builder splits the register tree into binary levels. The ungated
  registers saw eight buffer levels below a root that was itself 166 ps from
  the pin, behind three SLVT wire buffers that ``repair_clock_nets`` had added.
- The 56 clock gates went on a tree of their own (the builder counts them as
  macro sinks), so a gate's clock pin arrived about 170 ps ahead of the
  registers that launch its enable. The worst setup paths after the tree were
  the gate enables (-106 ps) and the parser's target registers (-104 ps), both
  caused by that offset rather than by logic depth.
- Each gate drove up to 512 registers spread over 115 by 57 um.

Cloning the gates and leaving them on the builder's tree (trial v2) kept the
split between the gate tree and the register tree: 462.7 ps and 147.5 ps.

Fix
---

The clock tree stage now builds core_clk itself (``flow/cts.tcl``), and uses
the builder only for apb_clk:

- Each clock gate is cloned by location, one ICGx4 copy for each compact group
  of at most 16 registers within 25 um, all copies on the gate's enable and
  test enable. A copy drives its registers directly and stands in for a leaf
  buffer, so gated and free registers see the same number of stages.
- Free registers get BUFx16f leaf buffers, at most 24 registers within 25 um.
  Each macro gets a buffer of its own beside its clock pin (25 fF).
- Three levels of BUFx24 stand above the leaves, with fanouts of 12, 8 and 4
  within 60, 140 and 400 um. A driver stands at the middle of its loads'
  bounding box, which evens out its longest wires.
- The port's own driver is weak, so a repeater stands at the pin and drives
  the root over the west side and across.
- Drivers of early subtrees are swapped for slower cells, from the top level
  down, as far as their latest sink stays below the tree's latest.
- Clock nets route on M6 and M7, and the nets above the second level get a
  rule of twice the width and spacing. Their RC per micron is well below M5's.
- The enables of the gate copies are buffered by ``repair_design`` in the same
  stage; without it the first post-tree repair saw one AO21 drive 43 gate
  enables at 1.16 ns of slew (setup -430.5 ps).

Trials
------

Runs c1 to c6 used the placement of commit 3ef7c63, runs t1 to t5 the
placement after the register-file fix of commit ce2e04d. Figures are the
stage's own measurement at SS, with placement estimates of the wires (M5 RC,
later M6 RC), or on global routes where stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion (ps)
     - Skew (ps)
   * - cts_01
     - tree builder, gates on their own tree
     - 473.2
     - 122.4
   * - v2
     - tree builder, gate clones
     - 462.7
     - 147.5
   * - c1
     - own tree, LVT, two levels
     - 479.4
     - 111.7
   * - c3
     - own tree in SLVT
     - 413.2
     - 119.0
   * - c6
     - three levels, fanout 4 at the top
     - 397.5
     - 90.2
   * - t1
     - repeaters every 70 um on long branches, balancing
     - 403.2
     - 92.6
   * - t4
     - no repeaters past the pin, clocks on M6 and M7
     - 356.0
     - 51.6
   * - t4, global routes
     - the same, double-width upper nets
     - 319.4
     - 55.4

On global routes t4 had no overflow, after 50 extra congestion iterations
(755 s for the stage on 3 threads). Its setup WNS before post-tree repair was
-156.7 ps at SS. The routed and extracted figures are in the flow's later
records; the placement estimate and the global-route estimate differ by
36.6 ps, so the final figure must come from the extracted layout.

Not checked in these trials: slew at every tree pin (the SDC sets no
clock-path slew limit), hold at FF, and the effect of the double-width rule
on detailed routing.
