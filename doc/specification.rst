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
Gondar-VPA requirements and the reference paper on the OpenVX parallel
processor.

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
                 from a register, and the two data registers are clocked
                 through clock gates.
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
                 tiles stay in lockstep: a broadcast register beside the
                 sequencer and one register beside each tile. The registers
                 beside a tile take their own copy of the core reset, through
                 a copy for each row in the column, and that copy also
                 resets the tile.
Collector        Takes each tile's results into a two-entry input stage,
                 packs them into 128-bit beats of one strip tagged by
                 ``tdest``, and drives ``m_axis`` through a pick register
                 and a registered skid buffer. Raises a registered hold
                 that stops all issue when any result FIFO nears full.
Control slave    AXI4-Lite slave and registers on ``ctl_clk``.
Wrappers         SRAM, clock-gate and reset-synchronizer wrappers, one
                 module each.
================ ==========================================================

2.2 Tile units
--------------

Each tile is one processing element that executes one 64-bit micro-op a
cycle, either from the broadcast or from its own 8-entry loop buffer. One
micro-op drives every unit at once. Its units are listed in the following
table.

================ ==========================================================
Unit             Content
================ ==========================================================
Loop buffer      8 micro-ops of 64 bits, run for a loop count
Slot tables      16 line-store entries and 16 enable entries, which give
                 each tile of a pair its own line-store access, window
                 advances, link pops and destination enables
Register file    16 x 32 bits in flip-flops
Operand crossbar Selects seven operands from the register file, window
                 taps, two link FIFO heads, four packed operands and the
                 immediate. The packed operands are tap sums or kernels of
                 a window (Sobel pair and window sums)
ALU chain        Four 32-bit ALUs, one a stage, each with fused add and
                 shift and its own lane mode: one 32-bit, two 16-bit or
                 four 8-bit lanes
Multiplier       16x16 in two stages, or four independent 8x8 lanes with
                 byte selects, fed by the crossbar or by ALU 0, its product
                 taken by ALU 3 of the same micro-op
Compare-and-sort Row-sorted 3x3 median, directional suppression, 3x3 local
                 maximum and double threshold, one window a cycle
Router           Eight transmit paths, 6 words on n and s and 1 on the other
                 six directions, and eight receive FIFOs of ``LINK_DEPTH``
                 x 32 bits
Line store       256x64 SRAM, a 7-entry write FIFO, six window lanes in two
                 windows of 8-bit or 4-bit elements, and two pack
                 destinations that write through into window lanes
Result port      32-entry result FIFO, one result of up to 16 bits a cycle
================ ==========================================================

The fused ALU and the row-sorted median follow the reference paper on the
OpenVX parallel processor (its Gaussian filter mapping, Fig. 9, and its
optimized median filter, Fig. 7). The diagonal links and the overlapping
strips also come from that paper.

2.3 Processing element
----------------------

The processing element is revised so that each tile of a pair does its half
of the Canny or the Harris graph in one micro-op a pixel. The context holds
whole nodes: every operand select, operation, unit mode, link direction and
destination source. The micro-op holds what changes from cycle to cycle: the
context index, the line-store access, the window position and advances, the
link pops and the enables of each destination. Each destination (register
write, result push, two link sends, two pack destinations) takes its own
source. The two tiles of a pair receive the same broadcast micro-op but need
different line-store accesses, advances, pops and enables in the same cycle,
so in table mode each tile takes these from its own slot tables, indexed by
two codes of the micro-op (section 2.8). The micro-op and context formats
and the rules by which the PE acts on them are given in the Gondar-VPA
interface specification, section 7.

The pipeline is listed in the following table. A micro-op is in ``S1`` in
cycle ``t``, two cycles after it is presented on the ``uop`` ports.

====== ============ =========================================================
Stage  Cycle        Work
====== ============ =========================================================
S1     ``t``        Crossbar, packed operands, link heads and pops,
                    line-store access, window advances at the end
S2     ``t + 1``    ALU 0, sorter row sort, multiplier operands selected from
                    the crossbar operands and ALU 0's result
S3     ``t + 2``    ALU 1, multiplier partial products, sorter
S4     ``t + 3``    ALU 2, multiplier lane sum, shift, negation and
                    saturation, product and sorter result at the end
S5     ``t + 4``    ALU 3, with A from ALU 2 or the product and B from its
                    operand, the product or the sorter
S6     ``t + 5``    Post stage, register write at the end, each destination's
                    source registered at the end
S7     ``t + 6``    Result push, link sends into the transmit registers,
                    pack elements cut from their registered sources and pack
                    shifts, at the end
====== ============ =========================================================

A select that depends only on the context or the micro-op is decoded in the
stage before its use and registered, so that each stage's datapath starts
from flops. The next micro-op's operand select lines, packed-operand words,
link directions and wait masks are decoded in the cycle before S1 from its
context, with the word of a CFG in S1 taken in its place. The multiplier's
byte selects are decoded in S1, and ALU 3's B source, the post stage's
input, each destination's source and the register entry written are
decoded in S5. The post stage's input is chosen in S5 among the values
already registered there, so that only ALU 3's result is chosen in S6. A
pack destination registers its whole source at the end of S6 and cuts its
element out in S7.

2.4 Operands
------------

The crossbar selects its seven operands by an AND-OR from one-hot lines, one
for each code from 0 to 41, registered with S1. The packed operands are
formed in S1 from the registered window taps. Each kernel value is one sum
of the taps, so that none waits for another adder, and ``|gx| + |gy|`` is
twice one of four tap sums chosen by the signs of ``gx`` and ``gy``. The
taps are formed in the cycle before S1 from the lanes' next words and the
next micro-op's position, so that S1 reads them from flops. The operand
codes, the windows and the kernels are given in the Gondar-VPA interface
specification, sections 7.3 to 7.5.

2.5 Multiplier, sorter and post stage
-------------------------------------

The multiplier is built from four 9x9 signed multipliers that serve both
modes. For the 16x16 product they form the byte cross terms, the low bytes
extended as unsigned and the high bytes as signed, and S4 sums them in two
carry-save levels and one adder. In four-lane mode each takes the two bytes
named by its lane's selects, and a lane that is off selects no byte. With
the byte selects 4 to 7 in order, one shift in every lane, no negation and
8-bit saturation, mode 2 is the first PE's four-lane mode.

The sorter sorts each row of three taps in S2. In S3 it takes the column
maximum of the row minima, the median of the row medians and the column
minimum of the row maxima, and in S4 their median (the reference paper's
optimized median filter, Fig. 7). The suppression and local-maximum modes
are decided in S2 and carried to S4. The post stage adds the last bit
shifted out to the shifted value, which equals adding half before the shift,
so that only an incrementer follows the shifter. The modes of all three are
given in the Gondar-VPA interface specification, section 7.10.

2.6 Destinations, windows and links
-----------------------------------

