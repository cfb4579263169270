.. ==========================================================================
.. array-clean-build.rst : the top of the current RTL laid out by the flow
.. ==========================================================================

==================================================
Top of the current RTL laid out by the flow
==================================================

1. Purpose
==========

A build of the committed flow lays the top out anew from the current RTL
(commit f11b8d4) on the tile's views. That layout, its route and its
sign-off had not been run here. This run makes it, on the tile of run
tile-clean-build, to show whether its route ends with markers and whether
the ECO stage's marker step (``flow/tcl/eco_markers.tcl``) clears them.

2. Through global route
=======================

``make array-global-route`` at commit a413c93, from an empty top build
folder (synthesis from an earlier sitting with the same inputs), beside
the tile's whole sign-off run. Floorplan to global route took 1 h 38 min
(clock tree 46 min).

============== ========== ============= ========== ======== =========
Stage          WNS (ps)   TNS (ps)      Hold (ps)  Cells    Overflow
============== ========== ============= ========== ======== =========
synthesis                                          50,058
placement      -602.8     -898,329.5    -7.9       55,528
clock tree     -668.1     -1,720,824.1  +6.7       62,034
global route   -681.8     -1,892,687.8  -17.8      61,974   3
============== ========== ============= ========== ======== =========

Figures are the flow's own view (slow corner, placement or global-route
estimates, the SRAMs on their typical view), so estimates. Run
array-stale-results read -618.4, -714.1 and -666.7 ps at the same stages
on the RTL of commit 95695ea, with 2 wire overflows at global route.

3. Not run
==========

The detailed route (about 2 h at twelve threads and 32 GB in run
array-stale-results), the ECO stage, the final stage and every sign-off
check on this layout were not run in this sitting: the route would have
ended after the sitting's time. The saved global-route database is the
start of the next step.

4. Pin access on the global-route database
==========================================

OpenROAD's ``pin_access -verbose 1`` (by hand, eight threads, 5 min 51 s)
on the saved global-route database: no standard-cell pin and no macro
pin without an access point (``#stdCellPinNoAp = 0``, ``#macroNoAp =
0``). The macros' 3,031 access points are all planar, none by a via:
the tile's abstract covers its occupied layers, so a top wire leaves a
tile pin along the pin's layer (M4 on the west and east edges) and turns
up only outside the tile. The markers that a clean build of commit
251057c left (not run here) lay at ``u_tile_1``'s west pins, on M5 and
M6 just inside its edge, and at one M4 pin of ``u_tile_2``; pin access
alone does not explain them, so the route itself has to be run to see
whether they come back.
