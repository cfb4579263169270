.. ==========================================================================
.. array-placement.rst : top level placed on the reduced RTL
.. ==========================================================================

=====================================
Top level placed on the reduced RTL
=====================================

1. Run
======

The top was synthesized at commit 7c2d716 (tile instances ``u_tile_0`` to
``u_tile_7`` without a parameter override, reduced write path) and taken
through its floorplan, timing-driven global placement and detailed
placement with the flow's stage scripts, in a build of its own. The tiles
are the abstract of the tile placed at commit 73881b3: its LEF is the same
as that of the later tile run (133.92 um square, same pins), and its
Liberty views come from that earlier placement. Figures are at the slow
corner with placement parasitics and ideal clocks.

2. Results
==========

The following table compares this run with the first placement of the
top (runs/array-first-placement.rst).

========================= ================== ==================
Figure                    First placement    This run
========================= ================== ==================
Own cells at synthesis    49,487             42,411
Die (um)                  654.48 x 306.72    637.20 x 302.40
Control column (um)       54                 45.36
Cells placed              53,261             43,109
Cell area placed (um2)    7,741.6            6,137
WNS, func, SS (ps)        -804               -43.8
TNS, func, SS (ps)        not recorded       -657
SLVT share                not recorded       4.4%
========================= ================== ==================

The worst endpoints lie in the strip splitter's row counter:

::

  u_strip_splitter.row_count[6]$_SDFFE_PP0P_/D   891.69  935.54  -43.85 (VIOLATED)
  u_strip_splitter.row_count[7]$_SDFFE_PP0P_/D   886.37  927.84  -41.47 (VIOLATED)

In the flow's own mode, with ``scan_en`` left free, the worst slack is
-302.9 ps, on scan enables of the distribution registers. Scan enables are
held at 0 by case analysis in ``func`` mode and run at 10 ns in ``shift``
mode, where this path is not critical; the flow view keeps them free only
so that hold repair covers the shift paths.

3. Not checked
==============

No clock tree, routing or extraction was run. Hold is ideal-clock hold.
The tile paths inside each copy are not in this figure: the top is timed
by the tile's Liberty view, and flat timing through the hierarchy has not
been run.
