# xcopy_engine

`xcopy_engine` is the EXTENDED COPY and token-copy offload engine of a
tri-mode storage adapter. It parses EXTENDED COPY, POPULATE TOKEN and WRITE
USING TOKEN parameter lists from the host DMA, turns their segments into NVMe
Copy commands or staged 4 KiB read and write pairs for the drives, moves
staged data through a 32 KiB buffer of eight SRAM macros, and returns one
status record for each segment in descriptor order. It is one flat block on
ASAP7 cut to seven metals (M1 to M7), with core_clk at 900 MHz and eleven SRAM
macros, in a fixed outline of 282.096 x 201.96 um.

![Routed layout](runs/routed.png)

The picture is the routed design of route 9 (`runs/route_09_clock_spacing.rst`),
release 1.0's layout: standard cells shaded by unit, the eleven macros
outlined and named (the staging banks in two column pairs in the east, the
token table and segment queue macros on the north edge by the parser), the
M6 (tan) and M7 (grey) power straps, and the routes of the staging buses,
from `drv_rd_tdata` into the banks (blue) and from the banks to `drv_wr_tdata`
(red).
The ECO's routed layout (release 1.1), drawn the same way, is
`runs/eco1_routed.png` (`make eco1-picture`).

**Signed off: one `make signoff` gives SIGNOFF PASS.** In a clean checkout of
`2df6533`, one invocation of `make signoff` rebuilt every stage from synthesis
to GDS, the hand-off views and the own checks, which all pass, and its whole
sign-off run ended `SIGNOFF PASS xcopy_engine: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, with the pending list
empty (run `route_09_clock_spacing`). A second build of the same commit gave
the same layout, byte for byte (`runs/repeat_02_route_09.rst`).

**Release 1.0 is signed off.** In a clean clone of `6db33d7` with route 9's
build folder, `make release` ran the own checks (all pass) and `signoff run
signoff/xcopy_engine.toml --release`, which ended `SIGNOFF PASS
xcopy_engine: 31 passed; not applicable: frozen, antenna, levels`, with the
seven release faults, the rebuilt feed points and the record of route 9's
figures judged too (`runs/release_1_0.rst`). Release 1.0 is commit `6db33d7`
with route 9's layout; the commits after it change the routed picture,
records, documents, the abstract writer and the make targets, and add the
ECO below. On the tree of `1fed0a6`, `make signoff-xcopy_engine` on route 9's build ran
the hand-off views again (with the corrected abstract), the own checks (all
pass, the new `abstract` check included) and the whole sign-off run of release
1.0: `SIGNOFF PASS xcopy_engine: 29 passed; not applicable: frozen, antenna,
levels, faults, record`, with `runs/signoff.csv` unchanged by `--record`.

**Both levels from a clean checkout: one `make signoff` gives SIGNOFF PASS
for each.** In a clean clone of `236e5d7` with an empty build folder, `make
signoff THREADS=8 ROUTE_THREADS=12` rebuilt release 1.0 from synthesis to
GDS and the ECO from it, with both levels' hand-off views and own checks
(all pass), and exited 0 after 5 h 45 min with `SIGNOFF PASS xcopy_engine:
29 passed` and `SIGNOFF PASS xcopy_engine_eco1: 30 passed` (frozen: cells
added 520, moved 0, nets rerouted 2,278), `runs/signoff.csv` unchanged. Every
compared database of both levels equals the signed-off ones byte for byte
(`runs/eco1_05_clean_checkout.rst`). That ECO carried the CONTROL register
alone.

**Release 1.1 is made: commit `0b1ec26`.** In a clean clone of `0b1ec26`
with a copy of this session's build folder (release 1.0 rebuilt from an
empty folder, the ECO laid out on it), `make release RELEASE_SIDE_BY_SIDE=1
THREADS=4 SIGNOFF_JOBS=4` exited 0 after 10,984 s: the own checks of both
levels all pass, `SIGNOFF PASS xcopy_engine_eco1: 32 passed; not applicable:
antenna, levels` and `SIGNOFF PASS xcopy_engine: 31 passed; not applicable:
frozen, antenna, levels`, with every release fault of both levels failing
its check (`runs/release_1_1.rst`). An earlier attempt at `ae5a256`, with
the CONTROL register alone, was ended by the kernel for memory beside a
build.

**Release 1.1 (the ECO level) carries two changes.** Release 1.1 is release
1.0 plus one functional ECO with two changes (plan, First functional ECO):
the CONTROL register at 01Ch (Force Unit Access and Limited Retry in dword 12
of the drive commands; `doc/interface.rst`, Registers and Drive commands),
and the error of a core register access that ends while the core is in reset
(`doc/interface.rst`, Resets). Release 1.0 keeps that fault: an access that
the core performed just before a core reset can end without `apb_pslverr`
while the core is already in reset. The RTL, bench and model changes are
patches in `eco/`, and the gate-level patch is proved by SAT choice by choice
and by sign-off's `equiv` and `rtl`. The ECO's layout is release 1.0's
database with the patch placed in its gaps and none of its cells moved; the
touched nets are routed in rounds with every other net held by its FIXED
wires. The ECO stage also swaps to SLVT the cells of the macro paths that
miss setup at SS when the SRAM views are scaled like the kit's cells (see
the targets below). The changed output `apb_pslverr` is patched at the input
of release 1.0's port buffer, which stays. On the tree of `a291146`, with
release 1.0 rebuilt from synthesis to GDS in an empty build folder, `make
eco1 THREADS=8 ROUTE_THREADS=12` laid the ECO out: 560 cells added by
sign-off's count, none moved, the route clean after four rounds. **The ECO
level is signed off:** on the tree of `0b1ec26`, `signoff run
signoff/xcopy_engine_eco1.toml --record` ended `SIGNOFF PASS
xcopy_engine_eco1: 30 passed` with no row in `signoff/pending`, and every own
check passes (`runs/eco1_07_port_buffer.rst`). The layout before, whose patch
drove `apb_pslverr` from a new gate with no buffer, failed `port_buffers`
(`runs/eco1_06_core_reset_error.rst`).

The CONTROL register alone was laid out and signed off at `c299f58`
(`runs/eco1_04_fixed_hold.rst`) and again from a clean checkout of `236e5d7`
(`runs/eco1_05_clean_checkout.rst`); its patch, frozen table and goals are
those of commit `7b3c7d1`, where its scripts run as they were. Copies of its
RTL patch, gate-level patch and frozen table stay in `eco/control_only/`,
outside the build and CI.

## Release 1.1: the ECO level's targets and results

Bench figures of the CONTROL register are from
`runs/eco1_01_control_register.rst`; the core reset sweep and the bench,
coverage and mutant figures from `runs/eco1_06_core_reset_error.rst`; the
patch, route, layout, timing, own-check and sign-off figures from
`runs/eco1_07_port_buffer.rst` (ECO of commit `a291146` on release 1.0
rebuilt from an empty build folder, signed off on the tree of `0b1ec26`);
the scaled macro figures from `runs/macro_timing_01_scaled.rst` and
`runs/eco1_07_port_buffer.rst`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench on the patched copy | every run passes | 11 of 11 (release 1.0's ten and `control`) | sign-off `bench` |
| CONTROL register, the two bits on each command kind, the sampling rule at the ports, accesses around each reset | as specified | met | bench run `control` |
| Core register accesses with a core reset falling in their last three APB cycles | `apb_pslverr` on every access not ended | 180 of 180 refused, 24 ended before the reset without error (70 missed before the mend) | bench run `control` |
| Staged copy rate with FUA and LR set | at least 30.0 B/cycle | 32.00 B/cycle | bench run `control` |
| Segment to first command with FUA and LR set | at most 10 cycles | 6 cycles | bench run `control` |
| Ports with CONTROL at 0 | as release 1.0, cycle for cycle | release 1.0's ten transcripts equal | bench on the patched copy |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90 % of lines and branches | 100 %, 99.83 % | sign-off `coverage` |
| Patched netlist against the resynthesized patched RTL | equal | equal | sign-off `equiv` |
| Patched netlist against the patched RTL | equal | equal | sign-off `rtl` |
| `cells_moved` | 0 | 0 | sign-off `frozen` |
| `cells_added` | at most 1,120 | 560 (508 copied cells, 17 flip-flops, 19 repair buffers and the 16 renamed flip-flops; the refill counted apart) | sign-off `frozen`, ECO stage |
| `nets_rerouted` | at most 3,506 | 2,427 (the route's rounds routed 2,450) | sign-off `frozen`, route stage |
| Route of the touched nets | no violation, no marker of the router's checker | 0 route violations, 0 nets on new cells, 0 checker markers after round 4 (2,450 nets routed) | route stages, `eco/eco1_check_route.tcl` |
| Setup at SS, hold at FF (func) | not negative | +1.8 ps with the kit's views (0 swaps by release 1.0's swap stage), +3.0 ps (estimates for the macro paths) | sign-off `slack` |
| Slew, capacitance, buffer at every port | Liberty limits; no port on logic | Liberty limits met; every port behind a buffer (`apb_pslverr` behind release 1.0's) | sign-off `electrical` |
| Setup at SS with the macro views scaled to SS (estimate) | not negative | -54.0 ps before the ECO stage's 110 SLVT swaps on the macro paths, +1.8 ps after them (stage, run `eco1_07`); on the layout of `eco1_06`, worst macro path +30.5 ps and nothing missing hold at FF (run `macro_timing_01`) | `make eco1-macro-timing` |
| IR drop | release 1.0's limit | 2.60 % (16.4 mV) | sign-off `ir` |
| DRC, LVS, routing | no marker, no open or short | 0 violations, pass, pass (0 router violations) | sign-off `drc`, `lvs`, `routing` |
| Power | recorded | 72.45 mW | sign-off `power` |
| Own checks (insertion, skew, SLVT share, upper layers, utilization, scan shift, four-state reset, clock slew, abstract) | release 1.0's targets | insertion 318.3 ps, skew 57.0 ps, SLVT 2.02 %, utilization 50.0 %, four-state reset, upper layers and abstract pass, 8 chains shift (all pass) | `make eco1-own-checks` |
| Sign-off run of the ECO level | SIGNOFF PASS | `SIGNOFF PASS xcopy_engine_eco1: 30 passed`, no row in `signoff/pending` | `signoff run signoff/xcopy_engine_eco1.toml --record` |

The setup figures at SS and the hold figures at FF of the macro paths rest on
the kit's typical SRAM views with the constraints' 10 % either way, and are
estimates (`doc/integration.rst`, Parasitics).

## Release 1.0: targets and results

Figures name the run that made them; runs are recorded in `runs/` and listed
in `runs/runs.csv`. Layout, own-check and sign-off figures are from
`route_09_clock_spacing`, the one `make signoff` of `2df6533`; its main
figures are in `runs/signoff.csv`. The commits after `2df6533` change the
hand-off views, the timing-model calibration, the release configuration, CI,
records and documents, and no RTL, constraint or flow stage up to GDS.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | met with the kit's macro views; worst +14.0 ps at SS in func (an estimate: with the macro views scaled to SS, -48.5 ps on the token table's read into the valid-token count, run `macro_timing_01`), +141.0 ps at TT, +191.5 ps at FF; shift +1,231 ps at SS | sign-off `slack` |
| Hold, func and shift | slack >= 0 | met; worst +2.4 ps at FF (an estimate: +2.4 ps with the macro views scaled to FF, worst macro path +20.2 ps with the kit's view), +12.5 ps at SS, +10.3 ps at TT | sign-off `slack` |
| Slew, capacitance | Liberty limits | met; 0 pins over at every corner, worst slew 0.3018 ns at SS, 0.2675 ns at TT, 0.2584 ns at FF; capacitance worst 9.9 fF against 23.04 fF | sign-off `electrical` |
| Clock slew at TT | at most 60 ps | 40.0 ps at TT over 16,615 clock pins | sign-off `clocks` |
| Port register skew | at most 55.6 ps (core_clk) | 22.1 ps at SS over 2,359 port registers | sign-off `clocks` |
| SLVT share | at most 32 % | 1.91 % of 102,861 cells (3.25 % of cell area) | own check `slvt_share` |
| core_clk insertion delay | at most 350 ps | 316.9 ps at SS over every register and macro clock pin | own check `clock_tree` |
| core_clk skew | at most 80 ps | 56.6 ps at SS | own check `clock_tree` |
| Static IR drop per rail at SS, feeds at the M7 bumps | at most 3 % | VDD 2.54 % (16.0 mV at the north segment queue macro), VSS 2.60 % (16.4 mV at the east edge) | sign-off `ir` |
| Shapes above M7 in the GDS | 0 | 0 | own check `upper_layers` |
| DRC (the flow's KLayout deck, beyond stock blocks) | none | 0 markers in the rules that stock blocks keep (55,659 markers in 13 rules that stock blocks break too are not judged; 122 of 609 windows) | sign-off `drc` |
| LVS (GDS metal traced to every pin) | clean | clean | sign-off `lvs` |
| Router check of the final database | no marker | 0 markers | sign-off `routing` |
| Final netlist against the RTL | equal | equal: 631 outputs, 16,646 next states, clocks, resets and 1,525 macro inputs proved equal (1,369 s) | sign-off `rtl` |
| Scan chains | 8 chains shift | 8 chains, 16,605 flops, longest 2,362, each shifts with its inversion | own check `scan_shift` |
| Four-state reset | no control output unknown | all 11 known after reset | own check `reset_x` |
| Outline | die at most 57,000 um2 | 56,972.1 um2 (core 279.936 x 199.80 um, fixed) | sign-off goal `die_area_um2` |
| Utilization at the floorplan | 46 % | 45.76 % at the floorplan (band 44 to 48 %), 48.0 % placed, 50.0 % final | floorplan check, own check `utilization` |
| Staged copy rate | at least 30.0 B/cycle | 32.00 B/cycle | bench run `workload` |
| Segment to first command | at most 10 cycles | 6 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control | sign-off `mutants` |
| Coverage | 90 % of lines and branches | 100 % of lines, 99.83 % of branches | sign-off `coverage` |
| Power on the bench workload | (recorded) | 72.43 mW at SS, an estimate (the macros' power is only what their models state) | sign-off `power` |
| Instances | about 50,000 (the plan's first estimate) | 102,861 cells placed, fill aside (83,754 logic cells, buffers and ties aside). IN_FLIGHT is 32, the low end of its range, and 16,615 flops make most of the size (the plan's size table) | sign-off `placement`, `size` |
| Hand-off timing models against the block | within 10 ps at every port bit (project's own bar) | within 0.5 ps in func and shift at SS, TT and FF (worst func TT hold +0.5 ps); stand-alone constraints within 0.01 ps of the project's (`runs/handoff_01_route_09.rst`) | `scripts/check_timing_model.py` and `scripts/handoff_check_sdc.py` on route 9's views |

The worst core_clk setup path at SS and hold path at FF are in
`runs/worst_setup_SS.txt` and `runs/worst_hold_FF.txt`.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the
  design review table (`doc/design_review.rst`), with the second review's six
  cases R2-1 to R2-6; every row names a test or run on the design as it now
  stands.
- The protocol models: both Murphi models pass, and each of their ten
  negative runs fails as it should (`make model`, `doc/protocol_models.rst`).
- The full RTL of every unit at full size, with all eleven macros behind
  their wrappers, IN_FLIGHT = 32, frozen since `f4c13e4`.
- The bench: all ten runs pass, with coverage and mutants in CI (`make
  bench`). `tests/refcheck.py` matches all ten transcripts against the
  reference model and fails on its three hand-edited cases.
- The outline is fixed at route 8's core, 279.936 x 199.80 um in a die of
  282.096 x 201.96 um (56,972.1 um2, within the specification's 57,000). The
  floorplan stops outside 44 to 48 % starting utilization, and the floorplan
  check in CI holds the database to the fixed core and the band (plan,
  Floorplan, fixed outline).
- Closure at its causes (`runs/groute_01_detours.rst`). Route 8's detours
  round the staging columns came from the doubled clock spacing on a
  second-level clock net, which the global router fought for all 50 extra
  iterations; with the rule on the long clock nets only it needs 8 and
  192 s, setup at SS after repair on global routes is -6.0 ps (route 8:
  -83.9 ps), the detailed route leaves -14.0 ps before the ECO stage (route 8:
  -47.4 ps), and 26 threshold swaps close it (route 8: 270). The tracker's
  retirement path is no longer among the worst, so its RTL stays as frozen.
- Hold at FF is repaired with FF loaded alone, as sign-off times it (new
  stage `repair_hold`), and the ECO stage times FF and SS each alone after
  its swaps and takes back any swap on a hold path that misses at FF. On
  route 9 the flow's FF-alone hold is +2.4 ps and sign-off's +2.4 ps. Where
  the flow and sign-off had differed on route 8's input paths is recorded
  in `runs/hold_01_extraction.rst`: the extractions are equal net for net,
  and the port budgets' reference register differed.
- One `make signoff` in a clean checkout of `2df6533` ran every stage to GDS,
  the hand-off views, the own checks and the whole sign-off run, and ended
  SIGNOFF PASS (route 9). A second build of that commit in another checkout
  repeated every database, the DEF, the netlist, and the SPEF and GDS but
  for their time stamps (`runs/repeat_02_route_09.rst`).
- Hand-off views (`make handoff`, `doc/integration.rst`): GDS, timing and
  LVS netlists, SPEF, abstract, macro placement, scan chain order, Liberty
  models for func and shift at SS, TT and FF (maximum and minimum delay) and
  stand-alone constraints, with `MANIFEST.tsv`. The integration notes give
  the outline and pins, macro placement, power feeds and the IR drop's
  sensitivity to them, both clocks' insertion at SS, TT and FF, resets, scan
  chains and which view to time with.
- Release 1.0 (`runs/release_1_0.rst`): `make release` on `6db33d7` ended
  SIGNOFF PASS with nothing open. The release configuration has a
  `[[rebuilt]]` entry for the committed feed points and a release fault for
  each of the seven own checks, planted in the copy's built views
  (`signoff/xcopy_engine.toml`); each fault failed its check in the release
  run, and no own check is left to `make own-checks-selftest` alone.
- CI runs the bench and the flow through global placement side by side
  (17.9 minutes on `856f308`).
- IR drop on both rails (DR-09) and the clock tree's insertion and skew
  (DR-10) meet their targets on the routed, extracted layout.
- The project's own checks all pass on the final layout, and each was shown
  failing on a bad input (`make own-checks-selftest`).

- The ECO level `xcopy_engine_eco1` with the CONTROL register alone: route
  clean after three rounds with the untouched nets held by FIXED wiring, own
  checks all pass, and its sign-off run ended SIGNOFF PASS with nothing
  pending (`runs/eco1_04_fixed_hold.rst`, tree of `c299f58`).
- One `make signoff` of both levels in a clean checkout of `236e5d7` ended
  SIGNOFF PASS for each, with every own check passing on both databases
  and both levels' databases equal to the signed-off ones
  (`runs/eco1_05_clean_checkout.rst`). That ECO carried the CONTROL register
  alone.
- The specification's rules on core register accesses around a core reset
  (the design review's ECO-R1 and ECO-R2) and twenty smaller rules and gaps
  are settled in `doc/interface.rst`.
- The error of a core register access that ends while the core is in reset
  is mended in release 1.1, with a bench sweep that fails on the RTL before
  the mend (`runs/eco1_06_core_reset_error.rst`).
- The ECO level with both changes: route clean after four rounds, own checks
  all pass, and its sign-off run ended SIGNOFF PASS with nothing pending
  (`runs/eco1_07_port_buffer.rst`, layout of `a291146`, run on the tree of
  `0b1ec26`).
- Release 1.1 (`runs/release_1_1.rst`): `make release` on `0b1ec26` ended
  SIGNOFF PASS for both levels with nothing open, the ECO level's eight
  release faults and release 1.0's seven each failing its check.
- The SRAM macro paths are timed with the macro views scaled to SS and FF
  (`make macro-timing`, `make eco1-macro-timing`,
  `runs/macro_timing_01_scaled.rst`).

Open and weaknesses:

- The margins are modest: setup +14.0 ps at SS and hold +2.4 ps at FF (route
  9). The detailed route left setup at SS 14.0 ps short before the ECO stage,
  against an aim of about 11 ps (1 % of the period), and it lost 8 ps against
  the global-route estimate where route 8's had gained 36.5 ps. The worst
  paths run from the parser's body register into the target table, whose
  gated clock arrives 44 to 58 ps before the launching register's, and the
  routed wires added 18 ps to their 1.03 ns of data path
  (`runs/route_09_clock_spacing.rst`). Useful skew on those gated branches
  was not tried.
- The flow's port budgets pick their reference register with the SDC read
  before any parasitics are loaded, so the flow reads input paths about 4 ps
  worse at FF than sign-off, which reads its SPEF first
  (`runs/hold_01_extraction.rst`). That is on the safe side for hold and
  costs input paths a few hold buffers; the stages were not changed, since
  route 9 was already built from them.
- The ECO stage's buffer repair is off: after it the detailed router reworks
  the whole design (runs `route_04_frozen_rtl`, `route_05_closure`). The
  stage mends only what threshold swaps can.
- The clock nets above the second level carry double spacing at the default
  width on M6 and M7 only (`runs/route_03_rect_only.rst`); the second level
  now has the default spacing (`runs/groute_01_detours.rst`).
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
  could form from the specification reached it.
- The port ready and valid gates read the reset synchronizer's output flop,
  which also drives the reset tree; the routed design meets setup on them.
- The SDC sets no clock-path slew limit, so the own clock slew check reports
  that and passes.
- The Liberty models carry one margin per port over each table, so they are
  exact at the block's own port conditions and estimates at other loads and
  slews. They were not compared with the flat timing of a parent design,
  since there is none here. The netlist for LVS was not run through an LVS
  tool, and the stand-alone constraints were read by OpenSTA only.
- Release 1.0's released abstract (built from `6db33d7`) had its blockages
  stop 0.469 um short of the north edge (y = 201.491 um against 201.96 um on
  every layer), since write_abstract_lef blocks only the bounding box of what
  the block occupies. The abstract writer now stretches every blockage to the
  die, and the own check `abstract` fails on the old abstract and passes on
  the new one; a rebuild of release 1.0 at this commit writes the corrected
  abstract.
- One `make signoff` of both levels from an empty build folder has not
  been run with both changes: release 1.0 was rebuilt to GDS, the ECO laid
  out and each level signed off in separate invocations (`runs/eco1_06_core_reset_error.rst`,
  `runs/eco1_07_port_buffer.rst`, `runs/release_1_1.rst`); the one-invocation run from a
  clean checkout was made at `236e5d7` with the CONTROL register alone.
- The ECO level's setup at SS is met by +1.8 ps: the worst path is release
  1.0's recovery check of `core_rst_n` at `u_core_reset.stage2_q`, whose
  port budget counts from the register nearest the mean clock arrival, which
  the ECO's new flip-flops move.
- For that release the clone's copy of the build folder had the ECO's input
  stamp written anew (its list changed at `2a5cd7e`) and `7_routed.odb`
  marked current with `touch`, its inputs unchanged in content; the
  clean-checkout run rebuilt that database equal. The rules of the
  stand-alone constraint writer, the manifests and the ECO's scan chain copy
  still compare dates, so a fresh checkout reruns them (cheap).
- Two whole sign-off runs beside an ECO route exceed the machine's 47 GB; a
  sign-off run takes up to 9 GB, the ECO route 21 GB.
- The ECO route reran from its start with the FIXED hold in one `make`
  (rounds 1 to 3); the repeatability of the rounds at another thread count
  was not tried, and a first attempt that ran round 1 to the end was stopped
  in its twelfth pass (`runs/eco1_04_fixed_hold.rst`). The router's checker
  in the rounds keeps only the markers that two grids agree on; sign-off's
  `routing` is the judge of the whole layout.
- The hold step after the threshold swaps (`eco/eco1_hold.tcl`) found
  nothing to swap on the ECO's layout (hold at FF +3.2 ps); its one swap so
  far was on a scratch trial layout (`runs/eco1_03_route_checker.rst`).
- The ECO's new cells still crowd the register block's read path (69 in one
  10 um square); the spread by a share of each bin's area moved few of them.
  A cap by count per bin (2 in 4 um) took that square to 47 in a trial, not
  routed.
- Release 1.0 keeps two faults that release 1.1 mends: a core register
  access that the core performed just before a core reset can end without
  `apb_pslverr` while the core is in reset, and with the SRAM views scaled
  like the kit's cells its setup at SS reads -48.5 ps on the token table's
  read into the valid-token count (an estimate; +14.0 ps with the kit's
  typical view, run `macro_timing_01`). Release 1.0 is frozen, so neither
  stands in `signoff/pending`, which holds sign-off's own misses.
- The scaled SRAM views are the kit's typical views times one ratio a corner
  (the median over the kit's INV and BUF tables), not a characterization;
  TT, hold at SS and setup at FF were not timed with them.
- In shift mode the hand-off models and constraints follow OpenSTA, which
  leaves registers behind a clock gate whose enable or test enable is held
  at 1 untimed; what that leaves out of the shift models was not examined.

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
| `signoff/` | Sign-off configurations of release 1.0 and the ECO level, the specification's locked limits, and pending rows while any item is open |
| `eco/` | The ECO of release 1.1 (the CONTROL register and the core reset's error): RTL, bench and model patches, the gate-level patch script and its committed output, the ECO's stages and `eco1.mk` |
| `doc/` | Plan, interface specification, integration notes, design review, protocol models |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
the ASAP7 kit and its OpenROAD platform, Python 3, and for `make model` the
Debian package `rumur`. `scripts/install.sh` installs the Debian packages that
the scripts use (among them `patch` and `python3-numpy` for the ECO) and checks
for the rest.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: lock, design, bench, coverage and mutants through `signoff`, side by side with the flow through global placement and the floorplan check, then the early sign-off, then the ECO level's lock, design and bench on the patched copy |
| `make bench` | `signoff run signoff/xcopy_engine.toml --only lock,design,bench,coverage,mutants` (the test command) |
| `make model` | The two Murphi models and their negative runs (outside CI, about 8 minutes) |
| `make place` | Kit, synthesis, floorplan, power grid, global placement, scan stitch, repair, detailed placement |
| `make cts`, `make global_route`, `make repair_route`, `make repair_hold`, `make detail_route` | Clock tree with post-tree repair, global route, repair on global routes, hold repair at FF alone, fill and detailed route |
| `make eco` | The ECO stage on the routed database: extraction and the timing report, threshold swaps against the last setup and slew misses, then FF and SS each timed alone, taking back any swap on a hold path that misses at FF (its buffer repair is off, see above) |
| `make gds` | ECO stage, final database, DEF, netlist, SPEF and the GDS |
| `make own-checks` | The project's own checks on the final layout; `make own-checks-selftest` shows each failing on a bad input |
| `make handoff` | Every hand-off view in `build/flow/handoff/` with `MANIFEST.tsv` (file, sha256, command, commit, run): GDS, timing netlist, netlist with supplies and physical cells for LVS, SPEF, block abstract, macro placement, and for func and shift at SS, TT and FF a maximum-delay and a minimum-delay Liberty model (`xcopy_engine_func_SS.lib`, `xcopy_engine_func_SS_min.lib` and so on) corrected against the routed block, with stand-alone constraints (`xcopy_engine_func_SS.sdc` and so on) |
| `make check-handoff-sdc` | Times the routed block under the stand-alone constraints and under the project's own, and fails where a port slack differs by more than 0.5 ps |
| `make check-timing-model` | Times the routed block and a parent that holds only the models, in func and shift at SS, TT and FF, and fails where a port slack differs by more than 10 ps |
| `make signoff` | Both levels: release 1.0 through GDS, its hand-off views, own checks and `signoff run signoff/xcopy_engine.toml --record`, beside the ECO's build; then the ECO's own checks and `signoff run signoff/xcopy_engine_eco1.toml --record` (`make signoff-xcopy_engine` for release 1.0 alone) |
| `make eco1-picture` | Writes `runs/eco1_routed.png`, the picture of the ECO's routed layout (release 1.1), in the style of `runs/routed.png` |
| `make release` | The same builds and own checks, then `signoff run --release` for each level one after the other, where nothing may be open; `RELEASE_SIDE_BY_SIDE=1` runs the two side by side once both builds are made (about 20 GB); `make release-xcopy_engine` for release 1.0 alone; `make eco1-own-check-NAME` runs one own check on the ECO's views |
| `make eco1-src`, `make eco1-synth`, `make eco1-patch` | The patched copy under `build/eco1/src`, its synthesis by the frozen script, and the gate-level patch written again from the two netlists |
| `make eco1`, `make eco1-handoff`, `make eco1-own-checks` | The ECO's layout in `build/eco1/flow` (patch and repair, route rounds with every untouched net held by its FIXED wires and two checks of the spliced layout, then release 1.0's extraction, swap and final view scripts with the ECO's hold step), its hand-off views and own checks (release 1.0's). `ECO_ROUTE_RESUME=N` goes on from route round N's outputs in place |
| `make macro-timing`, `make eco1-macro-timing` | Each level's SRAM macro paths timed at SS (setup) and FF (hold) in both modes with the fakeram views scaled by the kit's INV/BUF corner ratios, beside the kit's views (`scripts/macro_scaled_timing.py`; estimates) |
| `make eco1-bench` | `signoff run signoff/xcopy_engine_eco1.toml --only lock,design,bench,coverage,mutants` on the patched copy |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.py` |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the final DEF |

A CI run on a clean clone of commit `1d4c28c` with an empty HOME took about
21 minutes: the bench with coverage and mutants (577 s) and the flow through
global placement with the floorplan check (878 s) side by side at 7 threads
each, then the ECO level's lock, design and bench on the patched copy (159 s)
and the early sign-off (206 s), while the ECO's route ran at low priority.

Build products go to `build/`. Each stage saves its database and reruns only
when the content of its inputs changes. Stages run on `THREADS` (8) threads,
the detailed route and the ECO stage on `ROUTE_THREADS` (12); CI's flow runs
on 7. At fixed thread counts a rebuild repeats the layout byte for byte
(`runs/repeat_02_route_09.rst`); the global route and the repairs after it
gave the same databases at 4, 6 and 8 threads.

In the clean checkout of route 9 the flow from synthesis to GDS took 1 h
46 min (49 min of it the detailed route, 3 min the global route), the
hand-off views of that commit (func mode) and the own checks about 25
minutes, and the whole sign-off run at 8 jobs 54 minutes, while a second
build, CI and helpers' runs shared the machine. The hand-off views of both
modes take about 20 minutes more (`make -j2 handoff`).
