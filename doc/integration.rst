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
   * - Scan chain order
     - ``xcopy_engine_scan_chains.txt``
     - One scan flip-flop a line (chain, position, clock, instance), as the
       flow stitched them (a copy of ``scan_chains.txt``)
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

Outline and pins
----------------

The block is a rectangle of 282.096 x 201.96 um, with its origin at the lower
left corner. The core, which holds the rows and the macros, is 279.936 x
199.80 um and lies 1.08 um inside every edge, from (1.08, 1.08) to (281.016,
200.88) um. The abstract is of class BLOCK.

The signal pins are on the west, south and east edges, and the north edge has
none. Each pin is a shape 0.024 um wide that reaches 0.192 um into the block
from its edge. Every bus is in bit order, with bit 0 at its south end on the
west and east edges and at its west end on the south edge, so every bus runs
from south to north or from west to east. The table gives the ports of each
edge in the order in which they follow one another along it. Positions are
pin centres in um from the block's origin, y on the west and east edges and
x on the south edge, for the lowest bit (first) and the highest (last).

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports, in order along the edge
     - Pins
     - First
     - Last
     - Pitch (um)
   * - West, M4
     - ``host_sts_tdata[63:0]``
     - 64
     - 3.324
     - 34.956
     - 0.502
   * -
     - ``host_sts_tlast``, ``host_sts_tready``, ``host_sts_tvalid``
     - 3
     - 35.484
     - 36.444
     - 0.480
   * -
     - ``host_cmd_tdata[255:0]``
     - 256
     - 36.972
     - 164.988
     - 0.502
   * -
     - ``host_cmd_tkeep[31:0]``
     - 32
     - 165.516
     - 181.068
     - 0.502
   * -
     - ``host_cmd_tlast``, ``host_cmd_tready``
     - 2
     - 181.548
     - 182.076
     - 0.528
   * -
     - ``host_cmd_tuser[31:0]``
     - 32
     - 182.556
     - 198.108
     - 0.502
   * -
     - ``host_cmd_tvalid``
     - 1
     - 198.636
     -
     -
   * - South, M5
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - 4
     - 2.076
     - 4.956
     - 0.960
   * -
     - ``scan_in[7:0]``
     - 8
     - 5.916
     - 12.636
     - 0.960
   * -
     - ``scan_out[7:0]``
     - 8
     - 13.596
     - 20.316
     - 0.960
   * -
     - ``apb_rst_n``, ``apb_clk``
     - 2
     - 21.276
     - 22.236
     - 0.960
   * -
     - ``apb_paddr[11:0]``
     - 12
     - 23.196
     - 33.756
     - 0.960
   * -
     - ``apb_penable``
     - 1
     - 34.716
     -
     -
   * -
     - ``apb_prdata[31:0]``
     - 32
     - 35.676
     - 65.436
     - 0.960
   * -
     - ``apb_pready``, ``apb_psel``, ``apb_pslverr``
     - 3
     - 66.396
     - 68.316
     - 0.960
   * -
     - ``apb_pwdata[31:0]``
     - 32
     - 69.276
     - 99.036
     - 0.960
   * -
     - ``apb_pwrite``
     - 1
     - 99.996
     -
     -
   * - East, M4
     - ``drv_sq_data[255:0]``
     - 256
     - 3.180
     - 57.036
     - 0.211
   * -
     - ``drv_sq_drive[3:0]``
     - 4
     - 57.276
     - 57.900
     - 0.208
   * -
     - ``drv_sq_last``, ``drv_sq_ready``, ``drv_sq_valid``
     - 3
     - 58.092
     - 58.524
     - 0.216
   * -
     - ``drv_cq_data[127:0]``
     - 128
     - 58.716
     - 85.548
     - 0.211
   * -
     - ``drv_cq_ready``, ``drv_cq_valid``
     - 2
     - 85.788
     - 85.980
     - 0.192
   * -
     - ``drv_rd_tdata[255:0]``
     - 256
     - 86.172
     - 140.076
     - 0.211
   * -
     - ``drv_rd_tid[7:0]``
     - 8
     - 140.268
     - 141.756
     - 0.213
   * -
     - ``drv_rd_tlast``, ``drv_rd_tready``, ``drv_rd_tvalid``
     - 3
     - 141.948
     - 142.380
     - 0.216
   * -
     - ``drv_wr_tdata[255:0]``
     - 256
     - 142.572
     - 196.428
     - 0.211
   * -
     - ``drv_wr_tid[7:0]``
     - 8
     - 196.668
     - 198.156
     - 0.213
   * -
     - ``drv_wr_tlast``, ``drv_wr_tready``, ``drv_wr_tvalid``
     - 3
     - 198.348
     - 198.780
     - 0.216

