# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Placed tile](doc/img/vpa_tile_placed.png)

The picture shows the placed tile (run tile-res-ready-budget, commit
415aacb; drawn by `flow/scripts/layout_picture.py`): the line store on the
west edge and the power straps over the rows.

## Status

The RTL is frozen at commit 7c2d716. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, the interface, the graph datasheet, the review
table, the reference model, the whole RTL at full size and the top-level
testbench; both levels are synthesized and placed on their floorplans, with
setup at the slow corner within 47 ps of the period; the flow stages from
the clock tree to GDS and hand-off views exist at both levels, and the own
checks (flat timing, clock insertion and skew, IR maps with the clock-tree
sum, utilization and SLVT share) run and fail on their bad inputs.
`make ci` passes.

Open (all listed in `signoff/pending`, nothing is signed off):

- Neither level is routed. The tile's detailed routing left 24,686
  violations after its first pass, and 19,262 with M2 and M3 held back, most
  of them at cell pins on M2 of a tile at 62% utilization
  (runs/tile-first-route.rst);
  the top's global routing with its clock tree had not removed its overflow
  in the channels when this pass ended (runs/array-clock-tree.rst). So no
  GDS exists, no whole `signoff run` has been made, and the flat timing,
  scan-shift and IR figures are estimates on earlier stages.
- After the tile's clock tree, setup misses by 134.7 ps: the clock gates
  arrive about 100 ps ahead of their flops, and gated branches up to 137 ps
  apart.
- The top's clock reaches the tile pins at 370 ps, so registers arrive up to
  663 ps after the port against 595 ps (estimate).
- IR estimates miss both levels' limits (tile 0.86%, top 5.6% at the
  microcode store).
- The Canny pair is not mapped, so run `canny` fails, its figure is missing,
  and the coverage and mutant checks, which need every run passing, stay
  open and out of the count. Over the eleven passing runs the mutant check
  caught 26 of 30 and 16 of 20 at the top and 19 of 30 at the tile (bar 26).
  The Harris multiply node gives 2.00 px/cycle against 4.0.
- Both levels are over their planned sizes (tile 72,912 cells after the tree
  against a ceiling of 52,000).

## Targets and results

Figures come from the run and commit named in each row. No figure comes
from extracted parasitics: timing and IR figures are placement or
global-route estimates, and the SRAM's timing rests on a typical-only view,
so all of them are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | 7c2d716 |
| Canny pair, array | at least 4.0 px/cycle | not measured (not mapped) | bench +test=canny | 7c2d716 |
| Harris multiply node, array | at least 4.0 px/cycle | 2.00 | bench +test=workload | 7c2d716 |
| Tile cells | at most 52,000 (planned 26,000) | 60,943 at synthesis, 61,583 placed, 72,912 after the tree | tile-res-ready-budget, tile-first-route | 415aacb, 2ce04ea |
| Top cells (own) | at most 42,000 synthesized (1.5 x 28,000) | 42,402 counted by signoff size (pass) | array-placement | 7c2d716 |
| Tile placed WNS, SS, func | at least -47 ps | -32.4 ps | tile-res-ready-budget | 415aacb |
| Tile WNS after the clock tree, SS, flow mode | 0 at sign-off | -134.7 ps (-145.8 at global route) | tile-first-route, tile-route-layers | 2ce04ea |
| Tile hold after the clock tree, FF | 0 at sign-off | -86.9 ps (-51.8 at global route), at the scan_in ports | tile-first-route, tile-route-layers | 2ce04ea |
| Top placed WNS, SS, func | at least -47 ps | -43.8 ps | array-placement | 7c2d716 |
| Tile utilization | 54% | 54.5% at floorplan | tile-ci-flow | 9a458c7 |
| Top outline | about 2:1, channels at most 12 um | 637.2 x 302.4 um (2.11:1), 10.8 um channels | array-placement | 7c2d716 |
| SLVT share | at most 35% | tile 14.0% after the tree, top 6.7% after the tree | tile-first-route, array-clock-tree | 2ce04ea, ce160d7 |
| Clock insertion from the clk port | at most 595 ps | 663.2 ps (estimate) | array-clock-tree | ce160d7 |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 0.8 ps, 0.5 ps (estimate) | array-clock-tree | ce160d7 |
| Static IR, tile (virus load) | at most 0.5% | VDD 0.745%, VSS 0.860% (estimate, after the tree) | ir_map on tile-first-route | 239127a |
| Static IR, top (virus load) | at most 1.9% | VDD 5.59%, VSS 2.71% at the microcode store (estimate, placed) | ir_map on array-placement | 239127a |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 1.926%, VSS 2.190% (estimate) | ir_map on both | 239127a |
| Scan chains | four per tile, through the tiles at the top | tile: 4 chains, 9,837 of 9,837 flops shift; top: chains 0 to 3 skip the tiles (stitch fixed, not re-placed) | scan_shift on tile-first-route, array-placement | aa6b398 |
| Control outputs after reset (four-state) | none unknown | none unknown in 400 cycles | test-reset | aa6b398 |
| Routing | no overflow, no DRC | tile: no overflow at global route, 19,262 violations after the first detailed pass; top: overflow in the channels | tile-route-layers, array-clock-tree | 2ce04ea, ce160d7 |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (64,258 / 65,930 / 69,090 cells at 2 / 4 / 8) | tile-link-depth | bbb62cd |

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run ... --only lock,design,bench,coverage` at both levels,
- `make test-link-depth`, the link test between two tiles at `LINK_DEPTH` 2 and 8,
- `make test-units` and `make test-reset` (the four-state reset simulation
  in Icarus and its case that must fail),
- `make ci-flow`, the tile from synthesis through global placement, failing on
  an unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply,
- `make check-floorplan` and `make check-floorplan-bad` (the floorplan and
  scan targets, and proof that the check fails on a bad input),
- `signoff run --early` at both levels.

`make -k signoff` rebuilds both levels to GDS and runs the whole `signoff`
at each level and the own checks (`own-checks`: `layout-figures`,
`flat-timing`, `ir-maps`, `check-clock-tree`, `check-scan`, `test-reset`).
It takes hours and runs outside CI. Each own check also has a case that
must fail (`check-clock-tree-bad`, `check-scan-bad`, and the `CHECK_CASE`
or `--case` files in `tests/cases`).

Flow targets by level, each stage redone when its inputs' content changes:
`tile-synth`, `tile-floorplan`, `tile-global`, `tile-place`, `tile-cts`,
`tile-global-route`, `tile-route`, `tile-final`, `tile-gds`,
`tile-abstract` (LEF and Liberty at each corner, each in a session of its
own), and `array-synth` to `array-gds` likewise. The tile's hand-off files
are `vpa_tile.lef`, `vpa_tile_{slow,typical,fast}.lib`, `6_final.v`,
`6_final.spef`, `6_final.sdc` and `6_final.gds` in `build/flow/vpa_tile`.

## Tools

The project needs the `signoff` command (the sign-off checks; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` and
its ASAP7 platform. No PDK file is kept in this repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/` |
| `model/` | Reference model |
| `tb/` | Testbench, program assembler and own cell models |
| `tests/` | Unit benches, own test cases and the CI script |
| `constraints/` | SDC by level, both modes |
| `flow/` | Flow settings and Tcl stages, own checks |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, graphs, integration, review |
| `runs/` | Table of runs and a record of each deciding run |
