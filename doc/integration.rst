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

``make handoff`` writes every view into ``build/flow/handoff``, from the
committed sources and the routed database of the same checkout. It takes the
layout, the netlist and the parasitics from ``make gds`` and ``make finish``
as they are, and writes the rest from ``final.odb`` and ``final.spef``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``xcopy_engine.gds``
     - The routed block, M1 to M7, with its filler and decap cells (a copy
       of ``final.gds``)
   * - Abstract
     - ``xcopy_engine.lef``
     - Outline 282.096 x 201.96 um, signal pins, VDD and VSS on M7, and
       every layer that carries a shape blocked over the whole outline
   * - Netlist for timing
     - ``xcopy_engine.v``
     - The routed netlist with scan and the clock tree, without supply pins
       (a copy of ``final.v``)
   * - Netlist for LVS
     - ``xcopy_engine_lvs.v``
     - The same instances, filler, decap, tap and tie cells included, with
       VDD and VSS on every cell and as ports (``write_verilog
       -include_pwr_gnd`` from ``final.odb``)
   * - Parasitics
     - ``xcopy_engine.spef``
     - One extraction, used at SS, TT and FF (a copy of ``final.spef``)
   * - Constraints
     - ``xcopy_engine_MODE_CORNER.sdc``
     - Stand-alone constraints of the modes ``func`` and ``shift`` at SS, TT
       and FF, with the port budgets as plain numbers
   * - Timing models
     - ``xcopy_engine_MODE_CORNER.lib``, ``xcopy_engine_MODE_CORNER_min.lib``
     - Both modes at SS, TT and FF, for maximum and for minimum delays,
       written by OpenSTA from the routed design and corrected against it
   * - Macro placement
     - ``macro_placement.tsv``
     - Instance, master, lower left corner, orientation and halo of each
       SRAM macro
   * - Manifest
     - ``MANIFEST.tsv``
     - Each file above with its SHA-256, size, the command that wrote it,
       the commit of the checkout and the routed run it comes from

The commit carries the mark ``dirty`` where the checkout held uncommitted
changes when the views were written. The run is the name given as
``HANDOFF_RUN`` (the build folder by default) together with the SHA-256 of
``final.odb``. The block's own constraints stay in ``constraints/``
(``func.sdc``, ``shift.sdc`` and the files they read), and ``final.sdc`` in
``build/flow`` is the functional mode as the flow wrote it after routing.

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

Macro placement
---------------

The block holds eleven SRAM macros, placed by the floorplan and fixed from
then on. ``macro_placement.tsv`` lists them as the routed database holds
them, and the table below gives the same list. The columns x and y give the
lower left corner of each placed macro in um, from the block's origin. The
halo is the keep-out on each side of the macro, in which the floorplan cut
the standard cell rows. The database keeps no halo on the instances, so the
script that writes the list takes the floorplan's setting and fails if any
row comes closer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orientation
     - Halo (um)
   * - ``u_seg_queue.u_queue_high.u_macro``
     - ``fakeram7_128x64``
     - 69.052
     - 179.280
     - MY
     - 1.0
   * - ``u_seg_queue.u_queue_low.u_macro``
     - ``fakeram7_128x64``
     - 69.052
     - 157.656
     - R180
     - 1.0
   * - ``u_staging_buffer.u_bank0_high.u_macro``
     - ``fakeram_256x128``
     - 192.820
     - 116.880
     - R0
     - 1.0
   * - ``u_staging_buffer.u_bank0_low.u_macro``
     - ``fakeram_256x128``
     - 158.064
     - 116.880
     - MY
     - 1.0
   * - ``u_staging_buffer.u_bank1_high.u_macro``
     - ``fakeram_256x128``
     - 192.820
     - 32.856
     - MX
     - 1.0
   * - ``u_staging_buffer.u_bank1_low.u_macro``
     - ``fakeram_256x128``
     - 158.064
     - 32.856
     - R180
     - 1.0
   * - ``u_staging_buffer.u_bank2_high.u_macro``
     - ``fakeram_256x128``
     - 244.296
     - 116.880
     - R0
     - 1.0
   * - ``u_staging_buffer.u_bank2_low.u_macro``
     - ``fakeram_256x128``
     - 209.540
     - 116.880
     - MY
     - 1.0
   * - ``u_staging_buffer.u_bank3_high.u_macro``
     - ``fakeram_256x128``
     - 244.296
     - 32.856
     - MX
     - 1.0
   * - ``u_staging_buffer.u_bank3_low.u_macro``
     - ``fakeram_256x128``
     - 209.540
     - 32.856
     - R180
     - 1.0
   * - ``u_token_table.u_token_rows.u_macro``
     - ``fakeram7_64x256``
     - 35.802
     - 154.080
     - R0
     - 1.0

You need this list only to read the layout. The macros lie inside the
abstract's blockages, and their pins and supplies are wired inside the
block.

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

Stand-alone constraints
-----------------------

``xcopy_engine_func_CORNER.sdc`` and ``xcopy_engine_shift_CORNER.sdc`` hold
the block's two modes without any reference to the procedures above or to
another file, so you can read them in any tool that reads SDC. They contain
the clocks (propagated), the clock uncertainty (35 ps for setup and 8 ps for
hold), the derates (0.95 early and 1.05 late on cells and nets, 0.90 and
1.10 on the SRAM macros), the case analysis of the mode, a BUFx2 driver on
every input, the output loads, the port budgets and the bounds between the
two clocks.

