Copy engine interface
=====================

The copy engine (``xcopy_engine``) executes EXTENDED COPY, POPULATE TOKEN and
WRITE USING TOKEN parameter lists that the host DMA streams in. It turns each
segment into NVMe commands for the drives, moves the data of staged copies
through its 32 KiB staging buffer, and returns one status record for each
segment to the host, in descriptor order. This document gives what you see at
the ports and in the registers, in enough detail to verify the block from it.
The internal design is in the plan.

Every data port is registered next to its pin. Every ready and valid that the
block drives is also ANDed with the synchronized reset of its domain, which
asserts asynchronously, so that no port takes or offers a transfer in the
cycle a reset starts, nor while it lasts.

Ports
-----

All ports except the APB port and ``apb_clk`` belong to ``core_clk``. A
transfer on a valid/ready port happens on a rising edge of its clock at which
both are high. Multi-byte fields on the buses are little endian: byte ``j`` of
a beat is ``tdata[8j+7:8j]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - Register reset, active low, asynchronous assertion
   * - ``host_cmd_tdata``
     - in
     - 256
     - Parameter list bytes, 32 a beat
   * - ``host_cmd_tkeep``
     - in
     - 32
     - Byte enables. Only the last beat of a list may have zeros, and only
       in its top bytes.
   * - ``host_cmd_tuser``
     - in
     - 32
     - List header on the first beat (see below), don't care on other beats
   * - ``host_cmd_tlast``
     - in
     - 1
     - Last beat of a list
   * - ``host_cmd_tvalid``, ``host_cmd_tready``
     - in, out
     - 1, 1
     - Handshake
   * - ``host_sts_tdata``
     - out
     - 64
     - Status record
   * - ``host_sts_tlast``
     - out
     - 1
     - Last status record of a list
   * - ``host_sts_tvalid``, ``host_sts_tready``
     - out, in
     - 1, 1
     - Handshake
   * - ``drv_sq_data``
     - out
     - 256
     - Submission beat: half of a 64-byte submission queue entry, or a source
       range entry
   * - ``drv_sq_drive``
     - out
     - 4
     - Drive that the command is for, the same on every beat of a command
   * - ``drv_sq_last``
     - out
     - 1
     - Last beat of a command
   * - ``drv_sq_valid``, ``drv_sq_ready``
     - out, in
     - 1, 1
     - Handshake
   * - ``drv_cq_data``
     - in
     - 128
     - NVMe completion queue entry
   * - ``drv_cq_valid``, ``drv_cq_ready``
     - in, out
     - 1, 1
     - Handshake
   * - ``drv_rd_tdata``
     - in
     - 256
     - Read data of a staged chunk
   * - ``drv_rd_tid``
     - in
     - 8
     - Command tag of the read (bit 7 is the epoch)
   * - ``drv_rd_tlast``
     - in
     - 1
     - Last beat of the packet
   * - ``drv_rd_tvalid``, ``drv_rd_tready``
     - in, out
     - 1, 1
     - Handshake
   * - ``drv_wr_tdata``
     - out
     - 256
     - Write data of a staged chunk
   * - ``drv_wr_tid``
     - out
     - 8
     - Command tag of the write (bit 7 is the epoch)
   * - ``drv_wr_tlast``
     - out
     - 1
     - Last beat of the packet
   * - ``drv_wr_tvalid``, ``drv_wr_tready``
     - out, in
     - 1, 1
     - Handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Access end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode; both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains 0 to 7

Parameter lists
---------------

A list is a packet on ``host_cmd``: list byte ``32k + j`` is byte ``j`` of
beat ``k``. Bytes past the last enabled byte of the last beat are absent.
SCSI fields inside a list are big endian, as in SPC. The first beat of a list
carries ``host_cmd_tuser``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Operation code, 83h
   * - 12:8
     - Service action: 00h EXTENDED COPY, 10h POPULATE TOKEN, 11h WRITE USING
       TOKEN
   * - 23:16
     - List identifier, returned in every status record of the list
   * - 27:24
     - Designator table index of the addressed logical unit (token lists)
   * - 31
     - First beat of a list. Must be 1 on the first beat and 0 on the others.

Bits 15:13 and 30:28 are reserved and ignored. A beat with bit 31 set always
starts a new list. After a core reset the engine discards beats until one with
bit 31 set arrives, because the host DMA may still hold the rest of a list
that the reset cut.

