.. ==========================================================================
.. array-write-lanes.rst : top placed again with fenced write lanes
.. ==========================================================================

==============================================
Top placement with fenced write lanes
==============================================

1. Cause
========

Global routing of the first top placement (run array-clock-tree) could not
remove the overflow in the 10.8 um channels. A count of the placed cells
by 25 um column showed why: all the top's logic sat in the control column,
the channels held only tap cells, and each tile's 73-bit line-store write
register (``u_distribution.g_tile[t]``) was among them. Each register takes
the two lane words that every tile shares and drives only its own tile's
west pins, so global placement saw no gain in moving one register alone
toward its tile. The result was 8 x 73 separate nets from the column to
the tiles, and for the six tiles out in the array they crossed in the
three horizontal channels, about 360 a channel against about 410 tracks
left after the layer adjustments.

2. Fix
======

``flow/tcl/array_floorplan.tcl`` fences each write register, with the logic
that only it feeds or is fed by (the lane select and the inverters after
the QN outputs), into the vertical channel west of its tile. The fences
guide global placement only and are removed by ``place_detail.tcl`` before
repair, so that repair buffers and later legalization are not bound by
them. The log of the floorplan stage reads:

::

  floorplan: write lane 0 fenced west of its tile, 75 registers and 319 cells of their own logic

Three faults were met on the way and fixed in the same commit (ec44901):

- Timing-driven global placement stopped in its buffering with RSZ-2008 on
  an input port's net once the fences were in. The top now places without
  timing, and setup is repaired after the tree.
- Legalization failed on 469 cells left in the fences, first the inverters
  after the QN outputs (now members) and then six buffers that serve two
  lanes. The top's legalization now reaches 150 um.
- The fences stayed in the database after global placement, and each
  repair buffer that landed in one made legalization search the whole die
  (stopped after 7 minutes). They are now removed before repair.

3. Result
=========

The following table compares the placement and tree with those of run
array-clock-tree (flow mode, scan enable free, slow corner for setup, fast
for hold, placement parasitics, tile views from the tile's clock-tree
stage, so every figure is an estimate).

=========================== ================ ================
Figure                      array-clock-tree array-write-lanes
=========================== ================ ================
Placed WNS (ps)             -43.8            -351.9
Cells after placement       43,109           47,498
WNS after the tree (ps)     -456.0           -437.3
Hold after the tree (ps)    -6.3             4.4
Hold buffers                7,410            6,041
Cells after the tree        52,513           55,520
=========================== ================ ================

The placed WNS is worse because the top now places without timing. The
worst paths in flow mode at both stages run from ``scan_en`` and from the
tiles' reset registers to the scan outputs, which sign-off's ``func`` mode
holds constant, and the functional figure was not taken.

4. Global route
===============

Global routing of the new placement took 1 h 49 min at six threads and
went on with overflow after its 30 extra passes (``allow_congestion``).
The following lines are from its log.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              650429        240526           36.98%             2 /  1 / 1146
  M3             1141628        433888           38.01%             1 /  2 / 1173
  M4             1421044        401584           28.26%             3 /  1 / 1049
  M6              929286        124889           13.44%            15 /  1 / 13723
  Total          6339158       1638526           25.85%            22 /  8 / 17437

The channel layers M2 to M4 now carry about 1,100 overflow each, spread
over the array. Most of the rest is on M6 in the gcells that hold the
tiles' link pins at their north and south edges, where the tile leaves no
capacity (``capacity:0 usage:1`` in the congestion report on the link data
nets). Whether detailed routing reaches those pins cleanly was not seen
in this pass.

Electrical repair on the global-route parasitics that follows in
``global_route.tcl`` had not ended its first pass over 58,176 nets after
50 minutes, and the run was stopped for lack of time. The top therefore
has no global-routed database, no detailed route and no GDS from this
pass.

5. Next
=======

Repair at global route should start from a top whose electrical and
setup repair after the tree leaves little to do, or run on placement
parasitics ahead of global routing. The global route itself needs about
two hours at this size with overflow left, so the overflow at the link
pins should be understood on a short run first.