A plane row must fill whole words, so every stage packs an element in each
position of its row. The rules of the destinations, windows and links are
given in the Gondar-VPA interface specification, sections 7.3, 7.9 and
7.11.

A word issued in cycle ``t`` enters the transmit register at the end of
``t + 6`` and leaves at the end of ``t + 7`` at the earliest, and it counts
against its direction through ``t + 7``. A loop-mode stream therefore passes
at most 1 word in 8 cycles on e, w and the diagonals and 6 words in 8 cycles
on n and s, and no word is lost however long the receiver stays full. The
leaving word is counted, rather than subtracted when ``tx_stop`` is low,
because that would bring an input port into the issue logic in the same
cycle, and no graph of the graph datasheet streams over a link in loop
mode.

The wait reads flops and two masks only. Each receive FIFO keeps its
not-empty flag in a register. The full risk of each direction is formed for
the next cycle from the words in flight, the sends issued in this cycle and
``tx_stop`` (selected last), and registered. The directions that the
micro-op reads or pops and those that it sends to are registered with it as
one-hot masks in the cycle before S1.

2.7 Forwarding and the filter programs
--------------------------------------

The only forwarding is inside a micro-op: ALU 0 to the multiplier, and the
product and the sorter result to ALU 3. No value passes from one micro-op to
another sooner than the register file gives it, because the pair graphs
hand every value on inside one micro-op, through a stored plane or over a
link. A send leaves in S7, as in the first PE, so that a word is read
exactly 8 cycles (one group) after it is sent, which keeps the stages of the
two tiles on the same window positions (graph datasheet, section 6.3).

The 3x3 Gaussian, median and Sobel programs use the tap-pair packed
operands, one lane mode in all four ALUs, sorter modes 1 and 2, the post
stage and the same line-store, window and loop fields as in the first PE.
They run in direct mode and set ``lsw_slot`` in every free slot. Their
contexts translate field by field, so their results are bit-identical and a
3x3 filter still runs at 8.0 px/cycle (graph datasheet, section 2). The
first PE's four-lane multiply is mode 2 with the settings of section 2.5,
and its product now reaches ALU 3 instead of ALU 2.

2.8 Slot tables
---------------

Each tile holds a line-store table and an enable table of 16 entries each,
written by CFG like the contexts, and tile state register 7 selects table
mode. The entries are read in the cycle before S1, from the micro-op chosen
for S1, and travel with it, so table mode adds no logic to the line-store
address path in S1. The formats are given in the Gondar-VPA interface
specification, section 7.12.

A word count with wrap makes a plane one continuous stream of words, so one
entry serves an access in every group of a row, the row turn included. Half
the word counter serves the 4-bit planes, whose rows hold one word for
every two groups.

The pair programs use at most 12 line-store entries and 16 enable entries at
any strip width (graph datasheet, sections 6.4 and 7.4), because the line-store
pattern repeats every group or every two groups while the enables change at
a few cycles of a row. One table holding both would need up to 26 entries,
so the split halves the flops. The enables are kept in a table rather than
masked per context, because a mask would need a context index for every
combination of the two tiles' behaviours. The prologue and the epilogue of
a frame may load entries of their own.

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
lane, writes a pack word (and appends it to a window lane), or leaves the
port free. In broadcast mode the top writes its words in exactly those free
slots: a write lane presents a word on one tile's ``lsw`` port in the same
cycle as a micro-op that the program marks with ``lsw_slot`` or that is not
an EXEC, and the tile writes the word when that micro-op is in S1. A tile in
loop mode takes the top's words through its write FIFO and ``lsw_ready``.
The window lanes present 3x3 taps to the operand crossbar, the units
compute, and the destinations write the register file, push results, send
link words and pack plane elements.

Graphs that need more work than one tile can give are split over the two
tiles of one column (a pair), joined by the ``n`` and ``s`` links. The south
tile (A) receives the strip, and the north tile (B) returns the results. A
pair graph runs on four strips with ``APRON`` 1. Each of its stages computes
only the strip's own columns, and neighbouring strips exchange the boundary
values of every later stage over the ``e`` and ``w`` links (graph datasheet,
section 8).

Results are pushed into the tile's result FIFO and collected into beats of
one strip. When the FIFO of a tile that forms a strip holds 16 or more
results, the collector raises the hold, which stops the sequencer and every
loop buffer until the FIFOs drain. The hold and the collection leave out
every other tile (Gondar-VPA interface specification, section 4).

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

The tile's constraints carry the skew as a minimum input delay of -50 ps on
every link input (``link_<d>_rx_valid``, ``link_<d>_rx_data`` and
``link_<d>_tx_stop``) and of -100 ps, the skew across the array, on
``scan_in``, whose chain may arrive from any tile. The tile's sign-off
configuration accepts no smaller magnitude.

4.3 Insertion budget
--------------------

The 595 ps from the ``clk`` port to any register is shared between the
top's trunk and the tile's own tree. Every figure below is at SS with the
5% late derate, so the derate is inside the figures, and 20 ps of the
limit is held back as margin. The segments measured on the last builds
are given in the following table.

=========================================== =========== ======================
Segment                                     Delay       Source
=========================================== =========== ======================
Trunk, port to tile clock pins, BUFx12f     367 ps      clock-tree stage, run
every 110 um, estimated as M5                           array-clock-tree
Trunk, same buffers, estimated as M7        312 ps      trunk probe, run
                                                        array-margins
Trunk, M7 at twice the width, BUFx12f       288 ps      trunk probe, run
every 110 um                                            array-margins
Trunk as built, after global route, on      419 ps      trunk probe, run
M4 and M5                                               array-clock-trunk
Trunk on 0.16 um M6 and M7 wires, BUFx12f   257 ps      trunk probe, run
every 230 um, after global route                        array-clock-trunk
Tile tree, clock pin to mean register,      249 to      clock-tree stage,
estimated                                   277 ps      runs tile-clean-route
                                                        and tile-restitch
Tile tree, routed and extracted             292 to      flat check, run
                                            327 ps      array-route-iter20
=========================================== =========== ======================

The trunk's path from the corner to the farthest tile's clock pin is about
800 um (east along the south margin, north to the middle channel, east to
the centre of the columns, then half and quarter spine and the drop to the
pin), so the M5 estimate is 46 ps per 100 um and the wide M7 one 36 ps.
The routed tile tree reads about 45 ps above its own estimate.

The split is therefore 270 ps for the trunk to the tiles' clock pins and
285 ps for the tile tree, routed, which with the 20 ps margin is 575 ps.
The trunk does not meet its share yet and needs wide wires on M6 and M7.
On 0.16 um wires (twice the default width is not legal on M6 and M7) it
reads 257 ps after global route, but that holds every clock net of the top
on M6 and M7, which raised the top's overflow from 85 to 264, so it is not
yet in the flow (run array-clock-trunk, section 9). The routed revised
tile's own tree brings its port registers to 271.1 ps on average at SS
(run tile-revised-route), within its share. The figures of the current
build are listed with the design's open items.

