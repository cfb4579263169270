# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Routed tile](doc/img/vpa_tile_routed.png)

The picture shows the routed tile (run tile-route-iter0, commit c248469;
drawn by `flow/scripts/layout_picture.py` from its final DEF): the line
store in the south-west corner and the routing over the rows, densest in
the middle. The route is not clean (19,262 violations).

![Routed top](doc/img/vpa_array_routed.png)

The routed top (run array-first-route, commit a88182a; same script, with
M7 to M9 hidden): the control column and microcode store on the west, the
eight tiles as their abstracts with their M6 straps, and the routing in the
channels. The route is not clean (12,115 violations).

## Status

The RTL is frozen at commit 7c2d716. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, the interface, the graph datasheet, the review
table, the reference model, the whole RTL at full size and the top-level
testbench, whose twelve runs all pass (the Canny pair is mapped in the
bench at 0.24 px/cycle); coverage and the mutant check pass at both levels
and run in CI; both levels are taken from synthesis through scan, clock
tree, global and detailed routing, fill and extraction to a final database
and GDS, with the tile's hand-off views; a whole `signoff run` (both
modes) has been made at the tile; at the top the whole run was stopped
twice by the OOM killer (signoff's own process at 47 GB), and its checks
were finished as `--only` runs, drc and lvs excepted; the own checks (flat timing, clock
tree, IR maps, scan shift, four-state reset, utilization and Vt share) run
on the final databases. `make ci` passes.

Open (all listed in `signoff/pending`, nothing is signed off):

- Neither route is clean. Detailed routing stops after its first
  iteration: the tile with 19,262 violations, most of them end-of-line
  keep-outs at cell pins on M2 at 61% utilization
  (runs/tile-first-route.rst), the top with 12,115
  (runs/array-first-route.rst). So routing, DRC and LVS fail at both
  levels, and the timing figures come from routes with shorts.
- The top's routing is crowded where the middle channel crosses the
  vertical channels: each tile's diagonal link pins sit 21.6 um in from its
  corners on the north and south edges, so two diagonal links run about
  70 um along the middle channel beside the micro-op and lane buses. Nets
  that the router took round that crossing carry the top's setup miss
  (-3,215.7 ps at SS in `func`) and its 963 slew misses, since no repair
  ran on the routed parasitics. Moving the diagonal pins to the corners
  of the east and west edges needs the tile built again.
- Tile timing from its whole run: setup -119.7 ps at SS in `func` (875 of
  19,966 endpoints), hold -62.8 ps at FF at the `scan_in` ports. The clock
  gates arrive about 100 ps ahead of their flops.
- Clock insertion from the `clk` port, flat on the final databases: the
  tiles' registers at 689 ps on average and the latest top register at
  828.5 ps, against 595 ps. Skew across tiles (8.8 ps) and between linked
  tiles (at most 8.8 ps) passes.
- Static IR misses both levels' limits: tile VDD 0.50048% against 0.5%
  (signoff), top VDD 3.80% at the microcode store and VSS 2.52% at tile 3
  against 1.9% (signoff, estimate).
- The Canny pair reaches 0.24 px/cycle and the Harris multiply node 2.00
  px/cycle against 4.0 each.
- Both levels are over their planned sizes (tile 73,218 cells after
  routing against a ceiling of 52,000).

The IR maps at the virus load (own `ir_map`, estimates): the routed tile
(`doc/img/vpa_tile_ir.png`, run tile-route-iter0, commit c248469) and the
routed top (`doc/img/vpa_array_ir.png`, run array-first-route, commit
a88182a), where the drop peaks at the microcode store in the north-west
corner of the control column.

## Targets and results

Figures come from the run and commit named in each row. The routed
figures come from extracted parasitics on routes with violations (tile
19,262, top 12,115), the SRAMs rest on a typical-only view and the tiles'
power at the top on their Liberty views, so all timing and IR figures are
estimates. "Whole run" means `signoff run` with every check in both modes.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | fa53c96 |
| Canny pair, array | at least 4.0 px/cycle | 0.24 | bench +test=canny | fa53c96 |
| Harris multiply node, array | at least 4.0 px/cycle | 2.00 | bench +test=workload | fa53c96 |
| Mutants caught, tile | at least 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff --only mutants | fa53c96 |
| Mutants caught, top | at least 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff --only mutants | fa53c96 |
| Tile cells | at most 52,000 (planned 26,000) | 60,943 at synthesis, 61,583 placed, 73,218 routed | tile-res-ready-budget, tile-route-iter0 | 415aacb, c248469 |
| Top cells (own) | at most 42,000 synthesized (1.5 x 28,000) | 42,402 counted by signoff size (pass) | array-placement | 7c2d716 |
| Tile placed WNS, SS, func | at least -47 ps | -32.4 ps | tile-res-ready-budget | 415aacb |
| Tile WNS after routing, SS | 0 at sign-off | -119.7 ps in func by signoff's whole run (-128.3 ps in the flow's flow mode), dirty route | tile-route-iter0, whole run | c248469, 43267bd |
| Tile hold after routing, FF | 0 at sign-off | -62.8 ps by signoff's whole run at the scan_in ports (-56.4 ps in the flow), dirty route | tile-route-iter0, whole run | c248469, 43267bd |
| Top WNS after routing, SS | 0 at sign-off | -3,215.7 ps in func by signoff's whole run, detoured nets, no repair after routing | array-first-route | a88182a |
| Top hold after routing, FF | 0 at sign-off | -50.9 ps by signoff's whole run (write-lane registers to the tiles' lsw_data pins); flat -59.8 ps | array-first-route | a88182a |
| Flat links, all 32 with stop | positive at SS and FF, both modes | worst +82.5 ps (hold at FF), every link passes | flat_timing on both final databases | a88182a |
| Top placed WNS, SS, func | at least -47 ps | -43.8 ps | array-placement | 7c2d716 |
| Tile utilization | 54% at floorplan | 54.5% at floorplan, 60.9% routed | tile-ci-flow, tile-route-iter0 | 9a458c7, c248469 |
| Top utilization | none set | 16.9% of the free core without the tiles and SRAM, 79.7% with them | layout_figures on array-first-route | a88182a |
| Top outline | about 2:1, channels at most 12 um | 637.2 x 302.4 um (2.11:1), 10.8 um channels | array-write-lanes | ec44901 |
| SLVT share | at most 35% | tile 14.0%, top 12.1% (final databases) | tile-route-iter0, array-first-route | c248469, a88182a |
| Clock insertion from the clk port | at most 595 ps | tiles' registers 689 ps on average, latest top register 828.5 ps; ctl_clk 588.1 ps (flat, final) | clock_tree_check on array-first-route | a88182a |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 8.8 ps, at most 8.8 ps (flat, final) | clock_tree_check on array-first-route | a88182a |
| Static IR, tile | at most 0.5% | signoff: VDD 0.50048%, VSS passes; own map at the virus load: VDD 0.756%, VSS 0.873% (estimates) | whole run; ir_map on tile-route-iter0 | 43267bd, c248469 |
| Static IR, top | at most 1.9% | signoff: VDD 3.80% at the microcode store, VSS 2.52% at tile 3 (estimate, routed) | signoff --only ir on array-first-route | e127b23 |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 3.799% (60 of 15,378 cells over), VSS 2.204% (9 over) (estimate, final databases) | ir_map on tile-route-iter0 and array-first-route | a88182a |
| Scan chains | four per tile, through the tiles at the top | tile: 4 chains, 9,837 of 9,837 flops shift; top: 5 chains (four clk chains through the tiles and one ctl_clk chain), 86,683 of 86,683 flops shift in the final netlists | scan_shift on tile-route-iter0 and array-first-route | c248469, a88182a |
| Control outputs after reset (four-state) | none unknown | none unknown in 400 cycles | test-reset | aa6b398 |
| Routing | no overflow, no DRC | tile: no overflow, 19,262 violations after the first detailed iteration; top: CUGR wire overflow 8,367, 12,115 violations after the first detailed iteration | tile-route-iter0, array-first-route | c248469, a88182a |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (64,258 / 65,930 / 69,090 cells at 2 / 4 / 8) | tile-link-depth | bbb62cd |

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run ... --only lock,design,bench,coverage,mutants` at both levels,
- `make test-link-depth`, the link test between two tiles at `LINK_DEPTH` 2 and 8,
- `make test-units` and `make test-reset` (the four-state reset simulation
  in Icarus and its case that must fail),
- `make ci-flow`, the tile from synthesis through global placement, failing on
  an unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply,
- `make check-floorplan` and `make check-floorplan-bad` (the floorplan and
  scan targets, and proof that the check fails on a bad input),
- `signoff run --early` at both levels.

On commit e127b23 `make ci` passed in 33 min 42 s on a fresh clone (9
passed, 0 failed), with sign-off runs beside it; later commits change only
documents, records and `signoff/pending`. The mutant checks are its
longest steps.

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
