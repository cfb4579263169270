.. ==========================================================================
.. array-margin-fences.rst : write-lane fences in the bus margins
.. ==========================================================================

==============================================
Top write-lane fences in the bus margins
==============================================

1. Cause
========

After run array-margins, CUGR still left 2,082 wire overflow on the
placed top and 2,599 after the tree, where at global placement it had
left 66. The route guides of that run were read net by net: in the
vertical channel west of column 1 about 1,050 nets ran vertically through
its north half and 820 through its south half, against about 500 vertical
tracks. Most were buffer nets that placement repair had added,
``wire*`` chains (2,753 buffers) on the micro-op broadcast and the lane
words, which ran down every channel to the flops of the write-lane fences
there, and hold buffers. Placement repair inserted 3,740 buffers in 652
nets.

2. Change
=========

Each tile's write-lane and micro-op registers (146 flops and 390 cells of
their own logic) are fenced in the bus margin beside the tile's row, at
the tile's west corner, 10.8 um high and 21.6 um long, instead of down the
channel west of the tile. The shared words then stay in the margins, and
only the tile's own registered nets run down the channel to its west pins.
The clock taps of the top's registers are split by margin as well as by
column, one a fence. Routability-driven global placement diverged on this
floorplan (GPL-0305 in the top-level region, which holds only the tie
cells), so the top is placed without it.

3. Result
=========

Same netlist (commit 57c370f) and tile views as run array-margins, four
threads, build folder of its own. Overflow is CUGR's total wire overflow
with 10 passes.

=================== ================ ================
Stage               array-margins    margin fences
=================== ================ ================
Global placement    66               23
Placement repair    2,082            61
Clock tree          2,599            67
Repair buffers      3,740            4,959
Hold buffers, tree  6,492            5,727
=================== ================ ================

The 67 left after the tree sit on M4 beside the microcode store's pin
edge (CUGR's bottleneck at x = 23 um, y = 299 um, the store spanning
x = 1.1 to 17.8 um). A strip kept free of cells beside that edge was
tried; placement then failed its row check (DPL-0033, 164 end caps not in
rows) twice, so it was not kept. No detailed route was run.

Timing at the tree, func at SS, placement parasitics (estimates): WNS
-431.4 ps, from ``u_sequencer.out_row[1]`` through about 770 ps of the
sequencer's wait decode and 440 um of broadcast wire to the micro-op
register beside tile 3. The flow's own view reads -548.4 ps on
``scan_en`` paths, which neither sign-off mode has. The RTL now registers
the broadcast once beside the sequencer (commit 0db8a37); this floorplan
has not been placed with that netlist. Of the 5,727 hold buffers, 3,436
chains end at a scan input, since the top's chains keep their placed
order across taps.

4. Next
=======

Place the top again on the revised RTL and tile, restitch the top's chains
by arrival within each tap's tree, clear the microcode store's pin edge,
and route in detail once the overflow is zero.
