.. ==========================================================================
.. tile-clean-route.rst : tile routed to no violation
.. ==========================================================================

==============================================
Tile routed to no violation
==============================================

1. Change
=========

Detailed routing had stopped after its first iteration
(``droute_end_iter 0``), because the second and third were expected to take
an hour each, as they had on the tile of the first route. So the routes of
run tile-corner-pins were left with 19,191 violations, and routing, drc and
lvs failed at the tile (845 shorts). ``flow/vpa_tile_layout.tcl`` now lets
the router run up to iteration 20 (``droute_end_iter 20``); it stops by
itself once no violation is left.

2. Run
======

Commit 2dc0b32. Only the detailed-route stage ran again, at ten threads, on the global
route of run tile-corner-pins (commit cdd4b7c, the same 5_1_grt.odb: a
rebuild of the clock tree and global route in this pass gave a
byte-identical database). Final, GDS and the three timing views (one
session a corner) followed by the Makefile's recipes.

========= ============== ================ ============
Iteration Violations     Elapsed          Peak memory
========= ============== ================ ============
0         19,191         13 min 1 s       21.5 GB
1         2,523          18 min 31 s      24.2 GB
2         1,719          14 min 8 s       24.2 GB
3         18             7 min 2 s        24.2 GB
4, 5      1, 1           24 s             24.2 GB
6         0              1 min 8 s        24.2 GB
========= ============== ================ ============

Detailed routing took 54 min 17 s in all (57 min 30 s for the stage, fill
included); the antenna check then found no violation (0 nets, 0 pins).
The flow's final report (slow corner, ``flow`` mode, SRAM on its typical
view, so an estimate): WNS -119.8 ps, TNS -15,368 ps, hold -55.2 ps at
FF, 74,581 cells, 10,274 um2; run tile-corner-pins read -121.4 ps and
-55.7 ps on its unfinished route.

3. Sign-off
===========

``signoff run signoff/vpa_tile.toml -j 3 --record`` (both modes, every
check), with the pending rows of routing, drc and lvs removed after a
``--only drc,lvs,routing`` run found nothing under them:

- Verdict SIGNOFF OPEN: 26 checks passed, slack is open (pending row),
  and frozen, antenna, rebuilt, levels, goals, faults and record had
  nothing to judge. About an hour at three threads, beside the top's detailed
  route.
- routing: every item passes (0 router violations, 0 shorts, 0 of
  74,163 signal nets open; 402,197 um of wire, 768,988 vias).
- drc: no rule beyond those that stock blocks break, on 40 of the die's
  196 windows (16,613 markers in stock rules are not judged).
- lvs: 0 shorts, 0 of 74,165 nets open, every port labelled, every n-well
  tapped.
- ir: VDD 0.49841% (3.14 mV) and VSS 0.45762% at the line store, against
  0.5% (estimate: the SRAM has a typical view only).
- slack: setup -126.4 ps at SS in ``func`` (link_e_rx_valid to a
  receive-FIFO clock gate's enable; 641 of 19,966 endpoints, -18.27 ns in
  all), output setup -36.0 ps at scan_out[1] (27 of 298), hold -48.9 ps at
  FF and -15.7 ps at TT at scan_in[2] (4 and 2 endpoints), in both modes.
  TT setup now passes.
- clocks: mean register arrival 252.5 ps at SS, port skew 45.2 ps against
  47.15 ps, clock slew 39.2 ps at TT.
- power: 18.36 mW at SS on the workload run.

4. Own checks on the final tile
===============================

- Scan shift: 9,837 of 9,837 flops in four chains.
- Utilization 61.7% without the SRAM, 63.2% with it; SLVT 14.1% of cells.
- IR map at the virus load (estimate; the SRAM's power rests on its
  typical view): VDD 0.709% at the line store and VSS 0.652%, against
  0.5%, unchanged from run tile-corner-pins (same grid and placement).

5. Left alone
=============

- Setup at the receive FIFOs' clock-gate enables: the path from
  link_e_rx_valid carries five hold buffers (about 130 ps at SS) put there
  for the FIFO's later-clocked flops, and the clock gate's own clock arrives
  about 110 ps before those flops (the gate and two buffer levels under it).
- Hold at scan_in[2]: five hold buffers were not enough against the
  -100 ps minimum input delay of a chain input; output setup at
  scan_out[1].