That makes 390 pins on the west edge, 103 on the south edge and 927 on the
east edge. The pins lie on the routing tracks, so the steps between
neighbours alternate between 0.480 and 0.528 um on the west edge and between
0.192 and 0.240 um on the east edge, and the table gives their mean. On the
south edge every step is 0.96 um. VDD and VSS are pins on the M7 straps
(section Power).

The table is taken from the routed database of ``route_09``, in which every
pin stands where it stood in route 8. ``scripts/pin_table.py`` prints the
same list from any routed database, one line for each bus with its edge,
layer, first and last position, pitch and order:

.. code-block:: sh

   openroad -python -no_init -threads 1 scripts/pin_table.py build/flow/final.odb

On the seven-metal product nothing can route over the block. The abstract
blocks M1 to M7 over the outline, and M7 is the top metal of the stack, so
your channels must carry every bus round the block. Because the host streams
leave the west edge and the drive ports the east edge, a path from one side
to the other passes the north or the south end of the block. Treat the whole
outline as blocked. The abstract's blockages cover the whole die on every
layer that carries a shape. The abstract released with release 1.0 (written
from ``6db33d7``) had them end at y = 201.491 um, 0.469 um short of the north
edge; if you still use that file, keep your wires out of that strip as well,
or take the abstract that ``make handoff`` writes now.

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

The block takes its supply on M7 alone. VDD and VSS are M7 straps 0.416 um
wide over the full height of the core, in groups of seven straps 2.5 um
apart, one group under each bump column of its rail. Each strap is a pin of
the abstract (42 on VDD and 36 on VSS).

The block is designed to be fed from 16 um bumps on M7, each rail on a 50 um
lattice, with VSS offset by 25 um in x and y. A bump feeds the straps that it
covers, at its centre line. The sign-off IR analysis fed the block at the
points below, which are listed one by one in ``signoff/power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, centre of the strap group (x, um)
     - Bump rows (y, um)
     - Bumps
     - Feed points
   * - VDD
     - 12.292, 62.292, 112.292, 162.292, 212.292, 262.292
     - 24.5, 74.5, 124.5, 174.5
     - 24
     - 168
   * - VSS
     - 37.292, 87.292, 137.292, 187.292, 237.292
     - 49.5, 99.5, 149.5, 199.5
     - 20
     - 140

Centre each bump on its strap group. A group is 15.416 um wide, so a 16 um pad
covers all seven straps only while it stays within 0.29 um of the group's
centre. The easternmost VSS strap (x = 279.792 um) lies under no bump and is
fed through the mesh alone.

The limit is a static drop of 3 % of 0.63 V at SS (18.9 mV) on each rail.
The block's sign-off run on route 9 gave the figures below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at SS
     - Worst point
   * - VDD
     - 2.54 % (16.0 mV)
     - The north segment queue macro, at (77.4, 190.1) um
   * - VSS
     - 2.60 % (16.4 mV)
     - A clock leaf buffer by the east edge, at (278.0, 125.3) um

