.. ==========================================================================
.. specification.rst : Gondar-VPA design specification
.. ==========================================================================

==============================
Gondar-VPA specification
==============================

1. Overview
===========

Gondar-VPA (``vpa_array``) is the programmable vision-kernel array of an
embedded vision SoC, built in ASAP7 for a 1.06 GHz core clock. It runs
neighborhood kernels of the camera pipeline on vertical strips of each
frame. One processing-element tile, ``vpa_tile``, is hardened once and placed
eight times (``u_tile_0`` to ``u_tile_7``) in a 4x2 grid under the top
level. Tile ``t`` stands at column ``t mod 4`` and row ``t / 4``, with row 0
in the south.

The top receives sixteen 8-bit pixels a cycle on a 128-bit AXI4-Stream, cuts
each row into strips that overlap by the kernel's apron and writes every
strip into one tile's line store. A microcode sequencer broadcasts 64-bit
micro-ops to all tiles in lockstep or loads each tile's loop buffer, so that
tiles can also run different kernels. Results leave on a second 128-bit
AXI4-Stream. An AXI4-Lite slave on a control clock of half the core rate
loads microcode, strip geometry and thresholds.

The ports, registers and micro-ops are specified in the Gondar-VPA interface
specification. This document gives the structure, clocking, floorplan,
power, budgets and sizes from which the design is built, following the
Gondar-VPA requirements and the Gondar-VPA architecture plan.

The main targets are listed in the following table.

============================== =============================================
Item                           Target
============================== =============================================
Core clock ``clk``             1.06 GHz (943 ps)
Control clock ``ctl_clk``      530 MHz (1,886 ps), same source as ``clk``
Scan shift                     100 MHz
Corner                         SS, 0.63 V, 100 C with 5% OCV, hold also FF
Uncertainty                    28 ps setup, 8 ps hold
Cells of a tile as placed      61,615 (section 10)
SRAMs                          9 (one line store a tile, one microcode store)
3x3 kernel on every tile       8 px/cycle
Canny or Harris on four pairs  4 px/cycle (not reached, section 9)
SLVT share                     at most 35% of cells at each level
============================== =============================================

2. Block diagram
================

The array is built from two levels. The top level holds the stream and
control logic in a column on the west edge, and the eight tiles to its east.
Pixels, micro-ops and line-store writes flow from the west column eastward
along the middle horizontal channel and then up and down the vertical
channels to each tile. Results return the same way. Neighboring tiles
exchange 32-bit words directly over links in all eight directions, diagonals
included.

2.1 Top units
-------------

The top's units are listed in data-flow order in the following table.

================ ==========================================================
Unit             Function
================ ==========================================================
Stream input     Registered skid buffer on ``s_axis``. ``tready`` comes
                 from a register.
Strip splitter   Cuts each row into strips with the apron on both sides,
                 realigns pixels to 64-bit line-store words and issues them
                 on two write lanes, one for even and one for odd strips.
                 Each lane has a write buffer. ``tready`` is throttled so
                 that no buffer overflows.
Sequencer        256x64 microcode SRAM, program counter, two levels of
                 zero-overhead loops, row-ready wait, broadcast or
                 loop-buffer load under a tile mask.
Distribution     Pipeline registers that carry micro-ops and line-store
                 writes to every tile with equal depth, so that broadcast
                 tiles stay in lockstep.
Collector        Takes each tile's results, packs them into 128-bit beats
                 of one strip tagged by ``tdest``, and drives ``m_axis``
                 through a registered skid buffer. Raises a registered hold
                 that stops all issue when any result FIFO nears full.
Control slave    AXI4-Lite slave and registers on ``ctl_clk``.
Wrappers         SRAM, clock-gate and reset-synchronizer wrappers, one
                 module each.
================ ==========================================================

2.2 Tile units
--------------

Each tile is one processing element that executes one 64-bit micro-op a
cycle, either from the broadcast or from its own 8-entry loop buffer. Its
units are listed in the following table.

================ ==========================================================
Unit             Content
================ ==========================================================
Loop buffer      8 micro-ops of 64 bits, run for a loop count
Register file    16 x 32 bits in flip-flops
Operand crossbar Selects operands from the register file, window taps,
                 link FIFO heads, packed operands and the immediate
ALU chain        Four 32-bit ALUs, one a stage, each with fused add and
                 shift, in one 32-bit, two 16-bit or four 8-bit lanes
Multiplier       16x16 in two stages, or four independent 8x8 products
Compare-and-sort Row-sorted 3x3 median and non-maximum suppression, one
                 window a cycle
