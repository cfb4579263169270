.. ==========================================================================
.. array-top-eco.rst : repair round on the routed top
.. ==========================================================================

=================================================
Repair round on the routed top
=================================================

1. Cause
========

The routed top of run array-column-route (commit 073cc3d) had no repair
on routed parasitics, since its ECO stage was off. Its whole sign-off run
was open on 387 pins over the 0.32 ns slew limit, on hold at FF (-89.6 ps,
603 endpoints, the distribution's ``lsw_valid`` registers into the tiles'
``lsw_valid`` pins) and on setup at SS (-413.4 ps, 156 endpoints, the
tiles' ``res_data`` into the collector's packers).

The setup class is set by the routes. The following lines are from the
worst path of that run (``timing/func/SS/setup.rpt``). Tile 7 sits at the
east end of the die, and its result travels about 500 um to the packers
in the control column through six BUFx16f repeaters.

::

    0.3988    0.8277 v u_tile_7/res_data[2] (vpa_tile)
    0.1376    1.0043 v wire4207/Y (BUFx16f_ASAP7_75t_SL)
    0.3042    1.3488 v wire4205/Y (BUFx16f_ASAP7_75t_SL)
    0.2989    1.6941 v wire4203/Y (BUFx16f_ASAP7_75t_SL)
   -0.4134   slack (VIOLATED)

The repeaters were placed on the straight line from the tile's pin (west
edge, 115 um up the tile) to the packers, and legalized into the 10.8 um
gaps between the tiles at that height. The tiles block M1 to M6, and M7
runs north to south, so no hop can cross a tile. Each hop therefore runs
down the gap to the middle channel, along it and up the next gap: the net
from ``wire4206`` to ``wire4205`` has 149 um of M4 and 168 um of M5 for
149 um between its pins (``6_final.def``).

2. Changes
==========

- The top's ECO stage is on (``flow/vpa_array_eco.tcl``): flavor swaps,
  then ``repair_design``, setup repair and hold repair in both modes on
  the extracted parasitics, and an incremental route of the touched nets.
- Hold repair at the top may use the delay cells HB1xp67 to HB4xp67,
  which the level's list bars with the other xp cells
  (``eco_hold_cells``, read by ``flow/tcl/eco_repair.tcl``). The tile's
  settings name none, so its stage is unchanged.
- ``flow/tcl/eco_repair.tcl`` writes the repaired, legalized database
  (``5_eco_placed.odb``) before the incremental route, which is now a
  script of its own (``flow/tcl/eco_route.tcl``). Run alone, that script
  starts from the saved database, so a stopped route does not repeat the
  repair.
- Cells named in ``eco_reroute_insts`` have the wires of all their nets
  routed again with the touched nets. The top names the flop at whose D
  pin the first round's route stopped (below).

3. Repair round
===============

The repair ran on the routed top of run array-column-route with the tile's
views of run tile-eco-swap. The following figures are from its log
(``5_eco.log``), on the extracted parasitics at SS and FF in the flow's
func view, so they are estimates.

================================ ================ ================
Step                             Before           After
================================ ================ ================
Flavor swaps                     243 slew drivers to SLVT, 1,357 cells
                                 in all, SLVT share 12.3%
Slew and capacitance             184 nets         102 buffers, 20 cells
                                                  resized, none left
Setup, func SS                   -380.9 ps,       -306.9 ps,
                                 149 endpoints    32 endpoints
Hold, func FF                    -82.4 ps,        -8.5 ps, 1 endpoint
                                 720 endpoints    (1,066 buffers)
Hold, shift                      -17.8 ps,        +10.0 ps
                                 11 endpoints     (10 buffers)
================================ ================ ================

The hold swaps moved no worst path (-82.4 ps before and after): the
``lsw_valid`` class needs delay that a flavor step can't give. Setup
repair resized 351 cells and swapped pins on 52, but could not rebuffer
the long result nets (RSZ-0075 on ``wire4203`` and others), because every
place it could put a repeater is in the same gaps. Legalization moved
1,519 cells at most 29.4 um, and 2,947 nets were routed again.

4. Incremental route
====================

The first round's detailed route went from 7,948 violations after its
first pass to 938 after its second, and stopped in its third with the
router's own error:

::

    [ERROR DRT-1231] Pin u_distribution.g_uop\[2\].data\[42\]$_SDFF_PN0_/D does not have access point

That flop and its nets were not touched by the repair. The second round
routes its nets again with the rest (``eco_reroute_insts``). It was
stopped by the kernel in its first pass at 34.6 GB beside a Verilator
build, and was resumed from ``5_eco_placed.odb`` with
``flow/tcl/eco_route.tcl`` alone. That route repeated the first round's
counts (7,953 and 935 after its first two passes) and stopped at 80% of
its third pass, at 890 violations, in the same way at another
distribution flop:

::

    [ERROR DRT-1231] Pin u_distribution.g_tile\[6\].data\[24\]$_SDFF_PN0_/D does not have access point

Both flops are write-lane registers in the fences, where the hold
buffers went. Their nets are listed in ``eco_reroute_insts``. A third
route started from the saved database after a one-off script had
destroyed the second flop's wires (five nets). It passed the earlier stops and ended
with no violation in five passes (1 h 04 min, 31.5 GB peak), but the
stage then stopped on its own check (``eco_route: nets left unrouted``):
the five nets had lost their wires after the global route, so they had
no guides and the detailed router left them out. In the stage itself the
listed cells' wires are destroyed ahead of the incremental global route,
which gives them guides; that order was not run to its end. The round
therefore stays off at the top (``eco_repair 0``, and no swaps), and the
routed top and its sign-off figures are still those of run
array-column-route.

The following table gives the route's violations after each pass.

========================= =========== =========== =========== ===========
Pass                      Round 1     Round 2     Resumed     Third
========================= =========== =========== =========== ===========
1                         7,948       killed      7,953       7,955
2                         938                     935         936
3                         DRT-1231                DRT-1231    880
4                                                             16
5                                                             0
========================= =========== =========== =========== ===========


5. Trial not taken: repeaters into the margins
==============================================

A step was tried ahead of the round that moved each repeater of a net
spanning more than 150 um, found in a gap between tiles, at the same x to
the nearest band (the south margin, the middle channel or the north
margin), so that its hops would run straight along the band. It moved 209
repeaters, and the legalizer could not place them all: with every other
cell held, each pass failed on one or two, and 20 passes of putting
those back did not end. With the middle channel left out (128 repeaters to
the margins), legalization passed after eight were put back, but the
repeaters sampled had been pulled 30 to 60 um back down the gaps, because
the margins' free rows beside the gaps are full (fences and lane
registers). The step was left out. The floorplan needs room for the
result nets' repeaters at the mouths of the gaps, or pins nearer to a
band, before the class can close by placement.

6. Not done
===========

No sign-off run was made on a repaired top, so the top's slack,
electrical and clocks rows stand as in run array-column-route. Every
figure above is from the flow's own reports on extracted parasitics, with
the tiles on their views and the SRAMs on a typical-only view, so they are
estimates. The port skew (``u_collector.u_output.skid_valid`` clocked 57
ps early) and the clock slew at ``u_distribution.g_row_reset[0].reset_n``
need edits on clock nets, which the round does not make.
