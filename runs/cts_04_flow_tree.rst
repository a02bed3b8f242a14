Clock tree 4: the flow's tree and post-tree repair
==================================================

The own tree of record cts_03 ran as the flow's clock tree stage on the
placement of commit ce2e04d (run place_04_register_refusal: setup -13.2 ps,
hold +15.7 ps at SS with ideal clocks, 90,820 cells). The stage's own
measurement with M6 wires::

   flow: 56 clock gates cloned to 766, at most 16 registers each
   flow: core_clk drives 8418 registers, 766 gates and 11 macros
   flow: root at (139.6, 90.0) um, 226.3 um from the pin, 1 repeaters
   flow: core_clk misses its tree targets (insertion 356.0 ps, skew 51.6 ps)

Post-tree repair loads SS and FF. Setup repair works on the worst endpoint,
hold repair on every endpoint with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Before repair (ps)
     - After repair (ps)
   * - SS setup WNS / TNS
     - -111.9 / -23,800.1
     - -0.4 / -0.4
   * - SS hold WNS
     - -25.1
     - +8.9
   * - FF setup WNS
     - +146.6
     - +177.5
   * - FF hold WNS / TNS
     - -34.1 / -15,126.2
     - +7.5 / 0.0

Repair inserted 6,216 hold buffers (8 minutes on 8 threads). Global route on
the repaired database had no overflow, and measured the tree at 319.8 ps of
insertion and 55.5 ps of skew on the routes' own wires. Setup there read
-43.6 ps (TNS -16.4 ns) at SS, mostly parser paths that start on late
registers and end on early ones, so a repair stage on global-route wires was
added. It brought setup to -7.1 ps (TNS -24.4 ps), with hold at +9.9 ps SS
and +6.4 ps FF, adding 32 buffers and 460 hold buffers.

Not yet measured: the tree on extracted wires, and slew at each tree pin.
