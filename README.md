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

Closed: the specification, the interface, the graph datasheet, the review
table, the reference model, the whole RTL at full size and the top-level
testbench; both levels are synthesized and placed on their floorplans, with
setup at the slow corner within 47 ps of the period. `make ci` passes.

Open (all listed in `signoff/pending`): the Canny pair is not mapped, so
run `canny` fails and its figure is missing; the Harris multiply node gives
2.00 px/cycle against 4.0; mutants are not in CI (a run of the mutant check
on the eleven passing runs caught 20 of 30 and 10 of 20 in control logic,
against 26 and 14); both levels are over their planned sizes; no clock tree,
routing, GDS, IR analysis, flat timing or whole `signoff run` has been made,
so nothing is signed off.

## Targets and results

Figures come from the run and commit named in each row. Timing figures are
placement estimates (ideal clocks, placement parasitics); the line store's
timing rests on a typical-only SRAM view, so they are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | 7c2d716 |
| Canny pair, array | at least 4.0 px/cycle | not measured (not mapped) | bench +test=canny | 7c2d716 |
| Harris multiply node, array | at least 4.0 px/cycle | 2.00 | bench +test=workload | 7c2d716 |
| Tile cells | planned 26,000 | 60,943 at synthesis, 61,583 placed | tile-res-ready-budget | 415aacb |
| Top cells (own) | at most 42,000 synthesized (1.5 x 28,000) | 42,402 counted by signoff size (pass) | array-placement | 7c2d716 |
| Tile placed WNS, SS, func | at least -47 ps | -32.4 ps | tile-res-ready-budget | 415aacb |
| Top placed WNS, SS, func | at least -47 ps | -43.8 ps | array-placement | 7c2d716 |
| Tile utilization | 54% | 54.5% at floorplan | tile-ci-flow | 9a458c7 |
| Top outline | about 2:1, channels at most 12 um | 637.2 x 302.4 um (2.11:1), 10.8 um channels | array-placement | 7c2d716 |
| SLVT share | at most 35% | tile 11.5%, top 4.4% (placed) | tile-res-ready-budget, array-placement | 415aacb, 7c2d716 |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (64,258 / 65,930 / 69,090 cells at 2 / 4 / 8) | tile-link-depth | bbb62cd |

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run ... --only lock,design,bench` at both levels,
- `make test-link-depth`, the link test between two tiles at `LINK_DEPTH` 2 and 8,
- `make ci-flow`, the tile from synthesis through global placement, failing on
  an unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply,
- `make check-floorplan` and `make check-floorplan-bad` (the floorplan and
  scan targets, and proof that the check fails on a bad input),
- `signoff run --early` at both levels.

Other targets: `tile-synth`, `tile-floorplan`, `tile-global`, `tile-place`,
`tile-abstract`, `array-synth`, `array-floorplan`, `array-place`,
`test-units`.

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
