.. ==========================================================================
.. tile-first-route.rst : tile clock tree, global and detailed routing
.. ==========================================================================

==============================================
Tile clock tree and first routing attempt
==============================================

1. Run
======

The placed tile of run tile-res-ready-budget (commit 415aacb, RTL of commit
7c2d716) was taken through ``flow/tcl/clock_tree.tcl`` and
``flow/tcl/global_route.tcl`` at eight threads. Figures are at the slow
corner for setup and the fast corner for hold, ``flow`` mode (scan enable
free), with propagated clocks and placement or global-route parasitics. The
SRAM has a typical view only, so every figure here is an estimate.

2. Clock tree
=============

The tree builder separates the 218 clock gates from the 783 ungated flops
and builds a tree below each gate. The flops arrive between 240 and 320 ps,
and the clock gates between 160 and 220 ps, about 100 ps ahead of the flops
they gate. Its latency balancing also left whole gated branches apart: the
issue unit's flops arrive at 301 ps and the PE's stage-one flops at 164 ps,
so the micro-op paths from the issue unit into the PE lose 137 ps.

The first tree hung the line store's clock pin on a leaf of the clock-gate
tree (120 ps), which cost 160 ps on every path into the SRAM and 94 ps of
hold skew out of it. The stage now picks the nearest leaf that drives flops
and reaches the root through buffers only. With ``-balance_levels`` the
figures before repair were the same (WNS -171 ps), so it was left out.

The following table gives the tile at each stage.

=================== ============ ============ ============== ==========
Stage               WNS (ps)     TNS (ps)     Hold, FF (ps)  Cells
=================== ============ ============ ============== ==========
Placed (ideal)      -32.4        -1,446       -95.2          61,583
Clock tree          -134.7       -30,671      -86.9          72,912
Global route        -143.1       -71,988      -51.7          73,202
=================== ============ ============ ============== ==========

Hold repair after the tree added 8,472 buffers in the first try and 402 in
the second, once the SRAM sat on the register tree; the rest of the growth
is setup repair. The remaining hold misses are the ``scan_in`` ports, whose
minimum input delay carries the whole 100 ps of array skew. The worst setup
paths come from the clock gates' early arrival and the gated-branch
imbalance:

::

  link_nw_tx_stop -> u_router.u_tx_nw.u_queue.g_entry[1].u_gate.u_icg   -133.6
    ICG clock at 167 ps against a 290 ps mean register arrival, 69 ps setup
  u_issue.pe_uop[58] -> u_pe.operand_b0_s2[11]                         -75.0
    launch 301 ps, capture 164 ps

Setup repair on global-route parasitics was stopped after 20 minutes on its
first pass over 2,036 endpoints; the stage now repairs setup after the tree
only, and hold and electrical rules after global routing.

3. Routing
==========

Global routing ended without overflow at 30.6% of the resources. Detailed
routing with 0.25 of every layer held back left 24,686 violations after its
first pass (54 minutes at eight threads), most of them on M2:

==================== ======= ======= ======= =======
Type                 M2      M3      M4      M5
==================== ======= ======= ======= =======
End-of-line keep-out 8,967   888     477     18
Recheck              3,607   2,052   357     30
Short                2,308   602     236     27
End-of-line          1,591   267     115     5
Metal spacing        638     1,480   256     55
==================== ======= ======= ======= =======

M2 and M3 carried 280 mm of the 398 mm of wire, and M5 and M6 only 33 mm.
The second pass ran at about an hour a pass, so the run was stopped.

Global routing was run again (run tile-route-layers) with 0.60 of M2, 0.45
of M3 and 0.15 above held back. It ended without overflow, with WNS -145.8
ps and hold -51.8 ps after its repair, and M2 at 64.5% and M6 at 7.6% of
their reduced capacity. Detailed routing moved wire off M2 (73 mm against
103 mm) onto M4 and M5, but its first pass still left 19,262 violations
after 43 minutes, again mostly on M2:

==================== ======= ======= ======= =======
Type                 M2      M3      M4      M5
==================== ======= ======= ======= =======
End-of-line keep-out 6,519   494     495     42
Recheck              3,484   2,192   506     77
Short                948     267     373     95
Metal spacing        358     1,010   429     105
End-of-line          844     135     109     11
==================== ======= ======= ======= =======

The end-of-line keep-outs on M2 sit at the cells' pins, so the cause is the
cell density rather than the wire: the tile came out of its tree and repair
at 62.3% utilization with 73,218 cells (61,583 placed), against 54% at the
floorplan. The next pass needs a smaller or less dense tile (the RTL is
also 21,000 cells over its ceiling of 52,000) before the router can close.

4. First complete route
=======================

Later runs from the same global-route database (commits ec44901 to
c248469) took detailed routing through to a database. The router's second
iteration rips up every route again and takes as long as its first: in
one run it stood at 10,206 violations at 70% after 53 minutes and was
stopped to keep the schedule, and in another at 5,501 at 80% when the
machine's memory ran out beside a CI run, which killed it. The iterations
are now capped (``droute_end_iter``) in the layout settings. A further run
lost its route when fill failed on the RVT rows (DPL-0050, fill of the L
flavour only), so the stage now keeps the routed database ahead of fill and
offers fill of every flavour.

The run that completed (tile-route-iter0, commit c248469, twelve threads)
stopped after the first iteration with the same 19,262 violations as
above, in 29 minutes, with no antenna violation from ``check_antennas``
and 80,417 fill and decap cells. Its database went through
``final.tcl``, the three timing views and the GDS; the figures of those
stages are in the README and in ``signoff/pending``.

5. Not done
===========

The tile's route is not clean, so its GDS fails DRC and the figures from
its extraction are estimates on a route with shorts. The clock gates'
early arrival and the gated-branch skew are not fixed; both need a tree
built around the gates (or the enables registered one stage earlier in the
RTL), and they are, with the cell density, the first work of the next
pass.
