.. ==========================================================================
.. tile-clean-build.rst : the tile built from an empty build folder
.. ==========================================================================

==============================================
Tile built from an empty build folder
==============================================

1. Run
======

``make tile-gds tile-abstract`` on the committed flow, from an empty
build folder, in two sittings: synthesis through global route one day,
and the detailed route onward at commit 7263f0d the next, from the saved
global-route database. The tile's RTL and the files of its flow's stages
are the same at commits 251057c to a413c93; on resuming, the stages'
content sums matched, so no earlier stage was redone.

Detailed routing ran at ten threads and reached no violation in nine
passes, 2 h 35 min at a 29.5 GB peak:

========= ============== ================
Pass      Violations     Elapsed
========= ============== ================
0         24,612         34 min
1         3,505          50 min
2         2,519          36 min
3         36             17 min
4 to 7    6, 4, 3, 3     11 min
8         0              8 min
========= ============== ================

The ECO stage read 0 markers from the route's report and passed the
database on unchanged to its flavor swaps (6 slew drivers to SLVT, 8
cells one flavor slower for hold). The final stage read WNS -175.2 ps,
TNS -119,358.6 ps and hold 2.5 ps in the flow's view, 86,601 cells and
11,641 um2: the figures of run tile-rebuild's final stage, to the last
digit.

2. Sign-off
===========

``signoff run signoff/vpa_tile.toml -j 4 --record`` on this layout
(commit a413c93, 1 h 42 min, beside the top's clock tree and global
route) read SIGNOFF OPEN: 24 checks passed (gatesim 24 of 24, bench 15
of 15, mutants, drc on 45 of the die's 225 windows, lvs 7 of 7, routing,
equiv, sdc 20 of 20, clocks, power and the rest); ir, slack and
electrical are open on their pending rows with the figures those rows
give (setup -168.26 ps at SS, output setup -136.29 ps at
``link_e_tx_valid``, hold -0.026 ps at FF, 1 slew pin at 0.3248 ns, VDD
drop 0.50095% at the line store's SRAM, an estimate). The record step
wrote its 16 figures to ``runs/signoff.csv`` with no value changed from
the whole run at commit 0114cc5.

This whole-run report is the one the top's whole run reads
(``make signoff-array`` starts only beside it).

3. Not run
==========

The own checks (flat timing, IR maps, clock tree, scan shift, layout
figures) were not run on this tile, which matches run tile-rebuild's,
on which they were run (README, Status).
