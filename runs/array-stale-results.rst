.. ==========================================================================
.. array-stale-results.rst : Stale tile results, cut rows and the bench race
.. ==========================================================================

=====================================================
Stale tile results, cut rows and the bench race
=====================================================

1. Cause
========

Results pushed in a tile outside the result strips stayed in its result
FIFO, because the packer of such a tile never raises ``res_ready`` and the
drain before a run looked only at the previous run's result tiles. A later
run that made the tile a strip then sent them as its first beat, with
``tuser``. A row cut short by a tuser beat was closed with padding whose
last word carries ``lsw_last``, so every fed tile pulsed ``sts_row_done``
for it and the row tracker, cleared only at START, led the new frame by
one row. The sequencer's row waits then opened one row early.

The bench changed ``s_axis_*``, the AXI4-Lite requests and
``m_axis_tready`` at the rising edge from tasks in initial blocks.
Verilator makes those nonblocking assignments blocking, so in a netlist
without a clock tree the input stage's registers behind clock gates took
the next beat at the edge meant for the current one.

2. Changes
==========

- While a START waits for the previous run, the packers of the tiles
  outside its result strips pop their tiles' results and drop them. The
  run begins only once no tile holds a result or runs its loop buffer
  (commit 95695ea).
- The splitter reports, at every beat with ``tuser``, the rows closed
  since START or the last such beat, the cut row included. The row
  tracker takes them off each tile's count, which is signed and reads as
  0 below zero while the cut row's pulses are on the way (commit 95695ea).
- The bench drives every input away from the edge that samples it:
  ``s_axis`` beats at the falling ``clk`` edge, ``m_axis_tready`` chosen
  at the rising edge and driven at the falling one, AXI4-Lite requests
  100 ps after the ``ctl_clk`` edge, resets released at a falling edge
  (commit fae24ba).
- Two bench items: ``stale_results`` after ``phase`` and ``cut_rows``
  after ``geometry`` (commits 59d7018, ec53c86).
- Interface sections 4 and 8 say what becomes of the dropped results and
  what ``rows_written`` counts. The tile RTL did not change.

3. Bench runs
=============

=============== ====================== ==================================
Item            RTL before (65e0765)   Repaired RTL (95695ea)
=============== ====================== ==================================
stale_results   fails 3 of 3 cases,    passes 3 of 3, seeds 1 to 16
                seeds 1 to 16
cut_rows        fails 2 of 4 cases,    passes 4 of 4, seeds 1 to 16
                seeds 1 to 16
=============== ====================== ==================================

The first failure of ``stale_results`` reads "run 2 strip 1 row 0 beat 0:
4 of 4 results wrong (lane 0: 272, expected 544)", run 1's 0x110 in place
of run 2's 0x220. The cut-row cases that fail are those where the even
write lane needs 16 words a row and finds 12 free slots (7 or 8 strips of
23 or 24 pixels), so that the splitter falls behind the program and a wait
that opens a row early reads a row not yet written ("strip 6 row 3 beat
0: 9 of 16 results wrong"). A sweep of 35 geometries over the whole range
on the RTL before failed those 5 alone, so two of the four cases draw from
that corner. The repaired RTL's runs of the new items were built by hand
with the bench's Verilator command.

The race was shown on the synthesized netlist of run array-run-state
(the kept ``flat.sv`` of its gatesim build, rebuilt with Verilator):

=================================== ========================= ===========
Run (start)                         Bench before              Bench after
=================================== ========================= ===========
filter, then abort (ones)           BENCH FAIL, 885 errors    BENCH PASS
geometry (seed 1)                   BENCH FAIL, 907 errors    BENCH PASS
workload (seed 2)                   BENCH FAIL, 511 errors    BENCH PASS
narrow, then abort_input (seed 3)   BENCH FAIL, 3040 errors   BENCH PASS
=================================== ========================= ===========

With the repaired bench all 12 runs pass on that netlist from all four
starts (48 of 48). On the RTL the logs are the same line for line, except
for the reset probe's figure (the release is half a cycle later) and the
ends of the canny and harris runs (6 and 2 cycles later, same figures).

4. The top laid out on the repaired RTL
=======================================

The top was run from synthesis to GDS with the committed flow (``make
array-gds`` at commit 95695ea, the flow's fixed thread counts), on the
views of run tile-rebuild, whose tile did not change. The ECO stage is
off at the top. Figures are the flow's own lines (slow corner for setup,
fast for hold, every endpoint in one view with ``scan_en`` free), so they
are estimates:

============== ========== ============= ========== ======== =========
Stage          WNS (ps)   TNS (ns)      hold (ps)  cells    overflow
============== ========== ============= ========== ======== =========
synthesis                                          49,963
placement      -618.4     -709.8        -7.3       55,464
clock tree     -714.1     -1,423.9      +2.5       60,924
global route   -666.7     -1,077.4      -23.9      60,865   2
final          -626.2     -813.2        -71.6      60,865
============== ========== ============= ========== ======== =========

Synthesis gave 1,040 cells more than on the RTL before (48,923), most of
them in the row tracker's signed counts. At global route the func classes
read -363.6 ps from the tiles' ``res_data`` into the packers (47
endpoints; -462.9 ps in run array-run-state) and -219.4 ps from their
``res_valid`` (-116.4 ps before), where the packer's arrival now also
takes the tile's result-strip flag. Hold at global route had 161 endpoints
below zero (8 before), the distribution's registers into the tiles'
``uop_*`` and ``lsw_*`` pins, at most -23.9 ps.