Logical blocks are 512 bytes, so a block is 16 beats. LBAs are handled to 48
bits. Every LBA must be below 2\ :sup:`48`, in a segment of 0 blocks too, and
a range may end exactly at 2\ :sup:`48` but not past it. A descriptor that
breaks either rule is rejected. Every multi-byte list field is big endian, the
token identifier too. On the last beat ``host_cmd_tkeep`` is read
in groups of four bytes: bytes 4k to 4k+3 count as present when bit 4k+3,
that of the group's last byte, is set, and the other bits are not read. This
is enough because every field ends on a four-byte boundary. A first beat that arrives
while a list is still open ends that list as if tlast had come, and the open
list's final beat is then taken whole, since its ``host_cmd_tkeep`` is read
only with tlast.

EXTENDED COPY
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 15
     - Header. Bytes 2 and 3: target descriptor list length (a multiple of
       32, at most 512). Bytes 8 to 11: segment descriptor list length (a
       multiple of 28). Bytes 12 to 15: inline data length, which must be 0.
       Other bytes are ignored.
   * - 16 onwards
     - Target descriptors, 32 bytes each. Byte 0: type code E4h
       (identification descriptor). Bytes 8 to 15: the 8-byte designator
       (NAA), matched against the designator table. Other bytes are ignored.
   * - then
     - Segment descriptors, 28 bytes each, block to block (type 02h). Byte 0:
       type code 02h. Bytes 2 and 3: descriptor length, 0018h. Bytes 4 and 5:
       source target index. Bytes 6 and 7: destination target index. Bytes 10
       and 11: number of blocks. Bytes 12 to 19: source LBA. Bytes 20 to 27:
       destination LBA.

Each target descriptor is resolved when it is parsed to the drive and
namespace of the first valid designator table entry whose designator equals
it. A segment's target indexes refer to the list's own target descriptors, so
two lists in flight never share a target. A segment is same-namespace when its
source and destination resolve to the same drive and namespace. A segment of
0 blocks is reported good and issues nothing. A list with a segment
descriptor list length of 0 gives one GOOD record, index 0, info 0.

POPULATE TOKEN
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 15
     - Header. Bytes 4 to 7: inactivity timeout in timer ticks (0 selects
       TOKEN_TIMEOUT; values above FFFFh are taken as FFFFh). Bytes 14 and 15:
       block device range descriptor length (16 per range).
   * - 16 onwards
     - Range descriptors, 16 bytes each. Bytes 0 to 7: LBA. Bytes 8 to 11:
       number of blocks.

A list of one or two ranges, each of at least one block, creates a token on
the logical unit that ``host_cmd_tuser`` names, in a free row of the token
table. A token keeps the drive and namespace that its unit had when the parser
started its list. The status record returns the token identifier: bits 5:0
are the row and bits 31:6 a check value that changes with every token
created.

WRITE USING TOKEN
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 15
     - Header. Bytes 12 to 15: offset into the token's data, in blocks.
       Other bytes are ignored.
   * - 16 to 31
     - Token. Bytes 16 to 19: token identifier as returned by POPULATE
       TOKEN. Other bytes are ignored.
   * - 32 to 47
     - Bytes 46 and 47: block device range descriptor length (16 per range).
       Other bytes are ignored.
   * - 48 onwards
     - Destination range descriptors, as for POPULATE TOKEN

This list is not the SBC-3 parameter data. The host DMA puts the token
identifier in place of the 512-byte ROD token, so the ranges start at byte 48.

A list of one or two destination ranges copies the token's data, from the
offset on, into the ranges of the logical unit that ``host_cmd_tuser`` names,
in order. The token's timer is set to its timeout of N ticks when it is
created and again at each WRITE USING TOKEN that uses it. Each pass of the
timer walker, one a tick, takes one from it, and a pass that finds it at 0
expires the token. A token in use is not aged, so it lives N to N+1 ticks
after the last record of the last WRITE USING TOKEN that used it leaves, or
after it is created if none has used it. A pass takes up to 128 cycles, so
with TIMER_PRESCALE at 0 some ticks are lost. The first token after a core
reset has check value 0, and a new token takes the lowest free row. A
rejected WRITE USING TOKEN changes neither the timer nor the in-use state. The
engine splits the copy into segments, one for each piece that is contiguous in
both source and destination, so at most three. Each gets a
status record. The token must be valid, its check value must match, it must
not be in use by another WRITE USING TOKEN, and the destination total must not
exceed the token's length less the offset.

