Copy engine plan
================

The copy engine is one flat block, ``xcopy_engine``, closed on the seven-metal
ASAP7 stack (M1 to M7) at 900 MHz. It takes EXTENDED COPY and token lists from
the host DMA, turns their segments into NVMe commands, stages the data of
copies between drives through a 32 KiB buffer, and reports each segment in
descriptor order. What the ports and registers do is specified in the
interface document. This plan is the design behind it: units, pipelines,
memories, clocks, floorplan, power grid, budgets and size.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``xcopy_engine``
     - Top. Instances and wiring only.
   * - ``axis_slice``
     - Full register slice (two entries, registered ready) on each port.
   * - ``desc_parser``
     - List headers, target and segment descriptors, token list fields, and
       segment records.
   * - ``token_table``
     - 64 ROD tokens in the 64x256 macro, the inactivity timer walker, and
       the records of token lists.
   * - ``seg_queue``
     - Queue of 64 segment records in the two 128x64 macros, with a bypass
       when empty.
   * - ``translator``
     - Ring allocation, Copy commands and chunk reads, tag and credit grants.
   * - ``completion_tracker``
     - Tags, credits, completion matching, chunk writes, retirement ring.
   * - ``staging_buffer``
     - Eight 256x128 macros as four banks, the read data and write data
       streams.
   * - ``sq_mux``
     - Merges chunk writes and translator commands and formats the entries.
   * - ``status_out``
     - Static fields of each ring entry and the status records.
   * - ``apb_regs``
     - APB port, the handshake between the clocks, and the core registers with
       the designator table.
   * - ``sram_256x128``, ``sram_64x256``, ``sram_128x64``, ``clock_gate``,
       ``sync_bit``, ``reset_sync``
     - Wrappers. Only these instantiate kit cells or macros.

Shared types (segment record, command descriptor, token request, ring entry
fields) are in the package ``xcopy_pkg``.

Segment pipeline
----------------

A block-to-block segment reaches ``drv_sq`` six cycles after its last
descriptor beat when nothing contends, which leaves four cycles of the
ten-cycle bound for later fixes.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Last beat in the host_cmd slice
   * - 1
     - Parser window (two beats)
   * - 2
     - Raw descriptor, aligned
   * - 3
     - Segment record in the queue's output register (bypass)
   * - 4
     - Translator decode: namespace test, first piece, ring entry
   * - 5
     - Command register in the translator, with its tag and credit
   * - 6
     - First beat in the drv_sq slice

Parser
~~~~~~

The parser keeps a window of the two newest beats (64 bytes) and a byte
pointer to the next descriptor. Each cycle it extracts at most one 32-byte
field, at the pointer, through a byte rotator into the aligned descriptor
register, and shifts in a new beat once the older beat is used up. A
descriptor is extracted once all its bytes are in the window. Segment
descriptors are 28 bytes, so two can end in one beat, and the parser then
holds the stream for a cycle. Target descriptors are resolved against the
designator table in the cycle after extraction (16 compares of 64 bits) into a
16-entry target table of the list, clock gated. Segment records are formed
from the aligned descriptor and the target table in the cycle after
extraction.

Token lists are collected whole by the parser (header, token identifier, up to
two ranges) and handed to the token table as one request. The parser forms no
record of its own while the token table is busy, so records keep list order.
Each list gets a parity bit, flipped from one list to the next, that the
tracker uses to tell adjacent lists apart.

Token table
~~~~~~~~~~~

Each 256-bit row holds the check value (26 bits), source drive and namespace,
two ranges (48-bit LBA and 32-bit length each), the timeout and the 16-bit
timer. Flip-flop copies of the 64 valid bits and the 64 in-use bits find a
free row in one cycle. POPULATE TOKEN writes a row and returns a status-only
record. WRITE USING TOKEN reads the row, checks it, writes it back with the
timer reloaded and the in-use bit set, and emits up to three segment records;
the last carries the row, so that its retirement clears the in-use bit.