Detailed routing started with the 2 overflows and went 13,731, 1,744,
899, 67 and 0 violations in five passes, 1 h 47 min at 12 threads (32.2
GB peak). The whole flow took 3 h 50 min. The final stage wrote both
hand-off SDCs. The routed picture in the specification, section 6.2, is
of this run (``flow/scripts/layout_picture.py`` on ``6_final.def`` at
1,200 pixels with ``HIDE_LAYERS=M8,M9,V8``).

5. Sign-off on the new top
==========================

``signoff run signoff/vpa_array.toml -j 4 --only gatesim,timing`` on this
layout (commit ab6ff43, 24 min, beside a CI run) read:

=============== ========================================================
Check           Result
=============== ========================================================
gatesim         every bench run passes on the synthesized and the routed
                netlist; the check fails only on its pending row, which
                nothing fails under any more, so the row is removed
slack           open: setup -375.9 ps at SS in func (141 of 24,339
                endpoints, ``u_tile_7/res_data[7]`` into the packer's
                head register), -220.4 ps at TT, -132.2 ps at FF; hold
                -71.6 ps at FF in both modes (554 endpoints, from
                ``u_distribution.g_uop[1].select`` to ``u_tile_1/uop_sel``
                and the write-lane data into ``lsw_data``), -8.5 ps at TT
electrical      open: 400 slew pins at SS, 122 at TT, 116 at FF (worst
                ``scan_out[3]`` 0.9544 ns)
clocks          open: clock slew 60.294 ps at TT against 60 ps at two
                clock pins of ``u_strip_splitter.g_lane[1]``; the port
                skew passes (57.7 ps before)
passed          sdc (21 of 21), constrained, exceptions, parasitics,
                corners
=============== ========================================================

Against run array-run-state the setup miss grew from -267.4 to -375.9
ps on the same class of paths. The RTL between ``res_data`` and the
head register did not change (a wire and the register's load select), so
the difference lies in placement and routing of the result nets. The
whole sign-off run was not made on this layout in that pass; section 7
gives it.

6. Own checks
=============

Flat through both final netlists with each copy's SPEF (the tile of run
tile-rebuild), with ``flow/checks/flat_timing.tcl`` and
``flow/checks/clock_tree_check.tcl`` run by hand with the Makefile's
settings:

=============================== =========================================
Check                           Figure
=============================== =========================================
flat-timing, slow, func         setup -378.9 ps (the packers from the
                                tiles' ``res_data``); all 32 links and
                                their stop paths pass (worst +172.0 ps)
flat-timing, fast, func         hold -62.8 ps (the micro-op select into
                                tile 1's issue stage, write-lane data into
                                tile 5's line store); links pass (worst
                                +86.5 ps)
check-clock-tree, insertion     tiles' registers 637.6 to 754.2 ps (means
                                683.5 to 718.5 ps), top 560.2 to 711.2
                                ps, ctl_clk 633.4 to 641.9 ps, against
                                595 ps: fail
