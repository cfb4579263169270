# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Routed tile](doc/img/vpa_tile_routed.png)

The picture shows the routed tile (run tile-clean-route, commit 2dc0b32;
drawn by `flow/scripts/layout_picture.py` from its final DEF): the line
store against the west edge in the lower half, clear of the south-west
corner, whose west edge carries the south-west link pins, and the routing
over the rows, densest in the middle. The route has no violation.

![Routed top](doc/img/vpa_array_routed.png)

The routed top (run array-route-iter20, commit 2dc0b32; same script, with
M7 to M9 hidden): the control column and microcode store on the west, the
eight tiles as their abstracts with their M6 straps, and the routing in the
channels. The route is not clean (605 violations).

## Status

The RTL is frozen at commit 7c2d716. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, the interface, the graph datasheet, the review
table, the reference model, the whole RTL at full size and the top-level
testbench, whose twelve runs all pass (the Canny pair is mapped in the
bench at 0.24 px/cycle); coverage and the mutant check pass at both levels
and run in CI; both levels are taken from synthesis through scan, clock
tree, global and detailed routing, fill and extraction to a final database
and GDS, with the tile's hand-off views; the tile routes to no violation,
and its whole `signoff run` (both modes, recorded) passes every check but
slack, routing, drc, lvs and the static IR check included
(runs/tile-clean-route.rst); a whole `signoff run` of the top (both modes,
recorded) has run to its end (runs/array-route-iter20.rst); the own
checks (flat timing, clock tree, IR maps, scan shift, four-state reset,
utilization and Vt share) run on the final databases. `make ci` passes.

Open (all listed in `signoff/pending`, nothing is signed off):

- The top's route is not clean: detailed routing ended its 20 iterations
  with 605 violations, 573 of them shorts, most between top nets and a
  tile's obstruction beside its pins where the channels cross. So the
  top's routing (10 of 14 items), drc (4 rules at the vertical channels'
  edges) and lvs (16 shorts) fail. The top's second whole run reads
  SIGNOFF OPEN: 20 checks pass and every miss is on the pending list (the
  first read FAIL on one stale pending row, since removed).
- The top's setup miss (-2,724.7 ps at SS in `func`) is in nets detoured
  round the middle channel's crossings with the vertical channels, CUGR's
  bottleneck. No repair runs on the routed parasitics: the ECO stage
  (`flow/tcl/eco_repair.tcl`) repairs, but its incremental route did not
  end in 30 minutes, so it is off at the top (runs/array-corner-pins.rst,
  section 3). The same detours leave 917 slew misses, the worst on the
  tiles' test_mode nets.
