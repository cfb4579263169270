# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Routed tile](doc/img/vpa_tile_routed.png)

The picture shows the routed revised tile (run tile-revised-route, commit
17476e3; drawn by `flow/scripts/layout_picture.py` from its final DEF):
the line store against the west edge in the lower half and the routing
over the rows. The route has no violation. The top's last routed layout
(run array-route-iter20, of the earlier RTL and tile) and its congestion
maps are in the specification, section 6.2 (`doc/img/`).

## Status

Nothing is signed off. The figures below name their runs and commits; the
current RTL is commit 4c0e732, which neither level has been hardened
from. The revised PE's tile (commit c0f70b2) was built to global route
(run tile-revised-pe): -177.2 ps at global route in the flow's view, no
overflow, 85,593 cells. Its detailed route was stopped by the machine's
OOM killer in its second iteration (3,798 violations after the first);
the restart was stopped for the integration checks, since the RTL has
changed since. No routed revised tile, abstract or sign-off run exists. The last routed tile (run
tile-restitch) is of the first PE, and the last routed top (run
array-route-iter20) of the earlier RTL, tile and floorplan.

The RTL was frozen at commit 7c2d716 and has changed since, each time for
a reason from a report: registered clock-gate enables (707271a), one
micro-op register beside each tile (57c370f), link inputs selecting last
(21dd7f6), the PE revised for the pair graphs (0db8a37), the tile's
paths restructured from its placement report without a change at its
ports (42f51b2), and the top's die crossings registered (a60b4fb, with
the tile's write FIFO at 7 entries). It is not declared frozen again.

Closed:

- The revised PE runs both pair graphs bit-exact (specification, sections
  2.3 to 2.8). `signoff --only bench` passes at both levels on commit
  4c0e732 (16 of 16 items at the top, 15 of 15 at the tile).
- Top mutants: the bench caught 26 of 30 (bar 26) and 19 of 20 in
  control logic on commit 645c3e4, with new checks of the generator row
  count at both clock parities, a lane queue's lost appends and a context
  word's enable; its four survivors are argued to be equivalent.
- The pair graphs' datasheet follows the programs as they run, with the
  bound that no strip geometry passes at one position a micro-op
  (graph datasheet, section 8.3).
- The top's chains are stitched again within each tap's tree: the tree
  stage's hold buffers fell from 8,809 to 2,370 on the same placement
  (run array-revised-trial, commit 9c86e6c). The tap tree insertions are
  measured by the tree stage and set from it.

Open (listed in `signoff/pending`):

- Pair graphs: Canny 3.964 px/cycle (W = 334) and Harris 3.967 (W = 366,
  3.957 before the row loop lost its LOOP word) against 4.0. Micro-op
  issue binds; at one position a micro-op a row of N outputs needs N + 4
  first-stage positions on four pairs, so the rate is at most 4N/(N + 4).
  Three attempts are recorded in the graph datasheet, section 8.3.
- Tile timing: the revised tile misses setup by about 177 ps at global
  route (commit c0f70b2). The restructured RTL (42f51b2) gains 9.5 ps at
  placement and 68 ns of TNS; the classes left (packed operands into the
  crossbar, ALU 0 into the multiplier, the product into ALU 3) need the
  pipeline of specification section 2.3 to change.
- Top: placed with early tile views, the top missed by 528 ps at two die
  crossings in a cycle; with the top's RTL change (a60b4fb) the same
  trial reads -225.7 ps (estimates). CUGR leaves 10 wire overflow at the
  microcode store's south-east corner after rows were cut beside its pin
  edge (18 before). No top route has been run on the revised PE.
- Clock insertion (last routed top 659 to 778 ps against 595), the top's
  IR, flat timing, port skew and the ECO stage: as on the last routed
  databases, not worked this pass.
- Mutants on commit 4c0e732, whose RTL changes gave new draws: tile 25 of
  30 and top 25 of 30 against 26 (control draws pass). Survivors in new
  logic (the next-context CFG bypass, a packed-operand kernel bit) need
  new checks.
- Both levels are over their planned sizes: the revised tile has 73,944
  cells synthesized and 85,593 after global route against a ceiling of
  52,000; the top 49,654 synthesized (commit c0f70b2) against 50,000.

The own IR maps at the virus load are hand-off pictures, not the
per-level verdict: the routed tile (`doc/img/vpa_tile_ir.png`, run
tile-restitch, commit a2ddbdd; 33.6 mW from switching propagated by STA,
at 1.0 times the virus load) reads VDD 0.709% at the line store and VSS
0.788%, where signoff's ir, on the gate-level simulation's 20.2 mW, reads
0.49841%; the top's map (`doc/img/vpa_array_ir.png`) is of run
array-route-iter20 on the old grid. All are estimates.

## Targets and results

