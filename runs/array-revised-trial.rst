.. ==========================================================================
.. array-revised-trial.rst : top placed on the revised PE, early tile views
.. ==========================================================================

==============================================
Top placed on the revised PE with early views
==============================================

1. Purpose
==========

The revised tile is 142.56 um square (131.76 um for the first PE), so the
top's floorplan changes with it. Its routed views were hours away, so the
top was placed on the revised RTL (commit c0f70b2, 49,654 cells
synthesized) with early views: the LEF written from the revised tile's
floorplan (same pins, obstructions over M1 to M6 as the routed abstract)
and the first PE's Liberty views, whose ports are the same. Every timing
figure here is therefore an estimate of the top's own paths only. The run
decided three flow changes and the top's RTL work that followed.

2. Scan chains and hold
=======================

With the top's chains in their placed order, the tree stage inserted
8,809 hold buffers; 4,905 of them fed a scan input directly and 3,170 fed
another hold buffer. The chains were then stitched again within each tap's
tree, by clock arrival, so that a chain leaves a tree once
(``restitch_by_root``). Same placement, tree stage again:

=============================== ============== ================
Figure                          placed order   restitched
=============================== ============== ================
Hold buffers, tree stage        8,809          2,370
Hold buffers feeding a scan in  4,905          322
Cells after the tree            67,102         60,915
=============================== ============== ================

The restitch reads 11 trees on ``clk`` and one on ``ctl_clk``, and every
chain's head and tail lie within 29 ps of the mean arrival. Destroying the
buffers that only fed a scan input made the tree stage's ``repair_design``
stop with signal 11 (``dbNetwork::net``), with ``odb`` and with
``delete_instance`` alike, on the tile as on the top. They are now left
in place by the tree stage and removed when the global-route stage opens
the database, before its timing graph exists (38 on the tile).

3. Tap insertion
================

The tap tree insertions of the layout settings were first estimates of
70 ps for the fences. Measured after the tree (placement parasitics, clock
wire as M5, now written to ``cts.taps.rpt`` by the tree stage):

=============== ========== ==========
Tap             setting    measured
=============== ========== ==========
column          255        220.8
fences, tile 0  70         89.1, 90.8
fences, 1 to 3  70         124.7 to 126.3
ctl_clk         137        87.7
=============== ========== ==========

The settings now hold the measured values. A second tree built with them
(and the keep-out of section 4) read the same tree insertions within
1.5 ps, 2,012 hold buffers and 60,534 cells. The taps' own arrivals still
miss their targets, so the groups' mean register arrivals spread from
671.8 to 726.1 ps against the tiles' expected 639.8 ps: the timed tap
chains are the next clock item.

4. Routing
==========

CUGR total wire overflow, 10 passes, as the flow routes:

==================================== =========
Case                                 Overflow
==================================== =========
Placed, no keep-out                  18
Placed, keep-out beside the store    10
After the tree, no keep-out          22
After the tree, keep-out, new taps   10
==================================== =========

The bottleneck sits on M4 at the microcode store's south-east corner in
every case. The keep-out is made by cutting the rows 3.24 um beyond the
store's halo east of its pin edge and below it, before the taps. A
placement blockage was tried first: it did not cut the rows, and global
placement counted it in every fence region (GPL-0301, write lane 0 at
739% utilization), so it was dropped.

5. Timing
=========

Func at SS, placement parasitics, ideal clocks, after the tree: WNS
-528.0 ps, TNS -745 ns, 6,331 endpoints below -30 ps. The groups:

========================================================== ===== =========
Start to end                                               Ends  Worst ps
========================================================== ===== =========
``u_tile_7`` (``lsw_ready``) to the write-lane registers    512   -528.0
``u_core_reset.stage2`` to the micro-op registers           138   -373.2
``u_strip_splitter.beat_index`` to the splitter and input   3,700 -300.1
``u_tile_3`` to the collector's ``res_ready``               1     -324.9
``u_tile_3`` to ``u_tile_4`` and the row tracker            12    -263.3
========================================================== ===== =========

The first is two die crossings in a cycle: the tile's registered
``lsw_ready`` runs to the splitter in the column, and the lane decision
runs back out to the fence beside the tile. The reset register in the
column resets the fences' registers through a 1 ns buffered net. These
are RTL changes at the top.

The top's RTL was then changed (commit a60b4fb): ``lsw_ready`` and
``sts_busy`` registered in the column with the tile's write FIFO grown to
7 entries, a copy of the core reset at each fence, the splitter's
end-octet decode a cycle early, an input stage and a pick register in
the collector, and ``sts_row_done`` registered. The same trial placement
(early views, func at SS, placement parasitics, ideal clocks) then read
-225.7 ps functional (-263.3 ps on a scan hop), TNS -63.1 ns and 658
endpoints below -30 ps, against -528.0 ps, -796 ns and 6,365 for the
code before.

6. Not done
===========

No global or detailed route of the top was run on this floorplan, and the
top was not placed with the revised tile's routed views, which this run
did not have. The microcode store's corner still leaves 10 overflow.
