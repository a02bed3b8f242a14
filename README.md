# xcopy_engine

`xcopy_engine` is the EXTENDED COPY and token-copy offload engine of a
tri-mode storage adapter. It parses EXTENDED COPY, POPULATE TOKEN and WRITE
USING TOKEN parameter lists from the host DMA, turns their segments into NVMe
Copy commands or staged 4 KiB read and write pairs for the drives, moves
staged data through a 32 KiB buffer of eight SRAM macros, and returns one
status record for each segment in descriptor order. It is one flat block on
ASAP7 cut to seven metals (M1 to M7), with core_clk at 900 MHz and eleven SRAM
macros.

![Placed layout](runs/placed.png)

The picture is the placed design (run `place_04_register_refusal`): staging
macros in two column pairs in the east, the token table and segment queue
macros on the north edge by the parser, and the M5, M6 and M7 grid.

**The block is not signed off.** It has been taken through clock tree,
post-tree repair, global route and repair on global routes. Detailed routing,
GDS and the whole sign-off run are open.

## Targets and results

Figures name the run that made them; runs are recorded in `runs/` and listed
in `runs/runs.csv`. Flow figures are from the RTL of commit `ce2e04d` and the
flow of commit `f79c1e3`. Bench figures are from commit `9970220` through
`signoff run --only lock,design,bench,coverage,mutants`, and CI passed on
commit `f4c13e4`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, func, SS | slack >= 0 | -7.1 ps (TNS -24.4 ps) on global-route wires | run `route_01_first_detail` (repair on global routes) |
| Hold, func, SS and FF | slack >= 0 | +9.9 ps SS, +6.4 ps FF on global-route wires | run `route_01_first_detail` |
| Setup and hold, shift mode | slack >= 0 | not measured | |
| SLVT share | at most 32 % | 0.1 % after placement; the clock tree adds about 1,000 SLVT cells | run `place_04_register_refusal` |
| core_clk insertion delay | at most 350 ps | 319.8 ps on global routes (356.0 ps on placement estimates) | run `cts_04_flow_tree` |
| core_clk skew | at most 80 ps | 55.5 ps on global routes | run `cts_04_flow_tree` |
| Static IR drop per rail, feeds at M7 | at most 3 % | not run | |
| Shapes above M7 in the GDS | 0 | no GDS yet | |
| DRC and LVS on the derived kit | clean | not run | |
| Utilization at the floorplan | 46 % | 45.96 % | floorplan report, run `place_04_register_refusal` |
| Staged copy rate | at least 30.0 B/cycle | 32.00 B/cycle | bench run `workload` |
| Segment to first command | at most 10 cycles | 6 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (commit `71d67d3`'s bench) | `signoff --only lock,design,bench,mutants` |
| Coverage | 90 % of lines and branches | 99.76 % lines, 99.17 % branches | `signoff --only ...,coverage` |
| Instances | about 50,000 (estimate) | 90,820 placed, IN_FLIGHT = 32 | run `place_04_register_refusal` |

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
  reference model and fails on its three hand-edited cases.
- The clock tree: core_clk's tree is built by the flow's own script (gate
  clones as leaves, three levels of BUFx24, clocks on M6 and M7). On global
  routes it meets both tree targets (`runs/cts_03_own_tree.rst`,
  `runs/cts_04_flow_tree.rst`).
- The project's own checks are written and each is shown failing on a bad
  input (`make own-checks-selftest`). The four-state reset simulation failed
  on the earlier netlist (`host_sts_tlast` and `drv_wr_tlast` unknown after
  reset) and passes on the synthesis of the frozen RTL.
- RTL freeze: the RTL is frozen from the commit that gates the output tlast
  bits with tvalid. The outline that 46 % utilization gives is a core of
  279.072 x 199.26 um in a die of 281.232 x 201.42 um (45.96 % at the
  floorplan). After the freeze an RTL change needs a reason from a report, a
  review or a failing test.

Open:

- Detailed routing: the first attempt left 60,325 violations after its first
  pass and was stopped (`runs/route_01_first_detail.rst`). With less of M2 and
  M3 given to the global router the second attempt went from 40,890 to 9,661
  to 8,338 violations in three passes and was still running when this
  session's landing ended it (`runs/route_02_less_m2.rst`); about 1,100
  markers on M4 and M5 did not fall between passes. Fill, the final
  database, DEF, netlist, SPEF and GDS, and with them `make signoff` and the
  own checks on the final layout, are not done.
- The layout figures above come from the RTL before the output tlast gates.
  The flow must run again on the frozen RTL; its outline is unchanged.
- Three mutants survive (numbers 25, 95 and 108 of the mutant run). Reading
  the RTL, each looks equivalent at the ports for stimulus that the
  specification allows, but this is not proven and signoff's own proof did
  not settle them: 25 holds the register refusal's outcome at 0, which only
  shows for a core reset shorter than the 50 ns minimum, because the APB side
  otherwise sees the reset and ends the access itself; 95 reloads a
  token-table sum register in every state, where every extra load stores the
  value the register already holds at its next use; 108 lets the parser take
  a token list's discarded trailing beat one cycle earlier, a cycle that the
  specification does not fix. Survivor 19 (a tracker slot lookup bit) is now
  caught by staged chunks on high tags.
- Three parser branches and `reset_sync`'s test-mode path are not covered.
- The port ready and valid gates read the reset synchronizer's output flop,
  which also drives the reset tree; repair rescued those paths at placement.
- The own checks have run only on stand-in databases so far: scan shift
  passed on a netlist of the placed design (8 chains, 16,617 flops), SLVT,
  layers above M7, utilization and clock slew passed, and the clock-tree check
  failed on the old tree (473.2 ps).
- The SDC sets no clock-path slew limit, so the clock slew check reports that
  and passes.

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
| `make gds` | Final database, DEF, netlist, SPEF and the GDS |
| `make own-checks` | The project's own checks on the final layout; `make own-checks-selftest` shows each failing on a bad input |
| `make signoff` | Everything through GDS, the own checks and `signoff run signoff/xcopy_engine.toml` |
| `make ci-flow` | The flow through global placement and `scripts/check_floorplan.py` |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture` | `runs/placed.png` from the placed database |

A CI run on a clean clone of commit `f4c13e4` with an empty HOME took
26.6 minutes: bench with coverage and mutants 557 s, flow through global
placement with the floorplan check 850 s, early sign-off 189 s.

Build products go to `build/`. Each stage saves its database and reruns only
when the content of its inputs changes.
