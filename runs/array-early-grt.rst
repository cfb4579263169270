.. ==========================================================================
.. array-early-grt.rst : top to global route on early tile views
.. ==========================================================================

==============================================
Top to global route on early tile views
==============================================

1. Run
======

The top of commit 17476e3 (51,318 cells synthesized, 7,452 um2) was taken
through floorplan, placement, the clock tree and global route while the
tile was still being hardened from the same RTL. Its views were written
from a copy of that tile's clock-tree database (``make tile-early-abstract
EARLY_TILE_DB=...``): the LEF from the database, one Liberty view a corner
in a session of its own, with parasitics estimated from placement. The
tile is now 144.72 um square, and the die 684.72 x 345.60 um. Every timing
figure rests on these views and on the SRAM's typical-only view, so all
are estimates. The tree and global-route stages ran at four threads
(``FLOW_THREADS=4`` and ``OPENROAD_FLOW`` overridden on make's command
line). Global placement is the same as in the flow before these changes.

The stage lines (the flow's own view, scan enable free, slow corner for
setup, fast for hold) are listed below.

=================== ============ ============= ============ ======== =========
Stage               WNS (ps)     TNS (ns)      Hold (ps)    Overflow Cells
=================== ============ ============= ============ ======== =========
Placement repair    -572.1       -784.4        -8.0         \        56,799
Clock tree          -674.2       -1,465.5      +5.4         \        61,736
Global route        -747.0       -1,382.5      -18.7        0        61,660
=================== ============ ============= ============ ======== =========

2. Global-route overflow
========================

The flow as it stood read 559 CUGR total wire overflow on the placed top.
Its stage metric would have read 0, because CUGR writes no congestion
report: the overflow is now taken from CUGR's own summary, and the stage
stops if that line is missing. CUGR fills no congestion map either, so the
stage now writes its routes (``write_global_route_segments``) and the
congestion picture counts the wires that enter a routing cell lying wholly
inside a macro on a layer that the macro blocks.

Of the 559, 554 are such wires, all on M4 at the west edges of tiles 0 and
4 (``doc/img/vpa_array_grt_pin_access.png``). The global router took the
detailed router's pin access points. A tile's M4 pins reach 0.192 um into
its outline, and the routing cells are 0.57 um wide. Column 0's west edge
(61.536 um) lies 0.546 um into its cell, so each access point falls in the
next cell, wholly inside the tile, where M4 has no capacity. The edges of
columns 1 to 3 lie 0.456, 0.366 and 0.276 um into theirs, and their access
points stay in the edge cell. The trial on the 142.56 um tile put the
columns at other offsets, which likely explains why it read 10 to 18 and
this run 559 (not checked on that floorplan). Routed to the pin
shapes, without access points, the same placement left 5 and no wire into
a blocked cell (``doc/img/vpa_array_grt_pin_shapes.png`` shows the final
route). The detailed router computes its own access points.

The rest sat at the channel mouths, where the margins' buses pass a tile's
corner and turn into the channel beside it, and after the tree also on M4
beside the microcode store's pin edge, 3 um east of its keep-out. Each
trial below was routed with the flow's settings unless it names others.
The placed trials read the placement of section 1 (the fence trials their
own), the rows after the tree the first tree run on it, and the stage rows
the global-route stage itself on the final tree.

=========================================================== ==========
Trial                                                       Overflow
=========================================================== ==========
Placed, pin access points (the flow before)                 559
Placed, pin shapes                                          5
Placed, fences of tiles 0 and 4 in the margin's outer half  8
Placed, every fence in the margin's outer half              7
Placed, repair buffers over a tile moved to its margin      21
Placed, grid origin moved 0.096 or 0.288 um                 5
Placed, M4 held back 0.10 / 0.05 / 0                        3 / 1 / 2
Placed, every fence outer, M2 held back 0.30                28
After the tree, pin shapes                                  6
After the tree, M3 0.30                                     5
After the tree, M4 and M6 0.10 / 0.05                       4 / 5
After the tree, M3 0.30, M4 to M7 0.10                      2
After the tree, M3 0.30, M4 to M7 0.05                      1
Stage, M3 0.30, M4 to M7 0.05                               1
Stage, M3 0.30, M4 to M7 0.05, M6 0                         2
Stage, M3 0.30, M4 0, M5 to M7 0.05                         0
=========================================================== ==========

The fence trials moved the write-lane fences of column 0, then of every
column, to the outer half of the margin, to free the inner half for the
buses. The overflow stayed at the same corners, in the 2 um halo strip
along the tile's edge, so the fences were left where they were.

Repair places its buffers along straight routes across the tiles, and the
legalizer drops them into the vertical channels level with the tiles'
pins: 1,571 repair buffers sat in the channels after the tree. Moved
instead to the middle of their row's margin (1,599 cells), they crowded
the margins (21 overflow) and placement WNS went from -572 to -891 ps, so
that change was dropped.

The grid origin made no difference, which suggests CUGR keeps a grid of
its own. CUGR laid no planar M2 wire in any of the routes read, so the
tile's M2 reserve of 0.60 does nothing here, and lowering it made matters
worse. The last overflow was always on M4 at the channel mouths, with M6
above it not full. The global-route stage now holds back 0.30 of M3,
nothing of M4 and 0.05 of M5 to M7. The tree stage does not read these
figures and was not run again for the last change. Routed, CUGR's
summary reads::

    Total wire overflow:   0

3. Timing by class
==================

The failing endpoints of each mode and corner, grouped by the class of the
path's start and end (``flow/tcl/timing_classes.tcl``; shift with scan
enable free, as its repair runs), are in ``cts.classes.rpt`` and
``global_route.classes.rpt``. The totals are listed first.

