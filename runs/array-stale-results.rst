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
whole sign-off run was not made on this layout in this pass, so
``runs/signoff.csv`` is not renewed.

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
scan shift and the layout figures were not run on this pair.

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
whole run was not repeated, so ``runs/signoff.csv`` keeps run
tile-rebuild's rows.