Router           Eight transmit registers and eight receive FIFOs of
                 ``LINK_DEPTH`` x 32 bits
Line store       256x64 SRAM, a 16-entry write FIFO for top writes and six
                 window lanes
Result port      32-entry result FIFO, one result of up to 16 bits a cycle
================ ==========================================================

The fused ALU and the row-sorted median follow the reference paper on the
OpenVX parallel processor (its Gaussian filter mapping, Fig. 9, and its
optimized median filter, Fig. 7). The diagonal links and the overlapping
strips also come from that paper.

3. Data flow
============

A frame arrives in raster order. The splitter cuts input row ``y`` into
``STRIPS`` strips of ``W + 2A`` pixels, where ``W`` is the strip's output
width and ``A`` the apron, and strip ``s`` starts at input column ``s x W``.
Every strip row goes to one tile as 64-bit words into a ring of
``RAW_ROWS`` stored rows. The splitter writes a row only when the ring slot
it replaces is no longer read, and the tile reports every complete row with
``sts_row_done``.

The sequencer waits, on micro-ops marked ``seq_wait``, until enough rows
have been written, and then issues the program for one output row. In
every cycle the tile's micro-op either reads a line-store word into a window
lane, writes its pack register back to the line store, or leaves the port
free. Writes from the top enter the tile's write FIFO and drain into the
free slots. The window lanes present 3x3 taps to the operand crossbar, the
units compute, and the post stage writes the register file, pushes a result,
sends a link word or shifts the pack register.

Graphs that need more work than one tile can give are split over the two
tiles of one column (a pair), joined by the ``n`` and ``s`` links. The south
tile receives the strip, and the north tile returns the results. A pair
graph runs on four strips.

Results are pushed into the tile's result FIFO and collected into beats of
one strip. When a FIFO holds 16 or more results, the collector raises the
hold, which stops the sequencer and every loop buffer until the FIFOs drain.

4. Clocks
=========

4.1 Clock domains
-----------------

The clocks are listed in the following table.

=========== ========== =====================================================
Clock       Period     Use
=========== ========== =====================================================
clk         943 ps     Core, every tile and the top's stream logic
ctl_clk     1,886 ps   AXI4-Lite slave and its registers
(shift)     10 ns      Both clock ports while ``scan_en`` is 1
=========== ========== =====================================================

``ctl_clk`` is divided from the same source as ``clk`` in the SoC's clock
controller, and its rising edges are aligned with every second ``clk``
rising edge. The crossing between the domains is therefore timed as a
synchronous 2:1 path, with no synchronizer.

A control strobe launched on ``ctl_clk`` is seen by two ``clk`` edges, and a
one-cycle ``clk`` event can fall between two ``ctl_clk`` edges. To avoid a
double action and a lost event, the core forms ``ctl_phase``, the XOR of a
``ctl_clk`` toggle flop and its ``clk``-registered copy. It is high in each
``clk`` cycle that starts on a ``ctl_clk`` edge. The core acts on a control
strobe only in that cycle, and holds every event bound for ``ctl_clk`` for
two ``clk`` cycles, so that each is sampled by exactly one ``ctl_clk`` edge.

4.2 Clock tree
--------------

Both clocks enter at the southwest corner of the top, where the SoC's clock
spine ends. The ``clk`` tree is a trunk from the corner north to the middle
horizontal channel, a spine east along that channel and a branch up and
down each vertical channel to the clock pins of the tiles, at the middle of
each tile's west edge. The trunk buffers are spaced evenly along the trunk
and never clustered near the corner, because the drop near the corner is
already the worst of the top. The top's own registers and the ``ctl_clk``
tree are balanced to the mean register arrival of the tiles.

The clock limits are given in the following table. Each is measured flat,
through the tile's own tree, from the ``clk`` port to the register.

================================= ==========
Quantity                          Limit
================================= ==========
Insertion delay, any register     595 ps
Skew across all tiles             100 ps
Skew between linked tiles         50 ps
================================= ==========

The 50 ps limit between linked tiles, diagonals included, comes from the
neighbor hop. The hop is a single-cycle path from one tile's transmit
register to the other tile's receive FIFO, so the skew between the two tiles
enters both its setup and its hold check whole. On the setup side, the hop
budget of section 8.2 leaves 221 ps after 50 ps of skew, and the link
inputs' hold padding must still fit in it at SS. On the hold side, every
link input of the receiving tile must delay its data by the skew at FF plus
8 ps. A tile has 272 link inputs (eight links of 32 data bits, valid and
stop), and the padding costs a buffer chain on each of them. At 50 ps the
padding is at most 58 ps. At the full 100 ps it would be 108 ps on every
input, which at SS takes a large part of the 377 ps pin-to-FIFO budget.