The macro is single-ported. The walker starts a pass at each tick and visits
each valid row that is not in use, with a read and a write-back of the timer
less one, or clears the row's valid bit when the timer is at zero. It yields
the macro to any list access. A list write to the row between the walker's
read and write-back cancels the write-back, and the walker reads the row
again. A tick that comes during a pass starts another pass after it.

Segment queue
~~~~~~~~~~~~~

The two 128x64 macros side by side give 128 rows of 128 bits, two rows a
record, so 64 records. A record enters the output register directly when the
queue and the output register are empty, or when the output register is being
emptied in that cycle and the memory is empty; otherwise it is written to the
memory in two cycles. Refilling the output register takes two reads. Reads
come before writes on the single port.

Translator
~~~~~~~~~~

The translator takes the head record, allocates the next ring entry (and
writes its static fields to ``status_out``), and then issues its pieces. A
status-only record or a segment of 0 blocks is allocated with its issue
complete. A same-namespace segment issues NVMe Copy commands of at most
COPY_LIMIT + 1 blocks. Any other segment issues chunk reads of 8 blocks, the
last one shorter, each with a grant of a tag and a credit, and hands the
chunk's write fields to the tracker with the grant. Before each grant it reads
the failed bit of its ring entry, and stops the segment when it is set. After
the last piece, or the stop, it marks the ring entry's issue complete.

Completion tracker
------------------

The tracker has IN_FLIGHT tag entries and eight slot entries. A tag entry
holds valid, kind (Copy or chunk), the ring index and, for a chunk, its slot.
A slot entry holds the chunk's tag, ring index, its write fields and its
phase: read data in and good, read completion in and good, write issued,
write data out, write completion in. The tag entries are clock gated in groups
of eight and the slot write fields one gate a slot.

Completions pass three stages. C0 is the completion slice's output register,
and in its cycle the tag is decoded across every entry and the entry's fields
are read. C1 registers those fields. C2 applies the completion to the slot
entry, or releases a Copy's tag. A completion whose tag is released in the
cycle it is decoded, or in the cycle it spends in C1, is taken as not in
flight, so a duplicate one cycle behind the first is dropped. The decode and
the IN_FLIGHT-to-1 mux are the long paths, so they stay alone in C0 and C1.

At most one tag is released a cycle: a Copy's completion in C2 first, else one
slot that is ready to release, chosen by a fixed priority. A release frees the
tag and the slot and decrements the ring count of the segment. A grant in the
same cycle increments it, so each count takes one add of +1, 0 or -1. A
released tag or credit can be granted from the next cycle.

A chunk is ready for its write when its read data and read completion are in
and good and its ring entry has not failed. One write is issued at a time,
from the lowest ready slot, to ``sq_mux``, and the slot is queued to the
staging buffer's write stream in the same cycle. A chunk is released when its
write completion is in and its write packet's last beat has left the pins, or,
when it is abandoned, once its read completion and read packet are both in.

The ring has 64 entries in descriptor order. Each entry holds the list parity,
issue complete, the count of tags held, the failed bit and the status code. The
head retires when its issue is complete and its count is zero, and reports its
own code, or NOT_DONE when it failed through its list, or GOOD. When an entry
gets an error, it and every later allocated entry of the same list (the same
parity, contiguous from it) are marked failed, and an entry allocated later
inherits the failed bit of the entry before it when their parity is equal.

The epoch flip-flop has no reset. It flips in the first cycle after each
release of the core reset, so a completion or packet from before the reset
can't match a tag granted after it.

Staging buffer
--------------

Slot s holds one chunk of up to 128 beats. Beat b of slot s is in bank b mod 4
at row 32 s + b/4, and each bank is two macros side by side (bits 127:0 and
255:128). Every packet has a multiple of 16 beats, so both streams step
through the banks in turn.

The write side takes a packet from the ``drv_rd`` slice. At its first beat it
looks up the tid in the tracker (slot and expected length). A packet with no
match is drained and counted. Each beat is written to its bank unless the read
side uses that bank in the same cycle, in which case the beat waits in the
holding register and is written in the next cycle, beside the next beat. The
slice is held only when a beat can go neither to its bank nor to the holding
register. At the last beat, or when the expected length is passed, the write
side reports the chunk's data in, good or not.