======================== ================== ==================
Mode and check           After the tree     Global route
======================== ================== ==================
func setup, SS           15 ends, -359.9    355 ends, -469.4
shift setup, SS          0                  0
func hold, FF            0                  121 ends, -18.7
shift hold, FF           0                  121 ends, -18.7
======================== ================== ==================

The worst classes at global route are listed below (worst ps, endpoints).

============================================================= ===== ========
Start to end                                                  Ends  Worst ps
============================================================= ===== ========
tile ``res_data`` to ``u_collector.g_packer``                 2     -469.4
tile ``sts_busy`` to ``tile_busy`` and ``lsw_blocked``        2     -461.9
tile ``scan_out`` to tile ``scan_in`` (func)                  11    -375.0
``u_distribution.g_tile`` to tile ``lsw_addr``                1     -309.5
tile ``scan_out`` to ``u_strip_splitter.g_lane``              2     -120.9
``u_collector`` to tile ``uop_hold``                          2     -73.1
``u_strip_splitter`` to ``u_distribution.g_tile``             13    -65.3
``u_strip_splitter.g_lane`` within itself                     278   -32.4
hold: ``u_distribution.g_uop`` to tile ``uop_data``           55    -18.7
hold: ``u_distribution.g_tile`` to tile ``lsw_data``          53    -17.8
============================================================= ===== ========

After the tree, the scan hops between tiles were the only large class
(10 endpoints, -359.9 ps, worst from tile 3 to tile 4 across the die). Their func
false path in ``constraints/vpa_array.sdc`` names the tiles' ``scan_out``
pins with ``-from``, which the timer rejects (STA-1554, not a valid start
point) because a path through a tile's Liberty view starts at its ``clk``
pin, so these hops are timed at 943 ps in func. On CUGR's routes the
cross-die tile outputs (results and status into the column) and the write
lanes' hold at the tile pins come up, as expected with no repair on
global-route parasitics (``repair_after_route 0``).

4. Tap arrivals
===============

The trunk script times each tap chain before the tree exists, to the input
of its last buffer. On the built tree the groups' registers came 19 to
100 ps late against the tiles' registers (tile clk pins plus the tile's
259.0 ps). The last buffer's own delay into its tree was not counted, and
the first buffer of every chain stood a stage out from its trunk buffer,
so that a chain's length changed the trunk's load: one shorter chain moved
the tiles' clock pins by 14 ps. ``flow/tcl/tap_retime.tcl`` now builds
every chain again with its tree in place, the first buffer beside the
trunk buffer, stepping its length and then the size of its last buffer,
in two passes over all groups. The table gives ``cts.taps.rpt`` (mean
register arrival at SS, placement parasitics; tiles' registers expected at
658.6 ps).

=============== ========= ============== ============ ==========
Group           Registers Miss, as timed Miss, rebuilt Mean (ps)
=============== ========= ============== ============ ==========
array_0_north   70        +83.8          +2.9          661.4
array_0_south   70        +56.7          -4.3          654.3
array_1_north   147       +19.2          -0.0          658.5
array_1_south   147       +18.5          -1.1          657.5
array_2_north   147       +40.1          +6.1          664.6
array_2_south   147       +39.7          +5.9          664.5
array_3_north   147       +99.8          +50.2         708.8
array_3_south   147       +100.2         +49.1         707.7
column          9,534     +49.3          -13.9         644.7
ctl_clk         402       +27.8          -0.2          658.3
=============== ========= ============== ============ ==========

The setting asks for 10 ps. Seven groups meet it. The column ends 13.9 ps
early after the repair and legalization that follow the retiming (it read
-9.9 ps right after it). Column 3's groups stay about 50 ps late even with
a single buffer: their chains start at the trunk buffer nearest their
registers, at the trunk's end in the middle of the array. They need a
source on the east half of the spine.

5. Stages
=========

Elapsed time and peak resident memory of each stage, as ``/usr/bin/time``
read them, are listed below.

=============================== ============ ============
Stage                           Elapsed      Peak
=============================== ============ ============
Synthesis                       about 2 min  not measured
Early tile views, three corners 1 min 37 s   1.1 GB
Floorplan                       7 min 7 s    1.4 GB
Global placement                7 min 15 s   5.5 GB
Placement repair                7 min 2 s    5.5 GB
Clock tree and retiming         44 min 14 s  6.0 GB
Global route                    6 min 12 s   7.3 GB
Route probe, pin shapes         0 min 31 s   2.3 GB
Route probe, pin access points  5 min 39 s   2.9 GB
=============================== ============ ============

6. Not done
===========

- No detailed route, ECO, final stage or sign-off of the top was run.
  Whether the detailed router reaches the tiles' pins cleanly without the
  global router's access points was not checked.
- The routed tile's views were not used; the early views' clock latency is
  expected above the routed tile's.
- Column 3's tap groups miss by about 50 ps, and the column group by 13.9.
- No repair ran on global-route parasitics, so the setup and hold misses
  of section 3 stand.
- The func false path on the tiles' ``scan_out`` pins matches nothing and
  was not changed.
- The tree stage's own log was overwritten by a rerun of the same stage
  that was stopped before it wrote a database, at eight threads. Its
  reports (``cts.taps.rpt``, ``cts.classes.rpt``) and the figures here
  come from the run that wrote ``4_cts.odb``. The stage metrics and the
  setup, hold and electrical reports of the tree stage in the build
  folder are the stopped rerun's, which read the same WNS, hold and
  cells (TNS 16 ps apart).
- The congestion picture counts only wires into blocked cells, not CUGR's
  own overflow, which CUGR does not report by place.