5. Resets
=========

Each clock domain has its own reset, ``rst_n`` for ``clk`` and
``ctl_rst_n`` for ``ctl_clk``. Both are active low and asserted
asynchronously, and each is released through ``vpa_reset_sync`` in its own
domain. Those synchronizers hold the only asynchronous flops of the design.
Every other flop uses a synchronous reset, because the ASAP7 scan flops
have no asynchronous reset. The top registers ``rst_n`` once more before
sending it to the tiles, so that the tiles see a synchronous reset, and
each tile registers it again at its pin (section 8.3).

No port accepts a transfer while the logic behind it is in reset. A
synchronously reset ``tready`` or ``awready`` would still complete one
transfer after the reset's assertion, so every handshake output is gated
directly by the asynchronously asserted reset of each domain behind its
port. The AXI4-Lite handshakes are gated by ``ctl_rst_n`` and by a
``ctl_clk``-synchronized copy of ``rst_n``, so that a core reset alone never
leaves the AXI4-Lite master with an accepted access and no response.

Either reset can be asserted alone. What it clears, and what it does to the
other domain, is given in the Gondar-VPA interface specification, section
2.1.

6. Floorplan
============

6.1 Tile
--------

The tile is square, at 54% utilization of the standard cells and the SRAM
over the core. Utilization is low because the crossbar and the link FIFOs
are wiring-bound. The side is set from the synthesized netlist after port
buffering (run ``tile-ci-flow``), as derived in the following table.

============================== ============ ================================
Item                           Value        Derivation
============================== ============ ================================
Standard cells                 60,943       netlist with port buffers
Standard-cell area             8,767.5 um2  from the netlist
Line store (fakeram_256x64)    702.2 um2    16.72 um x 42.0 um
Core side                      131.76 um    square root of
                                            (8,767.5 + 702.2) / 0.54 =
                                            132.4 um, on the 2.16 um grid
Utilization                    54.5%        9,469.7 / 131.76 squared
Die side                       133.92 um    core and 1.08 um on each side
============================== ============ ================================

After placement and repair the tile holds 61,615 cells of 8,903 um2.

The SRAM stands against the west edge with its pins facing the core. The
link FIFOs sit near their pins and the datapath in the middle. Each link is
pinned at the middle of the edge, or at the corner, that faces its neighbor.
A transmit pin and the matching receive pin on the opposite edge have the
same offset along the edge, so every copy is placed in orientation R0 and
every link is a straight wire across a channel. The clock pin is at the
middle of the west edge, and the ``uop``, ``lsw``, ``res``, ``sts``, scan and
reset pins fill the rest of the west edge. Routing uses M1 to M6.

6.2 Top
-------

The top is a rectangle of about 2:1. The control column is on the west, with
the stream, control and clock ports on the west edge and the clock at its
south end. The tiles form a 4x2 grid to its east, with channels of at most
12 um. Routing uses M1 to M7, and M8 and M9 carry power only. M7 is
vertical, so east-west signals run in the channels only. The distribution
and result buses therefore run along the middle channel and up and down the
vertical channels.

The outline follows from the tile side and from the top's own cells. The
first placement (run ``array-first-placement``) used the tile's earlier
outline of 136.08 um and the top's first synthesis. Its derivation is given
in the following table. The outline is derived again with the 133.92 um tile
once the top's own logic has been reduced (section 10.1).

============================== ============ ================================
Item                           Value        Derivation
============================== ============ ================================
Channel                        10.8 um      five steps of the 2.16 um grid
Tile grid                      576.72 um    4 x 136.08 + 3 x 10.8 um
                               x 283.0 um   2 x 136.08 + 10.8 um
Core height                    304.56 um    grid and a channel above and
                                            below
Top cells and microcode store  7,913.5 um2  7,211.3 of cells, 702.2 of SRAM
Control column width           54.0 um      7,913.5 / (0.50 x 304.56) =
                                            52.0 um, on the grid
Die                            654.48 um    1.08 + 54.0 + 10.8 + 576.72 +
                               x 306.72 um  10.8 + 1.08 um
Aspect                         2.13:1
============================== ============ ================================

7. Power
========

7.1 Grids
---------

The tile's grid is made of M1 and M2 rails with M5 and M6 straps, and its M6
straps are its supply pins. The top adds M7 straps over the tiles and the
channels, M8 and M9 meshes, and bumps at 50 um pitch over the whole array,
VDD and VSS alternating. Over the first placed die of 654.48 x 306.72 um
that is 13 x 6 = 78 bump sites, 39 of each rail. Each bump enters sign-off as points on
the M9 straps under its pad.