List errors
~~~~~~~~~~~

The engine checks a list as it parses it and never waits for the whole list.
What went before an error stands.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Operation code or service action not listed above; inline data length
       not 0; a length field that is not a multiple of its descriptor size;
       more than 16 target descriptors
     - One record, BAD_LIST, segment index 0, last. The rest of the list is
       discarded.
   * - A target descriptor whose type code is not E4h or whose designator
       matches no valid table entry
     - One record, BAD_TARGET, segment index 0, last. The rest is discarded.
   * - A segment descriptor whose type is not 02h, whose length is not 0018h,
       whose target index is not below the list's target count, or whose
       range passes 2\ :sup:`48`
     - That segment's record is BAD_SEGMENT, and every later segment
       descriptor of the list gives NOT_DONE.
   * - The list ends (tlast) before its header's lengths are reached
     - The next segment's record is BAD_LIST and last. For a token list, one
       BAD_LIST record, last.
   * - Beats after the header's lengths and before tlast
     - Ignored
   * - Token list with a logical unit index whose table entry is not valid
     - One BAD_TARGET record, last
   * - Token list with 0 ranges, more than 2, or a range of 0 blocks or past
       2\ :sup:`48`
     - One BAD_RANGES record, last
   * - POPULATE TOKEN with all 64 rows in use
     - One NO_TOKEN_SPACE record, last
   * - WRITE USING TOKEN with a token that is not valid, has another check
       value, has expired, or is in use
     - One BAD_TOKEN record, last
   * - WRITE USING TOKEN longer than the token's data past the offset
     - One TOKEN_SHORT record, last