If your supply lands elsewhere, the drop changes, and the trials recorded
while the grid was designed show by how much. Each was judged by the
sign-off's own IR check, with the feed points moved or the M7 straps rebuilt
on the layout named, so compare figures of the same layout only.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layout
     - VDD
     - VSS
     - Record
   * - As delivered
     - route 9
     - 2.54 %
     - 2.60 %
     - ``route_09_clock_spacing``
   * - As delivered
     - route 8
     - 2.54 %
     - 2.63 %
     - ``route_08_names_fanout``
   * - As delivered
     - route 4, straps rebuilt
     - 2.59 %
     - 2.54 %
     - ``ir_02_bump_origin``
   * - The lattice 12 um further south (first VDD row at 12.5 um)
     - route 4, straps rebuilt
     - 3.26 %
     - 2.45 %
     - ``ir_02_bump_origin``
   * - The lattice 12 um further south, without the wider M5 straps over the
       token table and segment queue macros
     - route 4, straps rebuilt
     - 3.44 %
     - 2.45 %
     - ``ir_01_strap_groups``
   * - The same, with one strap a rail every 12.96 um, so that each bump
       covers one or two straps (44 VDD and 28 VSS feed points)
     - route 4
     - 5.90 %
     - 5.64 %
     - ``ir_01_strap_groups``
   * - As delivered, with the two northern VDD rows feeding nothing (an
       intermediate solve of the sign-off check, not a trial)
     - route 6
     - 14.70 %
     - not read
     - ``route_06_ir_slew_hold``

The VDD rows must not move south. The VDD worst point is the segment queue
macro on the north edge, and a shift of 12 um took VDD over the limit. The
nearest trial to a bump that lands off its group is the first grid, in which
each bump covered only one or two straps. Its drop was 1.7 times that of the
groups of seven on VDD and 2.3 times on VSS. Feed points that miss the
northern rows leave the north of the block several times over the limit.

If your lattice differs from the one above, repeat the static analysis of the
block with your feed points on its M7 straps before you sign off the supply.

Clocks
------

``core_clk`` (900 MHz) and ``apb_clk`` (100 MHz) are asynchronous to each
other, and the block synchronizes every crossing internally. Both clock trees
are inside the block, so you drive each clock pin from your own tree and
balance it against the insertion delay below. The pins are plain signal pins
in the abstract, so declare them as clock pins in your tree builder.

The figures are from the routed layout of ``route_09``, timed in the
functional mode under the block's own constraints, with one corner loaded in
each session. They are rising arrivals in ps from the clock edge at the
BUFx2 that the constraints place in front of each clock pin, so they include
that driver. The late arrivals carry the late derate of 1.05 and the early
ones the early derate of 0.95. The latest and earliest register are taken by
their late arrival. The mean is the average over the registers, macros
aside, of the midpoint between early and late arrival, and the port budgets
count from it (section Port budgets).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latest register
     - Earliest register
     - Earliest register, early
     - Mean
     - Macro clock pins, latest and earliest
   * - ``core_clk``
     - SS
     - 316.9
     - 260.3
     - 225.8
     - 273.0
     - 305.4, 269.0
   * -
     - TT
     - 262.6
     - 209.6
     - 182.2
     - 225.0
     - 244.8, 221.0
   * -
     - FF
     - 235.2
     - 181.6
     - 158.4
     - 200.1
     - 219.1, 196.3
   * - ``apb_clk``
     - SS
     - 101.9
     - 94.9
     - 79.8
     - 89.5
     - none
   * -
     - TT
     - 76.5
     - 69.9
     - 59.0
     - 66.5
     - none
   * -
     - FF
     - 63.1
     - 56.5
     - 48.0
     - 54.4
     - none

``core_clk`` reaches 16,534 registers and the clock pins of the 11 macros,
and ``apb_clk`` 81 registers. Of each figure, the driver and the wire from
the pin to the first buffer take 9.5 ps (``core_clk``) and 25.6 ps
(``apb_clk``) at SS, 6.7 and 17.2 ps at TT and 5.1 and 12.8 ps at FF.

Balance those of your registers that exchange data with the block against
the mean arrival of the corner, since the budgets assume it. The spread between
the latest and the earliest register is the block's own skew, which its
timing closure covers. You can print the figures of any routed layout with
``scripts/clock_insertion.py``. It runs one OpenROAD session for each
corner, because with several corners loaded in one session the arrivals mix
corners, and in each session it reads the parasitics after the database and
before the constraints, because the port budgets take their reference
register from the arrivals that stand when the constraints are read:

.. code-block:: sh

   python3 scripts/clock_insertion.py build/flow/final.odb build/flow/final.spef

Resets
------