The read side serves a queue of chunk writes in issue order. It issues a read
only when the four-entry output FIFO has room for it and for every read in
flight. A read is the address register, the macro, the bank mux (one 2:1 level
in each macro channel and one beside the output register) and the output
register, one cycle from address to output. Each write packet's slot goes into
a second queue when its first beat leaves, and its last beat taken at the pins
reports the slot's write data out to the tracker.

Submission mux
--------------

Chunk writes have priority over translator commands, since they free credits.
Once a command's first beat is taken, its other beats follow before any other
command. The entries are formatted here from the command descriptors.

Status output
-------------

``status_out`` holds the static fields of the 64 ring entries (list
identifier, segment index, last of list, info word, token release) in
flip-flops, clock gated in groups of eight, written at allocation and read at
retirement into the ``host_sts`` slice. A retiring record that carries a token
release clears that token's in-use bit.

Registers and crossings
-----------------------

The APB side handles the protocol, ID and STATUS, and one request at a time to
the core side by a four-phase handshake. It holds the address, direction and
write data in registers with no reset, raises a request, and waits for the
acknowledge. The core side sees the request through a synchronizer, performs
the access, captures read data into a holding register, and raises the
acknowledge. The APB side then captures the read data, ends the access and
drops the request, and the core side drops the acknowledge. The next core
access starts only once the acknowledge is low again.

A toggle pair, which the first plan used, can't be realigned after a reset of
one side alone without a false transfer. The four-phase handshake acts only on
a request that is high while the acknowledge is low, so a reset of either side
drives the pair back to idle: the APB reset drops the request, and the core
reset drops the acknowledge while the APB side, seeing the core domain in
reset, drops the request and ends any access with an error. The minimum reset
lengths cover the synchronizers on both sides. The core registers and the
designator table live only in the core domain, so the table exists once.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Request, acknowledge, core-in-reset indication
     - Two-flip-flop synchronizers
   * - Address, direction, write data (APB to core)
     - Held while the request is high, used only after the synchronized request
   * - Read data (core to APB)
     - Held while the acknowledge is high, captured after the synchronized
       acknowledge

Clocks and resets
-----------------

Both resets assert asynchronously through ``reset_sync`` and release two edges
after their pins rise. Every other flip-flop has a synchronous reset or none,
because no ASAP7 scan flip-flop has an asynchronous reset. Each port's ready
or valid is ANDed with its domain's synchronized reset. Clock gates are
``clock_gate`` instances, with scan_en as the test enable, and every gate's
enable includes the reset, so that synchronous resets reach the registers
behind it. Port slices are not gated.

Clock tree
----------

core_clk enters at the south-west corner, far from the staging columns in the
east, so the tree is built by the flow's own script rather than by the tree
builder, whose binary levels and separate gate tree gave 473 ps of insertion
(record ``cts_03_own_tree``). The tree has these levels, all in SLVT:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - Pin repeater
     - BUFx24
     - the root, about 226 um away up the west side and across
   * - Root
     - BUFx24
     - four third-level buffers, at the middle of the sinks
   * - Levels 3, 2 and 1
     - BUFx24
     - at most 4, 8 and 12 loads within 400, 140 and 60 um
   * - Leaves
     - BUFx16f, ICGx4, BUFx16f
     - at most 24 free registers, or 16 gated registers, within 25 um, or
       one macro clock pin

Each clock gate of the RTL is cloned by location into one copy for each
compact group of its registers, so that a gate takes the place of a leaf
buffer and its enable is timed against a clock only one level ahead of the
registers. The copies share the gate's enable and test enable. Early subtrees
are slowed by swapping their drivers for smaller or higher-threshold cells.
Clock nets route on M6 and M7, and the nets from the pin to the second level
are routed at twice the width and spacing. The budget is 350 ps of insertion
and 80 ps of skew at SS over every register and macro clock pin. The
placement estimate with M6 wires gives 356 ps and 52 ps, the estimate on
global routes 319 ps and 55 ps; the extracted figure is in the README.