5. Resets
=========

Each clock domain has its own reset, ``rst_n`` for ``clk`` and
``ctl_rst_n`` for ``ctl_clk``. Both are active low and asserted
asynchronously, and each is released through ``vpa_reset_sync`` in its own
domain. Those synchronizers hold the only asynchronous flops of the design.
Every other flop uses a synchronous reset, because the ASAP7 scan flops
have no asynchronous reset. Every unit of the core domain registers the
synchronizer's output once for itself, so that the synchronizer's net ends
at a few flops and each unit's reset tree starts beside its loads. The top
also registers the core reset twice before sending it to the tiles, once for
each row in the control column and once in each tile's fence, so that the
tiles see a synchronous reset, and each tile registers it again at its pin
(sections 8.3 and 8.4).

The edge on which each copy of the core reset rises is given in the
following table, counted from the ``clk`` edge on which the synchronizer's
output rises, the second after ``rst_n`` rises. The copies fall in the same
order after ``rst_n`` falls, so every part is in reset for as many cycles as
the synchronizer's output. In the cycles between, a part still takes what
the parts ahead of it send, so the tiles can take one more micro-op and
give up one more result, issued after ``rst_n`` fell, before their own
reset clears them.

======================== ================================================= =====
Part                     Reset register                                    Edge
======================== ================================================= =====
Synchronizer             ``u_core_reset.stage2``                           0
Core units of the column ``reset_n`` of each unit, ``status_rst_n``        1
Row copies               ``u_distribution.g_row_reset[r].reset_n``         1
Fences                   ``u_distribution.g_uop[t].reset_n``               2
Tiles                    the tile's register at its ``rst_n`` pin          3
======================== ================================================= =====

The core units leave reset together, so their order among themselves is
that of a single reset. The fences leave it after the column and the tiles
after the fences, and no control output depends on the fences or the tiles
before the first START. ``s_axis_tready`` rises on edge 2, one cycle after
the input stage's copy.

No port accepts a transfer while the logic behind it is in reset. A
synchronously reset ready would still complete one transfer after the
reset's assertion, so ``s_axis_tready`` is gated directly by ``rst_n`` and
the AXI4-Lite readies by ``ctl_rst_n``, each asserted asynchronously. The
core reset reaches the AXI4-Lite readies through a ``ctl_clk``-synchronized
copy of ``rst_n`` that is registered once more on ``ctl_clk`` without an
asynchronous clear (``core_ready_sampled``). The readies therefore fall on a
``ctl_clk`` edge, a master that samples them late sees them as the slave
does, and a core reset alone never leaves the master with an accepted access
and no response. The same copy decides whether a microcode access in
progress takes effect.

ABORT reaches the core units' reset copies through a clear of four cycles
from a ``clk`` register, combined with the synchronizer's output into
``run_rst_n``, and the parts enter and leave the clear in the order of the
table above. The sequencer's microcode path, the phase and event registers,
the status registers and the control domain are left out of it, and the
result output keeps a beat already offered on ``m_axis``.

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
south end. The tiles form a 4x2 grid to its east, with channels of 10.8 um
between them. Routing uses M1 to M7, and M8 and M9 carry power only. M7 is
vertical, so east-west signals run only where no tile is.

The buses follow the data flow. Each row's per-tile nets (results, status,
scan and reset) and the shared micro-op and lane words run east in a bus
margin beside that row, north of the grid for tiles 4 to 7 and south of it
for tiles 0 to 3, and turn into the vertical channel west of each tile. The
shared words are registered beside each tile, in a fence of the vertical
channel west of it that holds the tile's micro-op and line-store write
registers, so that they cross the array once and only per-tile nets run to
each tile's pins. The rest of the top's logic is fenced into the control
column for global placement, with tie cells left free beside the edge
tiles' unused link inputs.

The margins are sized from the nets they carry. At the column's end a
margin carries about 230 shared nets and 4 x 32 per-tile nets, 360 in all.
M2, M4 and M6 give about 41 usable horizontal tracks a micron after the
route adjustments, so 360 nets at half usage need about 18 um, and the
margin is 21.6 um, ten steps of the 2.16 um grid. The outline follows from
the tile side and the top's own cells, as the following table shows (run
array-margins).

============================== ============ ================================
Item                           Value        Derivation
============================== ============ ================================
Channel between tiles          10.8 um      five steps of the 2.16 um grid
Bus margin                     21.6 um      ten steps, from the nets above
Tile grid                      568.08 um    4 x 133.92 + 3 x 10.8 um
                               x 278.64 um  2 x 133.92 + 10.8 um
Core height                    321.84 um    grid and a margin above and
                                            below
Top cells and microcode store  6,971.4 um2  6,269.2 of cells, 702.2 of SRAM
Control column width           45.36 um     6,971.4 / (0.50 x 321.84) =
                                            43.3 um, rounded up on the grid
Die                            637.20 um    1.08 + 45.36 + 10.8 + 568.08 +
                               x 324.00 um  10.8 + 1.08 um
Aspect                         1.97:1
============================== ============ ================================

The table is of the first PE's 133.92 um tile. With the revised tile
(144.72 um) and the top RTL of commit 9727e91 the column is sized at 40%
instead of 50%, because at 50% and at 45% the global route overflowed in
the column beside the microcode store's pin edge, where the sequencer and
the row tracker meet the store's 139 pins (run array-column-route). The
top cells and the store take 8,158.1 um2, so the column is
8,158.1 / (0.40 x 343.44) = 59.4 um, rounded up to 60.48 um, and the die
is 695.52 x 345.60 um (2.01:1).