Both resets are active low. Each asserts asynchronously and is released
inside the block through a synchronizer of its own clock. The block's
constraints give ``core_rst_n`` the port budget of ``core_clk`` (445 ps) and
``apb_rst_n`` that of ``apb_clk`` (4,000 ps). The rules below are those of
the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n`` alone
     - 50 ns and 8 ``core_clk`` cycles
     - Every core register, the designator table, the tokens, the queue, the
       ring and the tags
   * - ``apb_rst_n`` alone
     - 50 ns and 5 ``apb_clk`` cycles
     - The APB side and its handshake. The core domain and its registers
       are untouched.
   * - Both
     - The longer of the two
     - Both of the above

A reset must last both the time and the number of cycles, so keep the clock
of its domain running while it is low. The lengths let each domain see the
other's reset through its synchronizer and let the handshake between the
clocks return to idle. Each domain leaves reset two cycles of its own clock
after its pin rises, and from then on its ports take and offer transfers. No
port takes or offers a transfer while its domain is in reset, and
``apb_pready`` stays low while the APB side is in reset, so an access started
then completes afterwards.

Reset the drive port engines with ``core_rst_n``, so that a command that the
reset cuts on ``drv_sq`` is discarded on both sides. Commands in flight are
forgotten, and the epoch (bit 7 of the command identifier and of
``drv_rd_tid``) flips when the reset ends, so completions and read data from
before it are dropped and counted. Which APB accesses to core registers end
with ``apb_pslverr`` around a core reset, and by when, is given in the
interface specification, section Resets. After a core reset the block
discards host beats until one with ``host_cmd_tuser[31]`` set, so the rest of
a list that the reset cut is dropped if your host DMA still sends it.

Hold ``test_mode`` and ``scan_en`` low in functional operation. With
``test_mode`` high the reset pins drive the resets directly, past the
synchronizers.

Scan
----

The block has eight scan chains of SDFH scan flip-flops, stitched by
location after placement. The figures below are those of ``route_09``, whose
chains are the same as route 8's. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 shift on ``core_clk`` and chain 7 on
``apb_clk``. Every flip-flop is on a chain except the ten of the five
synchronizers (the two reset synchronizers and the request, acknowledge and
core-in-reset synchronizers of the register handshake), 16,605 in all.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Shift clock
     - Length (flip-flops)
     - Inversions
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 2,361
     - 2,361
     - Inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 2,361
     - 2,361
     - Inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 2,362
     - 2,362
     - True
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 2,361
     - 2,361
     - Inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``core_clk``
     - 2,362
     - 2,362
     - True
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 2,361
     - 2,361
     - Inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 2,362
     - 2,362
     - True
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 75
     - 75
     - Inverted

The kit's SDFH has only an inverted output (QN), and each stage takes its
scan input from the QN of the one before, so every flip-flop on a chain
inverts once. No other cell on a chain inverts. On ``route_09``, as on
route 8, the project's scan shift check traced 0 inverters between stages and
shifted every chain in simulation with its length and inversion. A chain of L flip-flops therefore
inverts L times, and ``scan_out[n]`` gives you ``scan_in[n]`` back L shift
cycles later, inverted where L is odd. The flip-flop at position p, counted from 0 at
``scan_in``, stores the bit shifted in inverted p times. The order of every
chain is in ``xcopy_engine_scan_chains.txt``, one flip-flop a line (chain,
position, clock, instance).

The shift mode (``constraints/shift.sdc`` and the stand-alone
``xcopy_engine_shift_CORNER.sdc``) runs both clocks at 10 ns and holds
``scan_en`` and ``test_mode`` at 1. Every port has a budget of 4,000 ps (40 %
of the shift period) against the mean arrival of its clock, with 0 as the
minimum, and every output is loaded with 8 fF. ``scan_in[6:0]``,
``scan_out[6:0]`` and the other core ports count against ``core_clk``, and
``scan_in[7]``, ``scan_out[7]`` and the APB ports against ``apb_clk``. Paths
between the clocks are bounded at 10,000 ps. Shift both clocks at 100 MHz or
slower. The core chains need up to 2,362 ``core_clk`` cycles to fill, and
chain 7 needs 75 ``apb_clk`` cycles.

