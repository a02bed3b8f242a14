# xcopy_engine

`xcopy_engine` is the EXTENDED COPY and token-copy offload engine of a
tri-mode storage adapter. It parses EXTENDED COPY, POPULATE TOKEN and WRITE
USING TOKEN parameter lists from the host DMA, turns their segments into NVMe
Copy commands or staged 4 KiB read and write pairs for the drives, moves
staged data through a 32 KiB buffer of eight SRAM macros, and returns one
status record for each segment in descriptor order. It is one flat block on
ASAP7 cut to seven metals (M1 to M7), with core_clk at 900 MHz and eleven SRAM
macros.

![Routed layout](runs/routed.png)

The picture is the routed design (run `route_07_clean_checkout`): staging
macros in two column pairs in the east, the token table and segment queue
macros on the north edge by the parser, M7 (cyan) in groups of seven straps
under the bump columns and M6 (orange) over the staging columns.

**The block is not signed off.** One `make signoff` in a clean checkout
(run `route_07_clean_checkout`, commits `5ef9964` to `ae3d095`) ran every
stage from synthesis to GDS, the hand-off views, the own checks (all pass) and
the whole sign-off run, which ended SIGNOFF FAIL: 26 checks pass, including
setup, hold, IR drop on both rails, DRC, LVS, mutants and coverage;
electrical is open on a pending row (11 pins over the slew limit at FF, worst
0.3257 ns against 0.32 ns, all on one 71-load net); and the rtl check failed
as in the two whole runs after route 6, though it passed alone on the same
build (20 of 16,642 registers' next
states unmatched, through 4 RTL registers that the synthesis netlist does not
hold by name). The rtl miss now stands as a pending row too, so the next
whole run can end SIGNOFF OPEN; that run was not made.

## Targets and results