Each line store draws 4 mW and the microcode store 2 mW when active, on top
of their Liberty power. The top's IR analysis takes each tile's own
virus-load power, line store included, as the macro power of every
``vpa_tile`` instance. IR is judged at the slow corner.

7.2 IR budget
-------------

Static drop scales with current, so the limits at 1.25 times the virus power
are divided by 1.25 to give the design budgets at the virus power. The
drops of the two levels add at every cell of a tile, so the budget is split
between them. The split is given in the following table, in percent of
0.63 V.

================================ ============ =========== ==========
Budget                           At 1.25x     At virus    mV
================================ ============ =========== ==========
Every cell, both levels          3.0%         2.4%        15.1
Tile share                       0.625%       0.5%        3.2
Top share                        2.375%       1.9%        12.0
Clock-tree cells, both levels    2.5%         2.0%        12.6
Clock-tree cells, tile           0.375%       0.3%        1.9
Clock-tree cells, top            2.125%       1.7%        10.7
================================ ============ =========== ==========

The tile gets the smaller share because its grid is short, with straps fed
from the top's M7 at many points, while the top carries the current of all
eight tiles from the bumps. A clock-tree cell inside a tile sees the sum of
its own drop and the top's drop at that point, so the clock budgets are
split separately and the two levels' voltage maps are summed at every
clock-tree cell. The top's share covers the trunk, the spine and the tiles'
clock pins.

8. Timing budgets
=================

8.1 Ports and SRAM
------------------

Every figure is at SS, 0.63 V, 100 C with 5% OCV, and with 28 ps setup and
8 ps hold uncertainty. Hold is also checked at FF. Port budgets count from
the array's mean register clock arrival. The budgets are derived in the
following table.

=============== ============================= ============================
Path            Budget                        Derivation
=============== ============================= ============================
Stream ports    425 ps outside, 490 ps inside 943 - 425 - 28 ps, with the
                                              first and last registers at
                                              the pins
AXI4-Lite       755 ps outside, 1,103 ps      1,886 - 755 - 28 ps
                inside
SRAM read       240 ps clock to output, then  218 ps plus 10%, because the
                a register                    view is typical only. 675 ps
                                              remain for wire and setup
Micro-op        3 of 4 cycles                 SRAM output register,
                                              distribution register, tile
                                              input register
=============== ============================= ============================

The micro-op must be registered in every tile within 4 cycles of the start
of the sequencer's SRAM read. Three cycles are used, so one cycle is kept in
reserve. If the east tiles cannot be reached in one cycle from the
distribution register, a second distribution register is added on the path
to every tile, so that the depth stays equal.

8.2 Neighbor hop
----------------

A hop runs from the sender's transmit register, placed beside its pin,
across one channel into the receiver's FIFO, in one cycle. ``stop`` runs the
same way in the other direction and has the same budget. The split of the
943 ps period is given in the following table.

================================= ========= ==========
Part                              Share     ps
================================= ========= ==========
Transmit register to pin          20%       189
Channel                           5%        47
Pin to FIFO                       40%       377
Data path total                   65%       613
Remainder                         35%       330
Skew between linked tiles                   50
Setup uncertainty                           28
OCV, 5% of the data path                    31
Left for FIFO setup and clock OCV           221
================================= ========= ==========

For hold, each link input carries a minimum delay of the neighbor skew at FF
plus 8 ps, which is met inside the receiving tile. The tile constraints take
the skew at its 50 ps limit, so the minimum is 58 ps, with the sender's
clock-to-output and the channel counted as zero.

8.3 Tile ports
--------------

The tile's port budgets split the 943 ps period between the top and the
tile, counted from the tile's mean register clock arrival. The budgets are
given in the following table.

=============================== ============ ============ ======================
Ports                           Outside      Inside       Reason
=============================== ============ ============ ======================
``rst_n``, ``uop_*``, ``lsw_*`` 75%, 707 ps  25%, 236 ps  registered at the pin
``res_ready``                   60%, 566 ps  40%, 377 ps  acts in the cycle it
                                                          arrives
Outputs to the top              75%, 707 ps  25%, 236 ps  driven from a register
Link inputs and ``tx_stop``     60%, 566 ps  40%, 377 ps  hop, section 8.2
Link outputs and ``rx_stop``    80%, 754 ps  20%, 189 ps  hop, section 8.2
=============================== ============ ============ ======================

``res_ready`` is the only input from the top that acts in the cycle it
arrives, because it pops the head of the result FIFO and so decides the
next ``res_valid``, ``res_data`` and ``res_afull``. It gets 40% inside the
tile, and the top's collector must deliver it at the tile pin within 60% of
the period.

