.. ==========================================================================
.. array-column-route.rst : top routed on the revised tile, wider column
.. ==========================================================================

===============================================
Top on the revised tile, wider control column
===============================================

1. Cause
========

The top of run array-top-crossings (commit 413956e), placed with the
routed tile's views, was taken through the tree and global route with the
pin-shape route and layer reserves of run array-early-grt. CUGR left 99
wire overflow after the tree (29 at placement), all at one spot in the
control column, about 28 um from the west edge and 300 to 320 um up,
just east of the microcode store's pin edge and its keep-out strip.
Every layer there was full (12 wires on M3, 14 on M4 and 10 on M6 in a
0.57 um routing cell, counted from the global router's segments). The
cells there are the sequencer, row tracker and control registers that
use the store's 139 M4 pins, at about 65% local utilization.

Changes to the reserves alone did not clear it. The following table
gives the overflow of route probes (``make array-route-probe``) on the
same tree stage.

============================================ ========= ====================
Reserves changed                             Overflow  Bottleneck (cells)
============================================ ========= ====================
none (M2 0.60, M3 0.30, M4 0, M5 to M7 0.05) 99        (3, 50, 552)
M3 0.20                                      79        (3, 49, 556)
M2 0.50                                      161       (3, 53, 562)
M5 to M7 0                                   48        (3, 50, 552)
M3 0.20, M5 to M7 0                          42        (3, 49, 556)
============================================ ========= ====================

2. Column width
===============

The column is sized from the top's cells and the store at a utilization
target. Three floorplans were placed and probed at placement.

================================= ======== ======== ================ =========
Floorplan                         RTL      Column   Die              Overflow
================================= ======== ======== ================ =========
Column at 50%                     413956e  49.68 um 684.72 x 345.60  29
Column at 45%                     413956e  54.00 um 689.04 x 345.60  0
Column at 45%                     9727e91  54.00 um 689.04 x 345.60  14
Column at 45%, keep-out 8.64 um   9727e91  54.00 um 689.04 x 345.60  97
beside the store (3.24 before)
Column at 40%                     9727e91  60.48 um 695.52 x 345.60  1
================================= ======== ======== ================ =========

The RTL of commit 9727e91 adds a reset copy and clock gates in every
core unit, so the column's logic grew. A wider keep-out beside the store
only moved the spot east with the logic. The column at 40% was kept
(commit 073cc3d). The die is 2.01:1. Its derivation is the specification's
(section 6), on 7,455.9 um2 of top cells and 702.2 um2 of store:
8,158.1 / (0.40 x 343.44) = 59.4 um, rounded up on the 2.16 um grid.

3. Tree and global route
========================

The top on the RTL of commit 9727e91, with the column at 40%, went through
the committed tree and global-route stages with the routed tile's views
(``make -o`` on the four views). The tree reached the tiles' clock pins at
400.6 ps and retimed the tap groups to within 52.2 ps of the tiles'
registers, expected at 659.6 ps. CUGR left 1 wire overflow after 10
passes, at the same spot. The probes of section 1 on this tree stage
also left 1.

The following table gives the failing classes in func at SS and in both
modes at FF, with global-route parasitics (``flow/tcl/timing_classes.tcl``).

=============================================== ===== =========
Start to end                                    Ends  Worst ps
=============================================== ===== =========
Tiles' ``res_data`` to the collector's packers  41    -434.5
Splitter lanes to the distribution              32    -102.6
Collector to the tiles' ``uop_hold``            1     -86.8
Tiles' ``res_afull`` to the collector           1     -80.2
Microcode store to the sequencer                23    -64.8
Packers to the tiles' ``res_ready``             1     -59.8
Tiles' ``res_valid`` to the packers             5     -56.0
Hold, FF, micro-op to the tiles' ``uop_data``   1     -2.0
=============================================== ===== =========

Func setup fails at 109 endpoints (-9.0 ns in all), against 491 endpoints
and -429.5 ps on the RTL of commit 413956e at the same stage. Shift mode
passes setup. The flow's own stage line (-809.1 ps) times scan-enable
paths at the functional period and is not the sign-off view.

4. Detailed route
=================

Detailed routing was started with the 1 overflow left, since three
reserve settings left the same single unit at the store's pin edge and a
column change would have cost another placement and tree.
The detailed router took 1 h 13 min at eight threads, with a 35.6 GB
peak, and left no violation after its sixth pass. The violations after
each pass were 16,618, 2,611, 1,612, 271, 79 and 0. The final stage and
the stream followed (``make array-gds``, with ``make -o`` on the routed
database, the tile's views and the tile's GDS of run tile-eco-swap).
