# Gondar-VPA

Gondar-VPA is a programmable vision-kernel array for ASAP7 at 1.06 GHz. One
processing-element tile (`vpa_tile`) is hardened once and placed eight times
in a 4x2 grid under the top level (`vpa_array`). The top streams pixel rows
in on a 128-bit AXI4-Stream, cuts them into overlapping vertical strips,
writes each strip into a tile's 256x64 line store, issues 64-bit micro-ops
from a 256x64 microcode store and streams results out. An AXI4-Lite slave on
a half-rate control clock loads microcode and geometry.

![Placed tile](doc/img/vpa_tile_placed.png)

The picture shows the placed tile (run tile-first-placement, commit given in
the table below): the line store on the west edge, link pins on every edge
and corner.

## Status

Closed: the specification, the interface, the graph datasheet, the review
table, the reference model, the whole RTL at full size and the top-level
testbench (eleven of twelve runs pass). Both levels are synthesized; the tile
is placed. Open: see the targets table and `tb/pending`, `signoff/pending`.
Nothing is signed off: no level has been routed, and no whole `signoff run`
has been made.

## Targets and results

Figures come from the run and commit named in each row.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| 3x3 filter, array | at least 8.0 px/cycle | 8.00 | bench +test=filter | see runs/ |
| Canny pair, array | at least 4.0 px/cycle | not measured (not mapped) | bench +test=canny | - |
| Harris multiply node, array | at least 4.0 px/cycle | 2.00 | bench +test=workload | see runs/ |
| Tile cells | planned 26,000 | 64,258 at synthesis (LINK_DEPTH 2) | tile-link-depth | see runs/ |
| Top cells (own) | planned 14,000 | 49,227 at synthesis | array-first-synthesis | see runs/ |
| Tile placed WNS, SS | at least -47 ps | -216 ps | tile-first-placement | see runs/ |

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