The register of ``rst_n`` at the tile pin adds one cycle of reset latency,
so a tile leaves reset one cycle after the top's registered reset. The
register of the line-store write inputs adds one cycle of write latency, so
a word enters the write FIFO one cycle after the ports, and one more word
can be in flight behind ``lsw_ready`` (section 10.4).

9. Throughput
=============

9.1 Capacity of a tile
----------------------

The resources that one tile offers in every cycle are listed in the
following table. A pair offers twice as much.

===================== ========== =============================================
Resource              Per cycle  Note
===================== ========== =============================================
Micro-op issue        1
ALU operations        4          one chain, one lane mode per context
Pre-adds              8          four packed operands of two lanes, on window
                                 taps only
Multiplier            1 or 4     one 16x16 or four 8x8 products
Sorter                1          one median or one suppression window
Post-stage value      1          shared by write-back, result, link send and
                                 pack register
Line-store port       1          one 64-bit read, pack write or top write
Link words            1 and 1    one send and one receive
Result push           1
===================== ========== =============================================

The post-stage value is easily overlooked. Only its low byte can enter the
pack register, and the same value is sent, pushed and written back, so a
tile stores at most one 8-bit plane value a micro-op, and a stored value and
a different result cannot leave the same micro-op.

9.2 Counting rules
------------------

Cycles are counted per output row of a strip, on the busiest tile of the
strip. A graph of ``k`` stacked 3x3 stages has an apron ``A = k``, and stage
``j`` is computed over ``W + 2(k - j)`` columns, because each strip
recomputes its apron instead of taking it from the neighbor strip. A row
costs at least as many cycles as the micro-ops issued for it, and at least
as many as the line-store accesses it needs (window reads, pack writes and
top writes). The px/cycle of a strip is ``W`` divided by the cycles of a
row.

A single-stage 3x3 row of ``G = ceil(W/8)`` groups costs exactly ``8G``
cycles when it is unrolled in the microcode. The reads of the next row's
first two words are placed in the last group of the row (section 9.4), so
the row needs no extra cycles for its window.

A plane that is read through a 3x3 window is kept as a ring of 3 rows, the
third being written while the two older ones are read. The raw pixel plane
needs a fourth row, because the splitter writes a whole row ahead of the
tile. A stored row of ``S`` pixels takes ``ceil(S/8)`` words, and the rings
of a tile must fit in 256 words, which sets each graph's strip limit
(``STRIP_LIMIT``).

9.3 Budget per graph
--------------------

The three single-tile graphs run on every tile in broadcast mode. The Canny
and Harris pairs run on the four columns, with the south tile (A) fed by the
splitter and the north tile (B) returning results. The Canny formulas are
those of the Gondar-VPA graph datasheet, section 6, and the Harris formulas
are the starting point of the Gondar-VPA architecture plan, section 4.
The pairs' ALU, post-value and slot counts are lower bounds from the
micro-op set. The Canny pair is mapped in the graph datasheet, section 6.2,
and its cycles, rates and binding resource below are those of that program
at strips of 14 pixels, as measured by run ``canny``. Its slots, rows,
strip limit and link words are the planned ones, which the mapping replaces
(sections 9.4 and 9.5). The Harris pair is not mapped, and its rates are the
estimates of section 9.5. The budgets are given in the following table.

=========================== ========= ========= ========= =========== ===========
Item                        Gaussian  Median    Sobel     Canny pair  Harris pair
=========================== ========= ========= ========= =========== ===========
Apron ``A``                 1         1         1         3           3
ALU ops a pixel (capacity)  3 (4)     0 (4)     4 (4)     17 (8)      18 (8)
Pre-adds a pixel            4 (8)     0 (8)     6 (8)     6 (16)      14 (16)
Multiplies a pixel          0 (1)     0 (1)     0 (1)     0 (2)       2 x 4-lane
                                                                      (2)
Sorter windows a pixel      0 (1)     1 (1)     0 (1)     2 (2)       1 (2)
Post values a pixel         1 (1)     1 (1)     1 (1)     4 (2)       7 (2)
Slots a group: reads        3         3         3         A 6, B 3    A 6, B 9
Slots a group: PE writes    0         0         0         A 1, B 1    A 1, B 3
Slots a group: top writes   1         1         1         A 1         A 1
Rows stored (at least)      4         4         4         A 7, B 3    A 7, B 9
Bytes a strip pixel         4         4         4         A 7         A 7, B 9
Strip limit ``W + 2A``      512       512       512       288         226
Write-buffer need (words)   24        24        24        8           4
Link words a pixel          0         0         0         1           1
Cycles a row                8G        8G        8G        235         at least 4 W
px/cycle a tile or pair     1.0       1.0       1.0       0.06        at most 0.25
px/cycle of the array       8.0       8.0       8.0       0.24        at most 1.0
Binding resource            issue     issue,    ALUs,     issue in    post values,
                                      sorter    m_axis    pass 2      window lanes
