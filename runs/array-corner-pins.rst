.. ==========================================================================
.. array-corner-pins.rst : top rebuilt on the tile with corner diagonal pins
.. ==========================================================================

==============================================
Top on the tile with corner diagonal pins
==============================================

1. Run
======

The top was built again on the tile of run tile-corner-pins, whose
diagonal link pins sit at the corners of its east and west edges
(runs/tile-corner-pins.rst). ``make array-gds`` took it from the floorplan to
the clock tree at commit cdd4b7c (placement at four threads, tree at
twelve) in 24 minutes. Global routing, detailed routing, final and GDS ran
as the Makefile's recipes run them, at twelve threads, with the files of
commit e523a4b: CUGR, no repair after it, one detailed iteration. The ECO
stage was then off (``eco_repair 0``, section 3), so the final stage read
the routed database.

=================== ============ ============== ============== ==========
Stage               WNS (ps)     TNS (ps)       Hold, FF (ps)  Cells
=================== ============ ============== ============== ==========
Placed              -349.7       -336,534       -8.5           47,351
Clock tree          -406.1       -521,963       +4.7           55,447
Global route        -2,646.4     -1,117,791     -18.5          55,447
Final (extracted)   -2,679.3     -984,047       -60.3          55,447
=================== ============ ============== ============== ==========

Figures are from the flow's stage reports (``flow`` mode, scan enable free,
slow corner for setup, fast for hold); the tiles are timed by their
Liberty views and the SRAMs by a typical-only view, so all are estimates.

2. Routing
==========

============================== ================= =================
Figure                         array-first-route array-corner-pins
============================== ================= =================
CUGR nets with overflow        not kept          3,928
CUGR total wire overflow       8,367             2,812
Detailed route, one iteration  42 min 41 s       12 min 0 s
Violations after it            12,115            12,323
Peak memory of the router      23.8 GB           23.3 GB
============================== ================= =================

Moving the diagonal links off the middle channel cut CUGR's wire overflow
by two thirds and the first detailed iteration to under a third of its
time, but not the violations left after that one iteration: 2,766
end-of-line keep-outs on M2, 2,480 shorts over M2 to M7 and 3,752 marked
for recheck. CUGR's bottleneck is still M4 where the middle channel
crosses a vertical channel (gcell 589, 270). The worst setup path still
runs through a detoured net: a lane word to tile 1's write-lane address
register runs from x = 48 um east to 339 um, up to the north channel
and back west to 198 um, and one segment (wire2590 to an
inverter placed in the north channel) carries 822 ps of wire delay at a
slew of 2.5 ns.

3. ECO stage
============

``flow/tcl/eco_repair.tcl`` extracts the routed top, repairs on those
parasitics, holds every unchanged cell while the new ones are legalized,
drops the wires of the nets whose pins changed or moved and routes them
again. On this database its repair ran: electrical repair found 692 slew
misses and buffered 73 nets (makeBufferedNet failed on the rest, RSZ-0075),
setup repair took the estimated WNS from -2,679 to -1,841 ps, and hold
repair inserted 2,173 buffers (worst -53.3 ps left at u_tile_0/scan_en);
7,551 nets were to be routed again. FastRoute's incremental route of them
had not ended after 30 minutes and was stopped. A trial with a whole CUGR
route in its place (six threads, a copy of the database) stopped in
detailed routing with GRT-0076 (net11886 without route guides). The stage
is therefore off at the top (``eco_repair 0``) and passes the routed
database on unchanged.

4. Sign-off
===========

The whole ``signoff run signoff/vpa_array.toml -j 2 --record`` was stopped
by the OOM killer 14 minutes in: signoff's own process (python3) held 45.5
GB of the machine's 47 GB while the DRC windows ran, as in both whole runs
of array-first-route. lock, size, structure, design, grid, equiv,
placement and crossings had passed by then. Every other check was then
run with ``--only`` at ``-j 4`` (everything but drc and lvs) in 28
minutes: 20 checks passed (lock, size, placement, structure, grid, design,
equiv, parasitics, corners, macros, crossings, bench, power, exceptions,
constrained, sdc, coverage, gatesim, rtl, mutants); routing, ir, slack,
clocks, electrical, levels, goals and record are open with pending rows.
drc and lvs stay open with rows whose reason starts with 'tool:', and the
router's own counts stand in for them (12,323 violations, 2,480 shorts).
The figures are in the README's targets table and in ``signoff/pending``:
setup -2,679.3 ps at SS in ``func``, hold -60.3 ps at FF, 909 slew misses
at SS (worst u_tile_5/test_mode 12.76 ns), port skew 82.9 ps at
scan_out[3]'s register, IR VDD 3.81% and VSS 2.55%, power 162.2 mW.

A later ``--only drc`` run at ``-j 1``, alone on the machine, kept
signoff's process near 3 GB but ran about one window a minute; it was
stopped after 46 windows and 45 minutes, without a verdict, for lack of
session time.

5. Own checks on both final databases
=====================================

- Flat timing (four runs): setup -2,679.3 ps at SS in ``func``, hold
  -70.2 ps at FF in both modes (write-lane data into tile 0's line store);
  slow shift passes; all 32 links and their stop paths pass in every run,
  worst 91.2 ps (hold at FF, link 4 to 0).
- Clock tree: the tiles' registers arrive at 660.9 to 691.8 ps on average,
  the latest top register at 786.1 ps (limit 595 ps); ctl_clk 583.6 ps;
  skew across tiles 31.0 ps and between linked tiles at most 30.6 ps.
- IR at the virus load (estimates): VDD 5.860% and VSS 2.812% at the
  microcode store (doc/img/vpa_array_ir.png); clock-tree cells of both
  levels VDD 3.937% (455 of 15,327 over 2.0%), VSS 2.218% (20 over).
- Scan shift: 86,683 of 86,683 flops in five chains.
- Layout figures: 16.8% utilization without the tiles and SRAM, 79.7%
  with them; SLVT 12.1% of cells.