check-clock-tree, skew          35.1 ps across tiles (100 ps), at most
                                23.7 ps between linked tiles (50 ps): pass
=============================== =========================================

The shift-mode flat runs, the IR maps with the clock-tree sum, the top's
scan shift and the layout figures were not run on this pair in that
pass; section 7 gives those run since.

A second run, ``signoff run signoff/vpa_array.toml -j 4 --only
lock,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs``
(commit b6fa1f2, 35 min beside CI and the own checks), passed lock, size,
structure, placement, equiv (6 of 6, compared with ``scan_en`` and
``test_mode`` at 0), crossings (6 of 6), grid, macros, lvs, power,
routing and ir; antenna has no rules in the kit. Static IR read VDD
0.57% (3.60 mV) and VSS 1.16% (7.33 mV) against 1.9%, at 23.62 mW.
drc, rtl and the record were not run on this layout.

The tile's layout did not change. With the new bench, ``signoff run
signoff/vpa_tile.toml -j 3 --only gatesim`` (commit bd2e309, 43 min)
passed 24 of 24 items on its synthesized and routed netlists, and its
bench, coverage and mutants passed in CI (commit ab6ff43). The tile's
whole run was repeated afterwards (section 7).

7. Whole sign-off runs at both levels
=====================================

Both whole runs were made on commit 0114cc5 side by side, with
``--record``: the top at ``-j 6`` (2 h 41 min, drc on 490 of 2,450
windows taking most of it) and the tile at ``-j 3`` (2 h 27 min). Two
earlier tile attempts beside the top were stopped by the kernel for
memory (its activity build at the peak, about 47 GB in all) and were not
used.

=========== ==================================================================
Level       Verdict and checks
=========== ==================================================================
vpa_array   SIGNOFF OPEN; 24 passed (lock, size, placement, structure,
            crossings 6 of 6, design, grid, equiv, power, parasitics,
            corners, lvs, bench 16 of 16, exceptions, constrained, sdc 21
            of 21, macros, ir, coverage, gatesim 24 of 24, routing, rtl,
            mutants 27 of 30 and 17 of 20, drc); open on pending rows:
            slack (-375.9 ps SS setup, -71.6 ps FF hold), clocks (60.294
            ps clock slew at TT, 2 pins; port skew 37.7 ps passes),
            electrical (400 slew pins at SS), goals (Canny and Harris
            rates), levels (below)
vpa_tile    SIGNOFF OPEN; 24 passed (gatesim 24 of 24, bench 15 of 15,
            mutants 29 of 30 and 19 of 20, drc, lvs, equiv, sdc 20 of 20,
            clocks with port skew 34.7 ps, and the rest); open on pending
            rows: ir (VDD 0.50095%), slack (setup -168.3 ps, output -136.3
            ps, hold -0.026 ps), electrical (1 slew pin)
=========== ==================================================================

The top's levels check ran while the tile's run had emptied the tile's
report, and read that no tile run had judged its GDS. After the tile's
run, ``signoff run signoff/vpa_array.toml --only levels`` read the tile's
report as OPEN; levels stays open on its pending row. Both runs wrote
their figures to ``runs/signoff.csv``.

Own checks on this pair, the Makefile's commands run by hand after the
sign-off runs (``flat-timing`` shift runs, ``check-scan``, ``ir-maps``,
``layout-figures``):

=============================== =========================================
Check                           Figure
=============================== =========================================
flat-timing, slow, shift        setup +4,993.1 ps; all 32 links pass
                                (worst +215.5 ps)
flat-timing, fast, shift        hold -62.8 ps, the same paths as in func;
                                all 32 links pass (worst +86.5 ps)
check-scan, top                 5 chains (4 through all eight tiles, 1 on
                                ``ctl_clk``), 91,622 of 91,622 scan flops
                                traced and shifted