=========================== ========= ========= ========= =========== ===========

The write-buffer need is the rule of section 10.3 applied to the fed tile,
and 24 words for the single-tile graphs set the depth.

Sobel with 16-bit results fills ``m_axis`` exactly, since eight tiles
produce eight 16-bit results a cycle and a beat holds eight. Any cycle with
``m_axis_tready`` low is then lost throughput, taken up by the result FIFOs
and the hold.

A row of ``W`` results takes ``G = ceil(W/8)`` groups of 8 cycles. The
figures in the table hold for ``W`` a multiple of 8 up to 192 (24 groups),
where the whole row is unrolled in the microcode and costs exactly ``8G``
cycles. Wider rows use an inner loop whose LOOP word costs one NOP cycle a
row, and a partial last group costs a full group. The wide-strip rates are
given in the following table.

======== ===== ============= ============== ===============
``W``    G     Cycles a row  px/cycle tile  px/cycle array
======== ===== ============= ============== ===============
192      24    192           1.000          8.00
504      63    505           0.998          7.98
509      64    513           0.992          7.94
======== ===== ============= ============== ===============

The largest strip for 8 strips with ``A = 1`` is ``W = 509``, because
``ROW_WIDTH`` is at most 4,080. The goal of 8.0 px/cycle is therefore met
only up to 24 groups, and a wide strip misses it by ``1/(8G + 1)`` plus its
partial group, through the sequencer's LOOP cycle. The line-store port is
not binding. At ``W = 509`` it has ``5 x 63 + 2 = 317`` free slots a row for
64 top writes. The rows stored are 4 at 512-pixel strips, and narrower
strips keep up to 7 so that the splitter can run further ahead.

9.4 Line-store slot tables
--------------------------

The Gaussian, median and Sobel programs share one slot table, given below
for a group of 8 cycles (8 output pixels). Word ``g`` is the first word of
the group's window, and the reads of the last group fetch words 0 and 1 of
the next row. Free slots take top writes.

===== ================================ ==================================
Slot  Regular group                    Last group of a row
===== ================================ ==================================
0     read lane 0, word ``g + 2``      read lane 0, next row, word 0
1     read lane 1, word ``g + 2``      read lane 1, next row, word 0
2     read lane 2, word ``g + 2``      read lane 2, next row, word 0
3     free                             read lane 0, next row, word 1
4     free                             read lane 1, next row, word 1
5     free                             read lane 2, next row, word 1
6     free                             free
7     free, advance 1 word             free, advance 2 words, row end
===== ================================ ==================================

The pair graphs run longer groups (at least 17 cycles for 8 Canny pixels and
32 for 8 Harris pixels), and their accesses take the first slots of each
group, as given in the following table. Every other slot of the group is
free. Tile B receives no top writes.

=========== ============ ================================= ===============
Graph       Tile         Slots 0 to 6                      Free a group
=========== ============ ================================= ===============
Canny       A            raw lanes 0 to 2, median lanes    10 of 17
                         3 to 5, median pack write
Canny       B            magnitude lanes 0 to 2, pack      13 of 17
                         write, slots 4 to 6 free
Harris      A            raw lanes 0 to 2, Ixx lanes       25 of 32
                         3 to 5, Ixx pack write
Harris      B            none fixed, see section 9.5
=========== ============ ================================= ===============

The Canny rows give the planned use, in which one pass a row forms the
median and the gradient together. The mapping of the graph datasheet,
section 6.2, replaces them with three passes a row. Tile A stores the median
plane in the first, tile B stores the packed magnitude-and-direction plane
in the second, and tile B reads that plane for suppression in the third.
The mapping uses the existing micro-op set, in which a micro-op has one post
result and a tile has four contexts. The gradient alone then takes all four
contexts of tile A and three link words a pixel, so the median and the
suppression run in passes of their own, with context 3 rewritten between
them.

9.5 Pair graphs
---------------

Neither pair graph reaches 4 px/cycle. Three limits apply, and the last is
binding.