apb_clk has its own small tree from the tree builder (81 registers).

RTL freeze
----------

The RTL is frozen from the commit that gates the output tlast bits with tvalid,
the last change that the first layout runs called for (the four-state reset
simulation found ``host_sts_tlast`` and ``drv_wr_tlast`` unknown after reset).
The outline that the 46 % utilization gave then is a core of 279.072 x
199.26 um in a die of 281.232 x 201.42 um. The outline now stands fixed at
route 8's (Floorplan, fixed outline). From here on an RTL change needs a
reason from a report, a review or a failing test.

Floorplan
---------

The outline is sized from the synthesized netlist with the scan flip-flops
counted, since scan is swapped in at the floorplan. With IN_FLIGHT = 32 the
synthesis of the frozen RTL gives the following (floorplan stage on commit
``ce2e04d`` and again with the output tlast gates; both give the same outline).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, synthesis buffers removed
     - 10,832.6 um\ :sup:`2`
   * - Scan growth, 16,619 flip-flops x (0.3645 - 0.2916) um\ :sup:`2`
     - 1,211.5 um\ :sup:`2`
   * - Macros, 8 x 16.72 x 84.0 + 33.25 x 46.8 + 2 x 16.72 x 21.6
     - 13,514.2 um\ :sup:`2`
   * - Core at 46 % utilization
     - 55,560 um\ :sup:`2`
   * - Core height, sqrt(55,560 / 1.4) rounded up to whole row pairs
     - 199.26 um
   * - Core width, 1.4 x height rounded up to 0.432 um (sites and M5 tracks)
     - 279.072 um
   * - Die, with a 1.08 um margin
     - 281.232 x 201.42 um
   * - Utilization at the floorplan (cells, scan growth and macros over the core)
     - 45.96 %

Fixed outline
~~~~~~~~~~~~~

The outline is fixed in the flow's settings as a core of 279.936 x 199.80 um
in a die of 282.096 x 201.96 um (56,972.1 um\ :sup:`2`, under the
specification's 57,000 um\ :sup:`2`). It is the outline of the signed-off
layout of route 8 and of the abstract handed over from it. The freeze's
outline (279.072 x 199.26 um) was sized from a netlist in which synthesis had
merged four registers into others; once every register stays a flop of its
own, the same rule gives route 8's outline, so that outline is the one the
netlist fits at 46 %. It is 370 row pairs high and 648 steps of 0.432 um wide.

The floorplan stage reports the utilization that the netlist gives on this
core and stops outside 44 to 48 %. The band is 46 % with 2 points each way,
about 1,120 um\ :sup:`2` of cells or 9 % of the standard-cell area. That is
well beyond what the register change moved (0.2 point) and short of the
point where the placement density of 0.62 and the routing margins, which
were measured at 46 %, would need to be set again. On route 8's netlist the
core gives 45.76 %. The floorplan check in CI holds the database to the fixed
core and the band (it failed on the freeze outline's database, 279.072 x
199.26 um, and on a floorplan report edited to 48.4 %).

The staging macros sit in the east as two column pairs, each column two
macros flush with the core's north edge. The north macros span y = 116.88 to
200.88 um and the south ones are flipped in y below them, so the read pins of
a column meet at mid-height and a south band of 31.8 um stays free of macros.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Banks
     - North / south orientation
     - x (um)
   * - 1
     - Bits 127:0 of banks 0 and 1
     - MY / R180
     - 158.064
   * - 2
     - Bits 255:128 of banks 0 and 1
     - R0 / MX
     - 192.820
   * - 3
     - Bits 127:0 of banks 2 and 3
     - MY / R180
     - 209.540
   * - 4
     - Bits 255:128 of banks 2 and 3
     - R0 / MX
     - 244.296

Channel A lies between columns 1 and 2 and channel B between columns 3 and
4, each 18.036 um (334 sites) wide, and a 20 um port strip runs along the
east edge. Columns 2 and 3 abut back to back, with their pins facing the
channels. The token table macro is on the north edge at x = 35.802 um, beside
the parser, and the segment queue macros stand in a column against its east
side. Pins are on M4 on the west (390) and east (927) edges and on M5 on the
south edge (103, at 0.96 um pitch), each bus in bit order. ``core_clk`` is
at x = 2.06 um in the southwest corner, and ``apb_clk`` beside the APB pins.
Macros have a 1 um halo and no row is cut narrower than 14 um beside a macro,
so every row gets taps.

Power grid
----------

The grid has M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch), M6 straps
(0.288 um at 5.4 um) and M7 straps of 0.416 um, with M5 macro grids over the
macros' M4 supply pins (0.408 um straps over the token table and segment
queue macros, which take their supply through M5 alone). Power arrives at
bumps on M7, each rail's on a 50 um grid with VSS offset 25 um in x and y,
and each 16 um bump feeds every M7 strap of its rail that it covers, at the
bump's centre line. The VDD lattice starts 12.5 um in from the west edge and
24.5 um up from the south edge, so VDD rows lie at 24.5 to 174.5 um and VSS
rows at 49.5 to 199.5 um. Because a bump feeds nothing else, the M7 straps of
each rail are grouped in sevens, 2.5 um apart, under that rail's bump
columns. The track shares are 13.5 % of M5, 15.7 % of M6 and 16.4 % of M7
over the core, and 10.3 to 18.0 % of M7 over the staging columns, against
limits of 15, 20 and 20 %. The flow writes the feed points (168 VDD and 140
VSS) for the sign-off's IR analysis.