The first routed top (run array-route-iter20) had 10.8 um channels all
round the grid and the micro-op broadcast from one register in the column.
Its global route overflowed at the ends of the vertical channels west of
columns 1 and 2, where the buses of the top row turned down from the north
channel and those of the bottom row up from the middle channel, at the
tiles' corners that the diagonal links cross
(``doc/img/vpa_array_congestion_old.png``, drawn by
``flow/scripts/congestion_picture.py`` from the global router's report).
``doc/img/vpa_array_routed.png`` shows the top routed on the revised tile
with the column at 40% (run array-stale-results, drawn by
``flow/scripts/layout_picture.py`` from its final DEF with M8, M9 and V8
hidden): the control column on the west, the routing in the margins and
channels, and the M7 straps over the tiles, which are drawn as their
outlines since the DEF holds no tile layout.

The margins alone do not remove the overflow. On the floorplan of the
table, CUGR leaves 2,599 wire overflow after 10 passes (2,812 on the first
floorplan). Holding back 90% of M2, M4 and M6 in the middle channel beside
the tiles, to push the bottom row's buses into the south margin, made
FastRoute route them over the tiles on both sides of the channel instead
(``doc/img/vpa_array_congestion_margins.png``), so that setting was
dropped. Detailed routing has not been run on this floorplan, because its
global route still overflows.

7. Power
========

7.1 Grids
---------

The tile's grid is made of M1 and M2 rails with M5 and M6 straps, and its M6
straps are its supply pins. The top adds M7 straps over the tiles and the
channels, M8 and M9 meshes, a grid of its own over the microcode store, and
bumps at 50 um pitch over the whole array, VDD and VSS alternating. Over the
die of 635.04 x 324.00 um that is 13 x 6 = 78 bump sites, 39 of each rail.
The top row of bumps is at y = 275 um, because a 16 um pad at 325 um would
leave the die. Each bump enters sign-off as points on the M9 straps under
its pad.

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
clock pins. A tile's clock buffers are spread over its whole area, so the
top's drop at every tile's supply pins is held to 1.7%, and the top's own
cells to 1.9%.

7.3 Top grid
------------

The top grid is sized for the currents in the following table, at the virus
power and 0.63 V. They are estimates, because the line stores and the
microcode store have only a typical-corner view.

========================== ========== ========== ===============================
Load                       Power      Current    Source
========================== ========== ========== ===============================
Tile, each of eight        18.36 mW   29.1 mA    the tile's sign-off power run
Microcode store            5.0 mW     7.9 mA     3.0 mW Liberty and 2 mW active
Top's own cells            10.3 mW    16.4 mA    the top's sign-off power run
Total                      162 mW     257 mA     6.6 mA a bump of each rail
========================== ========== ========== ===============================

The tile's power is that of its sign-off run on the routed tile (run
tile-clean-route), and the top's cells' that of the sign-off run on the
routed top (run array-route-iter20).

In the grid analysis a macro's current enters at the middle of each of its
supply pin shapes. A tile's 29 mA therefore rises from the middle of its 25
M6 straps of each rail into the M7 straps beside its centre line, and the
microcode store's 7.9 mA enters at the middle of its 56 M4 bars of each
rail. The store is in the north-west corner, about 70 um from the nearest
VDD bumps at (25, 225) and (75, 275) um, so its drop is set mainly by the
M8 and M9 mesh between them. Straps of width w every p um of each rail give
the mesh a sheet resistance of 0.401 p / w ohm a square on each layer. The
M7 segment between two M8 crossings carries a tile's centre-line current,
and its drop falls with the square of the M8 pitch.

M8 and M9 carry power only, so both meshes are close to the densest that
their rules allow. Straps of 2.0 um (the widest M8) need 1.0 um spacing,
and a VDD and VSS pair every 6.25 um gives 1.25 ohm a square, against 6.3
with the first grid's 1.6 um straps every 25 um. The pitch divides the bump
pitch, and the offset puts three straps of its own rail under every 16 um
pad. M7 stays at the tile's 5.4 um pitch and its widest strap of 0.544 um,
because it also carries the top's north-south signals.

The microcode store has M5 straps of 0.408 um (the deck allows M5 up to
0.48 um) at a 2.4 um pair pitch, which cross every bar, with a VDD and a VSS
strap about 0.3 um either side of the centre line. A bar carries 0.14 mA,
so the bar itself adds 0.2 mV. M6 straps of 0.544 um every 2.7 um join the
M5 straps to the core's M7, and each bar meets its strap through 7 cuts.
The cut pitches are 0.078 um from M6 to M7 and 0.114 um from M8 to M9,
wider than pdngen's own, whose via arrays break the deck's rules.

The grid was chosen from static analyses of the top's floorplan database
with 21.6 um bus margins (die 635.04 x 324.00 um), with the current of the
tiles and the microcode store only, 152 mW at 1.0 times the virus power.
The top's cells were not placed at that stage and draw about 6% of the
current. The worst VDD drops of the options are given in the following
table (estimates).

========================================== ========== ========== ==========
M8 and M9 straps, microcode store          Sheet      Microcode  Worst tile
                                           ohm/sq     store
========================================== ========== ========== ==========
1.6 um every 25 um, M4 to M5 vias only     6.3        3.90%      2.79%
1.6 um every 12.5 um, M4 to M5 vias only   3.1        2.91%      1.93%
1.6 um every 6.25 um, M4 to M5 vias only   1.57       1.50%      0.89%
1.6 um every 6.25 um, own M5 and M6        1.57       1.19%      0.92%
2.0 um every 6.25 um, own M5 and M6        1.25       1.06%      0.79%
========================================== ========== ========== ==========

With the last grid the VSS bounce is 0.57% at the microcode store and 0.79%
at the worst tile. The own map of the top's clock-tree database on the same
floorplan, with this grid and its placed cells, reads VDD 1.68% at the
microcode store and VSS 0.91%, at 168.7 mW (1.0 times the virus power, with
19.9 mW from STA for the top's cells and the store's Liberty power). There
the top's drop at the tiles' M7 is at most 0.37%, and the clock-tree cells
of both levels reach VDD 1.18% and VSS 0.61% against 2.0%. All these
figures are estimates. The grid has not yet been routed over or through the
deck's rule check.

7.4 IR maps
-----------

The own IR maps (``make ir-maps``) are hand-off pictures and the source of
the clock-tree sum, while sign-off alone judges each level's limit. Each map
runs at exactly the virus power (scale 1.0) at the slow corner, against the
budgets of section 7.2, and its verdict lines, ``power.tsv`` and picture
state that power. Their sources of power are given in the following table.

============ =============================================== =====================================
Map          Cells                                           Macros
============ =============================================== =====================================
vpa_tile     STA from the register toggles of the workload   line store: Liberty and 4 mW
             run (RTL trace, mean of the eight tiles),
             propagated through the logic, duty 0.5, wires
             estimated from placement
vpa_array    the same, for the top's own cells               each tile: ``power_mw`` of the tile's
                                                             sign-off report, which must come from
                                                             the same tile database; microcode
                                                             store: Liberty and 2 mW
============ =============================================== =====================================

The top's map stops with an error when the tile's report cannot be read or
gives no power (``make ir-maps-bad``). The clock-tree sum adds the tile's
own map, at that map's power, to the top's map at every copy.

On the routed tile (run tile-clean-route) the own map reads VDD 0.709%
(4.47 mV at the line store) and sign-off 0.498% (3.14 mV at the same SRAM).
Both run at 1.0 times the virus power and feed the tile along its M6
straps, and an analysis of the same database with sign-off's instance power
and the own map's feed points also read 3.14 mV, so the difference is the
power. The own map's 33.3 mW comes from register toggles propagated through
the logic by STA, which puts 14.7 mW on the combinational cells, while
sign-off's 18.36 mW comes from a gate-level simulation of the final
netlist, with 4.0 mW there.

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
Micro-op        4 of 4 cycles                 SRAM output register,
                                              broadcast register,
                                              distribution register, tile
                                              input register
