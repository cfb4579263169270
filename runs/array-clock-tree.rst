.. ==========================================================================
.. array-clock-tree.rst : top clock trunk, tree and first global route
.. ==========================================================================

================================================
Top clock trunk, tree and first global route
================================================

1. Run
======

The placed top of run array-placement (commit 7c2d716) was taken through
``flow/tcl/clock_tree.tcl`` with the trunk script
``flow/tcl/array_clock_trunk.tcl`` (commit ce160d7) and then through
``flow/tcl/global_route.tcl``, at six threads. The tiles were timed with
views written from the tile's clock-tree stage (placement parasitics), so
every figure here is an estimate.

2. Clock trunk and tree
=======================

The trunk leaves the ``clk`` port at the south-west corner, runs along the
south channel and up the first vertical channel to the middle channel, and
a balanced spine gives each tile pin its own final driver. The top's own
registers hang on six taps (the control column, four groups by tile column,
and ``ctl_clk``), each a chain of BUFx4 cells that leaves the trunk where
its delay brings the group's tree to the tiles' mean register arrival.
The following lines are from the stage's log.

::

  clock trunk: tile clock pins at 369.5 ps (368.9 to 370.1), tile registers expected at 618.5 ps
  clock trunk: clk_tap_column 8 buffers, last input at 372.9 ps for 363.5 ps
  clock trunk: ctl_clk_tap 11 buffers, last input at 487.8 ps for 481.5 ps
  clock trunk: 73 trunk buffers, tree on 79 nets

The tile pins lie within 1.2 ps of each other, so linked tiles are matched
far inside 50 ps. The insertion limit is missed: the farthest tile pin is
713 um from the port, the trunk takes 370 ps to reach it, and the tile adds
249 ps on average, so registers arrive up to 663 ps after the port against
595 ps (flat measurement with placement parasitics,
``flow/checks/clock_tree_check.tcl``). A tile tree of about 220 ps, or a
trunk on wider wires of M6 and M7, is needed.

The following table gives the top after the tree.

========================= ==================
Figure                    After the tree
========================= ==================
WNS, flow mode, SS (ps)   -456.0
Hold, FF (ps)             -6.3
Cells (own)               52,513
Hold buffers              7,410
========================= ==================

The worst setup paths in flow mode run from ``scan_en``, which is left free
in the flow so that shift paths get hold repair; the top's functional-mode
figure was not taken at this stage.

3. Tile pins off the routing grid
=================================

The first global route stopped in pin access with no access point for any
tile pin (DRT-0073 on ``u_tile_0/clk`` and ``u_tile_4/clk``, one for each
row of copies). The tile's pins lie on the 48 nm M4 and M5 tracks counted
from its own origin, and the floorplan placed every origin half a track off
(57.24 um, from a core margin of 1.08 um). The tiles were moved 24 nm to the
south-west on the database, and the floorplan script now rounds each
origin down onto the pitch. Pin access then passed.

4. Global route
===============

The channels between the tiles are 10.8 um wide, and the tiles block M1 to
M6, so every horizontal top net crosses the array in the south, middle or
north channel. With 0.60 of M2, 0.45 of M3 and 0.15 above held back, global
routing had not removed its overflow after 24 of its 50 extra iterations
(55 minutes), and it was stopped. The top has no routed database. The
channels need more tracks than 10.8 um gives, or fewer nets must cross
them (for example the micro-op and line-store buses pipelined along the
channels instead of one route a tile from the control column).

5. Not done
===========

No routed top, GDS or extraction came out of this pass. The top's scan
chains 0 to 3 in this placement start at the port and skip the tiles (the
stitch fault is fixed in ``flow/tcl/scan_stitch.tcl``, but the top has not
been placed again). The insertion delay and the channel overflow need a
floorplan and clock change before the next routing attempt.
