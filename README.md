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

The picture is the routed design (run `route_08_names_fanout`): staging
macros in two column pairs in the east, the token table and segment queue
macros on the north edge by the parser, M7 (cyan) in groups of seven straps
under the bump columns and M6 (orange) over the staging columns.

**The whole sign-off run gives SIGNOFF PASS.** One `make signoff` in a clean
checkout of `f27b116` (run `route_08_names_fanout`) rebuilt every stage from
synthesis to GDS, the hand-off views and the own checks, which all pass. Its
sign-off run failed only on a pending row for hold at FF that had been
written from the flow's own timing and stood over nothing, since sign-off
timed hold at FF at +0.2 ps. With the row removed (`cbc95f5`), the sign-off
command of the target (`signoff run signoff/xcopy_engine.toml --record`) ran
again on the same build and ended `SIGNOFF PASS xcopy_engine: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. The release
run (`--release`) was not made. The margins are thin (setup +4.3 ps at SS,
hold +0.2 ps at FF), and the open points below stand.

## Targets and results

Figures name the run that made them; runs are recorded in `runs/` and listed
in `runs/runs.csv`. Layout figures, the own checks and the sign-off figures
are from `route_08_names_fanout`: the flow, hand-off views and own checks of
`make signoff` in a clean checkout of `f27b116`, and the second whole
sign-off run on that build (45 min at 12 jobs), with the empty pending list
of `cbc95f5`; `runs/signoff.csv` holds its main figures. The commits after
`f27b116` change the bench (`09d3035`, `0f6913c`), the pending list, records
and documents, and no RTL, constraint or flow file.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | met; worst +4.3 ps at SS in func, +139.6 ps at TT, +192.7 ps at FF | sign-off `slack` |
| Hold, func and shift | slack >= 0 | met; worst +0.2 ps at FF, +15.9 ps at SS, +10.4 ps at TT | sign-off `slack` |
| Slew, capacitance | Liberty limits | met; 0 pins over at every corner, worst slew 0.2867 ns at SS, 0.2547 ns at TT, 0.2574 ns at FF; capacitance worst 9.9 fF against 23.04 fF | sign-off `electrical` |
| Clock slew at TT | at most 60 ps | 39.7 ps at TT over 16,615 clock pins | sign-off `clocks` |
| Port register skew | at most 55.6 ps (core_clk) | 22.9 ps at SS over 2,359 port registers | sign-off `clocks` |
| SLVT share | at most 32 % | 2.72 % of 103,085 cells (3.92 % of cell area) | own check `slvt_share` |
| core_clk insertion delay | at most 350 ps | 317.0 ps at SS over every register and macro clock pin | own check `clock_tree` |
| core_clk skew | at most 80 ps | 59.5 ps at SS | own check `clock_tree` |
| Static IR drop per rail at SS, feeds at the M7 bumps | at most 3 % | VDD 2.54 % (16.0 mV at the north segment queue macro), VSS 2.63 % (16.6 mV at the east edge) | sign-off `ir` |
| Shapes above M7 in the GDS | 0 | 0 | own check `upper_layers` |
| DRC (the flow's KLayout deck, beyond stock blocks) | none | 0 markers in the rules that stock blocks keep (55,615 markers in 13 rules that stock blocks break too are not judged; 122 of 609 windows) | sign-off `drc` |
| LVS (GDS metal traced to every pin) | clean | clean | sign-off `lvs` |
| Router check of the final database | no marker | 0 markers | sign-off `routing` |
| Final netlist against the RTL | equal | equal: 631 outputs, 16,646 next states, clocks, resets and 1,525 macro inputs proved equal in the whole run (810 s) | sign-off `rtl` |
| Scan chains | 8 chains shift | 8 chains, 16,605 flops, longest 2,362, each shifts with its inversion | own check `scan_shift` |
| Four-state reset | no control output unknown | all 11 known after reset | own check `reset_x` |
| Utilization at the floorplan | 46 % | 45.96 % at the floorplan, 48.0 % placed, 50.1 % final | own check `utilization` |
| Staged copy rate | at least 30.0 B/cycle | 32.00 B/cycle | bench run `workload` |
| Segment to first command | at most 10 cycles | 6 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control | sign-off `mutants` |
| Coverage | 90 % of lines and branches | 99.76 % of lines, 99.17 % of branches in the sign-off run (bench of `f27b116`); 100 % and 99.83 % in CI on `0f6913c` | sign-off `coverage` |
| Power on the bench workload | (recorded) | 72.85 mW at SS, an estimate (the macros' power is only what their models state) | sign-off `power` |
| Instances | about 50,000 (estimate) | 103,085 cells placed in the final layout, fill aside (83,754 logic cells, buffers and ties aside) | sign-off `placement`, `size` |
| Hand-off timing models against the block | within 10 ps at every port bit (project's own bar) | within 0.5 ps at SS, TT and FF over 1,287 timed port bits, at the block's own port conditions | `make check-timing-model` on route 8's views, 14 min |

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
  also sends last beats whose keep ends inside a four-byte group, which
  tells the keep rule (bit 4k+3 of each group) from the earlier wording. The
  tokens and errors runs send token lists with bad range lengths and lists
  cut inside their headers, and the resets run checks the resets in test
  mode.
- RTL freeze: the RTL is frozen from the commit that gates the output tlast
  bits with tvalid (`f4c13e4`). The outline that 46 % utilization gives is a
  core of 279.072 x 199.26 um in a die of 281.232 x 201.42 um (45.96 % at the
  floorplan). After the freeze an RTL change needs a reason from a report, a
  review or a failing test.
- One `make signoff` in a clean checkout of `f27b116` ran every stage to GDS,
  the hand-off views, the own checks and the whole sign-off run in one
  invocation (`runs/route_08_names_fanout.rst`): synthesis that keeps every
  RTL register as a flop of its own, scan swap and stitch (eight chains), the
  flow's own clock tree, post-tree repair at SS and FF, global route with no
  overflow, repair on global-route wires, detailed route to 0 markers (61 min
  on 12 threads), the ECO stage's threshold swaps, and the final database,
  DEF, netlist, SPEF and GDS. Its sign-off run failed on a stale pending row
  only (see below) and was stopped before DRC and the mutants had ended, and
  the sign-off command was then run again, whole, on the same build with the
  row removed.
- The netlist compares equal to the RTL in the whole run (rtl, 810 s), now
  that synthesis merges no register into another: the four RTL registers
  that had no partner by name in route 7 are in the netlist.
- Slew and capacitance are within the Liberty limits at every corner: the
  fanout bound of the electrical repair split the placement buffers of 48 to
  111 loads, one of which had failed slew at FF in route 7.
- The rebuild that parted route 6 from route 7 is explained and mended: the
  mirroring after the post-tree repairs did not repeat in their session and
  now runs at the start of the global route stage, where it repeats
  (`runs/repeat_01_mirroring.rst`).
- `tests/refcheck.py` matches all ten bench transcripts against the reference
  model again: from the partial-keep lists on, the lists run's transcript had
  carried the bytes of cut four-byte groups, and it mismatched until
  `09d3035`.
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

- Margins are thin: setup at SS is met by 4.3 ps and hold at FF by 0.2 ps
  (route 8). The ECO stage closed setup at SS with 270 threshold swaps after
  the detailed route left -47.4 ps, and it times hold only before its swaps.
- The flow's hold figures at FF are optimistic on input paths. The ECO
  stage, which times SS and FF in one session, read +1.7 ps of hold at FF on
  route 8. Timed at FF alone with the flow's extraction the same layout read
  -3.8 ps, at `u_host_cmd_slice.skid_data[319]` from `host_cmd_tuser[31]`,
  and sign-off's own extraction read +0.2 ps. A pending row written from the
  flow's figure stood over nothing and failed the first sign-off run of
  route 8 (`runs/route_08_names_fanout.rst`).
- The fanout bound of 40 added 1,450 buffers at placement, and the global
  router of route 8 needed all 50 of its extra iterations to clear overflow
  (route 7: 5). Nets that it detoured round the staging columns (DR-12) took
  setup at SS to -1,175 ps on global routes before repair, and -83.9 ps
  after it (route 7: -9.3 ps).
- Route 8 is the first layout since the mirroring moved to the global route
  stage; a second build of its commit was not run, so that a rebuild now
  repeats the layout to the last bit is not shown.
- The ECO stage's buffer repair is off: after it the detailed router reworks
  the whole design, both with the extraction in the same session (3,787,567
  markers after one pass, run `route_04_frozen_rtl`) and with it in a session
  of its own (a full first pass of over 15 minutes, run `route_05_closure`).
  The stage mends only what threshold swaps can; on route 8 it swapped 270
  cells to SLVT, which took setup at SS from -47.4 to +4.3 ps.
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
- One parser branch is not covered (`rtl/desc_parser.sv:392`, the header
  state waiting with its field neither ready nor cut): no list that the bench
  could form from the specification reached it. Coverage is 100 % of lines
  and 99.83 % of branches (CI on `0f6913c`).
- The bench at `f27b116`, which route 8's sign-off runs used, let mutant 100
  (the token-release row's load condition) survive after that commit's new
  token cases had moved the tokens run's timing; the case added in `0f6913c`
  catches it (29 of 30 and 18 of 20 in its own mutant run and in CI).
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
  30.6 ps of setup and 283.1 ps of hold margin. On route 8's views the
  check passes within 0.5 ps (hold at FF, `host_sts_tlast`).
- The sign-off figures are from a bench and a bench transcript that predate
  `09d3035` and `0f6913c`; those commits add bench cases and change no RTL
  or flow file, and CI ran them (coverage, mutants).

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
| `make handoff` | Every hand-off view in `build/flow/handoff/` with `MANIFEST.tsv` (file, sha256, command, commit, run): GDS, timing netlist, netlist with supplies and physical cells for LVS, SPEF, block abstract, macro placement, and for func and shift at SS, TT and FF a maximum-delay and a minimum-delay Liberty model (`xcopy_engine_func_SS.lib`, `xcopy_engine_func_SS_min.lib` and so on) corrected against the routed block, with stand-alone constraints (`xcopy_engine_func_SS.sdc` and so on) |
| `make check-handoff-sdc` | Times the routed block under the stand-alone constraints and under the project's own, and fails where a port slack differs by more than 0.5 ps |
| `make check-timing-model` | Times the routed block and a parent that holds only the models, in func and shift at SS, TT and FF, and fails where a port slack differs by more than 10 ps |
| `make signoff` | Everything through GDS and the hand-off views, the own checks and `signoff run signoff/xcopy_engine.toml --record` |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.py` |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the final DEF |

A CI run on a clean clone of commit `0f6913c` with an empty HOME took 26.6
minutes (bench with coverage and mutants 560 s, flow through global placement
with the floorplan check 878 s, early sign-off 159 s), while the second
sign-off run of route 8 shared the machine. On `9aeda51`, whose later
commits change records and documents only, it took 27.4 minutes (551, 890
and 200 s) while `make check-timing-model` ran.

Build products go to `build/`. Each stage saves its database and reruns only
when the content of its inputs changes. Stages run on `THREADS` (8) threads,
the detailed route and the ECO stage on `ROUTE_THREADS` (12). Route 6 and
route 7 parted at the mirroring after the post-tree repairs, which now runs
in the global route stage (`runs/repeat_01_mirroring.rst`); no second build
of route 8's commit was made.

In the clean checkout of route 8 the flow from synthesis to the ECO stage
took about 2 h 35 min (61 min of it the detailed route, 23 min the global
route), finish, GDS, the hand-off views and the own checks about 40 minutes,
and the second whole sign-off run at 12 jobs 45 minutes, on a machine that
also ran CI and bench work.
