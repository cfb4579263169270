# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Routed tile](doc/img/vpa_tile_routed.png)

The picture shows the routed tile (run tile-restitch, commit a2ddbdd;
drawn by `flow/scripts/layout_picture.py` from its final DEF): the line
store against the west edge in the lower half and the routing over the
rows. The route has no violation. The top's last routed layout (run
array-route-iter20) and its congestion maps are in the specification,
section 6.2 (`doc/img/`).

## Status

Nothing is signed off. The last hardened tile (run tile-restitch) read
SIGNOFF OPEN on slack alone, but it is of the first PE: the revised PE
(commit 0db8a37) has passed the bench and not been hardened. The top has
no routed database on the current RTL.

The RTL was frozen at commit 7c2d716. It has changed since, each time for
a reason from a report or a review: registered clock-gate enables and the
tile's `test_mode` port removed (707271a, from the tile's setup report and
the top's slew report), one micro-op register beside each tile
(57c370f, from the top's congestion), the link inputs selecting last
(21dd7f6, from the tile's setup report), and the processing element
revised for the pair graphs with a broadcast register beside the
sequencer (0db8a37, from the bench goals and the placed top's setup
report). The RTL is not declared frozen again: the revised tile has not
been hardened, and the mutant bar and `LINK_DEPTH` recount are open.

Closed:

- The revised PE (specification, sections 2.3 to 2.8) is written, with
  the assembler in its formats, every earlier program translated, and the
  Canny and Harris pairs mapped in full (commit 0db8a37). `signoff --only
  bench` passes at both levels (12 runs); every output pixel of both pairs
  matches the model at the widest strip at full rate and at W = 10 with
  input gaps, and the Harris program also at 13 more widths (own runs
  outside CI).
- The top's write-lane and micro-op fences sit in the bus margins (commit
  db1983d, run array-margin-fences): CUGR's wire overflow after the tree
  fell from 2,599 to 67 on the same netlist and tile views.

- The specification, interface, graph datasheet and review table stand on
  their own. The PE revision for the Canny and Harris pairs at one
  micro-op a pixel has a budget table per half-graph, slot tables per
  write lane, strip limits and the boundary-column exchange, and its
  review's five faults are fixed in the documents (rows R15 to R19; R10
  to R14 are in the table too).
- The tile is rebuilt from synthesis on the RTL of 707271a and the flow
  of a2ddbdd (run tile-restitch): 67,795 cells routed (74,581 before), routed to no
  violation, GDS and hand-off views. Its whole `signoff run` (both modes,
  recorded) passes 26 checks, routing, drc, lvs, ir (VDD 0.49841% against
  0.5%, estimate), clocks, hold in every mode and corner, and mutants
  (28 of 30, 20 of 20) among them.
- The scan chains are stitched again by clock arrival after the tree, and
  hold is repaired in each mode: the tile's tree stage inserts 64 hold
  buffers where it inserted 9,283. The tile's scan-input hold and
  `scan_out` output misses are gone.
- Coverage passes at both levels and runs in CI with mutants.

Open (listed in `signoff/pending`):

- The pair graphs run at 3.964 (Canny, W = 334) and 3.957 (Harris,
  W = 366) px/cycle against 4.0. Four pairs at one micro-op a pixel give
  at most 4.0, and each row costs two boundary-exchange cycles and four
  results past the frame edge (the Harris program also one loop word a
  row). The second and third attempts that differ in kind are not made.
- Mutants at the top: 23 of 30 against 26 on the revised PE (seven
  survivors listed); the control-logic draw passes.
- The revised tile is not hardened. Synthesized alone it has 74,233 cells
  (own ORFS synthesis, within the 78,000 of the size check, above the
  specification's estimate of 67,500).

- Tile setup in `func` at SS: -64.0 ps from `link_ne_rx_valid` to the
  receive FIFO's full flag and -51.6 ps from `link_w_tx_stop` through the
  transmit register's hold select (the link inputs arrive at 60% of the
  period and carry hold padding for the 50 ps link skew), and link output
  setup -43.6 ps at `link_e_tx_data[9]` (72 of 294 endpoints). The ECO
  stage stopped with signal 11 in the global router's callbacks on the
  routed tile, so it is off (runs/tile-restitch.rst, section 5).
- The top's floorplan: bus margins of 21.6 um, per-tile micro-op
  registers and a fenced control column leave CUGR 2,599 wire overflow
  after the tree (2,812 before); FastRoute with the middle channel held
  back did not converge (runs/array-margins.rst). No detailed route was
  run on it. The last routed top (run array-route-iter20, earlier RTL and
  tile) has 605 violations and fails routing, drc, lvs, ir, slack,
  clocks and electrical.
- Clock insertion: 659.0 to 693.8 ps at the tiles' registers and 777.6 ps
  at a top register on the last routed top, against 595 ps. The split
  between trunk and tile tree is derived in the specification, section
  4.3 (270 and 285 ps); the trunk's wide-wire version is measured by
  probes but not built.