The apron bound applies to any program. The first stage of a 3-stage graph
runs over ``W + 4`` columns on one tile, so a pair delivers at most
``W / (W + 4)`` of a pixel a cycle. At the largest legal Canny strip
(``W = 282``) that is 0.986, or 3.94 px/cycle for the array, and at the
largest Harris strip (``W = 220``) it is 0.982, or 3.93 px/cycle.

The post-stage bound follows from section 9.1. Canny stores the median
plane in tile A, sends the gradient to tile B, stores the
magnitude-and-direction plane in tile B and pushes a result that differs
from it. A pixel therefore needs four post values against two a pair-cycle,
which gives at most 0.5 of a pixel a cycle.

The ALU bound is the tightest. The operations counted for Canny are listed
in the following table, per pixel of the magnitude-and-direction plane and
of the output.

=============================================== ===========
Step                                            ALU ops
=============================================== ===========
``gx`` and ``gy`` in two lanes                  2
Absolute values in two lanes                    1
``|gx| + |gy|``                                 1
Shift by 4 and clamp to 63                      2
Direction tests ``2|gx| > 5|gy|`` and
``2|gy| > 5|gx|``, with no lane swap            4
Sign agreement of ``gx`` and ``gy``             2
Direction code from three flags                 2
Magnitude and direction into one byte           1
Double threshold to 0, 128 or 255               2
Total                                           17
=============================================== ===========

Seventeen operations against eight a pair-cycle give 2.13 cycles a pixel,
so no Canny program can exceed 0.47 px/cycle a pair. The ALU chain cannot
be used in full, however, because it is linear and has no lane swap. The
mapping of the graph datasheet, section 6.2, takes 7 issue cycles a pixel in
its gradient pass (four micro-ops in tile A and three in tile B) and adds a
median pass and a suppression pass to every row. Its program fits strips of
exactly 14 pixels, where a row takes 235 cycles. Micro-op issue in the
gradient pass binds at 0.06 px/cycle a pair and 0.24 px/cycle for the
array.

For Harris the ALU count is 18 (4 for the gradients with their saturation,
6 for the three window sums, 3 for ``T`` and ``D`` scaled to 8 bits, 2 for
the response, 2 for the 4-bit ``R`` plane and 1 for the threshold). The post
values bind harder. The multiplier takes its operands from the crossbar, so
the gradients pass through a register. Tile A then stores Ixx while sending
Iyy and Ixy in the same word, and sends Sxx in another. Tile B stores Iyy,
Ixy and ``R`` in three micro-ops and pushes the result in a fourth. Four post
values a pixel on tile B give 4 cycles a pixel, so 0.25 px/cycle a pair and
1.0 px/cycle for the array. Moving the Ixy plane to tile A balances the
tiles at 3.5 cycles a pixel, but raises tile A to 10 stored rows and lowers
the strip limit to 200 pixels. Harris therefore reaches at most
0.25 px/cycle a pair and 1.0 px/cycle for the array, and the graph
datasheet, section 7, estimates about 0.4 px/cycle from its micro-op count.
In the plan's split, tile B also needs
windows on three planes (Iyy, Ixy and ``R``) and a tile has two, so its
lanes must be reloaded for every group, which costs a further 6 reads a
group. No fixed slot table is given for Harris tile B until that split is
changed.

The goals of 4.0 px/cycle for ``canny_px_per_cycle`` and
``harris_px_per_cycle`` are therefore open, and so is 8.0 px/cycle for
``filter_px_per_cycle`` at strips wider than 192 pixels. Run ``canny``
measures ``canny_px_per_cycle`` at 0.24 and checks every output pixel
bit-exact against the reference model. The Harris pair is not mapped, so its
figures in this section are derived. The power
workload runs the Harris multiply node, the first node of the Harris pair,
in every tile, and measures ``harris_px_per_cycle`` at 2.00 (graph
datasheet, section 5.4). ``filter_px_per_cycle`` measures 8.00 at 8 strips
of 64 pixels.

10. Sizes
=========

10.1 Cell counts
----------------

The plan gave the tile 26,000 cells and the top 14,000 cells plus its write
buffers (Gondar-VPA architecture plan, section 9). Both estimates were
low. The built sizes are given in the following table.

============================== ============ ==================================
Item                           Cells        Note
============================== ============ ==================================
Tile, plan                     26,000
Tile, first synthesis          64,258       run ``tile-link-depth``, at
                                            ``LINK_DEPTH`` 2 (65,930 at 4,
                                            69,090 at 8)
Tile, synthesis after the      about 60,300 ``LINK_DEPTH`` 2
timing restructuring
Tile, placed                   61,615       8,903 um2 of cells, 133.92 um
                                            die (section 6.1)
Top's own logic, plan          25,000       14,000 and about 11,000 for the
                                            write buffers