Figures name the run that made them; runs are recorded in `runs/` and listed
in `runs/runs.csv`. Layout figures, the own checks and the sign-off figures
are from the `make signoff` run in a clean checkout that is recorded as
`route_07_clean_checkout` (flow and hand-off views from commits `5ef9964`
and `0b57528`, sign-off run from `ae3d095`, 72 min for the own checks and the
whole run); `runs/signoff.csv` holds its main figures. The commits after
`ae3d095` change records, documents, the pending rows and the picture
targets.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | met; worst +2.0 ps at SS in func, +122.3 ps at TT, +167.4 ps at FF | sign-off `slack` |
| Hold, func and shift | slack >= 0 | met; worst +1.3 ps at FF, +11.9 ps at SS, +9.6 ps at TT | sign-off `slack` |
| Slew, capacitance | Liberty limits | not met at FF: 11 pins over 0.32 ns, worst 0.3257 ns, all loads of one 71-load net; SS and TT 0 pins over (worst 0.3146 ns); capacitance 0 over | sign-off `electrical` (pending row) |
| Clock slew at TT | at most 60 ps | 47.8 ps at TT over 16,611 clock pins | sign-off `clocks` |
| Port register skew | at most 55.6 ps (core_clk) | 28.6 ps at SS over 2,359 port registers | sign-off `clocks` |
| SLVT share | at most 32 % | 1.43 % of 101,236 cells (2.85 % of cell area) | own check `slvt_share` |
| core_clk insertion delay | at most 350 ps | 319.8 ps at SS over every register and macro clock pin | own check `clock_tree` |
| core_clk skew | at most 80 ps | 61.7 ps at SS | own check `clock_tree` |
| Static IR drop per rail at SS, feeds at the M7 bumps | at most 3 % | VDD 2.54 % (16.0 mV at the north segment queue macro), VSS 2.56 % (16.1 mV at the east edge) | sign-off `ir` |
| Shapes above M7 in the GDS | 0 | 0 | own check `upper_layers` |
| DRC (the flow's KLayout deck, beyond stock blocks) | none | 0 markers in the rules that stock blocks keep (55,117 markers in rules that stock blocks break too are not judged; 122 of 609 windows) | sign-off `drc` |
| LVS (GDS metal traced to every pin) | clean | clean | sign-off `lvs` |
| Router check of the final database | no marker | 0 markers | sign-off `routing` |
| Final netlist against the RTL | equal | not decided in the whole run: outputs, clocks, resets and macro inputs proved equal; 20 of 16,642 next states unmatched through 4 RTL registers without a partner (`u_staging_buffer.packet_slot_q[0]` to `[2]`, `u_desc_parser.held_code[2]`); the same check passed alone on this build (582 s) and in the whole run of route 6 | sign-off `rtl` (pending row) |
| Scan chains | 8 chains shift | 8 chains, 16,601 flops, longest 2,361, each shifts with its inversion | own check `scan_shift` |
| Four-state reset | no control output unknown | all 11 known after reset | own check `reset_x` |
| Utilization at the floorplan | 46 % | 45.96 % at the floorplan, 47.6 % placed, 49.5 % final | own check `utilization` |
| Staged copy rate | at least 30.0 B/cycle | 32.00 B/cycle | bench run `workload` |
| Segment to first command | at most 10 cycles | 6 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control | sign-off `mutants` |
| Coverage | 90 % of lines and branches | 99.76 % of lines, 99.17 % of branches | sign-off `coverage` |
| Power on the bench workload | (recorded) | 71.61 mW at SS, 49.5 mW of it the macros' figures, an estimate | sign-off `power` |
| Instances | about 50,000 (estimate) | 101,236 cells in the final netlist, fill aside | sign-off `placement` |
| Hand-off timing models against the block | within 10 ps at every port bit (project's own bar) | within 0.4 ps at SS, TT and FF over 1,287 timed port bits, at the block's own port conditions (raw write_timing_model views: up to 283.1 ps optimistic) | `make check-timing-model`, 13.7 min |

The worst core_clk setup path at SS and hold path at FF are in
`runs/worst_setup_SS.txt` and `runs/worst_hold_FF.txt`.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the
  design review table (`doc/design_review.rst`), with the second review's six
  cases R2-1 to R2-6.
- The protocol models: both Murphi models pass, and each of their ten
  negative runs fails as it should (`make model`, `doc/protocol_models.rst`).
- The full RTL of every unit at full size, with all eleven macros behind
  their wrappers, IN_FLIGHT = 32.
- The bench: all ten runs pass, with coverage and mutants in CI (`make
  bench`). `tests/refcheck.py` matches all ten transcripts against the
  reference model and fails on its three hand-edited cases. The lists run
  now also sends last beats whose keep ends inside a four-byte group, which
  tells the keep rule (bit 4k+3 of each group) from the earlier wording.
- RTL freeze: the RTL is frozen from the commit that gates the output tlast
  bits with tvalid (`f4c13e4`). The outline that 46 % utilization gives is a
  core of 279.072 x 199.26 um in a die of 281.232 x 201.42 um (45.96 % at the
  floorplan). After the freeze an RTL change needs a reason from a report, a
  review or a failing test.
- One `make signoff` from a clean checkout ran every stage to GDS, the
  hand-off views, the own checks and the whole sign-off run
  (`runs/route_07_clean_checkout.rst`): synthesis that keeps every
  register's RTL name, scan swap and stitch (eight chains), the flow's own
  clock tree, post-tree repair at SS and FF, global route with no overflow,
  repair on global-route wires, detailed route to 0 markers (58 min on 12
  threads), the ECO stage, and the final database, DEF, netlist, SPEF and
  GDS. The make target was started three times in that checkout: the ECO
  stage first stopped on an instance name with escaped brackets (fixed in
  `0b57528`, after which the target reran the ECO stage and what follows),
  and the first whole sign-off run was stopped once electrical had failed, so
  that the run could start again with its pending row (`ae3d095`). Each
  start rebuilt only the stages whose inputs had changed.
- Hand-off views: GDS, DEF, netlist, SPEF and SDC from `make gds`, and from
  `make handoff` the block abstract (LEF) and, for SS, TT and FF in the
  functional mode, a maximum-delay and a minimum-delay (`_min`) Liberty
  model, corrected at each port against the routed block
  (`runs/timing_model_01.rst`). How to place, feed, clock and time the block
  is in `doc/integration.rst`.
- IR drop on both rails (DR-09): groups of seven M7 straps under the bumps,
  wider M5 over the token and segment macros, and the bump lattice starting
  24.5 um up from the south edge (`runs/ir_02_bump_origin.rst`).
- The clock tree meets both targets on the routed, extracted layout (DR-10),
  and the clock slew at TT is within 60 ps.
- The project's own checks all pass on the final layout, and each was shown
  failing on a bad input (`make own-checks-selftest`).

Open and weaknesses:

- Slew at FF (pending row): 11 loads of `net14347`, whose BUFx10 driver has
  71 loads, see 0.3257 ns at most against 0.32 ns. The ECO stage swapped the
  driver to SLVT, which cleared SS (0.3146 ns) and TT; it does not time FF,
  and a larger driver needs the buffer repair that it leaves off.
- The rtl check (pending row) failed in all three whole runs that shared the
  machine with other work or ran at `-j 8` after route 6 (`40063c4`, a second
  run in that checkout, and route 7), each time with 20 next states unmatched
  through the same 4 RTL registers, and passed in the whole run of route 6 and
  in every run of the check alone. In the failing runs its first comparison
  took 43 minutes, against 8 minutes alone; alone on the route 7 build it
  passed in 582 s. The four registers are missing by
  name from the synthesis netlist, so the check must find their partners by
  search, and its verdict depends on how far that search gets.
- Setup at SS is met by 2.0 ps, and hold at FF by 1.3 ps: the layout has
  almost no margin at either corner, and flat timing in a parent can read a
  few ps worse.
- A rebuild does not repeat a layout exactly: route 6 and route 7 have the
  same databases through the clock tree and differ from the detailed
  placement after the post-tree repair (44,471 against 44,470 mirrored
  instances), for a reason not found.
- The ECO stage's buffer repair is off: after it the detailed router reworks
  the whole design, both with the extraction in the same session (3,787,567
  markers after one pass, run `route_04_frozen_rtl`) and with it in a session
  of its own (a full first pass of over 15 minutes, run `route_05_closure`).
  The stage mends only what threshold swaps can; on route 7 it swapped two
  drivers, which cleared 22 slew violations at SS.
- The clock nets above the leaves carry double spacing at the default width
  on M6 and M7 only: with double width on every layer the router left 1,364
  RECTONLY markers that it could not remove (`runs/route_03_rect_only.rst`).
- Staging read path and M6 over the east column (DR-12): before repair on
  global routes, nets that cross the staging columns detour; repair buffers
  them, and the routed design meets setup, but the detours stand.
- M7 over the staging columns is 10.3 to 18.0 % against 16.4 % over the
  core, not raised over every staging column as the plan first had it; their
  drop stays inside the limit.
- Three mutants survive (numbers 25, 95 and 108 of the mutant run). Reading
  the RTL, each looks equivalent at the ports for stimulus that the
  specification allows, but this is not proven and signoff's own proof did
  not settle them: 25 holds the register refusal's outcome at 0, which only
  shows for a core reset shorter than the 50 ns minimum, because the APB side
  otherwise sees the reset and ends the access itself; 95 reloads a
  token-table sum register in every state, where every extra load stores the
  value the register already holds at its next use; 108 lets the parser take
  a token list's discarded trailing beat one cycle earlier, a cycle that the
  specification does not fix.
- Three parser branches and `reset_sync`'s test-mode path are not covered.
- The port ready and valid gates read the reset synchronizer's output flop,
  which also drives the reset tree; the routed design meets setup on them.
- The SDC sets no clock-path slew limit, so the own clock slew check reports
  that and passes.
- The Liberty models carry one margin per port over each table, so they are
  exact at the block's own port conditions and estimates at other loads and
  slews; they cover the functional mode only. They were not compared with
  the flat timing of a parent design, since there is none here.
- The integration notes' figures for the raw models' errors are from route 6
  (`runs/timing_model_01.rst`); on route 7 the correction needed up to
  30.6 ps of setup and 283.1 ps of hold margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the shared package |
| `macros/` | Behavioural models of the two SRAMs that the kit ships as stubs |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model |
| `tests/` | Transcript check of the bench against the model, and test inputs |
| `models/` | Murphi models of the tag, credit and retirement protocol |
| `constraints/` | SDC for the func and shift modes, in ps and fF |
| `flow/` | Kit derivation, Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `scripts/` | Tool check, the floorplan check and the project's own sign-off checks (`scripts/checks.mk`) |
| `signoff/` | Sign-off configuration, the specification's locked limits, pending rows |
| `doc/` | Plan, interface specification, integration notes, design review, protocol models |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
the ASAP7 kit and its OpenROAD platform, Python 3, and for `make model` the
Debian package `rumur`. `scripts/install.sh` installs the Debian packages that
the scripts use and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check, and the early sign-off |
| `make bench` | `signoff run signoff/xcopy_engine.toml --only lock,design,bench,coverage,mutants` (the test command) |
| `make model` | The two Murphi models and their negative runs (outside CI, about 8 minutes) |
| `make place` | Kit, synthesis, floorplan, power grid, global placement, scan stitch, repair, detailed placement |
| `make cts`, `make global_route`, `make repair_route`, `make detail_route` | Clock tree with post-tree repair, global route, repair on global routes, fill and detailed route |
| `make eco` | The ECO stage on the routed database: extraction and the timing report at SS and FF in one session, threshold swaps against the last setup and slew misses in a second (its buffer repair is off, see above) |
| `make gds` | ECO stage, final database, DEF, netlist, SPEF and the GDS |
| `make own-checks` | The project's own checks on the final layout; `make own-checks-selftest` shows each failing on a bad input |
| `make handoff` | Block abstract (`build/flow/handoff/xcopy_engine.lef`) and, for SS, TT and FF, Liberty models from write_timing_model (`handoff/raw/`) corrected against the routed block into a maximum-delay and a minimum-delay view (`xcopy_engine_SS.lib`, `xcopy_engine_SS_min.lib` and so on) |
| `make check-timing-model` | Times the routed block and a parent that holds only the models at SS, TT and FF, and fails where a port slack differs by more than 10 ps |
| `make signoff` | Everything through GDS and the hand-off views, the own checks and `signoff run signoff/xcopy_engine.toml --record` |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.py` |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the final DEF |

A CI run on a clean clone of commit `33ac37e` with an empty HOME took 24.2
minutes: bench with coverage and mutants 463 s, flow through global placement
with the floorplan check 769 s, early sign-off 217 s.

Build products go to `build/`. Each stage saves its database and reruns only
when the content of its inputs changes. Stages run on `THREADS` (8) threads,
the detailed route and the ECO stage on `ROUTE_THREADS` (12). A rebuild
repeated route 6 exactly through the clock tree and not after it (see above).

In the clean checkout of route 7 the flow from synthesis to the ECO stage
took 120 minutes (58 of them the detailed route), the ECO stage, GDS and the
hand-off views with their correction about 35 minutes, and the own checks
with the whole sign-off run 72 minutes.