=============== ============================= ============================

The micro-op must be registered in every tile within 4 cycles of the start
of the sequencer's SRAM read, and all four are used. The broadcast register
sits beside the sequencer, so that the wire across the die to the
distribution registers beside the tiles starts at a flop and their clock
gates open from a register. The write lanes choose their free slots from
the broadcast register, so a line-store write still reaches its tile in the
same cycle as its micro-op.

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

A clock gate's enable must come from a register or from a pointer, never
from a tile input port in the same cycle, because the gates are clocked
ahead of the flops they drive. In a receive FIFO the gate of the entry under
the write pointer is therefore open whenever the FIFO is not full, and that
entry takes the link data at every such edge. The word counts only when the
write pointer moves past it. The transmit register keeps a refused word
through its data input, so ``tx_stop`` reaches no gate, and the tile input
registers for micro-ops and line-store writes have no clock gate.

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
the period. The collector drives it straight from the ready register of its
input stage for that tile, so the 60% holds only the register's clock to
output and the wire from the control column.

The register of ``rst_n`` at the tile pin adds one cycle of reset latency,
so a tile leaves reset one cycle after its fence's reset copy. The
register of the line-store write inputs adds one cycle of write latency, so
a word enters the write FIFO one cycle after the ports, and one more word
can be in flight behind ``lsw_ready`` (section 10.4).

8.4 Paths across the top
------------------------

The control column and the registers fenced beside each tile are up to
about 550 um apart, and a repeated wire over that distance takes 350 to
500 ps. A path may therefore cross between the column and a fence or a tile
only once in a cycle, and only shallow logic may stand after the crossing.
Every crossing starts and ends at a register, and no logic stands ahead of
one. The crossings are listed in the following table.

======================== ============================== ==============================
Signal                   Launched by                    Captured by
======================== ============================== ==============================
Micro-op                 broadcast register, column     micro-op register, fence
Line-store write word    lane stage, column             write register, fence, which
                                                        loads whenever a lane holds a
                                                        word for its tile
Line-store write valid   the tile's bit of each lane's  ``lsw_valid`` register, fence
                         ``lane_pending`` and the
                         tile's port-taken flag of the
                         broadcast register, column
``rst_n`` of the fence   reset copy of the row, column  reset copy, fence
``rst_n`` of the tile    reset copy, fence              tile pin register
``lsw_ready``,           tile                           column register of the
``sts_busy``                                            blocked tiles and of
                                                        ``sts_busy``, and the
                                                        fence's own copies
``sts_err``,             tile                           column registers
``sts_row_done``
``res_valid``,           tile                           collector input stage,
``res_data``                                            column
``res_ready``            collector input stage, column  tile, in the same cycle
                                                        (section 8.3)
``res_afull``            tile                           collector hold register
``uop_hold``             collector hold register        tile pin register
======================== ============================== ==============================

The write lanes choose a free slot for their staged words in the column,
and each fence repeats that choice for its own tile. The broadcast register
keeps a port-taken flag for each tile, set for an EXEC without ``lsw_slot``
that selects the tile, and each lane keeps the tile of its staged word
one-hot in ``lane_pending``. The fence takes copies of its tile's
``sts_busy`` and ``lsw_ready`` at the tile's pins, on the same edges as the
column's register of the blocked tiles. ``lsw_valid`` is then the OR of the
tile's two pending bits, gated by the port-taken flag and by the copies,
which is two gate levels after the crossing. Both choices are formed from
registers that take the same values in every cycle in which the fence is
out of reset, so the fence registers ``lsw_valid`` high exactly when a lane
sends a word to its tile.

The core reset reaches the fences in two hops. The synchronizer's second
stage loads one copy for each row, kept in the column and placed at its
east edge by its loads, and each row copy loads the reset copy of the four
fences of its row. Apart from the row copies, the synchronizer's own net
loads only the copies of the column's units (section 5), so it ends in the
column and carries no reset tree, and the row copies' nets carry no other
load. The copies are listed in the following table with the group that
each must be placed in.

============================================ ================== ===========================
Register                                     Group              Loads
============================================ ================== ===========================
``u_distribution.g_row_reset[0].reset_n``    ``control_column`` fences of tiles 0 to 3
``u_distribution.g_row_reset[1].reset_n``    ``control_column`` fences of tiles 4 to 7
``u_distribution.g_uop[t].reset_n``          ``write_lane_t``   fence ``t`` and tile ``t``
``reset_n`` of each core unit                ``control_column`` the unit's own registers
============================================ ================== ===========================

Each register on the column side adds one cycle to its path. The registered
``lsw_ready`` adds a word in flight to the write FIFO (section 10.4), and the
fence's copies use it on the same edge, so they add no word. The registered
``sts_row_done`` delays the count of rows written by one cycle, which only
delays a waiting EXEC, and the writes of a row end well before its wait
(section 10.3). The collector's input stage delays each result by one
cycle and, with two entries, still takes one result a cycle. The reset
copies delay both the assertion and the release of the core reset, in the
order of section 5. A tile therefore sees the reset for as many cycles as
the column, and no control output depends on the fences or the tiles before
the first START.

Paths inside the column are shortened as well, without a change at any
port. The splitter tests whether the row of the next beat may be written a
cycle ahead, against ``row_limit`` (``out_row`` plus ``RAW_ROWS``), which the
sequencer keeps as a register beside ``out_row``, so that a beat reaches the
lanes through one multiplexer. The collector keeps its round-robin pointer
decoded, as the mask of the tiles after the last one served, so that its
choice is one-hot and selects the 133-bit beat and the packers' take with
AND-OR gates. The other paths are listed in the following table.

=============================== ==================================================
Path                            Structure
=============================== ==================================================
``running`` to the splitter's   The splitter's ``accepting`` is a register of its
take                            own in the sequencer, set while ``running`` stays
                                high, so it is low in the cycle after START
Take to the input stage         Both data registers of each skid buffer are
                                clocked through a gate, so the sink's ready
                                reaches two enables instead of 130 selects
Take to ``octet_previous``,     Clocked through a gate each, with data inputs
pop to the lane stage's word    that depend on registers alone
Row wait to the stall           ``row_needed`` (``out_row`` plus ``AHEAD``, at
                                most ``ROWS``) is a register, updated with
                                ``out_row`` and ``ahead``
LOOP word bypass to the loop    The count field's 16-bit decrement, which equals
count                           the decrement of its 17-bit count, 0 standing for
                                65,536
Packer's column to its row end  The core configuration holds the last column
                                (``OUT_WIDTH`` minus 1) from START on
``res_valid`` to the packer's   Both counts are formed ahead, and the arrival
stage count                     picks one
=============================== ==================================================

9. Throughput
=============

9.1 Capacity of a tile
----------------------

The resources that one micro-op offers are listed in the following table. A
pair offers twice as much.