- Tile timing from its whole run: setup -126.4 ps at SS in `func` (641 of
  19,966 endpoints, link inputs to the receive FIFOs' clock-gate enables,
  through hold buffers placed for the FIFOs' later-clocked flops), hold
  -48.9 ps at FF at `scan_in[2]`, output setup -36.0 ps at `scan_out[1]`.
  The clock gates arrive about 110 ps ahead of their flops.
- Clock insertion from the `clk` port, flat on the final databases: the
  tiles' registers at 659.0 to 693.8 ps on average and the latest top
  register at 777.6 ps, against 595 ps. Skew across tiles (34.8 ps) and
  between linked tiles (at most 34.4 ps) passes. The top's port skew at
  `scan_out[3]`'s register is 78.2 ps against 47.15 ps.
- Static IR misses the top's limit: VDD 3.80% at the microcode store and
  VSS 2.55% at tile 3 against 1.9% (signoff, estimate); the tile passes
  (VDD 0.49841% against 0.5%).
- The Canny pair reaches 0.24 px/cycle and the Harris multiply node 2.00
  px/cycle against 4.0 each.
- Both levels are over their planned sizes (tile 74,581 cells after
  routing against a ceiling of 52,000).

The IR maps at the virus load (own `ir_map`, estimates): the routed tile
(`doc/img/vpa_tile_ir.png`, run tile-clean-route, commit 2dc0b32) and the
routed top (`doc/img/vpa_array_ir.png`, run array-route-iter20, commit
2dc0b32), where the drop peaks at the microcode store in the north-west
corner of the control column.

## Targets and results

Figures come from the run and commit named in each row. The routed
figures come from extracted parasitics (the tile's route is clean, the
top's has 605 violations), the SRAMs rest on a typical-only view and the tiles'
power at the top on their Liberty views, so all timing and IR figures are
estimates. "Whole run" means `signoff run` with every check in both modes.
The top of run array-route-iter20 keeps the placement, tree and global
route of run array-corner-pins (commits cdd4b7c and e523a4b, made with the
timing views of the earlier tile route); its detailed route, final stage
and GDS ran at 2dc0b32 with the clean tile. A clean build from the
Makefile places the top again with the new tile views.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | fa53c96 |
| Canny pair, array | at least 4.0 px/cycle | 0.24 | bench +test=canny | fa53c96 |
| Harris multiply node, array | at least 4.0 px/cycle | 2.00 | bench +test=workload | fa53c96 |
| Mutants caught, tile | at least 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff --only mutants | fa53c96 |
| Mutants caught, top | at least 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff --only mutants | fa53c96 |
| Tile cells | at most 52,000 (planned 26,000) | 60,943 at synthesis, 62,036 placed, 74,581 routed | tile-res-ready-budget, tile-clean-route | 415aacb, 2dc0b32 |
| Top cells (own) | at most 42,000 synthesized (1.5 x 28,000) | 42,402 counted by signoff size (pass) | array-placement | 7c2d716 |
| Tile placed WNS, SS, func | at least -47 ps | -32.4 ps | tile-res-ready-budget | 415aacb |
| Tile WNS after routing, SS | 0 at sign-off | -126.4 ps in func by signoff's whole run (-119.8 ps in the flow's flow mode), clean route | tile-clean-route, whole run | 2dc0b32 |
| Tile hold after routing, FF | 0 at sign-off | -48.9 ps by signoff's whole run at scan_in[2] (-55.2 ps in the flow), clean route | tile-clean-route, whole run | 2dc0b32 |
| Top WNS after routing, SS | 0 at sign-off | -2,724.7 ps in func by signoff's whole run, detoured nets, no repair after routing | array-route-iter20, whole run | 2dc0b32 |
| Top hold after routing, FF | 0 at sign-off | -63.8 ps by signoff's whole run (write-lane registers to the tiles' lsw_data pins); flat -73.7 ps | array-route-iter20, whole run | 2dc0b32 |
| Flat links, all 32 with stop | positive at SS and FF, both modes | worst +91.4 ps (hold at FF, link 4 to 0), every link passes | flat_timing on both final databases (array-route-iter20, tile-clean-route) | 2dc0b32 |
| Top placed WNS, SS, func | at least -47 ps | -43.8 ps | array-placement | 7c2d716 |
| Tile utilization | 54% at floorplan | 54.5% at floorplan, 61.7% routed (63.2% with the SRAM) | tile-ci-flow, tile-clean-route | 9a458c7, 2dc0b32 |
| Top utilization | none set | 16.8% of the free core without the tiles and SRAM, 79.7% with them | layout_figures on array-route-iter20 | 2dc0b32 |
| Top outline | about 2:1, channels at most 12 um | 637.2 x 302.4 um (2.11:1), 10.8 um channels | array-write-lanes | ec44901 |
| SLVT share | at most 35% | tile 14.1%, top 12.1% (final databases) | tile-clean-route, array-route-iter20 | 2dc0b32 |
| Clock insertion from the clk port | at most 595 ps | tiles' registers 659.0 to 693.8 ps on average, latest top register 777.6 ps; ctl_clk 582.6 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 34.8 ps, at most 34.4 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Static IR, tile | at most 0.5% | signoff: VDD 0.49841%, VSS 0.45762% (pass); own map at the virus load: VDD 0.709%, VSS 0.652% (estimates) | whole run; ir_map on tile-clean-route | 2dc0b32 |
| Static IR, top | at most 1.9% | signoff: VDD 3.80% at the microcode store, VSS 2.55% at tile 3 (estimate, routed) | array-route-iter20, whole run | 2dc0b32 |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 3.937% (455 of 15,327 cells over), VSS 2.218% (20 over) (estimate, final databases) | ir_map on tile-clean-route and array-route-iter20 | 2dc0b32 |
| Scan chains | four per tile, through the tiles at the top | tile: 4 chains, 9,837 of 9,837 flops shift; top: 5 chains (four clk chains through the tiles and one ctl_clk chain), 86,683 of 86,683 flops shift in the final netlists | scan_shift on tile-clean-route and array-route-iter20 | 2dc0b32 |
| Control outputs after reset (four-state) | none unknown | none unknown in 400 cycles | test-reset | aa6b398 |
| Routing | no overflow, no DRC | tile: no overflow, no violation after seven detailed iterations (signoff routing, drc and lvs pass); top: CUGR wire overflow 2,812, 605 violations after 20 detailed iterations (573 shorts) | tile-clean-route, array-route-iter20 | 2dc0b32 |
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

On commit e523a4b `make ci` passed in 19 min 14 s on a fresh clone (9
passed, 0 failed), with flow runs beside it; later commits change only the
top's ECO setting (off), the ECO stage's pass-through, documents, records
and `signoff/pending`. The mutant checks are its longest steps.

`make -k signoff` rebuilds both levels to GDS and runs the whole `signoff`
at each level and the own checks (`own-checks`: `layout-figures`,
`flat-timing`, `ir-maps`, `check-clock-tree`, `check-scan`, `test-reset`).
It takes hours and runs outside CI. On a 47 GB machine the top's whole
run is stopped by the OOM killer in its DRC windows (see Open). Each own check also has a case that
must fail (`check-clock-tree-bad`, `check-scan-bad`, and the `CHECK_CASE`
or `--case` files in `tests/cases`).

Flow targets by level, each stage redone when its inputs' content changes:
`tile-synth`, `tile-floorplan`, `tile-global`, `tile-place`, `tile-cts`,
`tile-global-route`, `tile-route`, `tile-final`, `tile-gds`,
`tile-abstract` (LEF and Liberty at each corner, each in a session of its
own), and `array-synth` to `array-gds` likewise, with `array-eco` (the
ECO repair stage, off at the top: it passes the routed database on) between
`array-route` and `array-final`. The tile's hand-off files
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