Top's own logic, first         49,487       run ``array-first-placement``,
synthesis                                   being reduced
============================== ============ ==================================

The tile's size is set by the micro-op set, not by its FIFOs. The four
contexts of eight 32-bit words, the operand crossbar behind every ALU and
multiplier input, the six window lanes (two words and a two-word
queue each) and the eight transmit queues of 8 words dominate. Together they
hold most of the about 8,900 flops that lie outside the link FIFOs in the
first synthesis at ``LINK_DEPTH`` 2. No cell count per unit has been reported. The planned
size of the tile is therefore its placed size of 61,615 cells.

The top's first synthesis exceeds the 42,000 cells that sign-off's size
check allows (1.5 times its 28,000-cell ceiling). The excess lies in the
write buffers (2 x 32 x 76 bits in that synthesis), in the eight result
packers of the collector, one a tile, each gathering a 128-bit beat, and in
the two write lanes. These units are being reduced, and the top's planned
size will be that of the reduced synthesis.

Each step of ``LINK_DEPTH`` adds 8 x 32 = 256 flops, so the depth moves the
tile by only about 7% over the range 2 to 8. It is set to the value whose tile
comes nearest the planned size, which is 2. Throughput holds at every depth
in that range for graphs without backpressure, because ``stop`` is the
registered full flag computed from the next-state count. No logic is added
to reach a size.

10.2 Result FIFO
----------------

A tile raises ``res_afull`` at 16 results. The collector packs 16 8-bit
results of one strip into a beat, so a FIFO that holds fewer must never stop
the array. The other 16 entries take the results that can still be pushed
after the push that reached 16. They are counted in the following table,
with every micro-op assumed to push.

======================================================== =========
Source                                                   Results
======================================================== =========
Micro-ops in ``S1`` to ``S5``                            5
Micro-ops between the sequencer and ``S1`` (SRAM output,
distribution, tile input, port to ``S1``)                4
Micro-ops issued while ``res_afull`` and the collector's
hold are registered                                      2
Margin for one added distribution register               1
Total                                                    12
======================================================== =========

Twelve of the 16 free entries are used, so 4 remain. Loop-mode issue stops
one cycle after ``uop_hold`` reaches the tile, which is no later than the
sequencer stops.

10.3 Write buffers
------------------

The stream delivers a stored strip row of ``N`` words to one lane at 2 words
a cycle, and then moves on to the next strip and the other lane. A lane
holds ``D`` words in its buffer and 14 more in its tile's write FIFO (8
while ``lsw_ready`` is high and 6 in flight, section 10.4). It takes the first
``D + 14`` words of its segment at the stream rate and the rest at its
tile's free-slot rate ``r``. Both lanes stay busy if the other lane's stored
words last that long, that is if

``D + 14 >= N / (2 - r/2)``

For a 3x3 kernel at 512-pixel strips, ``N = 64`` and ``r = 5/8``, which
gives ``D >= 24``. The pair graphs need less (section 9.3). The buffers are
built 24 words deep, the least this rule allows, so that gaps in the input
stream are covered by the tile's write FIFO only.

With both lanes busy, each lane sends 4 x 64 = 256 words a row at 5/8 of a
word a cycle, which takes about 410 cycles, inside the 509-cycle row of the
filter.

10.4 Tile write FIFO
--------------------

``lsw_ready`` is registered and high while the write FIFO holds 8 words or
fewer. Up to 6 words can be in flight between that register and the FIFO,
one of them in the tile's input register (section 8.3), so the FIFO can
reach 8 + 6 = 14 words, and 16 entries leave 2 spare. A tile in loop mode can keep
its port busy for a whole group, and the FIFO holds the top's words until
the next free slot.

11. Test
========

Scan is full. Every flop except the reset synchronizers' is a scan flop, and
every clock gate is an ICG cell, placed through ``vpa_clock_gate``, with its
test enable on ``scan_en``. No chain mixes clocks. The modes are listed in
the following table.

====== ========= =========== =====================================
Mode   scan_en   test_mode   Clocks
====== ========= =========== =====================================
func   0         0           ``clk`` 943 ps, ``ctl_clk`` 1,886 ps
shift  1         1           every clock at 10 ns
====== ========= =========== =====================================

The tile has four chains on ``clk``. At the top, chain ``k`` (0 to 3) runs
through chain ``k`` of ``u_tile_0`` to ``u_tile_7`` in turn and then through
the top's own ``clk`` registers, and chain 4 holds the ``ctl_clk``
registers. In test mode the reset synchronizers are bypassed, so that the
reset ports reach the flops directly during capture.