======================= =========== ============================================
Resource                A micro-op  Note
======================= =========== ============================================
Micro-op issue          1
ALU lane operations     4 ALUs      each one 32-bit, two 16-bit or four 8-bit
                                    lanes, in a linear chain
Crossbar operands       7           A, B0 to B3 and the two multiplier operands
Packed-operand lanes    8           four operands of two lanes, tap sums or
                                    window kernels
Multiplier              1 or 4      one 16x16 or four 8x8 lanes
Sorter                  1           one window
Post result             1
Register write          1
Result push             1
Link sends              2           to two different directions
Link reads              2           ``LINK0`` and ``LINK1``
Pack elements           2           one in each pack destination
Line-store port         1           one read, pack-word write or top write
======================= =========== ============================================

Each destination takes its own source, so one micro-op can, for example,
push a suppression result from the sorter, send a median north, forward a
boundary value west and pack two different planes.

9.2 Counting rules
------------------

Cycles are counted per output row of a strip, on the busiest tile of the
strip, in steady state over whole rows. A row costs at least as many cycles
as the micro-ops issued for it, and at least as many as the line-store
accesses it needs (window reads, pack-word writes and top writes). The
px/cycle of the array is the frame's output pixels of a row divided by the
cycles of a row.

A single-stage 3x3 row of ``G = ceil(W/8)`` groups costs exactly ``8G``
cycles, whether it is unrolled in the microcode or runs its regular groups
in a re-armed inner loop (section 9.3). The reads of the next row's first
two words are placed in the last group of the row (section 9.4), so the row
needs no extra cycles for its window.

A graph of stacked 3x3 stages runs all its stages in the same micro-ops,
each stage a fixed number of groups behind the one that feeds it, so a row
costs the issue cycles of one stage. In the pair graphs each stage computes
only its strip's own columns and takes two boundary values a row from the
east strip (graph datasheet, section 8).

A plane that is read through a 3x3 window is kept as a ring of 3 rows: two
older rows read back and the newest written through into its window lane.
The raw pixel plane needs a fourth row, because the splitter writes a whole
row ahead of the tile. The rings of a tile must fit in 256 words, which sets
each graph's strip limit (``STRIP_LIMIT``).

9.3 Budget per graph
--------------------

The three single-tile graphs run on every tile in broadcast mode. Their
formulas are those of the Gondar-VPA graph datasheet, section 2, and their
budgets are given in the following table.

=========================== ========= ========= =========
Item                        Gaussian  Median    Sobel
=========================== ========= ========= =========
Apron ``A``                 1         1         1
ALU ops a pixel (capacity)  3 (4)     0 (4)     4 (4)
Packed-operand lanes        4 (8)     0 (8)     6 (8)
Multiplies a pixel          0         0         0
Sorter windows a pixel      0 (1)     1 (1)     0 (1)
Post results a pixel        1 (1)     1 (1)     1 (1)
Slots a group: reads        3         3         3
Slots a group: top writes   1         1         1
Rows stored (at least)      4         4         4
Bytes a strip pixel         4         4         4
Strip limit ``W + 2A``      512       512       512
Write-buffer need (words)   38        38        38
Cycles a row                8G        8G        8G
px/cycle a tile             1.0       1.0       1.0
px/cycle of the array       8.0       8.0       8.0
Binding resource            issue     issue,    ALUs,
                                      sorter    m_axis
=========================== ========= ========= =========

The write-buffer need is the rule of section 10.3 at 512-pixel strips.

Sobel with 16-bit results fills ``m_axis`` exactly, since eight tiles
produce eight 16-bit results a cycle and a beat holds eight. Any cycle with
``m_axis_tready`` low is then lost throughput, taken up by the result FIFOs
and the hold.

A row of ``W`` results takes ``G = ceil(W/8)`` groups of 8 cycles. Rows of
up to 24 groups are unrolled in the microcode. Wider rows run their regular
groups in a re-armed inner loop placed right after the row's LOOP word, with
the row loop's explicit start at the inner loop's first body word
(interface specification, section 8), as the pair graphs do. After the
first row no cycle is spent on LOOP words, so every row costs exactly ``8G``
cycles. The wide-strip rates are given in the following table.

======== ===== ============= ============== =============== ===================
``W``    G     Cycles a row  px/cycle tile  px/cycle array  Binding resource
======== ===== ============= ============== =============== ===================
192      24    192           1.000          8.00            issue
504      63    504           1.000          8.00            issue
509      64    512           0.994          7.95            issue, last group
                                                            3 positions idle
======== ===== ============= ============== =============== ===================

The largest strip for 8 strips with ``A = 1`` is ``W = 509``, because
``ROW_WIDTH`` is at most 4,080. The goal of 8.0 px/cycle is met at every
``W`` that is a multiple of 8 up to 504. Any other width loses the unused
positions of its last group and delivers ``8W/8G`` px/cycle, which stands as
a listed miss (7.95 px/cycle at ``W = 509``). The top's writes keep up at
the widest strips, as derived in section 10.3. The rows stored are 4 at
512-pixel strips, and narrower strips keep up to 7 so that the splitter can
run further ahead.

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

Top writes use only the free slots, and lockstep tiles have the same free
slots, so the tiles that share a write lane must find all their words inside
the free slots that they have in common. The pair graphs run in table mode
with the slot tables of the graph datasheet, sections 6.4 and 7.4. Only the
A tiles take top writes, and the A tiles of a lane load the same tables, so
they have the same free slots, which the program marks with ``lsw_slot``.
The count per write lane at the widest strips is given in the following
table.

=============== ====== ============ ========================= ============ ============== ==============
Graph           W      Tiles a lane Slots used a tile,        Free slots   Lane words, a  Spare, a row
                                    a row                     a row        row
=============== ====== ============ ========================= ============ ============== ==============
3x3 filters     504    4            192 of 504                312          256            56 (0.89 in 8)
3x3 filters     509    4            195 of 512                317          256            61 (0.95 in 8)
Canny pair, A   334    2            126 of 336                210          84             126 (3 in 8)
Harris pair, A  366    2            207 of 368                161          92             69 (1.5 in 8)
=============== ====== ============ ========================= ============ ============== ==============

Both pair graphs keep at least one free slot in eight beyond their words on
each lane. The 3x3 filters fall short of it at their widest strips (56 spare
slots in a row of 504 cycles and 61 in a row of 512), which costs them no
rate, because a lane needs 256 of its 312 or 317 free slots and its writes
of a row end before the row's ``seq_wait`` (section 10.3).

9.5 Pair graphs
---------------

The Canny and Harris pairs run on the four columns, with the south tile (A)
fed by the splitter and the north tile (B) returning results. Their
definitions, mappings, budgets per half and slot tables are those of the
graph datasheet, sections 6 and 7. The resources that bind each half are
listed in the following table.

