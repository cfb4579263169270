.. ==========================================================================
.. array-route-iter20.rst : top routed with 20 detailed iterations
.. ==========================================================================

==============================================
Top routed with 20 detailed iterations
==============================================

1. Change
=========

Commit 2dc0b32 lets the detailed router run up to iteration 20 at both
levels (``droute_end_iter 20``); at the tile it reached no violation after
seven (runs/tile-clean-route.rst). The top had stopped after its first,
with 12,323 violations.

2. Run
======

Only the top's detailed route ran again, at twelve threads, on the global
route of run array-corner-pins (placement and tree at commit cdd4b7c, CUGR
at e523a4b, all with the views of the tile of run tile-corner-pins). The
ECO stage passed the routed database on unchanged (``eco_repair 0``);
final and GDS then ran with the tile of run tile-clean-route (same LEF
pins, new timing views, new GDS). A clean build from the Makefile places
the top again with the new tile views, so its figures will differ a
little from these.

========= ============== ================
Iteration Violations     Elapsed
========= ============== ================
0         12,323         11 min 54 s
1         2,348          15 min 18 s
2         1,833          7 min 26 s
3         1,319          4 min 42 s
4 to 8    1,185 to 1,063 1 to 2 min each
9 to 13   999 to 833     3 to 7 min each
14 to 18  782 to 702     1 to 10 min each
19        622            8 min 27 s
20        605            7 min 18 s
========= ============== ================

Detailed routing took 1 h 56 min 52 s, with a peak of 28.3 GB (29.0 GB
resident for the stage). Of the 605 violations left, 573 are shorts and 30
end-of-line keep-outs, on M2 to M6. Most shorts are between top nets and
a tile's obstruction next to its pins (238 at tile 5, 118 at tile 6, 70
at tile 4), where the channels cross and CUGR overflowed; 77 are between
two top nets.

The flow's final report (slow corner, ``flow`` mode; the tiles timed by
their Liberty views and the SRAM by a typical-only view, so estimates):
WNS -2,724.7 ps, TNS -983,513 ps, hold -63.8 ps at FF, 55,447 cells;
array-corner-pins read -2,679.3 ps and -60.3 ps.

3. Sign-off
===========

``signoff run signoff/vpa_array.toml -j 8 --record`` (both modes, every
check) ran to its end in 55 minutes; signoff's own process peaked at
12 GB, and with the own checks and CI running beside it at least 11 GB of
the machine stayed free. Earlier whole runs
of the top were stopped by the OOM killer in lvs, which traced the tiles'
layout too; a ``--only lvs`` trial in this pass grew to 38.8 GB in four
minutes before it was stopped. With the tile's own whole run passing drc
and lvs on the same GDS (runs/tile-clean-route.rst), the top's run traced
the tiles to their pins only.

- Verdict SIGNOFF FAIL, on one stale row: ``record`` found nothing under
  the pending row vpa_array:record, which the run itself made untrue by
  writing the top's figures to runs/signoff.csv; the row was removed.
  A second whole run with ``-j 10 --record`` on the same files then read
  SIGNOFF OPEN (20 passed, the same checks open, every miss on the
  pending list) in 50 minutes, with the same figures.
- 20 checks passed: lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, power,
  corners, parasitics, sdc, constrained, exceptions.
- Open, with pending rows: routing (10 of 14 items: 573 shorts on M2 to
  M6, 30 end-of-line keep-outs, 76 shorts between nets), drc (4 rules on
  397 of 1,984 windows: 59 'M6 may not bend', V2 and V4 spacing, at the
  edges of the vertical channels), lvs (16 shorts, VDD to VSS among
  them), ir (VDD 3.80% at the microcode store, VSS 2.55% at tile 3,
  against 1.9%; estimates), slack (setup -2,724.7 ps at SS in ``func``,
  4,352 of 18,422 endpoints; output -133.4 ps at scan_out[3]; hold
  -63.8 ps at FF, 399 endpoints), clocks (port skew 78.2 ps against
  47.15 ps at tile_rst_n[7]), electrical (917 slew misses at SS, worst
  u_tile_5/test_mode 12.92 ns), levels (the tile is open on slack) and
  goals (Canny and Harris).
- Power 162.2 mW at SS on the workload run; 854,213 um of wire.

4. Own checks on both final databases
=====================================

- Flat timing (four runs, each copy's SPEF): setup -2,724.7 ps at SS in
  ``func``; hold -73.7 ps at FF in both modes; slow shift passes
  (+5,336.2 ps); all 32 links and their stop paths pass in every run,
  worst +91.4 ps (hold at FF, link 4 to 0).
- Clock tree: the tiles' registers arrive at 659.0 to 693.8 ps on
  average and the latest top register at 777.6 ps, against 595 ps;
  ctl_clk 582.6 ps; skew across tiles 34.8 ps and between linked tiles at
  most 34.4 ps.
- IR at the virus load (estimates): VDD 5.860% and VSS 2.812% at the
  microcode store (doc/img/vpa_array_ir.png); clock-tree cells of both
  levels VDD 3.937% (455 of 15,327 over 2.0%), VSS 2.218% (20 over).
- Scan shift: 86,683 of 86,683 flops in five chains (four clk chains
  through the tiles and one ctl_clk chain).
- Utilization 16.8% without the tiles and SRAM, 79.7% with them; SLVT
  12.1% of cells.

5. Left alone
=============

- The shorts at the tiles' pin edges: the tile's abstract obstructs M2 to
  M6 up to its pins, and the top's nets reach the pins from crowded
  channel crossings; not studied further.
- No repair ran on the routed parasitics: the setup miss, the unbuffered
  test_mode nets (slew 12.9 ns) and the hold misses at the tiles'
  lsw_data pins stay (ECO stage off, runs/array-corner-pins.rst).
