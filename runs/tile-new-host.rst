.. ==========================================================================
.. tile-new-host.rst : the tile built again from an empty build folder
.. ==========================================================================

==================================================
Tile built again from an empty build folder
==================================================

1. Run
======

The build folder of runs tile-clean-build and array-clean-build did not
survive a change of machine (same kind: 15 cores at 2.0 GHz, 47 GB), so
nothing of the top's global-route database was left to go on from.
``make tile-gds tile-abstract`` at commit 4141e32, from an empty build
folder, in one sitting, with ``make array-synth`` and a fresh-clone
``make ci`` beside its first stages:

================= ============ ===================================
Stage             Elapsed      Figures (flow's view)
================= ============ ===================================
synthesis         8 min        76,203 cells
floorplan         1 min
global placement  29 min       timing driven
detail placement  12 min
clock tree        53 min       -136.3 ps, hold 0.8 ps, 86,519 cells
global route      16 min       -175.3 ps, hold 4.5 ps, no overflow
detailed route    2 h 42 min   10 threads, 29.6 GB peak
ECO stage         about 10 min 0 markers; 6 slew drivers to SLVT,
                               8 cells one flavor slower for hold
final             about 7 min  -175.2 ps, TNS -119,358.6 ps,
                               hold 2.5 ps, 86,601 cells, 11,641 um2
================= ============ ===================================

The detailed route's nine passes left 24,612, 3,505, 2,519, 36, 6, 4,
3, 3 and 0 violations (pass times 33, 54, 34, 21, 5, 3, 2, 2 and 10
min): the sequence of run tile-clean-build, pass for pass. The clock
tree and final figures are those of runs tile-rebuild and
tile-clean-build to the last digit. The top's synthesis beside it read
50,058 cells and 7,416.2 um2, as in run array-clean-build.

2. What follows
===============

From this tile the top's ``make array-gds`` and the tile's whole run
(``signoff run signoff/vpa_tile.toml -j 4 --record``) were started side
by side at the end of the sitting. On this machine a build from an
empty folder takes about 5 h 10 min for the tile and, from run
array-clean-build and run array-stale-results, about 1 h 40 min to the
top's global route and 2 h more for its detailed route, before the ECO
stage, the final stage and the top's whole run (about 2 h 40 min).
Their results are not in this record.