==================== ============================== ==============================
Half                 Binding resource               Also used in full
==================== ============================== ==============================
Canny, tile A        sorter (median)                none
Canny, tile B        sorter (suppression)           crossbar operands, pack
                                                    destinations
Harris, tile A       multiplier (3 of 4 lanes, a    none
                     second pixel needs 6)
Harris, tile B       multiplier (4 lanes)           sorter, pack destinations
==================== ============================== ==============================

Each half therefore does one pixel a micro-op, and a row costs ``8G``
cycles for ``4W - 4`` output pixels. The rates at the widest and narrowest
strips are derived in the graph datasheet, section 8.3. Neither graph
reaches 4.0 px/cycle at any strip width, for two reasons that the
datasheet counts: every stage spends two issue cycles a row on the east
strip's boundary values, and the last strip's four easternmost results of
each row lie beyond the frame. The goals of 4.0 px/cycle for
``canny_px_per_cycle`` and ``harris_px_per_cycle`` therefore stand as listed
misses, and so does 8.0 px/cycle for ``filter_px_per_cycle`` at strip widths
that are not a multiple of 8 (section 9.3). Run ``canny`` measured 0.24
px/cycle on the first PE (graph datasheet, section 9). On the revised PE the
bench measures 3.964 px/cycle for Canny at W = 334 and 3.967 for Harris at
W = 366, both at full rate (runs ``canny`` and ``harris``, tile RTL of
commit 4c0e732).

10. Sizes
=========

10.1 Cell counts
----------------

The tile is planned at 26,000 cells, and its sign-off target is 52,000
cells, twice that, so a synthesized tile above 78,000 cells fails the size
check. The top's own logic is planned at 25,000 cells (14,000 and about
11,000 for the two write buffers), with a target of 50,000 cells, and fails
the size check above 75,000 cells synthesized. The sizes built so far are
given in the following table. The top's counts of run ``array-top-crossings`` are those of the synthesis
report, which counts the eight tile instances and the microcode store as 9
of the cells.

============================== ============ ==================================
Item                           Cells        Note
============================== ============ ==================================
Tile, first synthesis          64,258       run ``tile-link-depth``, at
                                            ``LINK_DEPTH`` 2 (65,930 at 4,
                                            69,090 at 8), 9,403 flops
Tile, synthesis after the      about 60,300 ``LINK_DEPTH`` 2
timing restructuring
Tile, placed                   61,615       8,903 um2 of cells, 133.92 um
                                            die (section 6.1)
Top's own logic, first         49,487       run ``array-first-placement``
synthesis
Top's own logic, placed        43,109       run ``array-placement``, two
                                            24-word write buffers
Top, synthesis on the revised  49,654       run ``array-revised-trial``,
PE                                          commit c0f70b2
Top, synthesis with the die    51,318       run ``array-top-crossings``,
crossings registered                        commit 17476e3, 10,849 flops,
                                            109 clock gates, 7,452 um2
Top, synthesis with per-tile   50,281       run ``array-top-crossings``,
write flags and reset copies                commit 8a25b3f, 10,876 flops,
for each row                                109 clock gates, 7,379 um2
Top, synthesis with a reset    48,675       run ``array-top-timing``,
copy in every unit and gated                commit 9727e91, 10,910 flops,
wide registers                              116 clock gates, 7,273 um2
Tile, revised PE, synthesis    76,203       run ``tile-link-depth``, tile
                                            RTL of commit 4c0e732, at
                                            ``LINK_DEPTH`` 2 (77,872 at 4,
                                            81,607 at 8), 10,085 flops
Tile, revised PE, routed       86,601       run ``tile-revised-route``,
                                            11,641 um2 of cells, 144.72 um
                                            die
============================== ============ ==================================

The estimate below was made before the revised PE was synthesized. Its
flops are counted from its structure, and its cells are estimated for each
unit as 3.2 cells a storage flop, the slope of a FIFO entry in run
``tile-link-depth``, plus a count of the unit's logic cells from its structure. The same count made for
the first PE gives 62,400 cells against its synthesized 64,258, so every
logic count is scaled by 1.06. The revised tile at ``LINK_DEPTH`` 2 is given
in the following table, and the stores are derived in section 10.5.

======================================= ======= =============
Unit                                    Flops   Cells
======================================= ======= =============
Link receive FIFOs, ``LINK_DEPTH`` 2    560     2,800
Transmit paths                          640     2,600
Write FIFO and input register           592     2,300
Contexts                                1,408   5,200
Slot tables and table-mode bit          465     1,900
Register file                           512     2,200
Loop buffer                             512     2,200
Window lanes and taps                   1,704   11,100
Pack destinations                       264     1,400
Operand crossbar                        0       9,800
Packed operands                         0       6,500
ALU chain                               0       4,700
Multiplier                              274     3,800
Sorter                                  250     1,900
Post stage                              0       500
Pipeline registers and destinations     682     3,800
Result FIFO                             532     2,300
Issue and loop control                  270     1,400
Address generators and row wrap         110     900
Status and reset                        56      300
Total                                   8,831   67,700
======================================= ======= =============

The estimate gave about 67,700 cells at ``LINK_DEPTH`` 2, about 69,400 at
4 and 72,500 at 8. Synthesis gave 76,203, 77,872 and 81,607 (1,254 more
flops than counted, and about 12% more cells), above the 52,000-cell
target and, at depth 2, under the 78,000 cells of the size check. The slot tables of section 2.8 and the wrap of the
address generators account for about 2,000 of these cells, of which the
465 table flops take about 1,500 and the two 16-entry read multiplexers
most of the rest. The revision removes 1,510 flops of transmit queues and
661 of write FIFO, about 9,300 cells with their read multiplexers, and
spends about 10,800 cells on the window kernels of the packed operands,
the 4-bit window taps, the second link operand, the multiplier's byte
selects and lane controls, the destination selects, the pack destinations
and the three added context words. The window lanes with their taps, the
operand crossbar, the packed operands and the contexts dominate, with about
32,600 cells together, half the tile. The crossbar, the packed operands,
the ALU chain, the multiplier and the sorter alone come to about 26,700
cells, so the planned 26,000 cells cannot be met with the units that the
Gondar-VPA requirements name and the function that the pair graphs need.

