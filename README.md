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
over the rows. The route has no violation. The top's routed layout of
run array-stale-results, on which the ECO of run array-frame-rows adds
26 cells, and the congestion maps of earlier floorplans
are in the specification, section 6.2 (`doc/img/`).

## Status

Nothing is signed off. The figures below name their runs and commits.

The tile RTL is that of commit 4c0e732. The tile is built on this flow
to GDS through the ECO stage's flavor swaps (run tile-rebuild, commit
fb3d872). Its whole sign-off run (`signoff run signoff/vpa_tile.toml
-j 3 --record`, commit 0114cc5, 2 h 27 min) reads SIGNOFF OPEN: 24
checks pass (gatesim 24 of 24, bench 15 of 15, mutants 29 of 30,
drc, lvs, equiv, sdc 20 of 20, clocks with port skew 34.7 ps and the
rest); ir, slack and electrical are open on their pending rows.
`runs/signoff.csv` holds this run's tile rows. The tile did not change
since. Built from an empty build folder, twice (run tile-clean-build,
commit 7263f0d; run tile-new-host, commit 4141e32, on another machine
of the same kind), the flow makes the same tile: nine detailed passes to
no violation with the same count at each pass, no marker for the ECO
stage, and run tile-rebuild's final figures to the last digit. The
whole run on the tile of run tile-clean-build (`-j 4 --record`, commit
a413c93, 1 h 42 min beside the top's clock tree) reads the same SIGNOFF
OPEN, 24 passed, with the same figures; the record step changed no value
in `runs/signoff.csv`. The top's whole run reads that run's report, which
lives in the build folder: a new build folder needs the tile's whole run
again before the top's.

The top RTL is that of commit f11b8d4. `make array-gds` lays it out
from synthesis on the tile's views; the ECO stage then routes again the
nets at any markers that the detailed route left (commit 1fbf2b5). Run
array-clean-build lays this RTL out with the committed flow on the
tile of run tile-clean-build through global route only (commit a413c93;
3 wire overflows, WNS -681.8 ps and hold -17.8 ps in the flow's view);
OpenROAD's `pin_access`, run by hand on that global-route database,
found an access point at every pin; the macros' 3,031 are all in the
pin's own layer, none by a via, so each tile pin is left along its edge
layer before any via up. Its detailed route, the ECO stage's
step on it, the final stage and every sign-off check on it have not been
run. Its global-route database went with its build folder; the top's
layout was started again on the tile of run tile-new-host, and no stage
of it is recorded here. The top figures below are of two earlier
layouts, which a build of this commit does not make:

- run array-stale-results: `make array-gds` on the RTL of commit
  95695ea (RTL and flow equal to commit c54494c's), the tile's views of
  run tile-rebuild. Its last whole sign-off run (`signoff run
  signoff/vpa_array.toml -j 6 --record`, commit 0114cc5, 2 h 41 min)
  reads SIGNOFF OPEN: slack, clocks, electrical, levels and goals are
  open on their pending rows, and 24 checks read pass. That run had no
  tile report beside it, so its power (23.62 mW) leaves out the eight
  tiles, and its ir, power and levels verdicts are of that power and say
  nothing of the top with its tiles: the top's static IR with the tiles
  drawing through its grid is not known from signoff. The checks that
  do not read the tiles' report passed: lock, size, placement,
  structure, crossings, design, grid, equiv, parasitics, corners, lvs,
  bench 16 of 16, exceptions, constrained, sdc 21 of 21, macros,
  coverage, gatesim 24 of 24, routing, rtl, mutants 27 of 30, drc on 490
  of the die's 2,450 windows. `runs/signoff.csv`
  holds its top rows; the record check is open on them (pending row
  `vpa_array:record`). Timed on placement estimates, this routed top
  reads setup +0.9 ps and hold -2.4 ps; the extracted trunk and result
  nets account for the misses (record `runs/array-stale-results.rst`,
  section 8).
- run array-frame-rows: that routed top with a logic ECO of 26 cells in
  front of the splitter's two row-open flags, placed and routed by
  `flow/eco/frame_rows.sh` (by hand at commit bc8218d, outside the build
  and CI; record `runs/array-frame-rows.rst`), so that it holds the RTL
  of commit f11b8d4. On it `signoff run signoff/vpa_array.toml --only
  rtl,equiv` passes both, `--only gatesim` 24 of 24 items and `--only
  lvs` 7 of 7 items (commit bc8218d); its whole run was not made.

The final stage writes one hand-off SDC a mode at each level
(`6_final_func.sdc`, `6_final_shift.sdc`), each read in a session of its
own.

The RTL was frozen at commit 7c2d716 and has changed since, each time for
a reason from a report or a bench test: registered clock-gate enables
(707271a), one micro-op register beside each tile (57c370f), link inputs
selecting last (21dd7f6), the PE revised for the pair graphs (0db8a37),
the tile's paths restructured from its placement report without a change
at its ports (42f51b2), the top's die crossings registered (a60b4fb) and
their ends moved into the fences and rows (413956e), a reset copy in
every core unit with the wide registers behind the splitter's take
clocked through gates (9727e91), and the run-state and framing rules
below (184c05a, 06dc6df, 3bf2d7f, 6776b79, 5488811, 95695ea, f11b8d4).
It is not declared frozen again.

Closed:

- The revised PE runs both pair graphs bit-exact (its formats and rules
  are in the interface specification, section 7). `signoff --only bench`
  passes at both levels (16 of 16 items at the top, 15 of 15 at the
  tile).
- Run state (interface specification, sections 2.1, 3.1, 4 and 5): ABORT
  at any point of a filter, window-lane, link-pair or input-stage run
  leaves the next frame bit-exact with its own framing; a START with the
  previous run's results held on `m_axis` leaves those results whole; a
  microcode access cut by `rst_n` answers SLVERR without effect or OKAY
  with effect; a host that samples the AXI4-Lite readies up to 740 ps
  late sees every handshake answered; results pushed in a tile outside
  the result strips never leave on `m_axis`; a tuser beat restarts the
  count of rows written, the row it cuts short included; a run takes no
  beat after its frame's `ROWS` rows, so a frame sent before its START
  waits for it also while the run before it ends. Bench tests `abort`,
  `abort_links`, `abort_input`, `restart`, `ucode_reset`, `late_host`,
  `stale_results`, `cut_rows` and `frame_queue`, each chained after an
  older test in the same run (`+then`, since the bench has at most
  twelve runs). On the current RTL, `signoff --only
  lock,design,bench,coverage` passes (bench 16 of 16 items, commit
  eea06f1). The layout of run array-stale-results holds every rule but
  the last, which the ECO of run array-frame-rows adds.
- The bench drives every input away from the clock edge that samples it,
  so the gate-level runs see no race between the bench and the gated
  input registers.
- The tile's hold bars on the link inputs and `scan_in` are at the
  specification's skews (50 ps and 100 ps, specification section 4.2):
  -5.3% and -10.6% of the period in func, -0.5% and -1.0% of the 10 ns
  shift clock. The tile's whole run passes sdc (20 of 20), clocks,
  corners, parasitics, constrained and exceptions.
- Mutants at both levels (whole runs at commit 0114cc5, and `make ci`
  at commit 4141e32 on the current RTL and bench, with the same
  survivors):
  the tile has one survivor of 30 (an inverted clock pin at a
  result-FIFO entry gate) and the top three: the transmit count of tile
  5's tied-off north link, bit 8 of the crossbar's zero-extended code 33,
  and the reset of `land_lane`, which is read only with `land_valid`.
  These were argued, not proved, to be equivalent on an earlier draw;
  the three control survivors of this draw (link FIFO flags in tiles 0,
  1 and 5) were not argued. Figures are in the table.
- Clock-tree IR on the routed pair (tile of run tile-rebuild, top of run
  array-stale-results; the commands of `make ir-maps`, by hand at commit
  0114cc5, own sum of both levels at every clock-tree cell, 1.0 times
  the virus load): VDD 1.096% and VSS 1.234% against 2.0% (2.5% at 1.25
  times), 0 of 15,859 cells over. Estimate.
- The tile routes clean: nine detailed passes, no violation, in 1 h 27
  min at a 27.8 GB peak (run tile-revised-route); its whole run passes
  routing, drc, lvs, equiv, gatesim, clocks (port skew 34.7 ps) and
  power.
- `LINK_DEPTH` recounted on the revised PE: 2 stays, 76,203 cells
  (run tile-link-depth, section 3).
- The top's chains are stitched again within each tap's tree (run
  array-revised-trial, commit 9c86e6c).
- The floorplan routes: the top of run array-stale-results (RTL of
  commit 95695ea) had 2 wire overflows at global route and went 13,731
  to 0 markers in five detailed passes (1 h 47 min at 12 threads, 32.2
  GB peak), with the control column at 40% utilization (60.48 um, die
  695.52 x 345.60 um). The route of the current RTL is open (below).
- The top's reset, running-flag, splitter and sequencer classes no longer
  fail at placement: a core reset copy in every unit and the input stage
  off the running flag took the placed top from -360.9 to -275.4 ps and
  its TNS from -89.0 to -6.5 ns (run array-top-timing, estimates).
- The ECO stage keeps the detailed router's patches (it extracts in a
  session of its own) and swaps flavors on the routed tile: slew pins 21
  to 1, hold -2.4 to -0.026 ps, every other check of the whole run
  passing as before (run tile-eco-swap).

Open (listed in `signoff/pending`):

- Pair graphs: Canny 3.964 px/cycle (W = 334) and Harris 3.967 (W = 366)
  against 4.0. Micro-op issue binds; at one position a micro-op a row of
  N outputs needs N + 4 first-stage positions on four pairs, so the rate
  is at most 4N/(N + 4). Three attempts are recorded in the graph
  datasheet, section 8.3.
- Tile slack: setup -168.3 ps at SS from the window taps into the S2
  operands and multiplier factors, the classes that need the pipeline of
  specification section 2.3 to change (their cells are already SLVT);
  output -136.3 ps at `link_e_tx_valid` (a scan flop driving the port
  net); hold -0.026 ps at one link input (run tile-rebuild).
- Tile electrical: one pin over the slew limit (0.3248 ns against 0.32 ns,
  a 59 um scan hop). The repair round that would buffer it needs about 28
  GB in its incremental detailed route and is off (run tile-eco-swap,
  section 5).
- Tile IR: VDD 0.50095% against 0.5% at the line store's SRAM (estimate);
  the grid over the SRAM must change, which means routing the tile again.
- The top as the committed flow builds it (current RTL, `make
  array-gds`): laid out through global route only (run
  array-clean-build), not routed or signed off here. Its route can end with
  markers that the detailed route did not clear; the ECO stage's step
  that routes their nets again (`flow/tcl/eco_markers.tcl`) was tried
  only on the flow's gcd example (9 markers to none in one round), and
  its choice of the nets beside a macro's obstruction marker on the
  tile's placed database (the four read-data nets within 1 um of the
  line-store SRAM's `rd_out[0]`); it was not run on a routed top or
  tile, so whether it clears a top wire against a tile's obstruction is
  not known. Its record row (`vpa_array:record`)
  stays open until a whole run of that layout with `--record`, after the
  tile's whole run, renews `runs/signoff.csv`; its lvs and routing are
  not known. The tile's whole run, whose report the top's power and
  levels checks read, was made on the tile that a build makes (run
  tile-clean-build).
- The patched top of run array-frame-rows (not what the flow builds):
  only the checks named in Status were run on it. Its two row-open
  flags miss setup at SS (-60.7 ps at `open_first`, -42.0 ps at
  `open_counted`; own STA of the extracted database at the slow corner,
  estimates), because the patch's compare follows the row counter's D
  (141 ps of slack before the ECO) rather than its Q; the top's worst
  setup path is elsewhere (-375.9 ps).
- Top slack on the routed top of run array-stale-results (whole sign-off
  run at commit 0114cc5, estimates): setup -375.9 ps at SS from the
  tiles' `res_data` into the collector's packers (141 endpoints; -220.4
  ps at TT, -132.2 ps at FF), hold -71.6 ps at FF from the
  distribution's micro-op and write-lane registers into the tiles'
  `uop_*` and `lsw_*` pins (554 endpoints); electrical 400 pins over the
  slew limit at SS (worst `scan_out[3]` 0.954 ns); clock slew 60.3 ps
  at TT against 60 ps at two clock pins of a write-lane register; port
  skew 37.7 ps passes. Timed on the flow's placement estimates, the
  routed top reads setup +0.9 ps and hold -2.4 ps: extracted, the last
  three 110 um trunk segments are 11 to 18 ps slower each than
  estimated, so the tiles' clk pins arrive 27 to 54 ps later at FF while
  the register taps, balanced to them on the estimate, do not (hold),
  and the result bus's 150 um segments between repeaters carry 1.5 to
  1.9 times the estimated capacitance and take twice the estimated
  delay (setup); record `runs/array-stale-results.rst`, section 8, which
  names the candidate changes for the next run.
- No repair on the routed parasitics is in the top's flow. A repair
  round on an earlier routed top (run array-top-eco) mended every slew
  net, took hold from -82.4 to -8.5 ps with 1,066 buffers and setup from
  -380.9 to -306.9 ps in the flow's view, but its incremental detailed
  route stopped twice at DRT-1231 on untouched write-lane flops, so the
  round is off. Its settings in `flow/vpa_array_eco.tcl` (`eco_repair`,
  `eco_hold_cells`, `eco_reroute_insts`) stay in the tree, off, as run on
  the layout of commit 073cc3d (flow of commit 0ba3b06). The result
  nets' repeaters sit in the gaps between the tiles and their routes
  detour round the tiles; moving them into the margins failed to
  legalize (same record, section 5).
- Clock insertion: the tiles' clock pins are reached at about 400 ps and
  the tap groups retimed to about 660 ps, against 595 ps. A trunk on
  0.16 um M6 and M7 wires reaches them at 257 ps after global route (run
  array-clock-trunk), but it holds every clock net on M6 and M7 and
  raised the overflow from 85 to 264, so it is not in the flow. Flat
  on the routed top of run array-stale-results with the tile of run
  tile-rebuild, the tiles' registers arrive at 637.6 to 754.2 ps, the
  top's at up to 711.2 ps and ctl_clk's at up to 641.9 ps
  (`check-clock-tree`); skews pass (35.1 ps across tiles, at most 23.7
  ps between linked tiles).
- Flat timing on the pair of run array-stale-results: setup -378.9 ps
  at SS in func (the collector's packers from the tiles' `res_data`),
  hold -62.8 ps at FF in func (the micro-op select and write-lane data
  into the tiles' registers); all 32 links and their stop paths pass
  (worst +86.5 ps at FF). In shift mode setup passes at SS (+4,993.1
  ps), hold reads the same -62.8 ps at FF, and every link passes.
- Run state, weaknesses known from reading and simulation: a geometry,
  `START_PC` or threshold write made between START and the begin of its
  run goes into that run without the geometry check;
  `core_ready_sampled` is a single `ctl_clk` flop after the
  synchronizer's asynchronously falling output (one `ctl_clk` cycle to
  resolve, crossing entry in the sign-off configuration); the drain wait
  holds four cycles over the measured 11-cycle result latency.
- Both levels are over their planned sizes: the tile has 76,203 cells
  synthesized (signoff's size check passes) and 86,601 routed, the top
  49,963 synthesized with the tiles and the store as instances (run
  array-stale-results, commit 95695ea).

The own IR maps at the virus load (the commands of `make ir-maps`, run by
hand at commit 0114cc5 on the tile of run tile-rebuild and the top of run
array-stale-results) are hand-off pictures, not the per-level verdict.
The tile's map (`doc/img/vpa_tile_ir.png`; 45.84 mW from the workload's
register toggles propagated by STA, at 1.0 times the virus load) reads
VDD 1.956% and VSS 2.079%, at a small group of cells in the tile's lower
right corner, where signoff's ir, on the gate-level simulation's 23.3 mW,
reads 0.50095% at the line store's SRAM. Why that corner draws so much
in the map was not analysed. The top's map (`doc/img/vpa_array_ir.png`;
215.9 mW with the tiles at their sign-off power) reads VDD 0.905% at a
packer's clock buffer and VSS 1.302% at the microcode store. All are
estimates.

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
| Mutants caught, tile | at least 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (same survivor) | tile-rebuild, whole run; make ci | 0114cc5; 4141e32 |
| Mutants caught, top | at least 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (same survivors) | array-stale-results, whole run; make ci | 0114cc5; 4141e32 |
| Tile cells | at most 52,000 (planned 26,000) | revised PE 76,202 synthesized (size check passes), 86,601 routed | tile-revised-route, whole run | 17476e3 |
| Top cells (own) | at most 75,000 synthesized (1.5 x 50,000) | 49,963 synthesized, with the tiles and the store as instances (flow's synthesis report; the size check passed at 48,923 on commit 5488811) | array-stale-results, synthesis | 95695ea |
| Tile setup after routing, SS, func | 0 at sign-off | -168.3 ps, window taps to the S2 operands (2,179 of 20,438 endpoints); output -136.3 ps at link_e_tx_valid | tile-rebuild, whole run | 0114cc5 |
| Tile hold after routing | 0 at sign-off | -0.026 ps at FF (link_se_rx_valid, 1 endpoint) | tile-rebuild, whole run | 0114cc5 |
| Tile slew | at most 0.32 ns | 1 pin at 0.3248 ns (21 before the ECO stage's swaps) | tile-rebuild, whole run | 0114cc5 |
| Tile port skew | at most 47.15 ps | 34.7 ps at SS (pass) | tile-rebuild, whole run | 0114cc5 |
| Top WNS after routing, SS | 0 at sign-off | -375.9 ps in func, tiles' res_data into the packers (141 endpoints); +0.9 ps on placement estimates of the same database | array-stale-results, whole run; estimate_vs_spef | 0114cc5 |
| Top hold after routing, FF | 0 at sign-off | -71.6 ps (micro-op and write-lane registers into the tiles' uop and lsw pins, 554 endpoints); -2.4 ps on placement estimates | array-stale-results, whole run; estimate_vs_spef | 0114cc5 |
| Top port skew | at most 47.15 ps (clk), 94.3 ps (ctl_clk) | 37.7 ps and 2.8 ps at SS (pass) | array-stale-results, whole run | 0114cc5 |
| Flat links, all 32 with stop | positive at SS and FF, both modes | worst +86.5 ps at FF in func and in shift, every link passes | flat_timing on array-stale-results and tile-rebuild | 95695ea |
| Tile utilization | 54% at floorplan | 54.8% at floorplan (die 144.72 um square), 60.7% placed at the end (flow metric) | tile-revised-route | 17476e3 |
| Top outline | about 2:1, channels at most 12 um | 695.52 x 345.60 um (2.01:1), 10.8 um channels, 21.6 um bus margins, column 60.48 um | array-stale-results | 95695ea |
| SLVT share | at most 35% | tile 15.7%, top 12.1% of cells (final databases, `layout_figures.tcl`) | tile-rebuild; array-stale-results | 0114cc5 |
| Clock insertion from the clk port | at most 595 ps | tiles' registers 637.6 to 754.2 ps, latest top register 711.2 ps, ctl_clk 641.9 ps (flat, routed) | clock_tree_check on array-stale-results and tile-rebuild | 95695ea |
| Skew across tiles, between linked tiles | at most 100 ps, 50 ps | 35.1 ps, at most 23.7 ps (flat, routed) | clock_tree_check on array-stale-results and tile-rebuild | 95695ea |
| Static IR, tile | at most 0.5% | VDD 0.50095% at the line store's SRAM (miss, listed) | tile-rebuild, whole run | 0114cc5 |
| Static IR, top | at most 1.9% | not known from signoff with the tiles' power (the whole run read VSS 1.16% and VDD 0.57% at 23.62 mW, which leaves out the eight tiles); own map with the tiles at their sign-off power (215.9 mW, 1.0 times the virus load, not a verdict): VSS 1.302%, VDD 0.905% | array-stale-results, whole run; ir_map on array-stale-results and tile-rebuild | 0114cc5 |
| IR at clock-tree cells, both levels | at most 2.0% | VDD 1.096%, VSS 1.234% on the routed pair (own sum, 0 of 15,859 cells over; drop and bounce together 2.227% at most) | ir_map on array-stale-results and tile-rebuild | 0114cc5 |
| Scan chains | four per tile, through the tiles at the top | top: 4 chains through all eight tiles and 1 on ctl_clk, 91,622 of 91,622 scan flops traced and shifted in the final netlists; tile: 4 chains, 10,085 of 10,085 | scan_shift on array-stale-results and tile-rebuild | 95695ea (tile fb3d872) |
| Control outputs after reset (four-state) | none unknown | none unknown | test-reset | 707271a |
| Routing | no overflow, no DRC | tile: no violation after nine detailed passes; top: 2 global-route overflows, no violation after five detailed passes | tile-rebuild (as tile-revised-route); array-stale-results | fb3d872; 95695ea |
| LINK_DEPTH | 2 to 8, nearest 26,000 cells | 2 (76,203 / 77,872 / 81,607 cells at 2 / 4 / 8, revised PE) | tile-link-depth, section 3 | 17476e3 |

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs:

- `signoff run ... --only lock,design,bench,coverage,mutants` at both levels,
- `make test-link-depth`, the link test between two tiles at `LINK_DEPTH` 2 and 8,
- `make test-units` and `make test-reset` (the four-state reset simulation
  in Icarus and its case that must fail),
- `make test-flow-scripts`, the ECO stage's reading of the router's marker
  report and the guard before the top's whole run, each on a case it must
  refuse,
- `make ci-flow`, the tile from synthesis through global placement, failing on
  an unconstrained endpoint, an unmatched constraint, an illegal macro or an
  unconnected supply,
- `make check-floorplan` and `make check-floorplan-bad` (the floorplan and
  scan targets, and proof that the check fails on a bad input),
- `signoff run --early` at both levels.

On commit 4141e32 `make ci` ran in 52 min 43 s on a fresh clone with an
empty HOME, beside the tile's synthesis, placement and clock tree: 10
steps passed, 0 failed (47 min 56 s alone on commit 63c19ee; 48 min 44 s and 9 steps on
commit fd7826b, before `test-flow-scripts`; 47 min 48 s on commit
ab6ff43, the last commit that changed RTL or bench; 24 min 21 s on commit
c14958a, before the run-state tests). The sources' sign-off runs are its
longest steps (top 42 min, tile 31 min): the bench's runs take
87 s at the top and 63 s at the tile, against signoff's 40 s note, and
the mutant and coverage checks repeat them (tile 29 of 30, top 27 of 30
mutants caught, the same survivors as on commit 5488811).

`make -k signoff` rebuilds both levels to GDS and runs the whole `signoff`
at each level, the tile's first (`signoff-array` does not start without
the tile's whole-run report, whose power and verdict the top reads), and
the own checks (`own-checks`: `layout-figures`,
`flat-timing`, `ir-maps`, `check-clock-tree`, `check-scan`, `test-reset`).
It takes hours and runs outside CI. The tile's whole run took 41 minutes
at `-j 5` alone (run tile-revised-route) and 1 h 54 min beside the top's placement (run tile-rebuild), the top's about 50 minutes at `-j 10` (run
array-route-iter20). Each own check also has a case that must fail
(`check-clock-tree-bad`, `check-scan-bad`, `ir-maps-bad`, and the
`CHECK_CASE` or `--case` files in `tests/cases`). The own IR maps report
each level's drop without judging it, since signoff's ir check does; they
judge the clock-tree sum of both levels.

Flow targets by level, each stage redone when its inputs' content changes:
`tile-synth`, `tile-floorplan`, `tile-global`, `tile-place`, `tile-cts`,
`tile-global-route`, `tile-route`, `tile-eco` (the ECO stage: the nets at
any markers that the detailed route left are routed again, then flavor
swaps for slew and hold on the routed parasitics, its repair round off),
`tile-final`, `tile-gds`,
`tile-abstract` (LEF and Liberty at each corner, each in a session of its
own), and `array-synth` to `array-gds` likewise, with `array-eco` (the
ECO stage: the nets at any markers are routed again; swaps and repair are
off at the top) between
`array-route` and `array-final`. The tile's hand-off files
are `vpa_tile.lef`, `vpa_tile_{slow,typical,fast}.lib`, `6_final.v`,
`6_final.spef`, `6_final_func.sdc`, `6_final_shift.sdc` (one SDC a sign-off
mode) and `6_final.gds` in `build/flow/vpa_tile`; the top's are the same files
in `build/flow/vpa_array`.

Run array-frame-rows added the frame-row limit to the routed top of
commit c54494c by a logic ECO: `flow/eco/frame_rows.sh SOURCE_BUILD
TARGET_BUILD` maps `flow/eco/frame_rows_patch.sv` onto cells, adds them
to the routed database of `SOURCE_BUILD`, routes the changed nets and
runs the final stage, stream and hand-off SDCs into `TARGET_BUILD`, which
must hold the current RTL's `1_synth.v` (`make array-synth`). It runs by
hand, outside the build and CI; it was run at commit bc8218d and not
since. `make array-gds` on the current RTL lays
the top out anew and needs no such ECO.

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