check-scan, tile                4 chains, 10,085 of 10,085 scan flops
ir-maps, tile                   own map at 45.84 mW (1.0 times the virus
                                load): VDD 1.956%, VSS 2.079% at a small
                                group of cells in the lower right corner
                                (not analysed; signoff's ir reads
                                0.50095% at 23.3 mW)
ir-maps, top                    own map at 215.9 mW: VDD 0.905% at a
                                packer's clock buffer, VSS 1.302% at the
                                microcode store
layout-figures                  tile: 86,601 cells, 59.3% without the
                                SRAM, SLVT 15.7%; top: 60,865 cells,
                                13.3% of the core without the macros,
                                SLVT 12.1% (limit 35%): pass
ir-maps, clock-tree sum         VDD 1.096%, VSS 1.234% against 2.0%, 0 of
                                15,859 cells over: pass (drop and bounce
                                together 2.227% at most, at a tile's
                                multiplier clock gate)
=============================== =========================================

8. Estimates against extraction
===============================

The flow's view of this top read setup and hold nearly met on placement
estimates, and sign-off read -375.9 ps and -71.6 ps. To find where the
two part, ``flow/scripts/estimate_vs_spef.tcl`` timed the final database
in func at one corner, once on placement estimates (the platform's layer
figures, clock wires as M5, as the flow's stages use them) and once on
``6_final.spef`` (run by hand on the build of commit 0114cc5, about 4
min a run):

=========================== ================== ==================
Figure                      Placement estimate Extracted (SPEF)
=========================== ================== ==================
WNS setup, SS               +0.9 ps            -375.9 ps
WNS hold, FF                -2.4 ps            -71.6 ps
TNS hold, FF                -0.09 ns           -13.87 ns
tiles' clk pins, SS         403.0 to 403.4 ps  421.5 to 456.5 ps
tiles' clk pins, FF         298.4 to 298.8 ps  325.6 to 353.0 ps
=========================== ================== ==================

Hold. On the worst path (``u_distribution.g_uop[1].select`` to
``u_tile_1/uop_sel``, FF) the launching register's clock arrives at
305.8 ps extracted against 324.3 ps estimated, and tile 1's clk pin at
349.6 ps against 298.8 ps: the skew moved by 69 ps, which is the whole
miss. The difference lies in the trunk: its last three 110 um segments take
51.7 to 60.6 ps extracted against 40.4 to 42.5 ps estimated (the
spine, column and tile drivers 2 to 4 ps more each). The extracted net
``clk_trunk_2_out`` is one 2,080 ohm resistor (115 um of M4, 18 ohm/um,
close to the estimate's layer figure) with most of its 21.2 fF at the far
node, 8.4 fF of it coupling to ``clk_spine_west_2_out``, which runs back
along the same row; the estimate spreads the same capacitance along the
wire. The west tiles (0, 1, 4, 5), fed by that spine, arrive latest.
The register taps, built of short BUFx4 chains, come out slightly
faster than estimated. The trunk script balances the taps to the tiles
on the estimate, so every distribution register launches 50 to 70 ps
early against the tiles at FF after routing.

Setup. On the worst path (``u_tile_7/res_data[7]`` to the packer's head
register, SS) tile 7's clock arrives 18.5 ps later, and the three long
nets of the result bus, each 150 um between repeater pairs, carry 45.6
to 56.7 fF extracted against 29.9 to 30.3 fF estimated (dense buses with
coupling on both sides) and take 208.4, 247.5 and 262.6 ps against
111.9 to 114.3 ps. The repeaters stand at the spacing that
``repair_design`` chooses by default for BUFx16f; the result bus crosses
470 um from tile 7 to the collector.

Candidates for the next run, not run: balance the register taps to the
tiles on an estimate of the trunk that matches extraction (the trunk
script already has a separate trunk wire figure for the wide rule), or
build the trunk in shorter segments; and limit the wire between
repeaters on the top's long nets (``repair_design -max_wire_length``),
so that each segment's delay, which grows with the square of its length,
shrinks. Neither was put into the flow in this pass, since neither was
run.
