.. ==========================================================================
.. array-margins.rst : top floorplan with bus margins
.. ==========================================================================

==============================================
Top floorplan with bus margins
==============================================

1. Cause
========

The routed top of run array-route-iter20 kept 573 shorts, and its setup
miss of 2.7 ns came from nets detoured round the channel crossings. Its
global route had been made by CUGR, which writes no congestion report, so
FastRoute was run again on the same clock-tree database (run
array-corner-pins, 10 extra passes, 4 threads) to read the map.

========= ============ ============
Layer     Demand       Overflow
========= ============ ============
M2        215,365      2,474
M3        363,037      14,860
M4        359,120      849
M5        292,842      4,394
M6        97,013       180
M7        60,995       1,274
Total     1,388,372    24,031
========= ============ ============

Three quarters of the overflowing cells are vertical
(``doc/img/vpa_array_congestion_old.png``, drawn by
``flow/scripts/congestion_picture.py``). They sit where the vertical
channels west of columns 1 and 2 meet the 10.8 um north channel and the
middle channel, over the tiles' corners, where the diagonal link pins are.
Every per-tile bus of the top row (results, status, scan, reset and the
shared micro-op and lane words) ran east along the north channel and
turned down a vertical channel, and every bus of the bottom row turned up
from the middle channel, which the diagonal links cross at the same
corners.

2. Changes
==========

- Bus margins of 21.6 um north and south of the grid in place of the
  10.8 um channels round it (``bus_margin`` in ``flow/vpa_array.tcl``):
  about 360 nets at the column's end need about 18 um at half usage. The
  die is 637.20 x 324.00 um (1.97:1); the channels between tiles stay
  10.8 um.
- Global routing held back 90% of M2, M4 and M6 in the middle channel
  beside each tile, so that the buses would take the margins and leave the
  channel to the north-south links and the clock spine. CUGR ignores region
  adjustments (the same 7,224 wire overflow with and without them on an
  earlier placement), so this run routed with FastRoute.
- The micro-op broadcast is registered beside each tile, in the write-lane
  fence (commit 57c370f), so that it crosses the array once.
- The rest of the top's logic is fenced into the control column for global
  placement. Left free in the taller die, the placer had put 2,361 cells in
  the south margin (551 before) and 9,125 in the channels (7,643), and
  CUGR's wire overflow at placement rose from 1,824 to 6,062. Tie cells
  stay free: fenced with the rest, they tied the edge tiles' unused link
  inputs from the column, and the wire length went from 572,589 to
  897,633 um.
- Scan chains at the top keep their placed order. Stitched again by clock
  arrival, as in the tile, they joined flops in the column and in the
  write-lane fences across the array.

3. Trunk probes
===============

On the placed top of this floorplan the clock trunk alone was built with
other buffers, spacings and wire estimates, and the tiles' clock pins read
the arrivals in the following table (slow corner, estimates before the
tree). They give the trunk's share in the specification's insertion
budget (section 4.3).

=========================== ========= ============ ==================
Wire estimate               Buffer    Spacing      Tile clock pins
=========================== ========= ============ ==================
M5 (the flow's setting)     BUFx12f   110 um       371.1 ps
M7                          BUFx12f   80 um        320.7 ps
M7                          BUFx12f   110 um       311.8 ps
M7                          BUFx16f   110 um       326.0 ps
M7                          BUFx16f   180 um       321.9 ps
M7                          BUFx24    250 um       351.8 ps
M7 at twice the width       BUFx12f   110 um       288.2 ps
M7 at twice the width       BUFx16f   140 um       284.1 ps
=========================== ========= ============ ==================

The global router has no per-net layer range, so the trunk can be held to
M6 and M7 only by holding every clock net of the top there. That was not
carried through routing in this pass, and the trunk of this run is the
one of the table's first row.

4. Run
======

The top was taken from the floorplan to global route in a build folder of
its own, with the netlist of commit 57c370f and the timing views and LEF of
the tile of run tile-clean-route (the earlier tile; its LEF still carries
``test_mode``), at four threads for placement and eight from the tree on.

=================== ============ ============== ============== ==========
Stage               WNS (ps)     TNS (ps)       Hold, FF (ps)  Cells
=================== ============ ============== ============== ==========
Clock tree          -501.9       -1,547,701     +7.6           57,260
=================== ============ ============== ============== ==========

The figures are the flow's own view, in which the scan paths into and out
of the tiles are timed at the functional period; the tiles are timed by
their Liberty views, so all are estimates. The tree stage inserted 6,492
hold buffers in ``func`` and 47 at the shift clock; the trunk put the
tiles' clock pins at 372.1 ps.

Global routing with FastRoute and the middle channel held back did not
converge: after 29 of its 30 passes it dropped a clock net's non-default
rule and began 30 more, and it was stopped after 69 minutes. The same
clock-tree database was then routed with 10 passes to read the map.

========= ============ ============ ============
Layer     Demand       Overflow     First floorplan
========= ============ ============ ============
M2        306,777      90,394       2,474
M3        454,002      18,942       14,860
M4        332,380      46,648       849
M5        369,881      3,149        4,394
M6        49,164       7,625        180
M7        58,335       852          1,274
========= ============ ============ ============

The overflow lies over the tiles on both sides of the middle channel and
in it (``doc/img/vpa_array_congestion_margins.png``; the router's report
stops at 20,000 cells, so the picture shows part of it): the bottom row's
nets, whose tile pins lie 20 to 50 um below the middle channel, were
routed across the tiles' edges rather than down to the south margin. At
the north margin the overflow sits where it sat before, at the ends of
the vertical channels west of columns 1 and 2.

CUGR, which ignores the region adjustment, left 2,082 wire overflow on
this placement and 2,599 after the tree (10 passes each), against 2,812
on the first floorplan. The margins and the fences are kept, the region
adjustment is dropped and the top routes with CUGR again. Detailed
routing was not started, since the global route still overflows.

5. Next
=======

The bottom row's per-tile nets and the shared words are pulled into the
middle channel by the tiles' control pins, which sit in the upper part of
every tile's west edge (81 to 115 um of 133.92). The crossings still
carry those nets, the diagonal links and the turns into the vertical
channels. What is left to try: per-tile registers for the result and
status nets too, in the fences, so that only registered words cross the
array; the control pins of the tile moved towards the middle of its west
edge, which shortens both rows' turns alike; and the fences' inputs
routed as buses in the margins.

The top's tree stage inserted 6,492 hold buffers in ``func``. Counted on
its database, 3,501 chains of them end at a scan input and 1,385 buffers
feed another hold buffer, against about 580 at the tiles' pins (246 at
``lsw_data``, 216 at ``uop_data``). The cell's hold check at SI stays in
``func``, as its setup check does, and the top's chains are stitched by
place across tap groups whose clocks differ. Stitching the top's chains
by arrival within each placement group (the column and each write-lane
fence), as the tile's are, would remove most of them without hops across
the array.