The limit is 3 % of 0.63 V at SS, which is 18.9 mV, shared out as 7 mV in the
M6 and M7 mesh, 5 mV in M5 and the vias and 5 mV in the rails. The first grid
had one M7 strap per rail every 12.96 um, so that a bump fed one or two
straps, and it dropped 5.90 % on VDD and 5.64 % on VSS (run
``route_04_frozen_rtl``). Straps grouped in fives under the bumps gave
3.97 % on VDD and 2.84 % on VSS on the routed layout of ``route_05_closure``,
where the VDD worst point was the north segment queue macro on the north
edge, 27 um north of the last VDD row (runs ``ir_01_strap_groups`` and
``ir_02_bump_origin``). The present grid moves the lattice 12 um north, which
leaves VSS a 49.5 um strip along the south edge, where the port logic draws
little. On the routed layout of ``route_06_ir_slew_hold`` the sign-off gives
2.54 % on VDD and 2.55 % on VSS. Over the staging columns M7 is not raised
above the core's share, as a first version of the plan had it, because the
groups of seven already cover them and the staging columns stay well inside
the limit.

Size
----

The plan's first estimate was about 50,000 instances. The first synthesis
came out near twice that, and IN_FLIGHT is set to 32, the low end of the
accepted range, which brings the size nearest the estimate. The corrected
figures below are from that synthesis and placement (run
``place_03_constant_nets``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (generic, before mapping)
   * - completion_tracker
     - 12,900
   * - status_out
     - 12,400
   * - desc_parser
     - 12,300
   * - apb_regs
     - 6,300
   * - token_table
     - 6,200
   * - staging_buffer, translator, seg_queue, sq_mux, slices
     - about 12,000
   * - Mapped netlist, ABC's buffers included
     - 90,893
   * - Placed, without taps
     - 90,944

Most of the size is flip-flops (16,617), of which the 64 status entries of
64 bits, the 16-entry designator table, the two-beat parser window and the
256-bit port slices and staging registers make up the greater part. The
clock tree and hold buffers will add to the placed count.

First functional ECO
--------------------

Release 1.1 is release 1.0 with two changes made as one functional ECO. The
first is the CONTROL register, whose FUA and LR bits set Force Unit Access and
Limited Retry in dword 12 of the drive commands (Interface specification,
Registers and Drive commands). The second ends every core register access
that ends while the core is in reset with ``apb_pslverr`` (Interface
specification, Resets); release 1.0 keeps the case in which the core performed
the access just before its reset and the acknowledge reached the APB side
first, so that the access ended without an error. Release 1.0's RTL, constraints, flow scripts up to GDS
and sign-off configuration stay as they are, so ``make`` still rebuilds its
database. The RTL, bench and model changes are patches in ``eco/``, which
``eco/apply.sh`` applies to a copy under ``build/eco1/src``.

The RTL changes add 17 flip-flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Role
   * - ``control[1:0]``
     - Registers
     - Configuration clock gate
     - CONTROL, written with COPY_LIMIT's gate at address bits 1:0 = 3
   * - ``fua``, ``retry``
     - Translator
     - core_clk
     - The two bits, sampled when the translator takes a segment
   * - ``command_fua``, ``command_retry``
     - Translator
     - core_clk
     - The command register's bits (FUA only on a Copy)
   * - ``g_slot[i].fua_q`` (8)
     - Completion tracker
     - Slot clock gates
     - FUA of each staged chunk, written at its grant with its write fields
   * - ``write_fua_q``
     - Completion tracker
     - core_clk
     - FUA of the staged write being issued

The register block's APB side also gets a reset synchronizer of the core
reset, ``core_reset_stage`` and ``core_running_now``, clocked by apb_clk and
cleared at once by the core's synchronized reset, so that it shows the reset
from the moment it starts and releases two apb_clk edges after the core side
leaves it, as ``core_running_seen`` does. ``apb_pslverr`` is the registered
error OR'ed with ``apb_pready`` AND a core register address AND that
synchronizer in reset. The error register keeps its name, ``pslverr``, and
the module's output becomes ``pslverr_out``, so that release 1.0's flip-flop
stays. The new path into the flops' reset pins is a core_clk to apb_clk
crossing under the crossing bound of the constraints, like every other one;
the assertion reaches ``apb_pslverr`` through the flops' clear arcs and is
not a timed path.

The submission mux sets bit 30 of dword 12 from the selected command's FUA and
bit 31 from the translator's LR, which a staged write never carries. The
register block's APB side takes 01Ch as a core register, the core side no
longer writes TOKEN_TIMEOUT at address bits 1:0 = 3, and the read multiplexer
returns CONTROL at 01Ch.

Gate-level patch
~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the frozen script and settings. The mapper
numbers every gate and net afresh, so the two netlists can't be compared by
name; only the registers keep theirs. ``eco/control_patch.py`` matches
registers and ports by name and simulates release 1.0's final netlist and the
new synthesis on the same random patterns, then again on the patterns that
showed a change, repeated with a few bits flipped, so that a change under a
rare condition (the one address 01Ch) is seen too. Every register whose next
state differs is patched in one of two ways:

- An override keeps release 1.0's next-state net and replaces it where a
  condition holds (D = condition ? value : old D), with the condition and the
  value taken from the new synthesis's cone.
- A copy of the register's cone from the new synthesis, back to registers,
  ports and nets of release 1.0 that carry the same values on every pattern.

The cheaper of the two is taken. Equal values on random patterns do not make
two nets equal, so each choice is then proved: every cut point (a net of the
new synthesis taken from a net of release 1.0), every patched next state and
every added register's next state become outputs of one miter, with each
register, port and macro output a shared variable, and yosys-abc's SAT solver
looks for an input that tells a pair apart. A cut point that it tells apart
is taken out, an override whose next state differs with all its cut points
proved is replaced by a cone copy, and the cones are copied again, until every
pair is proved. An output whose function changes (``apb_pslverr``) is patched
the same way at the input of release 1.0's port buffer, which stays, so that
the port keeps its net, its pin and its buffer; the old gates before that
buffer that lose their load are removed. An output without a port buffer
would take a new driver instead (``patch_port`` in the ECO stage), which
sign-off's port buffer check then refuses. Then every other register's next state and every output of
release 1.0 are proved unchanged in the same way, so that a change that the
patterns missed is found and patched too. An undecided pair stops the script.
New flip-flops are clocked from the leaf net
of the nearest release 1.0 flip-flop under the same clock gate or port. A
flip-flop with an asynchronous set or reset keeps the master that synthesis
gave it and stays off the chains, as release 1.0's reset synchronizers do.
Every other one is a scan flip-flop, stitched into the nearest chain of core_clk (chains 0 to 6,
never chain 7, which holds the apb_clk flip-flops and has no lockup latch),
ahead of that chain's next flip-flop, whose hold buffers they take over. Gates
of release 1.0 left without a load are removed. The patch is committed as
``eco/control_patch.tcl`` with the new chain order, and the sign-off's
rebuilt check holds both equal to what the script writes again. The new
synthesis maps the enable of TOKEN_TIMEOUT's 16 flip-flops with the other
polarity, which changes their names; the patch renames the layout's flops in
place to the new names, so that the proofs pair them by name, and the frozen
table lists the old names. Sign-off's ``equiv`` proves the ECO's netlist
against the synthesis of the patched RTL.

Layout
~~~~~~

The ECO stage (``eco/eco1_stage.tcl``) reads release 1.0's ``final.odb``,
applies the patch, and repairs slew, setup and hold on estimated wires with
every net that the patch left alone held, so that only the patch's nets are
buffered. A repair may swap the threshold flavour of a release 1.0 cell, and a
resize that would widen one is taken back. Each new cell then goes into the
nearest gap of fill, decap and free sites, and the fill and decap cells under
it are removed; every other cell stays where release 1.0 put it. The new cells
of the register block's read multiplexer all want the same few square
microns, so each 4 um square bin takes new cells up to 12 % of its area, and a
gap that would fill its bin beyond that costs distance in proportion.

The route runs in rounds (``eco/route_rounds.sh``), each a session of
``eco/eco1_route.tcl`` that reads its layout from DEF: the first the patched
database written as DEF (``eco/eco1_def.tcl``), each later one the layout
that the rounds before it spliced together. In the layout that a round reads,
every regular net's wiring is FIXED (``eco/hold_def.py``). The detailed router
never routes or rips up a FIXED net, and in its passes that would rip up
every net of a window it then takes up only nets without wires. After a
round held so, the router's checker found no marker between its new wires
and the FIXED ones (run ``eco1_04_fixed_hold``), where holding the same nets
as special shapes had left about one marker for every two nets rerouted, of
corner-spacing and end-of-line rules that the round's own check against
special shapes let through (run ``eco1_03_route_checker``). A round removes the wires of the nets on its
list, routes them globally (a layout read from DEF has no guides, and the
global router routes only the nets without wires) and in detail; the stage
fails on a listed net left without wires, since the detailed router silently
leaves a net without a guide unrouted. In that session the held nets' cell
pins are disconnected, so that the router computes no access to them: with
them connected it stopped on pins of held flip-flops beside new cells that
it found no access to (DRT-1231), although release 1.0's wires reach them.
The layout that keeps every connection is the DEF written before the pins
were disconnected, and the round's nets are spliced into it with ROUTED
wiring back (``eco/splice_def.py``, ``eco/hold_def.py``).

The first round routes the nets that the patch touched and the nets whose
release 1.0 wires lie on an M1, V1 or M2 shape of a new cell
(``eco/conflict_nets.py``; the new scan flops have M2 pins and obstructions
where fill had been, and the router reports nothing between two fixed
objects), and stops after 8 passes. Where the new cells crowd, the touched
nets find no room without moving held ones: run to the end, the first round
went from 10,309 violations to 574 in about ten passes, some 30 a pass (run
``eco1_04_fixed_hold``). So ``eco/release_nets.py`` releases the held nets
that the first round's violations name and the held nets with a wire on the
violation's layer within 0.2 um of it, and the second round routes those
with the first round's nets, from the patched layout, to the end. Each
later spliced layout is then judged three ways: the violations that
the round's router left, the nets of release 1.0 on new cells, and the
markers of the router's checker on the whole spliced layout with every net
regular (``eco/eco1_check_route.tcl``), run with two global-cell grids,
keeping the markers that both find, since the checker also reports false
markers at its tiles' edges. While any is left, a repair round lists afresh
every net, routed or held, that a route violation names or that has a wire
on its layer within 1.0 um of one (clock nets apart), the nets on new cells,
and the nets that the checker's markers name, and reroutes only those from
the spliced layout, every other net held with the wires that release 1.0 or
an earlier round gave it. The rounds end when all three are empty (at most
six rounds in all; anything left after the last fails the stage).
The last round's nets are then spliced into the layout that keeps every
other net's wires (``eco/splice_def.py``), and the merge stage
(``eco/eco1_merge.tcl``) refills the gaps and saves the routed database
before any extraction. Release 1.0's own ECO scripts then extract, swap
threshold flavours against the last misses, and check hold at FF and setup
at SS each alone. A hold path that still misses at FF then gets one cell of
its data path, nearest the endpoint, swapped to the next slower flavour of
the same footprint (``eco/eco1_hold.tcl``; SLVT to LVT, LVT to RVT, flops
included, since slowing a flop only lengthens its clock-to-output delay);
the FF check runs again, then the SS check, and the final views are written
in the ECO's folder ``build/eco1/flow``.

The router could not take the incremental route that release 1.0's own ECO
stage uses. After an incremental global route it took up nets that the patch
had not touched and stopped on pins without an access point (DRT-1231), and
with those nets' wires removed too its violations grew from 2,861 to 21,414
within the first pass. Held as special shapes, the untouched nets stay as
they are, but the global router does not see those shapes, so the first
detailed pass left 12,201 violations on the touched nets, which the later
passes brought down slowly. With the global route made incrementally among
release 1.0's wires first and the nets held only for the detailed route, the
first pass left 6,954 and pass 16 169, but the route had not ended after 26
passes (run ``eco1_01_control_register``). Its violations gathered where the
new cells crowded (120 in a 10 by 20 um area), nearly all between a touched
net and a held one on M2, and the session crashed as it wrote the route back
(run ``eco1_02_proved_patch``), which led to the spread and the rounds; the
special shapes then gave way to FIXED wiring (run ``eco1_04_fixed_hold``).

Targets
~~~~~~~

The ECO's sign-off configuration holds release 1.0's database to its ports,
pins, pin order, outline and placement. Its ``except`` list names the gates
that the patch removes and the old names of the 16 renamed TOKEN_TIMEOUT
flip-flops; the fill and decap cells that the new cells displace are not
judged by the placement keep, and the merge stage counts the refill apart. The goals are derived from what the patch and its repairs need:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_moved``
     - 0
     - No cell of release 1.0 moves
   * - ``cells_added``
     - at most 1,120
     - Twice the cells that the patch and its repairs add, as the figure counts them (560: 508 copied or override cells, 17 flip-flops, 19 repair buffers, and the 16 renamed flip-flops under their new names)
   * - ``nets_rerouted``
     - at most 3,506
     - Twice the nets that the patch touches (1,753)

Release
~~~~~~~

``make release`` builds both levels and runs ``signoff run --release`` for
each, one after the other, because a whole run takes up to 9 GB and the ECO's
route beside release 1.0's run takes 21 GB more. A release run writes no
record, so with ``RELEASE_SIDE_BY_SIDE=1`` and both builds made the two runs
go side by side (about 20 GB). The ECO
level's configuration lists a release fault for each of the eight own
checks: ``tests/faults/plant.py --level xcopy_engine_eco1`` plants it in the
copy's ECO views, or, for the utilization and clock slew checks, in the
floorplan report and the constraints that both levels share, and
``tests/faults/own_check.sh CHECK xcopy_engine_eco1`` runs the check on the
ECO's views (``make eco1-own-check-CHECK``). Release 1.0's configuration
keeps the seven faults it was released with, so the abstract check has its
release fault on the ECO level only.

The ECO's make rules compare their inputs by content, as release 1.0's do:
the route rounds' scripts and release 1.0's routed DEF are in the route's
input stamp, and the frozen table has a stamp of its own, so a build folder
reused in a fresh checkout reruns neither.