Figures come from the run and commit named in each row. Routed figures
come from extracted parasitics, the SRAMs rest on a typical-only view and
the tiles' power at the top on the tile's own run, so all timing and IR
figures are estimates. "Whole run" means `signoff run` with every check
in both modes. Rows marked with run array-route-iter20 are of the earlier
RTL, tile and floorplan.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | e5e5114 |
| Canny pair, array | at least 4.0 px/cycle | 3.964 (W = 334, full rate) | bench +test=canny | 4c0e732 |
| Harris pair, array | at least 4.0 px/cycle | 3.967 (W = 366, full rate) | bench +test=harris | 4c0e732 |
| Mutants caught, tile | at least 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | signoff --only lock,design,bench,coverage,mutants | 4c0e732 |
| Mutants caught, top | at least 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 (26 of 30 on 645c3e4) | signoff --only lock,design,bench,coverage,mutants | 4c0e732 |
| Tile cells | at most 52,000 (planned 26,000) | revised PE 76,202 synthesized (size check passes), 86,601 routed | tile-revised-route, whole run | 17476e3 |
| Top cells (own) | at most 75,000 synthesized (1.5 x 50,000) | 50,281 synthesized, with the tiles and the store as instances | array-top-crossings | 8a25b3f |
| Tile setup after routing, SS, func | 0 at sign-off | -168.3 ps, window taps to the S2 operands (2,178 of 20,438 endpoints); output -136.3 ps at link_e_tx_valid | tile-revised-route, whole run | 17476e3 |
| Tile hold after routing | 0 at sign-off | -2.4 ps at FF (link_se_rx_valid, 2 endpoints) | tile-revised-route, whole run | 17476e3 |
| Tile port skew | at most 47.15 ps | 34.7 ps at SS (pass) | tile-revised-route, whole run | 17476e3 |
| Top WNS after routing, SS | 0 at sign-off | -2,724.7 ps in func, detoured nets | array-route-iter20, whole run | 2dc0b32 |
| Top hold after routing, FF | 0 at sign-off | -63.8 ps (write-lane registers to the tiles' lsw_data pins) | array-route-iter20, whole run | 2dc0b32 |
| Flat links, all 32 with stop | positive at SS and FF, both modes | worst +91.4 ps, every link passes | flat_timing on array-route-iter20 and tile-clean-route | 2dc0b32 |
| Tile utilization | 54% at floorplan | 54.8% at floorplan (die 144.72 um square), 60.7% placed at the end (flow metric) | tile-revised-route | 17476e3 |
| Top outline | about 2:1, channels at most 12 um | 684.72 x 345.60 um (1.98:1) with the revised tile; 637.20 x 324.00 um, 10.8 um channels, 21.6 um bus margins with the first PE | array-top-crossings, section 6; array-margins | 413956e; 57c370f |
| SLVT share | at most 35% | tile 15.7% of cells (final database, flow metric) | tile-revised-route | 17476e3 |
| Clock insertion from the clk port | at most 595 ps | tiles' registers 659.0 to 693.8 ps, latest top register 777.6 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 34.8 ps, at most 34.4 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Static IR, tile | at most 0.5% | VDD 0.50095% at the line store's SRAM (miss, listed) | tile-revised-route, whole run | 17476e3 |
| Static IR, top | at most 1.9% | VDD 3.80%, VSS 2.55% on the old grid; own map on the new grid, placed top: VDD 1.676% at the microcode store | array-route-iter20, whole run; ir_map on array-margins | 2dc0b32, a2ddbdd |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 1.179%, VSS 0.608% on the new grid, placed top (own sum); 3.937% and 2.218% on the last routed top | ir_map on array-margins; array-route-iter20 | a2ddbdd, 2dc0b32 |
| Scan chains | four per tile, through the tiles at the top | tile: 4 chains, 9,837 of 9,837 flops traced and shifted in the final netlist (chains restitched by clock arrival) | scan_shift on tile-restitch | a2ddbdd |
| Control outputs after reset (four-state) | none unknown | none unknown | test-reset | 707271a |
| Routing | no overflow, no DRC | tile: no violation after nine detailed passes; top: not routed on the revised tile | tile-revised-route | 17476e3 |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (76,203 / 77,872 / 81,607 cells at 2 / 4 / 8, revised PE) | tile-link-depth, section 3 | 17476e3 |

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

On commit 12d7810 `make ci` ran in 27 min 14 s on a fresh clone with an
empty HOME: 9 steps passed, 0 failed. The mutant checks are its longest
steps; both levels' mutant counts are open on the pending list (25 of 30
each on the current draw).

`make -k signoff` rebuilds both levels to GDS and runs the whole `signoff`
at each level and the own checks (`own-checks`: `layout-figures`,
`flat-timing`, `ir-maps`, `check-clock-tree`, `check-scan`, `test-reset`).
It takes hours and runs outside CI. The tile's whole run took 27 minutes
at `-j 6` (run tile-restitch), the top's about 50 minutes at `-j 10` (run
array-route-iter20). Each own check also has a case that must fail
(`check-clock-tree-bad`, `check-scan-bad`, `ir-maps-bad`, and the
`CHECK_CASE` or `--case` files in `tests/cases`). The own IR maps report
each level's drop without judging it, since signoff's ir check does; they
judge the clock-tree sum of both levels.

Flow targets by level, each stage redone when its inputs' content changes:
`tile-synth`, `tile-floorplan`, `tile-global`, `tile-place`, `tile-cts`,
`tile-global-route`, `tile-route`, `tile-eco` (the ECO repair stage, off
at the tile too: it passes the routed database on), `tile-final`, `tile-gds`,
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
