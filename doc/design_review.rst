Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits and errors, resets and mode
changes, and the budgets. Each finding below was shown by a failing case. The
plan was changed as the table says, and each fix has a test or a run that
covers it. Bench runs are named by their ``+test`` plusarg. A second review
of the plan added the cases R2-1 to R2-6, and writing the specification added
the cases marked S.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Eight credits held by chunks of one segment and one read fails. The
       failed chunk's credit never returned and retirement stalled.
     - high
     - A failed chunk, or one whose list failed before its write, is
       abandoned and returns its tag and credit once its read completion and
       packet are in. Read packets are always sent, and a short or long one
       fails its chunk.
     - Bench ``errors``; message model
   * - DR-02
     - A port took a beat in the cycle a reset started, and a synchronous
       reset behind a closed clock gate never acted.
     - high
     - Every ready and valid is ANDed with the asynchronously asserted reset
       of its domain, and every gate's enable includes the reset.
     - Bench ``resets``
   * - DR-03
     - A duplicate completion one cycle behind the first freed the tag twice.
     - medium
     - A completion whose tag is released while it is decoded or in C1 is
       dropped and counted.
     - Bench ``errors``; pipeline model
   * - DR-04
     - After a core reset alone, a stale completion and the rest of a stale
       packet matched a reused tag.
     - high
     - Epoch bit 7 in the command identifier and tids, flipped at each reset
       release. Other-epoch traffic is dropped and counted. The port engines
       are reset with the core.
     - Bench ``resets``
   * - DR-05
     - The token walker's read and write-back lost a timer restart or a new
       token written in between.
     - medium
     - In-use bits, walker skips rows in use, a list write between the
       walker's read and write-back cancels the write-back.
     - Bench ``tokens``
   * - DR-06
     - Two lists in flight with the same target index on different drives.
     - high
     - Targets are resolved at parse time through the designator table, and
       every record carries drive and namespace.
     - Bench ``lists``
   * - DR-07
     - A write-wins bank rule held the read stream to a half-rate write
       stream.
     - medium
     - The read wins, and the write beat waits one cycle in a holding
       register.
     - Bench ``rates``
   * - DR-08
     - A one-chunk segment retired at its read completion, before its write.
     - high
     - The ring counts tags held, up at grant and down at release.
     - Bench ``staged``; message model
   * - DR-09
     - The IR budget added to more than 3 % of 0.63 V, and one feed point a
       bump was too weak.
     - high
     - Limit judged at SS, budget of 7, 5 and 5 mV, bumps as 16 um pads
       feeding every M7 strap they cover.
     - Sign-off ``ir`` at SS: 5.64 % on VSS and 5.90 % on VDD with one M7
       strap per rail every 12.96 um (run ``route_04_frozen_rtl``); with the
       straps in groups of five under the bumps VSS passes and VDD is 3.97 %
       at the north segment queue macro (run ``route_05_closure``); with
       groups of seven, wider macro M5 straps and the bump lattice moved
       north (trials in ``ir_01_strap_groups`` and ``ir_02_bump_origin``)
       VDD is 2.54 % and VSS 2.55 % (run ``route_06_ir_slew_hold``); on the
       signed-off layout VDD is 2.54 % and VSS 2.60 % (run
       ``route_09_clock_spacing``, and the release run)
   * - DR-10
     - A hand trunk with a gate per tracker entry missed the skew target.
     - high
     - The tree builder builds the whole tree, the tracker is gated in groups
       of eight, port slices are not gated.
     - Own insertion and skew check on the routed layout: 316.9 ps and
       56.6 ps at SS (run ``route_09_clock_spacing``). The tree is the flow's own
       builder's, not the stock tree builder's (runs ``cts_03_own_tree``,
       ``cts_04_flow_tree``)
   * - DR-11
     - The floorplan's height switch sat where the first synthesis landed,
       and its fallback did not fit.
     - high
     - The outline uses the netlist with scan flops, and the columns abut the
       north edge for any core of 168 um or more. The outline is now fixed
       (a core of 279.936 x 199.80 um), and the floorplan stops outside 44 to
       48 % starting utilization.
     - Floorplan check in CI (passes; holds the database to the fixed core
       and the band), placed layout picture
   * - DR-12
     - The staging read path and the M6 crossing of the east column were
       underestimated.
     - medium
     - South macros flipped so read pins meet at mid-height, second mux level
       and output register in channel B, drive submission and completion
       buses through the south band.
     - Placed timing of the staging read path, global route congestion:
       runs ``route_03_rect_only`` (a detoured net across the columns),
       ``route_04_frozen_rtl`` (M6 over the columns at 50 to 69 %; routed
       setup met) and ``groute_01_detours`` (route 8's detours round the
       columns came from a clock spacing rule; without it the repair on
       global routes ends at -6.0 ps)
   * - R2-1
     - A failing segment abandoned an earlier segment's unwritten chunk, which
       then reported good.
     - high
     - Failure reaches only the failed segment and later ones of its list.
       Earlier segments finish their writes.
     - Bench ``errors``
   * - R2-2
     - A segment read what an earlier one had not yet written.
     - medium
     - No fix in hardware. The specification states that segments may
       overlap and that the host must wait for a segment's status before
       sending a dependent one.
     - Bench ``staged`` shows the overlap
   * - R2-3
     - After a core reset in mid-list, the rest of the list was parsed as a
       new list.
     - high
     - Bit 31 of ``host_cmd_tuser`` flags a list's first beat, and after a
       core reset beats are discarded until it is seen.
     - Bench ``resets``
   * - R2-4
     - A write that failed early freed its tag and slot before its data left,
       so the stale packet could match a new command.
     - high
     - Release needs both the write completion and the last write beat at
       the pins, and the drive port accepts every write packet whole.
     - Bench ``errors``
   * - R2-5
     - Two tags of one failed segment released in one cycle (a write
       completion and an abandoned chunk's last read beat) would leave the
       segment's count one too high, and retirement would hang.
     - high
     - Already handled in the plan's tracker: at most one tag is released a
       cycle, the completion first, and abandoned chunks wait in a queue of
       releases. An assertion holds one release a cycle.
     - Bench ``errors`` (offsets -4 to +4 cycles, and several chunks
       abandoned while drv_sq_ready is low)
   * - R2-6
     - A token used by two lists at once, or looked up as the walker expires
       it, could lose its protection and its row be reused.
     - high
     - Already handled: a token in use refuses a second list with BAD_TOKEN,
       and the walker reads a row only where no lookup can follow before its
       write-back.
     - Bench ``tokens`` (second user refused, lookup swept cycle by cycle
       across the expiry tick)
   * - S-1
     - A toggle pair between the clocks, reset on one side alone, gave a false
       transfer.
     - high
     - Four-phase request and acknowledge. Core registers and the designator
       table live only in the core domain.
     - Bench ``resets``
   * - S-2
     - A duplicate read completion after the chunk's write was issued was
       taken as the write's completion.
     - medium
     - Bit 8 of the command identifier marks a chunk's write.
     - Bench ``errors``
   * - S-3
     - A core register read waiting when a core reset of minimum length
       began was performed after the reset and returned the reset value
       without pslverr, because the APB side's synchronizer could miss the
       reset.
     - high
     - The core side refuses a request that is already up when it leaves
       reset, and the refusal travels with the acknowledge.
     - Bench ``resets``

First functional ECO
--------------------

The work order of the first functional ECO (the CONTROL register, plan,
First functional ECO) was reviewed the same way before any work on it, and
the cases ECO-A to ECO-H changed the work order. The change itself then had
its own review, whose cases are marked ECO-R.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-A
     - A segment taken while it waits about 600 cycles for a credit behind
       another has already sampled CONTROL, so a write in that time reaches
       none of its commands, and "the next segment takes the new bits" fails.
     - high
     - The specification states the outcome at the ports: a segment whose
       descriptor ends after the write's ``apb_pready`` carries the new bits,
       one whose first command left before the write began carries the old
       bits, and any other carries either, the same on all of its commands.
     - Bench ``control`` (writes against taken, queued and later segments)
   * - ECO-B
     - The CONTROL flops sit by the register block on the south edge, where
       chain 7 runs, and chain 7 holds apb_clk flops without a lockup latch.
     - high
     - New flops join the nearest chain of their own clock, chains 0 to 6.
     - Own check ``scan_shift`` and sign-off ``crossings`` on the ECO's layout
   * - ECO-C
     - Routing, fill and extraction first and hold repair after leave the
       repair buffers without a site or wires, and a database saved after
       extraction loses the router's patches.
     - high
     - Repair on estimated wires before the incremental route, refill, save
       before extraction, and swap only within the footprint after routing.
     - Sign-off ``routing`` and ``drc`` on the ECO's layout
   * - ECO-D
     - Release 1.0's detailed route stage fills every empty site, so new cells
       have nowhere to go without removing cells of 1.0.
     - medium
     - The fill and decap cells under the new cells are removed and the gaps
       refilled; the refill is counted apart from the cells added.
     - Sign-off ``frozen`` and the ECO level's goals
   * - ECO-E
     - Only registers keep their names between two syntheses, so a difference
       by name marks most cells as changed or misses changed gates such as the
       TOKEN_TIMEOUT write that 01Ch must no longer take.
     - high
     - The change is a gate-level patch that matches registers and ports by
       name and compares the cone that feeds each, proved by equivalence
       against the synthesis of the patched RTL.
     - Sign-off ``equiv`` and ``rtl`` on the ECO level; own check ``patch``
   * - ECO-F
     - Both levels' sign-off runs with ``--record`` write ``runs/signoff.csv``
       at once.
     - medium
     - Each records under its own level name, one after the other.
     - ``make signoff`` (the ECO's run starts when release 1.0's has ended)
   * - ECO-G
     - Correcting the abstract changes what a rebuild of release 1.0 writes.
     - low
     - Only the scripts up to GDS are frozen; the corrected abstract is
       written for both levels, and the README says that release 1.0's
       released abstract had the strip.
     - Own check ``abstract`` and the hand-off manifest of both levels
   * - ECO-H
     - A core register access right after an access to 01Ch waits for its
       handshake, and the chains that gain flops shift out differently, so
       "every port as in 1.0" was too broad.
     - medium
     - The claim is for functional mode with CONTROL at 0, apart from an
       access to 01Ch and the access that waits behind it.
     - Release 1.0's ten bench runs on the patched copy

The review of the change worked six cases through the patched RTL, reading it
and simulating it against release 1.0 cycle for cycle: a CONTROL write whose
core-side access is performed in the cycle the translator takes a segment
and in the cycles either side, a write while a sampled segment waits for
credits and while chunks of two segments share the staging slots, writes and
accesses before, during and in the first cycle after a core reset and an APB
reset, the two bits on each of the three command kinds and on the source
range entry beat, every port with CONTROL at 0 and at each other value
forced, and the register's reset value, reserved bits and clock gate. It
found no failing case. It raised two points on the specification that hold
for release 1.0 as well. The interface specification, section Resets, closes
both:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - ECO-R1
     - An access waiting when a core reset starts ends with ``apb_pslverr``
       at the fourth ``apb_clk`` rising edge after ``core_rst_n`` falls (30.5
       to 39.8 ns), where the specification said within three cycles without
       saying where the count starts.
     - low
     - Closed. In release 1.1 an access that has not ended when
       ``core_rst_n`` falls ends with ``apb_pslverr`` by the fourth
       ``apb_clk`` rising edge after the fall, or after one wait state if
       that is later.
     - Bench ``resets`` and ``control``
   * - ECO-R2
     - The specification spoke only of core register accesses during a core
       reset, and not of those that begin as the core leaves it.
     - low
     - Closed. An access whose setup phase begins before the core domain
       leaves reset ends with ``apb_pslverr``, and one that begins later is
       performed.
     - Bench ``control`` (accesses swept across the reset's end)
