.. ==========================================================================
.. array-first-route.rst : first global and detailed route of the top
.. ==========================================================================

==============================================
First route of the top
==============================================

1. Global routing
=================

The top of run array-write-lanes (clock-tree database, commit ec44901) was
routed globally three ways. FastRoute with 30 extra passes took 1 h 49 min
and left 17,437 overflow; electrical repair after it had not ended its
first pass over 58,176 nets after 50 minutes and was stopped. With 10
passes it took 17 min 36 s and left 42,368, and hold repair after it (640
endpoints) had not ended its first pass after 30 minutes. CUGR
(``global_route -use_cugr``) routed the same database in 42 s.

A congestion map of FastRoute's first result (no extra passes) on the
placed top showed why its passes converge so slowly. The nets from the
control column to the tiles' west pins are first routed in a straight
line through the tiles, whose obstructions leave no capacity on M2 to M6,
and each pass widens a net's search box only a little, while the nearest
channel is up to 70 um away. Nearly all of that overflow (28,744 of 29,773)
lay in gcells of no capacity inside the tiles.

CUGR's own bottleneck is on M4 at the crossing of the middle channel with
the first vertical channel (gcell 352, 270). Each tile's diagonal link pins
sit 21.6 um in from its corner on the north and south edges, so the links
between tiles 0 and 5 and between tiles 1 and 4 (68 wires each) both run
about 70 um along the middle channel there, beside the micro-op and lane
buses that follow the same channel.

2. Shared nets split by row (dropped)
=====================================

One trial split each net that reaches both rows of tiles (222 micro-op,
lane-word and status nets) with a buffer for each row, fenced at the
column's ends of the south and north channels, so that each row's half
would run along its own outer channel. The following table compares CUGR
on both placements.

=============================== ============== ==============
Figure (CUGR, placed top)       write lanes    split by row
=============================== ============== ==============
Nets with overflow              3,354          5,281
Wire overflow                   6,985          26,590
Wirelength (um)                 983,963        1,259,975
Placed WNS, flow mode (ps)      -351.9         -365.9
=============================== ============== ==============

Each split net gained a second trunk along the die and a branch down the
column, and the crossing at the first vertical channel stayed the
bottleneck, so the split was not kept.

3. Settings
===========

``flow/vpa_array_layout.tcl`` now routes the top with CUGR and skips the
repair after global routing (``repair_after_route 0``). Setup and hold
were repaired after the tree. The tile keeps FastRoute and its repairs.

4. Detailed routing and final
=============================

Detailed routing ran its first iteration only (``droute_end_iter 0``) at
twelve threads, on the CUGR guides of the clock-tree database of run
array-write-lanes, in 42 min 41 s with a peak of 23.8 GB. The router's
summary reads:

::

  [INFO DRT-0199]   Number of violations = 12115.
  eolKeepOut           0      0   2925      0    135      0    756 ...
  Short                0      1    206      4    221      9    569 ...

The final stage filled the rows (147,154 fill and decap cells), extracted
the SPEF and wrote the netlist and SDC, and the GDS was streamed with the
tile's GDS merged. The final report (flow mode, scan enable free, slow
corner) reads WNS -3,215.7 ps and hold -50.9 ps. The worst paths run from
the lane words to the far write lanes and from tile 6's results to the
collector, through nets that the router took round the crowded crossing:
one segment of the lane-word net has a slew of 4.9 ns and 1.6 ns of wire
delay. No repair ran on the routed parasitics.

5. Next
=======

The crossing needs fewer wires, not more passes. Each tile's diagonal
link pins can move to the corners of its east and west edges, so that a
diagonal link runs in the vertical channel and crosses the middle channel
once, instead of along it. That changes the tile's pins and so needs the
tile built again. After that, one round of electrical and setup repair on
the routed parasitics, as an ECO stage, is expected to remove the detour
paths.

6. Sign-off
===========

The whole ``signoff run`` of the routed top was stopped twice by the
machine's OOM killer: once beside other runs, and once on its own while its
DRC windows ran, with signoff's own process at 47 GB. Every check up to the
DRC windows had reported by then, and the rest (routing, power, ir, rtl,
coverage, gatesim, mutants, levels, goals) were run as ``--only`` runs at
commit e127b23. DRC and LVS of the top were started the same way and had not
ended when this pass closed. Passing: lock, size, placement, structure,
design, grid, equiv, parasitics, corners, crossings, macros, exceptions,
constrained, sdc, bench, coverage, power, gatesim, rtl, mutants. Open:
routing, electrical, slack, clocks, ir, levels, record (figures in
``signoff/pending``).
