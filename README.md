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

The picture is the routed design (run `route_06_ir_slew_hold`): staging
macros in two column pairs in the east, the token table and segment queue
macros on the north edge by the parser, M7 (cyan) in groups of seven straps
under the bump columns and M6 (orange) over the staging columns.

**The block is not signed off.** The whole sign-off run of commit `40063c4`
on the routed layout of `route_06_ir_slew_hold` ended SIGNOFF FAIL: 27 checks
pass, including setup, hold, slew, IR drop on both rails, DRC and LVS, and
the rtl check failed (20 of 16,642 registers' next states differ from the
RTL, with 4 RTL registers left without a partner). The rtl check passes on
the same final netlist and RTL in every other run: the whole run of `make
signoff` in a clean checkout of `1b4cbf5`, and runs of the check alone
(`signoff run --only rtl`) from `79639bc` (597 s) and from that clean
checkout. The two runs that failed it, the whole run above and a second
whole run in the same checkout, ran while another whole run and CI shared
the machine. No whole run has yet passed every check, so the next step is
one `make signoff` with the machine to itself.

## Targets and results

Figures name the run that made them; runs are recorded in `runs/` and listed
in `runs/runs.csv`. Layout figures and the own checks are from one `make
signoff` in a clean checkout of commit `1b4cbf5` (run `route_06_ir_slew_hold`,
198 min). Sign-off figures are from the whole run `signoff run
signoff/xcopy_engine.toml -j 8 --record` of commit `40063c4` on that same
layout (the commits in between change the pending rows, the bench, documents
and the hand-off target, not the flow); `runs/signoff.csv` holds its main
figures.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | met; worst +0.7 ps at SS in func, +131.6 ps at TT, +175.2 ps at FF | sign-off `slack` |
| Hold, func and shift | slack >= 0 | met; worst +1.0 ps at FF, +12.3 ps at SS, +9.2 ps at TT | sign-off `slack` |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 0.291 ns at SS against 0.32 ns | sign-off `electrical` |
| Clock slew at TT | at most 60 ps | 47.9 ps at TT over 16,611 clock pins | sign-off `clocks` |
| Port register skew | at most 55.6 ps (core_clk) | 28.7 ps at SS over 2,359 port registers | sign-off `clocks` |
| SLVT share | at most 32 % | 1.44 % of 101,239 cells (2.86 % of cell area) | own check `slvt_share` |
| core_clk insertion delay | at most 350 ps | 320.1 ps at SS over every register and macro clock pin | own check `clock_tree` |
| core_clk skew | at most 80 ps | 61.5 ps at SS | own check `clock_tree` |
| Static IR drop per rail at SS, feeds at the M7 bumps | at most 3 % | VDD 2.54 % (16.0 mV at the north segment queue macro), VSS 2.55 % (16.1 mV at the east edge) | sign-off `ir` |
| Shapes above M7 in the GDS | 0 | 0 | own check `upper_layers` |
| DRC (the flow's KLayout deck, beyond stock blocks) | none | 0 markers in the rules that stock blocks keep (54,985 markers in rules that stock blocks break too are not judged) | sign-off `drc` |
| LVS (GDS metal traced to every pin) | clean | clean | sign-off `lvs` |
| Router check of the final database | no marker | 0 markers | sign-off `routing` |
| Final netlist against the RTL | equal | equal in the `make signoff` run of `1b4cbf5` and in runs of the check alone from `79639bc` and `1b4cbf5` (16,802 of 17,044 next states proved, the rest over 64 random runs of 20,000 cycles); not equal in the whole run of `40063c4` (20 of 16,642 next states differ, 4 RTL registers without a partner: `u_staging_buffer.packet_slot_q[0]` to `[2]`, `u_desc_parser.held_code[2]`) | sign-off `rtl` |
| Scan chains | 8 chains shift | 8 chains, 16,601 flops, longest 2,361, each shifts with its inversion | own check `scan_shift` |
| Four-state reset | no control output unknown | all 11 known after reset | own check `reset_x` |
| Utilization at the floorplan | 46 % | 45.96 % at the floorplan, 47.6 % placed, 49.5 % final | own check `utilization` |
| Staged copy rate | at least 30.0 B/cycle | 32.00 B/cycle | bench run `workload` |
| Segment to first command | at most 10 cycles | 6 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control | sign-off `mutants` |
| Coverage | 90 % of lines and branches | 99.76 % of lines, 99.17 % of branches | sign-off `coverage` |
| Power on the bench workload | (recorded) | 71.63 mW at SS, 49.5 mW of it the macros' figures, an estimate | sign-off `power` |
| Instances | about 50,000 (estimate) | 101,239 cells in the final netlist, fill aside | sign-off `placement` |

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
- One `make signoff` from a clean checkout ran every stage to GDS, the own
  checks and the whole sign-off run: synthesis that keeps every register's
  RTL name, scan swap and stitch (eight chains), the flow's own clock tree,
  post-tree repair at SS and FF, global route with no overflow, repair on
  global-route wires with a second slew pass, detailed route to 0 markers in
  eight passes (58 min on 12 threads), the ECO stage, and the final
  database, DEF, netlist, SPEF and GDS (`runs/route_06_ir_slew_hold.rst`).
  That run ended SIGNOFF FAIL only because the pending rows of the earlier
  misses still stood with nothing failing under them; every check passed
  otherwise. The rows were removed and the whole sign-off run repeated on
  the same build from `40063c4`, where every check but rtl passed.
- Hand-off views: GDS, DEF, netlist, SPEF and SDC from `make gds`, and the
  block abstract (LEF) and a Liberty timing model for SS, TT and FF in the
  functional mode from `make handoff`, each corner in an OpenROAD run of its
  own.
- IR drop on both rails (DR-09): groups of seven M7 straps under the bumps,
  wider M5 over the token and segment macros, and the bump lattice starting
  24.5 um up from the south edge (`runs/ir_02_bump_origin.rst`).
- The clock tree meets both targets on the routed, extracted layout (DR-10),
  and the clock slew at TT is within 60 ps.
- The project's own checks all pass on the final layout, and each was shown
  failing on a bad input (`make own-checks-selftest`).

Open and weaknesses:

- The rtl check failed in the whole run of `40063c4` (20 of 16,642
  registers' next states differ from the RTL, `u_seg_queue.holding[235]`,
  `u_seg_queue.out_record[235]`, `u_staging_buffer.hold_row_q[5]` to `[7]`
  and 15 more, all through 4 RTL registers left without a partner) and
  passed in every other run on the same netlist and RTL, as said above. Its
  cause is not found; it stands open until one whole run passes it.
- Setup at SS is met by 0.7 ps, and hold at FF by 1.0 ps: the layout has
  almost no margin at either corner.
- The ECO stage's buffer repair is off: after it the detailed router reworks
  the whole design, both with the extraction in the same session (3,787,567
  markers after one pass, run `route_04_frozen_rtl`) and with it in a session
  of its own (a full first pass of over 15 minutes, run `route_05_closure`).
  The stage mends only what threshold swaps can; on route 6 it found nothing
  to swap.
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
- The Liberty models are written by OpenSTA from the routed design in the
  functional mode only; they were not checked against the flat timing of a
  parent design, since there is none here.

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
| `doc/` | Plan, interface specification, design review, protocol models |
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
| `make handoff` | Block abstract (`build/flow/handoff/xcopy_engine.lef`) and Liberty timing models for SS, TT and FF from the final database and SPEF |
| `make signoff` | Everything through GDS and the hand-off views, the own checks and `signoff run signoff/xcopy_engine.toml` |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.py` |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the final DEF |

A CI run on a clean clone of commit `79639bc` with an empty HOME took 25.8
minutes: bench with coverage and mutants 505 s, flow through global placement
with the floorplan check 836 s, early sign-off 210 s.

Build products go to `build/`. Each stage saves its database and reruns only
when the content of its inputs changes. Stages run on `THREADS` (8) threads,
the detailed route and the ECO stage on `ROUTE_THREADS` (12); a stage repeats
its result at the same count.

One `make signoff` in a clean checkout took 198 minutes on this machine,
about 2 hours 20 minutes of flow from synthesis to GDS (58 minutes of it the
detailed route) and an hour for the own checks and the whole sign-off run
(run `route_06_ir_slew_hold`).