- Top IR: signoff read VDD 3.80% on the last routed top. The new grid
  over the microcode store gives VDD 1.676% at the store and a clock-tree
  sum of VDD 1.179% on the placed top of the new floorplan (own map,
  estimates); signoff has not judged it.
- Both levels are over their planned sizes: the tile has 60,283 cells
  synthesized and 67,795 routed against a ceiling of 52,000 (the revised
  PE is estimated at about 67,500 synthesized), the top 43,384
  synthesized against a planned 25,000 (ceiling 50,000).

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
| Canny pair, array | at least 4.0 px/cycle | 3.964 (W = 334, full rate) | bench +test=canny | 0db8a37 |
| Harris pair, array | at least 4.0 px/cycle | 3.957 (W = 366, full rate) | bench +test=harris | 0db8a37 |
| Mutants caught, tile | at least 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (revised PE) | make ci, fresh clone | 2518c4f |
| Mutants caught, top | at least 26 of 30, 14 of 20 in control | 23 of 30 (control draw passes) | signoff --only bench,coverage,mutants on the revised PE | 0db8a37 |
| Tile cells | at most 52,000 (planned 26,000) | first PE 60,283 synthesized, 67,795 routed; revised PE 74,233 synthesized (own ORFS synthesis, estimate) | tile-restitch; synthesis of the revised PE | a2ddbdd; 0db8a37 |
| Top cells (own) | at most 75,000 synthesized (1.5 x 50,000) | 43,384 synthesized | array-margins | 57c370f |
| Tile setup after routing, SS, func | 0 at sign-off | -74.5 ps by the whole run at a scan input (now without a setup check in func), -64.0 ps at link_ne_rx_valid; output -43.6 ps at link_e_tx_data[9] | tile-restitch, whole run | a2ddbdd |
| Tile hold after routing | 0 at sign-off | +3.4 ps at FF, every mode and corner passes | tile-restitch, whole run | a2ddbdd |
| Tile port skew | at most 47.15 ps | 30.3 ps at SS | tile-restitch, whole run | a2ddbdd |
| Top WNS after routing, SS | 0 at sign-off | -2,724.7 ps in func, detoured nets | array-route-iter20, whole run | 2dc0b32 |
| Top hold after routing, FF | 0 at sign-off | -63.8 ps (write-lane registers to the tiles' lsw_data pins) | array-route-iter20, whole run | 2dc0b32 |
| Flat links, all 32 with stop | positive at SS and FF, both modes | worst +91.4 ps, every link passes | flat_timing on array-route-iter20 and tile-clean-route | 2dc0b32 |
| Tile utilization | 54% at floorplan | 54.8% at floorplan, 58.8% routed without the SRAM (60.5% with it) | tile-restitch, layout_figures | a2ddbdd |
| Top outline | about 2:1, channels at most 12 um | 637.20 x 324.00 um (1.97:1), 10.8 um channels, 21.6 um bus margins | array-margins | 57c370f |
| SLVT share | at most 35% | tile 15.0% of cells (final database) | layout_figures on tile-restitch | a2ddbdd |
| Clock insertion from the clk port | at most 595 ps | tiles' registers 659.0 to 693.8 ps, latest top register 777.6 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 34.8 ps, at most 34.4 ps (flat, final) | clock_tree_check on array-route-iter20 | 2dc0b32 |
| Static IR, tile | at most 0.5% | VDD 0.49841%, VSS 0.45762% (pass) | tile-restitch, whole run | a2ddbdd |
| Static IR, top | at most 1.9% | VDD 3.80%, VSS 2.55% on the old grid; own map on the new grid, placed top: VDD 1.676% at the microcode store | array-route-iter20, whole run; ir_map on array-margins | 2dc0b32, a2ddbdd |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 1.179%, VSS 0.608% on the new grid, placed top (own sum); 3.937% and 2.218% on the last routed top | ir_map on array-margins; array-route-iter20 | a2ddbdd, 2dc0b32 |
| Scan chains | four per tile, through the tiles at the top | tile: 4 chains, 9,837 of 9,837 flops traced and shifted in the final netlist (chains restitched by clock arrival) | scan_shift on tile-restitch | a2ddbdd |
| Control outputs after reset (four-state) | none unknown | none unknown | test-reset | 707271a |
| Routing | no overflow, no DRC | tile: no violation after seven detailed iterations; top: CUGR 67 wire overflow after the tree, not detail-routed | tile-restitch, array-margin-fences | a2ddbdd, db1983d |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (64,258 / 65,930 / 69,090 cells at 2 / 4 / 8, first PE) | tile-link-depth | bbb62cd |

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

On commit 2518c4f `make ci` ran in 23 min 14 s on a fresh clone with an
empty HOME: 8 steps passed and `early_array` failed, because synthesis
now writes the tile's local parameters on its instances. The Makefile's
filter that drops them was fixed in the next commit, and `make
early-array` then passed on that clone (SIGNOFF PARTIAL, sdc, constrained
and exceptions pass); the whole `make ci` was not run again. The mutant
checks are its longest steps; the top's mutants are open on the pending
list (23 of 30).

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