``scan_en`` and ``test_mode`` are held by case analysis in both modes (at 0
in the functional mode), so the block's constraints time neither of them.
Switch them while both clocks are stopped, or time the paths from them in
flat timing of your own. No capture mode is constrained, so capture with
``scan_en`` low and ``test_mode`` high is not timed by the block.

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
sees the clock 294.49 ps late and 251.57 ps early on route 9. A host input
then has ``set_input_delay 739.4898 -clock core_clk -max`` (445 + 294.49)
and a host output ``set_output_delay 150.5102 -clock core_clk -max``
(445 - 294.49).
The minimum output delays are therefore negative. The arrivals hold for this
layout only, so the files are written again whenever the routed block
changes.

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns. Every port there has a budget of 4,000 ps, and the outputs
are loaded with 8 fF.

``make check-handoff-sdc`` times the routed block under the block's own
constraints and under the stand-alone ones, in both modes at SS, TT and FF,
and fails where a port slack differs by more than 0.5 ps. On route 9 the
largest difference was 0.01 ps, over 2,574 port slacks in each corner of the
functional mode and 2,572 in each corner of the shift mode.

Parasitics
----------

``xcopy_engine.spef`` is the one extraction of the routed block, and you use
it at SS, TT and FF alike. The kit's extraction rules hold a single process
corner, so an extraction for each timing corner would give the same file
three times. The corners differ only in the cell and macro libraries that
you read with it.

The kit's SRAM macro views are characterized at one typical point only, and
the flow and sign-off read the same view at SS, TT and FF, with the
constraints' derate of 1.10 late and 0.90 early on the macro arcs. The setup
figures at SS and hold figures at FF of the macro paths are therefore
estimates. Timed with the macro delay, transition and check tables scaled by
the kit's own INV and BUF ratios (1.37 from TT to SS, 0.78 from TT to FF),
release 1.0 misses setup at SS by 48.5 ps on the token table's read into the
count of valid tokens (+40.7 ps with the kit's view) and meets hold at FF by
2.4 ps (run ``macro_timing_01``). Release 1.1's ECO stage swaps the cells of
the paths that miss with the scaled views to SLVT, and reads +30.5 ps at SS
with the scaled views on its worst macro path, the token table's write data
(+49.0 ps with the kit's view), with no macro path missing (run
``macro_timing_01``).

Timing the block in a parent
----------------------------

Time the block flat for sign-off: read ``final.v`` with the parent's netlist
and ``final.spef`` for its instance. The block meets setup at SS by 14.0 ps
and hold at FF by 2.4 ps in its own sign-off (route 9, estimates for the
macro paths, see Parasitics), so it leaves little
margin for the differences that flat timing in a parent brings. The flow's
``final.spef`` and sign-off's extraction are equal net for net; the port
budgets, though, depend on the register nearest the mean clock arrival, and
that register is found only once the parasitics are read, so read the SPEF
before the constraints.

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
port slack differs by more than 10 ps. On route 9 no port slack differed
by more than 0.5 ps in either mode at any corner (``runs/handoff_01_route_09.rst``). Because it uses the same
conditions as the correction, it shows that the models carry their margins,
not how they behave at other loads and slews. Time the block flat for
sign-off.

Which view to time with
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Work at the parent
     - View
   * - Floorplan, budgets and early timing of the paths to and from the block
     - The Liberty models of the mode and corner
   * - Sign-off of the parent, in both modes and at every corner
     - Flat, from ``xcopy_engine.v`` and ``xcopy_engine.spef``
   * - Hold at the block's outputs, and every port whose driver or load
       differs from the models' conditions (inputs without a driver, outputs
       at 3 or 8 fF)
     - Flat
   * - A block that was routed again
     - New views from ``make handoff``, because the models, the stand-alone
       constraints and the clock arrivals hold for one layout only

In the models the block's clock insertion lies inside the arcs, which count
from the clock pin, and each clock pin carries it as a min_clock_tree_path
and a max_clock_tree_path value. A tree builder that reads these balances the
clock pin as a sink with that delay. In flat timing the block's tree is
propagated like your own, and the arrivals in section Clocks apply.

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