A budget is written as a plain number against the clock edge, so it adds the
clock arrival at the reference register of the routed block. An input delay
is the budget plus that arrival, and an output delay is the budget minus it.
The late arrival serves ``-max`` and the early arrival ``-min``. Because the
arrival differs by corner, there is one file for each mode and corner, and
each file names its reference registers and arrivals in its header. In the
functional mode at SS, for example, the reference register of ``core_clk``
sees the clock 294.13 ps late and 251.75 ps early. A host input then has
``set_input_delay 739.1338 -clock core_clk -max`` (445 + 294.13) and a host
output ``set_output_delay 150.8662 -clock core_clk -max`` (445 - 294.13).
The minimum output delays are therefore negative. The arrivals hold for this
layout only, so the files are written again whenever the routed block
changes.

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns. Every port there has a budget of 4,000 ps, and the outputs
are loaded with 8 fF.

``make check-handoff-sdc`` times the routed block under the block's own
constraints and under the stand-alone ones, in both modes at SS, TT and FF,
and fails where a port slack differs by more than 0.5 ps. On route 8 the
largest difference was 0.01 ps, over 2,574 port slacks in each corner of the
functional mode and 2,572 in each corner of the shift mode.

Parasitics
----------

``xcopy_engine.spef`` is the one extraction of the routed block, and you use
it at SS, TT and FF alike. The kit's extraction rules hold a single process
corner, so an extraction for each timing corner would give the same file
three times. The corners differ only in the cell and macro libraries that
you read with it.

Timing the block in a parent
----------------------------

Time the block flat for sign-off: read ``final.v`` with the parent's netlist
and ``final.spef`` for its instance. The block meets setup at SS by 4.3 ps
and hold at FF by 0.2 ps in its own sign-off (route 8), so it leaves no
margin for the differences that flat timing in a parent brings. Note that the
flow's ``final.spef`` reads the worst hold path at FF, from
``host_cmd_tuser[31]``, 4 ps worse than the sign-off extraction does.

Each mode has two Liberty models at each corner:
``xcopy_engine_MODE_CORNER.lib`` for maximum delays and setup, and
``xcopy_engine_MODE_CORNER_min.lib`` for minimum delays and hold. Read both
models of the mode and corner that you time, with ``read_liberty -max`` and
``read_liberty -min``. The ``func`` models serve functional timing, and the
``shift`` models serve scan shift, with ``scan_en`` and ``test_mode`` held at
1. The models are written without input drivers, because write_timing_model
adds the driver's delay to every arc and the parent brings its own drivers.
Each model is written in an OpenROAD session that loads its corner alone,
because with several corners loaded the fast model took the slow corner's
clock-to-output delays.

write_timing_model alone gives models that read better than the block at
every port (record ``timing_model_01``). Its setup and hold arcs at the inputs
leave out the 5 % on-chip variation that the block's constraints apply
inside, and each output gets one clock-to-output table, from its slowest
path, so hold at an output with a much shorter fastest path reads far too
well. At SS the raw functional models were up to 30.1 ps too good in setup
at an input and 266.6 ps in hold at an output. ``make handoff`` therefore
times the routed block and a parent that holds only the model in each mode
and at each corner, under the mode's constraints with port budgets counted
from the clock edge, and adds each port's difference to that port's arcs: to
the setup and hold constraints of an input, and to the clock-to-output
tables of an output, the maximum view keeping the slowest path and the
minimum view taking the fastest. It repeats this until no port slack reads
more than 0.5 ps better in the models than in the block.

Each margin is one figure over its whole table, so the models are exact at
the block's own port conditions (inputs without a driver, outputs at 3 or
8 fF) and estimates away from them. ``make check-timing-model`` times the
block and the models again in both modes at SS, TT and FF and fails where a
port slack differs by more than 10 ps. On route 8 no port slack differed
by more than 0.5 ps in either mode at any corner. Because it uses the same conditions as the correction, it
shows that the models carry their margins, not how they behave at other
loads and slews. Time the block flat for sign-off.

Seven-metal kit
---------------

The block uses the ASAP7 kit cut to seven metals. ``flow/derive_kit.py``
derives that kit from the installed platform at build time, and ``make kit``
runs it. To derive the kit yourself, for your own tools or for a parent
that routes on the same stack, run it with ``FLOW_HOME`` set to the
installed flow, or with ``--platform`` pointing at the ASAP7 platform folder:

.. code-block:: sh

   python3 flow/derive_kit.py --out build/kit

The script only removes what lies above M7, and it fails if the platform's
files no longer match what it expects. It writes five files into the
folder given by ``--out``:

.. list-table::
   :header-rows: 1

   * - File
     - Derived from
     - Removed
   * - ``asap7_tech_7m.lef``
     - The technology LEF
     - The layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and
       VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9
   * - ``set_rc.tcl``
     - The RC settings
     - The resistance of the vias V7 and V8
   * - ``make_tracks.tcl``
     - The routing tracks
     - The tracks on M8, M9 and Pad
   * - ``asap7_7m.lyt``
     - The KLayout technology
     - The layer map entries, connections and symbols of the removed layers
   * - ``asap7_7m.map``
     - The layer map of the KLayout technology
     - The same entries as in ``asap7_7m.lyt``, written one to a line

The script checks that every line it keeps in the LEF, the RC settings and
the tracks stands unchanged in the original, so nothing there is added or
edited. The KLayout technology is the exception. Its list of LEF files is
pointed at the derived technology LEF and at the platform's cell and macro
LEFs, and its base path is cleared, so that the GDS stream finds its views
from any folder. The layer numbers are those of the platform, so you run
the platform's DRC and LVS decks as they are.
