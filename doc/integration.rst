Copy engine integration
=======================

The copy engine is delivered as one hard block, ``xcopy_engine``, routed on
M1 to M7 of ASAP7. You place it as a macro, feed its supply at M7, bring its
two clocks and resets to the pins named below, and time it either flat from
its netlist and parasitics or from its timing models. This note gives what
you need for that. The behaviour at the ports is in the interface
specification, and the floorplan and clock structure in the plan.

Views
-----

``make gds`` and ``make handoff`` write every view from the committed
sources, into ``build/flow``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``final.gds``
     - The routed block, M1 to M7, with fill
   * - Abstract
     - ``handoff/xcopy_engine.lef``
     - Outline 282.096 x 201.96 um, signal pins, VDD and VSS on M7, and
       every layer that carries a shape blocked over the whole outline
   * - Netlist
     - ``final.v``
     - The routed netlist, with scan and the clock tree
   * - Parasitics
     - ``final.spef``
     - One extraction, used at SS, TT and FF
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``; ``final.sdc``
     - The block's two modes, and the functional mode as the flow wrote it
       after routing
   * - Timing models
     - ``handoff/xcopy_engine_SS.lib``, ``_TT.lib``, ``_FF.lib`` and
       ``handoff/xcopy_engine_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - The functional mode at each corner, for maximum and for minimum
       delays, written by OpenSTA from the routed design and corrected
       against it (see below)

Placement and pins
------------------

The abstract is of class BLOCK, with its origin at the lower left corner.
The pins are on three edges, each bus in bit order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - The host streams (390)
   * - East
     - M4
     - The drive ports (927)
   * - South
     - M5, 0.96 um pitch
     - APB, clocks, resets, scan and test (103); ``core_clk`` at x = 2.064 um

The abstract blocks M1 to M7 over the whole outline, so you route over the
block only above M7.

Power
-----

VDD and VSS are M7 straps across the full height of the block, in groups of
seven 0.416 um straps 2.5 um apart. The block is designed to be fed from
16 um bumps on M7, each rail on a 50 um grid, VDD starting at (12.5, 24.5) um
from the block's origin and VSS offset by 25 um in x and y. The feed points
that the sign-off IR analysis used (168 on VDD, 140 on VSS) are listed in
``signoff/power_sources.toml``. If your supply lands elsewhere, the static
drop inside the block will differ from the 2.54 % (VDD) and 2.63 % (VSS) at
SS of the block's sign-off run (route 8); repeat the analysis with your feed
points.

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``apb_clk`` (100 MHz) are asynchronous to each
other, and the block synchronizes every crossing internally. Both clock trees
are inside the block, so you drive each clock pin from your own tree and
balance it against the insertion delay below. The pins are marked as plain
signals in the abstract, so declare them as clock pins in your tree builder.

The figures below are from the routed layout of ``route_08_names_fanout``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS, latest register
     - Earliest register
     - Sinks
   * - ``core_clk``
     - 317.0 ps
     - 257.5 ps
     - 16,534 registers and 11 macro clock pins
   * - ``apb_clk``
     - 101.9 ps
     - 94.9 ps
     - 81 registers

Both resets assert asynchronously and are released synchronously inside the
block. Their minimum low times are in the interface specification. Hold
``test_mode`` and ``scan_en`` low in functional operation.

The drive port engines must be reset with ``core_rst_n``, so that a command
that the reset cuts on ``drv_sq`` is discarded on both sides. Completions and
read data from before a core reset carry the other epoch in bit 7 of the
command identifier and of ``drv_rd_tid``, and the block drops and counts
them.

Port budgets
------------

Each port's budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input delay of 445 ps on a host port
means that the data may arrive up to 445 ps after the clock reaches the
block's registers on average, and the block closes its own path in the rest
of the cycle. The minimum input and output delays are 0, so the parent must
keep its own hold margin at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget (input and output)
     - Output load
   * - ``host_*``, ``core_rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 445 ps (40 % of the period)
     - 3 fF (``scan_out``: 8 fF)
   * - ``drv_*``
     - ``core_clk``
     - 610 ps (55 %)
     - 8 fF
   * - ``apb_*``, ``apb_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 4,000 ps (40 %)
     - 3 fF (``scan_out[7]``: 8 fF)

The block's constraints drive every input from a BUFx2 and source the port
budget procedures of the sign-off command, which find the register nearest
the mean arrival. ``final.sdc`` holds the same budgets with that register's
clock pin written out as the reference pin.

Timing the block in a parent
----------------------------

Time the block flat for sign-off: read ``final.v`` with the parent's netlist
and ``final.spef`` for its instance. The block meets setup at SS by 4.3 ps
and hold at FF by 0.2 ps in its own sign-off (route 8), so it leaves no
margin for the differences that flat timing in a parent brings. Note that the
flow's ``final.spef`` reads the worst hold path at FF, from
``host_cmd_tuser[31]``, 4 ps worse than the sign-off extraction does.

Each corner has two Liberty models: ``xcopy_engine_CORNER.lib`` for maximum
delays and setup, and ``xcopy_engine_CORNER_min.lib`` for minimum delays and
hold. Read both, with ``read_liberty -max`` and ``read_liberty -min``. The
models are written without input drivers, because write_timing_model adds
the driver's delay to every arc and the parent brings its own drivers.

write_timing_model alone gives models that read better than the block at
every port (record ``timing_model_01``). Its setup and hold arcs at the inputs
leave out the 5 % on-chip variation that the block's constraints apply
inside, and each output gets one clock-to-output table, from its slowest
path, so hold at an output with a much shorter fastest path reads far too
well. At SS the raw models were up to 30.1 ps too good in setup at an input
and 266.6 ps in hold at an output. ``make handoff`` therefore times the
routed block and a parent that holds only the model at each corner, under the
block's functional constraints with port budgets counted from the clock edge,
and adds each port's difference to that port's arcs: to the setup and hold
constraints of an input, and to the clock-to-output tables of an output, the
maximum view keeping the slowest path and the minimum view taking the
fastest. It repeats this until no port slack reads more than 0.5 ps better in
the models than in the block.

Each margin is one figure over its whole table, so the models are exact at
the block's own port conditions (inputs without a driver, outputs at 3 or
8 fF) and estimates away from them. ``make check-timing-model`` times the
block and the models again at SS, TT and FF and fails where a port slack
differs by more than 10 ps. Because it uses the same conditions as the
correction, it shows that the models carry their margins, not how they
behave at other loads and slews. Time the block flat for sign-off.
