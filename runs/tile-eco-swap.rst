.. ==========================================================================
.. tile-eco-swap.rst : flavor swaps and repair on the routed tile
.. ==========================================================================

=================================================
Flavor swaps and repair on the routed tile
=================================================

1. Cause
========

The routed revised tile (run tile-revised-route, commit 17476e3) missed
sign-off on 21 pins over the 0.32 ns slew limit and on hold at two link
inputs (-2.4 ps at FF), besides its setup classes. The ECO stage was off,
and its one trial on that tile had diverged in the incremental detailed
route (1,087,302 violations at 30% of the first pass). The cause of that
divergence was found in this run. The stage extracted the routed database
in the session that later wrote it, and extraction drops the detailed
router's patches from the database it runs on. The first swapped GDS of
this run had 791,651 shapes in its top cell against 912,581, and a
router started on such a database finds every patch missing.

2. Changes
==========

- The ECO stage extracts in a session of its own
  (``flow/tcl/eco_extract.tcl``), and the stage reads the SPEF only.
  The swapped GDS then has 912,581 shapes in its top cell, as the routed
  one.
- A flavor-swap step runs first (``flow/tcl/eco_vt_swap.tcl``). The
  driver of each net over the slew limit goes to SLVT, then each cell on a
  failing hold path in either mode steps to a slower flavor where func
  setup has 10 ps to spare. The flavors share footprints and pin shapes,
  so no wire changes. Clock-tree drivers keep their flavor.
- Settings of the stage are in a file of their own for each level
  (``flow/vpa_tile_eco.tcl``, ``flow/vpa_array_eco.tcl``).

The tile's global-route script changed after run tile-revised-route only
in its reports (routes and outlines written for the congestion picture,
CUGR's overflow read from its summary), so its routed database was kept
(``make -o 5_route.odb``) and the stage ran on it.

3. Trials not taken
===================

Two more uses of the swaps were tried on the routed tile and left out of
the stage, because each cost more than it gave. The following table gives
their figures at SS in func (estimated on the final SPEF, both corners
loaded).

=================================== =========== =========== ============ ==========
Trial                               WNS (ps)    TNS (ns)    Hold FF (ps) SLVT share
=================================== =========== =========== ============ ==========
Routed tile, before                 -168.3      -116.0      -2.2         15.7%
Cells on failing setup paths to     -142.9      -42.0       -14.9        20.5%
SLVT, flops included
Cells with 60 ps of setup spare one -172.5      -117.9      -0.04        14.4%
flavor slower (leakage)
=================================== =========== =========== ============ ==========

The setup swap cut the failing endpoints from 2,203 to about 420 but left
the worst path, whose 33 cells were already SLVT, and faster flops broke
hold at FF. The leakage swap cut the standard cells' leakage at SS by only
3.5% (1.99 to 1.92 mW of the whole tile in the estimate), while the SRAM's
own current sets the drop at the line store, and it moved the worst path
by 4 ps through its side loads.

4. Sign-off
===========

The stage ran on the routed tile (``make -o 5_route.odb tile-gds
tile-abstract``, 15 minutes with extraction, final stage, stream and the
three views), and the whole sign-off run followed (``signoff run
signoff/vpa_tile.toml -j 4``, 54 minutes, 9.4 GB peak). It swapped 14
cells: six slew drivers to SLVT and eight cells on hold paths one flavor
slower. The SLVT share stays at 15.7%. The verdict is SIGNOFF OPEN with 25
checks passed and three open. The following table compares the open
figures with run tile-revised-route.

======================= ================================= ==================================
Check                   tile-revised-route                This run
======================= ================================= ==================================
electrical              21 pins over 0.32 ns, worst       1 pin, 0.3248 ns
                        0.3735 ns
slack, setup SS         -168.3 ps, 2,178 endpoints        -168.3 ps, 2,179 endpoints
slack, output SS        -136.3 ps at link_e_tx_valid      -136.3 ps
slack, hold FF          -2.4 ps, 2 endpoints              -0.026 ps, 1 endpoint
ir                      VDD 0.50095%                      VDD 0.50095%
======================= ================================= ==================================

The pin left over the slew limit is the scan input of
``u_router.g_link[2].u_tx.tx_data[1]``, fed over a 59 um scan hop by a
register-file flop that already drives it in SLVT. The hold miss left is
``link_se_rx_valid`` into ``u_router.g_link[3].u_rx.full``. Every cell on
that path is on a failing setup path as well (-44 to -52 ps), because the
receive register is clocked 42 ps after the port's reference, so no swap
is open to it.

5. Repair round
===============

With the patches kept, one repair round was tried after the swaps
(``repair_design`` and hold repair, no setup repair): one slew buffer and
86 hold buffers, 174 nets routed again. The incremental detailed route
then stood at 491 violations at 30% of its first pass, against 1,087,302
in the earlier trial, but it had reached 28.2 GB, as much as the tile's
whole route, and the kernel stopped it beside other jobs. The round stays
off for the tile (``flow/vpa_tile_eco.tcl``) until it can run alone.

6. Not done
===========

The ir miss needs a denser grid over the line store, which means routing
the tile again. The setup and output classes need the pipeline change
that the specification's section 2.3 describes. The SRAM has a
typical-only view, so every figure here is an estimate.