A token list's checks come in this order: BAD_LIST, BAD_TARGET, BAD_RANGES,
then NO_TOKEN_SPACE or BAD_TOKEN and TOKEN_SHORT. A token list whose range
descriptor length gives more than two ranges is rejected when that length is
read (BAD_TARGET if the unit's entry is not valid, else BAD_RANGES), even if
the list then ends early.

Status records
--------------

Every segment gives exactly one record, and so does every token list and
every rejected list. Records leave in the order of the descriptors, across
lists too. ``host_sts_tlast`` marks the last record of a list. At most 64
records are unretired at once, one in each entry of the ring. When the ring is
full, the next segment waits in the segment queue until a record leaves, and
once that queue is full too, ``host_cmd_tready`` stays low until then.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Status code
   * - 7:4
     - 0
   * - 15:8
     - List identifier
   * - 31:16
     - Segment index within the list, from 0. For token lists, the index of
       the piece.
   * - 63:32
     - Number of blocks of the segment, or for POPULATE TOKEN the token
       identifier

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - GOOD
     - Every block of the segment was copied, or the token was created
   * - 1
     - READ_ERROR
     - A staged read completed with error, or its data packet was short or long
   * - 2
     - WRITE_ERROR
     - A staged write completed with error
   * - 3
     - COPY_ERROR
     - An NVMe Copy completed with error
   * - 4
     - NOT_DONE
     - An earlier segment of the same list failed
   * - 5
     - BAD_TARGET
     - See list errors
   * - 6
     - BAD_SEGMENT
     - See list errors
   * - 7
     - BAD_LIST
     - See list errors
   * - 8
     - BAD_TOKEN
     - See list errors
   * - 9
     - BAD_RANGES
     - See list errors
   * - 10
     - NO_TOKEN_SPACE
     - See list errors
   * - 11
     - TOKEN_SHORT
     - See list errors

When a segment fails, every later segment of its list reports NOT_DONE
unless it failed on its own first, and no further command of the failed
segment or of those later segments is issued. Staged chunks of the failed and
later segments whose writes were not yet issued are abandoned. Earlier
segments of the list are not affected and finish normally. A failed segment
keeps the first error that it sees. A bad descriptor reports BAD_SEGMENT and a
list that ends early BAD_LIST even after an earlier failure, except that
descriptors after a BAD_SEGMENT report NOT_DONE. The info word is the
descriptor's block count for BAD_SEGMENT and NOT_DONE, and 0 for BAD_LIST,
BAD_TARGET and the token list errors.

Segments may overlap in execution, within a list and across lists. The engine
makes no check between the ranges of different segments, so the host must wait
for a segment's status before it sends a segment that reads what that one
writes, or writes what it reads or writes.

Drive commands
--------------

A same-namespace segment becomes NVMe Copy commands, each with one source
range entry. Any other segment becomes 4 KiB chunks, each a read of at most 8
blocks into the staging buffer followed by a write of the same blocks, from
the same place in the segment, to the destination. Copies, like chunks, start
at the segment's first block, and every one but the last has the full size,
COPY_LIMIT + 1 blocks for a Copy and 8 for a chunk.

A command is two beats on ``drv_sq`` (dwords 0 to 7, then 8 to 15, dword 0 in
bits 31:0), and an NVMe Copy adds a third beat, its source range entry.
``drv_sq_last`` is set on the last beat.

.. list-table::
   :header-rows: 1

   * - Dword
     - Read (02h) and write (01h)
     - Copy (19h)
   * - 0
     - Opcode in bits 7:0, command identifier in bits 31:16
     - The same
   * - 1
     - Namespace identifier
     - The same
   * - 2 to 9
     - 0
     - 0
   * - 10, 11
     - Starting LBA
     - Starting destination LBA
   * - 12
     - Bits 15:0: number of blocks less one. Bit 30: Force Unit Access
       (write). Bit 31: Limited Retry (read).
     - Bits 7:0: 0 (one range, format 0). Bit 30: Force Unit Access. Bit 31:
       Limited Retry.
   * - 13 to 15
     - 0
     - 0

The source range entry beat holds the source LBA in bytes 8 to 15 and the
number of blocks less one in bytes 16 and 17; its other bytes are 0.

Bits 30 and 31 of dword 12 come from CONTROL. A write and a Copy carry FUA in
bit 30, and a read and a Copy carry LR in bit 31. The bit that a command kind
does not carry is 0, and nothing else in a command depends on CONTROL.
CONTROL is sampled once for each segment, when the translator takes the
segment, so every command of one segment carries the same two bits. A segment
can be taken a whole credit round trip before its first command leaves, so
the outcome of a CONTROL write is given at the ports:

- A segment whose descriptor ends on a ``host_cmd`` beat accepted after the
  write's ``apb_pready`` carries the new bits. For a token list, the
  descriptor is the range descriptor that makes the segment.
- A segment whose first command left ``drv_sq`` before the write's access
  began (the first cycle of ``apb_psel``) carries the old bits.
- Any other segment carries either, the same on all of its commands.

Release 1.0 has no CONTROL register, and its commands have bits 31:16 of
dword 12 at 0.

The command identifier is ``{7'b0, write, epoch, tag[6:0]}``. ``tag`` is the
tracker entry, ``write`` is 1 only for the write of a staged chunk, and
``epoch`` flips at every release of the core reset. COPY_LIMIT is read once
for each segment, so a register write never splits a segment two ways, and
the rule for a CONTROL write above holds for COPY_LIMIT too. A command that
was already granted when its list failed is still sent. A staged chunk uses
one tag for its read and its write. The engine holds at most IN_FLIGHT commands
(tags) at once and at most 8 staged chunks (credits).

Completions and data
~~~~~~~~~~~~~~~~~~~~

``drv_cq_data`` is a 16-byte completion queue entry. The engine reads the
command identifier (bits 111:96) and the status field (bits 127:113). A status
other than 0 is an error. The engine takes a completion every cycle.

The read data of a chunk is one packet on ``drv_rd`` with ``tid`` equal to bits
7:0 of the read's command identifier, and exactly 16 beats a block. Packets
are never interleaved. The drive port sends the packet whatever the read's
status. The write data of a chunk leaves on ``drv_wr`` as one packet, tagged
the same way, in the order in which the writes were accepted on ``drv_sq``,
and the drive port must accept the whole packet even when the write fails.
Both the read data and the read completion of a chunk must have arrived, in
either order, before its write is issued.

A duplicate completion must arrive before its tag is used again, since the
engine can't tell it from the completion of the new command. The write data
of a chunk can start on ``drv_wr`` before its write command has left the
``drv_sq`` slice, so the drive port must accept a write packet whose command
it has not yet seen.

The engine drops, and counts, a completion whose command identifier has bits
15:9 not 0, whose epoch is not the current one, whose tag is not in flight, or
that its command does not expect: a second read completion, a write completion
before the write was issued, a write completion for a Copy. It drains and
counts a read data packet whose tid does not name a chunk waiting for its
data, or whose epoch is not current: ``drv_rd_tready`` stays high for the
whole packet. A packet with fewer or more beats than the chunk's blocks fails
the chunk.

A tag and its credit are returned when the command ends: a Copy at its
completion; a chunk when its write completion has arrived and the last beat of
its write packet has left on ``drv_wr``, or, for an abandoned chunk, when its
read completion and the last beat of its read packet are both in. A returned
tag can be used again from the next cycle.

Registers
---------

The register file is reached over APB in the ``apb_clk`` domain. The ID and
STATUS registers answer from that domain; the others live in the core domain
and are reached through a request and acknowledge handshake between the
clocks. Every access takes at least one wait state. An access to a core
register completes in about four ``apb_clk`` cycles plus three ``core_clk``
cycles, and the next access to a core register waits until the previous
handshake has returned to idle. An access to an address that is not listed
ends with ``apb_pslverr``. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 000h
     - ID
     - RO
     - 58435031h
     - Block identifier
   * - 004h
     - STATUS
     - RO
     - 1
     - Bit 0: the core domain is in reset (as seen through a synchronizer)
   * - 010h
     - COPY_LIMIT
     - RW
     - 00FFh
     - Bits 15:0: largest number of blocks in one NVMe Copy, less one
   * - 014h
     - TIMER_PRESCALE
     - RW
     - 3FFFh
     - Bits 15:0: a token timer tick comes every (value + 1) x 64 core
       cycles. A write applies to the tick in progress, so a lower value can
       end it within 64 cycles.
   * - 018h
     - TOKEN_TIMEOUT
     - RW
     - 0400h
     - Bits 15:0: inactivity timeout in ticks for a POPULATE TOKEN that gives 0
   * - 01Ch
     - CONTROL
     - RW
     - 0
     - Bit 0: FUA, Force Unit Access on staged writes and Copies. Bit 1: LR,
       Limited Retry on staged reads and Copies. Bits 31:2 are reserved.
   * - 020h
     - DROPPED_COMPLETIONS
     - RO, write clears
     - 0
     - Bits 15:0: completions dropped, held at FFFFh
   * - 024h
     - DROPPED_PACKETS
     - RO, write clears
     - 0
     - Bits 15:0: read data packets drained, held at FFFFh
   * - 028h
     - SEGMENTS_RETIRED
     - RO, write clears
     - 0
     - Bits 31:0: status records sent, wrapping. A record counts as it is
       passed to the ``host_sts`` output, up to two before it is taken.
   * - 02Ch
     - LISTS_RECEIVED
     - RO, write clears
     - 0
     - Bits 31:0: lists started, wrapping. A list counts when the parser
       starts it, before its first record.
   * - 030h
     - OCCUPANCY
     - RO
     - 00000800h
     - Bits 6:0: tags in use. Bits 11:8: free credits. Bits 22:16: ring
       entries in use. Bits 30:24: valid tokens, a new token counting from
       before its record leaves.
   * - 100h + 16i
     - DESIGNATOR_LOW[i]
     - RW
     - 0
     - Designator bytes 7 to 4 of table entry i (i = 0 to 15), byte 4 in
       bits 7:0
   * - 104h + 16i
     - DESIGNATOR_HIGH[i]
     - RW
     - 0
     - Designator bytes 3 to 0, byte 0 in bits 7:0
   * - 108h + 16i
     - NAMESPACE[i]
     - RW
     - 0
     - Namespace identifier
   * - 10Ch + 16i
     - TARGET[i]
     - RW
     - 0
     - Bits 3:0: drive. Bit 31: entry valid.

Designator byte 0 is byte 8 of the target descriptor, the first byte of the
NAA designator. A counter write and an event in the same core cycle leave the
counter at 0, and a write clears a counter whatever its data. CONTROL is in
the core domain like COPY_LIMIT, and an access to it waits for the handshake.
From release 1.1 on, 01Ch is listed; in release 1.0 an access to it ends with
``apb_pslverr``. With CONTROL at 0, every port behaves in functional mode as
in release 1.0, cycle for cycle, apart from an access to 01Ch and the core
register access that waits behind it. Writes to ID,
STATUS and OCCUPANCY are ignored without an error. A designator table write
takes effect in the core cycle after the handshake performs it, before
``apb_pready``. A target descriptor resolved from that cycle on sees the new
value. Write the table before you send the
lists that use it.

Timing rules
------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
   * - From the last beat of a segment descriptor taken on ``host_cmd`` to the
       first beat of its first command on ``drv_sq``, with the queue empty,
       a free tag and credit, and ``drv_sq_ready`` high. Cycles are counted
       from the clock edge that takes the descriptor's last beat to the edge
       at which ``drv_sq_valid`` rises, one before the edge that takes the
       command's first beat.
     - At most 10 cycles (6 in this design)
   * - A WRITE USING TOKEN, from the last beat of its list to its first
       command, under the same conditions and counted the same way
     - At most 16 cycles (14 in this design)
   * - Staging throughput, each way, while no stream waits on the drives
     - One beat a cycle. After a read packet whose length is not a whole
       number of blocks, ``drv_rd_tready`` can be low for one cycle in the
       next packet.
   * - Sustained staged copy rate with a credit round trip of T cycles
     - min(32, 32768 / T) bytes a cycle

Shared resources
----------------

Where two requests meet on one resource in one cycle, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Staging bank
     - A read for ``drv_wr`` and a write from ``drv_rd``
     - The read wins. The write beat waits one cycle in a holding register,
       and while no stream waits on the drives neither stream loses rate,
       except that after a read packet whose length is not a whole number of
       blocks ``drv_rd_tready`` can be low for one cycle in the next packet.
   * - Token row
     - The inactivity timer walker and a POPULATE TOKEN or WRITE USING TOKEN
     - The list wins. A walker update of a row that a list wrote in the
       meantime is cancelled, and the row is visited again in the same pass.
   * - Token row
     - Two WRITE USING TOKEN lists on one token
     - The second one is rejected with BAD_TOKEN while the first is in use
       (from its lookup until its last record leaves). A WRITE USING TOKEN
       looks its token up after the beat that holds its last range
       descriptor is taken and before its first command or record. A lookup
       in the cycles while that last record is offered on ``host_sts`` but
       not yet taken may find the token either in use or free.
   * - Tag or credit
     - A return and a new command
     - A tag or credit returned in one cycle is granted from the next.
       Which free tag or credit is chosen is not specified.
   * - Tag
     - Two completions for one tag, back to back
     - The first acts, the second is dropped and counted.
   * - Ring entry
     - A new command of a segment and the end of another command of the
       same segment
     - Both count. A segment retires only after every command that it
       issued has ended and its last command has been issued.
   * - Submission port
     - A chunk write and a translator command
     - The write goes first. Beats of two commands never interleave.
   * - Designator table
     - An APB write and a target descriptor being resolved
     - See the registers. Order between the host stream and APB is free.
   * - Counter
     - A clearing write and an event
     - The counter reads 0 afterwards.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``core_rst_n`` alone
     - 50 ns and 8 ``core_clk`` cycles
     - Clears every core register, the designator table, the tokens, the
       queue, the ring and the tags. The epoch flips when it ends. Commands
       in flight are forgotten, and the drive port engines must be reset
       with it. An APB access to a core register that has not ended when
       ``core_rst_n`` falls, or whose setup phase begins after that and
       before the core domain leaves reset, ends with ``apb_pslverr``. It
       ends by the fourth ``apb_clk`` rising edge after ``core_rst_n`` falls
       or after one wait state, whichever is later. An access whose setup
       phase begins after the core domain has left reset is performed. In
       release 1.0 an access that the core performed just before the reset
       can end without an error if its acknowledge reaches the APB side
       before the reset does.
   * - ``apb_rst_n`` alone
     - 50 ns and 5 ``apb_clk`` cycles
     - Clears the APB side and its handshake. A core register write that the
       reset cuts may or may not take effect. The core domain and its
       registers are untouched.
   * - Both
     - The longer of the two
     - Both of the above

The minimum lengths let the other domain see the reset through its
synchronizer (three ``apb_clk`` cycles at most) and let the handshake between
the clocks return to idle before either side restarts. Each domain leaves
reset two cycles of its own clock after its pin rises. From then on its ports
take and offer transfers, and a beat on ``host_cmd`` is taken in the first
cycle in which ``host_cmd_tready`` is high. ``apb_pready`` stays low while
the APB side is in reset, so an access started then waits and completes
afterwards.

Scan
----

With ``test_mode`` high the reset pins drive the resets directly, and
``scan_en`` high shifts the eight chains. Chains 0 to 6 hold ``core_clk``
flip-flops and chain 7 the ``apb_clk`` flip-flops. Each scan flip-flop
inverts, so a chain's output is its input, delayed by the chain's length and
inverted once for each flip-flop. The chain lengths and orders are written by
the flow with the netlist.