The top's units are unchanged by the revision except its two write
buffers, which grow from 24 to 38 words of 65 bits (section 10.3), from
3,120 to 4,940 flops. At the 3.5 cells a flop of the planned buffers
(11,000 cells for 3,120 flops) that adds about 6,400 cells. The top's plan
becomes about 31,400 cells, and its placed size of 43,109 grows to about
49,500, just under its 50,000-cell target. Synthesized, the top came to
49,654 cells, and to 51,318 once its die crossings were registered
(section 8.4). The per-tile write flags, the fences' copies of ``sts_busy``
and ``lsw_ready``, the reset copies for each row, ``row_limit`` and the
decoded collector pointer add 27 flops in all, and the one-hot selects they
allow bring the top back to 50,281 cells, above the 50,000-cell target and
under the 75,000 of the size check. A reset copy in every core unit and
clock gates on the wide registers behind the splitter's take (section 8.4)
add 34 flops and 7 clock gates, and the selects they remove bring the top to
48,675 cells, under the 50,000-cell target. Across the array the revision still
saves flops, because eight tile FIFOs lose 9 entries of 73 bits each
(5,256 flops) while the two write buffers gain 28 entries of 65 bits
(1,820 flops).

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
broadcast, distribution, tile input, port to ``S1``)     5
Micro-ops issued while ``res_afull`` and the collector's
hold are registered                                      2
Total                                                    12
======================================================== =========

Twelve of the 16 free entries are used, so 4 remain. Loop-mode issue stops
one cycle after ``uop_hold`` reaches the tile, which is no later than the
sequencer stops. The collector's input stage holds at most two results that
have already left the FIFO, so it does not change this count.

10.3 Write buffers
------------------

The stream delivers a stored strip row of ``N`` words to one lane at 2 words
a cycle, and then moves on to the next strip and the other lane. In
broadcast mode a lane writes only into the free slots that its tiles have
in common, at a rate ``r`` of words a cycle, and no word waits in a tile.
A lane therefore takes the first ``D`` words of its segment at the stream
rate and the rest at ``r``, where ``D`` is the depth of its buffer. Both
lanes stay busy if the other lane's stored words last that long, that is if

``D >= N / (2 - r/2)``

For a 3x3 kernel at 512-pixel strips, ``N = 64`` and ``r = 5/8``, which
gives ``D >= 38``. The Canny pair at its widest strip needs 25 words
(``N = 42``, ``r = 5/8``) and the Harris pair 26 (``N = 46``,
``r = 7/16``). The buffers are built 38 words deep, the least that this rule
allows.

With both lanes busy, each lane sends 4 x 64 = 256 words a row at 5/8 of a
word a cycle, which takes about 410 cycles. Counted cycle by cycle at every
phase of the row, with only two free slots in the last group and the stream
held while a buffer is full, the writes of a row end no later than 458
cycles after its first beat at ``W = 504`` and 462 cycles at ``W = 509``.
Both end before the ``seq_wait`` of the row's last group, at cycle 496 of
the 504-cycle row and cycle 504 of the 512-cycle row.

10.4 Tile write FIFO
--------------------

In broadcast mode every top write reaches the tile with the micro-op whose
free slot it takes, one marked with ``lsw_slot`` or of another kind. It
passes the input register and the write FIFO and is written when that
micro-op is in S1, so the FIFO never holds more than one word. In loop mode
the top cannot see the tile's free slots. ``lsw_ready`` is registered and
high only while the FIFO is empty after the edge. The top takes it into a
second register in the control column before the write lanes use it
(section 8.4), so the lanes see the FIFO's first word one cycle later than
the tile's register shows it, and one more word can be sent in that cycle.
The fence's copy of ``lsw_ready``, which gates ``lsw_valid``, is taken on
the same edge as the column's register, so it adds no word.
Up to 7 words can then be in flight between the tile's register and the
FIFO, one of them in the tile's input register (section 8.3). The FIFO is
built with 7 entries. With a 3x3 loop that frees 5 slots in 8, the tile then
takes about 6 words in every 16 cycles, three times the one word a group
that a row needs.

10.5 Stores of the revised tile
-------------------------------

The stores of the revised tile and the reason for each size are listed in
the following table.

====================== ============================ ===========================================
Store                  Size                         Reason
====================== ============================ ===========================================
Transmit paths n, s    6 words each, register       A pair link carries a word every cycle, read
                       included                     8 cycles after it is sent. When issue stops,
                                                    8 words are sent that the receiver has not
                                                    popped, and at ``LINK_DEPTH`` 2 the receive
                                                    FIFO holds 2 of them
Transmit paths e, w    1 word, the transmit         At most two boundary words of a row wait on
and diagonals          register                     an e or w link, and the receive FIFO holds
                                                    both. The diagonals carry no pair traffic.
                                                    A loop-mode stream on these directions
                                                    passes 1 word in 8 cycles (section 2.6)
Write FIFO             7 entries of 73 bits         Section 10.4
Contexts               4 of 11 words                Two behaviours a tile in each pair graph
                                                    give four combinations, one index each
                                                    (graph datasheet, sections 6.2 and 7.2).
                                                    Eleven words hold the fields of the
                                                    interface specification, section 7.6
Slot tables            16 line-store entries of     The pair programs use at most 12 line-store
                       22 bits, 16 enable entries   and 16 enable entries at any strip width
                       of 7 bits                    (section 2.8)
Window lanes           6 lanes of two words and a   A filter's last group reads two words into
                       two-word queue               each lane before its double advance, and the
                                                    pair graphs write each plane word through
                                                    at most two words ahead of its use
Window taps            2 windows of 9 elements of   One register of taps for each window, as
                       8 bits                       in the first PE
Pack destinations      2 of 64-bit assembly and     Two planes in tile B of both pair graphs.
                       64-bit pack word             The pack word lets a write fall anywhere in
                                                    the 8 cycles after its word completes, so
                                                    that two planes completing in the same slot
                                                    are written in different slots
Loop buffer            8 micro-ops                  Gondar-VPA requirements
Register file          16 x 32 bits                 Gondar-VPA requirements
Receive FIFOs          8 of ``LINK_DEPTH`` x 32     Gondar-VPA requirements, 2 to 8 entries.
                       bits                         At 2, 4 and 8 entries they hold 512, 1,024
                                                    and 2,048 data flops
Result FIFO            32 x 16 bits                 Section 10.2
====================== ============================ ===========================================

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

The tile has no ``test_mode`` port, because its reset arrives already
synchronized from the top, so its modes are set by ``scan_en`` alone.

Chains are first stitched by place, along a serpentine of 5.4 um bands.
In the tile they are stitched again once the clock tree is built, in order
of clock arrival. The flops of each tree leaf stay together, and leaves are
taken latest first in 3 ps buckets, so that no shift hop lands on a flop
clocked more than one bucket later than its source. The first and last flop
of each chain face ports and are taken from the flops nearest the mean
arrival, because registers on port paths must be clocked near that mean.
Stitched by place alone, the routed tile had needed 5,089 hold-buffer
chains on scan inputs, out of 9,283 hold buffers (run tile-clean-route).
The top's chains keep their placed order, since an order by arrival would
join the control column and the write-lane fences across the array.

Hold is repaired in each mode against its own constraints: setup and hold
in ``func``, then hold at the shift clock. In the second pass ``scan_en``
is left free, because OpenSTA passes no edge through a clock gate whose
test enable is held at 1, and every path is then timed at 10 ns, so no
setup check stops a hold buffer on a shift path.
