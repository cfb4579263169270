.. ==========================================================================
.. graphs.rst : Gondar-VPA graphs, programs and expected rates
.. ==========================================================================

==========================
Gondar-VPA graph datasheet
==========================

1. Formats
==========

Every graph reads 8-bit unsigned pixels and cuts the frame into strips as
described in the interface specification, section 5. A graph with apron
``A`` turns an input frame of ``STRIPS x W + 2A`` columns and ``ROWS`` rows
into an output frame of ``STRIPS x W`` columns and ``ROWS - 2A`` rows. Output
pixel ``(y, x)`` is centred on input pixel ``(y + A, x + A)``. Frame edges are
not padded.

A 3x3 window is written ``w[r][c]`` with ``r`` and ``c`` from 0 to 2, ``w[1][1]``
being the centre. The bit-exact reference is the package ``vpa_model``
(model/vpa_model.sv), and the programs are built by the assembler in
tb/vpa_tb_program.sv.

2. Single-stage filters
=======================

2.1 Definitions
---------------

The three filters have an apron of 1. The Gaussian and the median give 8-bit
results and the Sobel magnitude 16-bit results.

==================== ==========================================================
Graph                Result
==================== ==========================================================
3x3 Gaussian         ``(S + 8) >> 4`` with ``S = sum k[r][c] x w[r][c]`` and
                     ``k = [1 2 1; 2 4 2; 1 2 1]``
3x3 median           Fifth smallest of the nine taps
Sobel magnitude      ``|gx| + |gy|`` with
                     ``gx = (w02 + 2 w12 + w22) - (w00 + 2 w10 + w20)`` and
                     ``gy = (w20 + 2 w21 + w22) - (w00 + 2 w01 + w02)``
==================== ==========================================================

2.2 Context
-----------

The Gaussian runs in two 16-bit lanes. ALU 0 adds the corner pairs to twice
the edge pairs, ALU 1 adds four times the centre in the low lane and ALU 2
adds the lanes. The post stage supplies the rounding, since its shift of 4
computes ``(x + 8) >> 4``. The Sobel magnitude forms ``gx`` in the low lane
and ``gy`` in the high lane, takes both absolute values and adds the lanes.
The median uses the sorter alone. The context words are listed in the
following table, with packed operands given as (low lane, high lane).

====== ============================== ============================== ======================
Field  Gaussian                       Sobel magnitude                Median
====== ============================== ============================== ======================
PK0    ``w00 + w02``, ``w20 + w22``   ``w02 - w00``, ``w20 - w00``   unused
PK1    ``w01 + w21``, ``w10 + w12``   ``w12 - w10``, ``w21 - w01``   unused
PK2    unused                         ``w22 - w20``, ``w22 - w02``   unused
ALU 0  ``PK0 + (PK1 << 1)``           ``PK0 + (PK1 << 1)``           unused
ALU 1  ``+ (w11 << 2)``               ``+ PK2``                      unused
ALU 2  HADD (sum of the lanes)        ABS                            unused
ALU 3  PASSA                          HADD                           unused
Sorter off                            off                            median of window A
Post   ALU 3, shift 4, unsigned 8-bit ALU 3, unsigned 16-bit         sorter, unsigned 8-bit
====== ============================== ============================== ======================

2.3 Row schedule
----------------

A tile makes one result a cycle. A strip row of ``W`` results is cut into
``G = ceil(W/8)`` groups of eight micro-ops. The micro-op in slot ``j`` of a
group uses window offset ``j`` and pushes its result (the last group pushes
only the ``W - 8(G - 1)`` results that exist). Address generator 0 matches
``RAW_LAYOUT``, so its current row is the first input row of the output row
being made, and the word counter counts groups. The slot use of a group is
given in the following table.

====== ==================================== =========================================
Slot   Groups 0 to G-2                      Last group of the row
====== ==================================== =========================================
0      read row +0, word ``wc + 2``, lane 0 read row +1, word 0, lane 0, ``seq_wait``
1      read row +1, word ``wc + 2``, lane 1 read row +2, word 0, lane 1
2      read row +2, word ``wc + 2``, lane 2 read row +3, word 0, lane 2
3      free                                 read row +1, word 1, lane 0
4      free                                 read row +2, word 1, lane 1
5      free                                 read row +3, word 1, lane 2
6      free                                 free
7      advance 1, ``wcnt_inc``              advance 2, ``row_end``
====== ==================================== =========================================

During group ``g`` the window holds words ``g`` and ``g + 1`` of the three
rows, which cover the taps of all eight results. Every read lands at least
one cycle before the advance at slot 7, because a read issued at cycle ``t``
lands at the end of ``t + 1`` and the advance acts first when both meet. The
last group loads words 0 and 1 of the next row's three rows and advances by
two, so the next row starts with a full window and a row costs exactly
``8G`` cycles. A prologue group with the same reads (rows +0 to +2) fills
the window before the first row.

``AHEAD`` is 4, so the ``seq_wait`` in the last group holds issue until row
``out_row + 3`` is stored, which is the newest row that group reads. The
regular groups need no wait, because their rows were complete at the
previous wait. ``RAW_ROWS`` is set as large as the line store allows (up to
7), so that the splitter can run several rows ahead.

The row loop is the outer of the sequencer's two loops. Up to 24 groups the
row is unrolled into the loop body, which makes the row loop free. Wider
strips use an inner loop over the regular groups, whose LOOP word costs one
NOP cycle a row.

All four address generators are set up like generator 0, and the prologue
reads through all of them. The median run takes each read of a group from
generator ``(slot + group) mod 4``. The narrow run reads into lanes 3 to 5
and runs the Gaussian on window B taps and the median on window B, and it
sends its second frame without ``tuser``, which START alone makes the start
of a frame.

2.4 Expected rate
-----------------

With no stall a tile delivers one result a cycle, so eight tiles deliver
8.0 px/cycle. The line store is busy in 3 slots of 8 in a regular group and
6 of 8 in the last, which leaves ``5(G - 1) + 2`` slots a row for the
``ceil((W + 2)/8)`` words the splitter writes. The result port carries half
a beat a cycle with 8-bit results.

3. Loop-buffer program
======================

The loop-buffer run configures context 0 as the Gaussian in tiles 0 to 3 and
as the median in tiles 4 to 7, using MASK before each set of CFG words. The
eight micro-ops of a regular group are loaded once with LOAD. Each row then
runs ``LBRUN`` with ``G - 1`` iterations, waits with WAITLB and broadcasts the
last group, whose ``row_end`` counts the output row. The WAITLB and the
LBRUN add a few cycles a row, so this program is not used for rate figures.

4. Link chains
==============

The link run sends words through a chain of seven hops in loop mode. The
source loops over eight micro-ops that send the immediates 1 to 8, so a lost
or repeated word breaks the pattern. Each forwarder loops over one micro-op
that pops the receive FIFO facing the previous tile and sends the word on.
The receiver pops, pushes the word as a 16-bit result and may idle for
further loop entries. Gap entries use a context that does not select
``LINK``, because the tile treats any EXEC whose context selects ``LINK`` as
a read. The chains used are listed in the following table.

===== ================================================ ======================================
Chain Path (direction of each hop)                     Receiver
===== ================================================ ======================================
1     3 nw 6 sw 1 w 0 n 4 e 5 se 2 ne 7                every cycle, or idle 1 cycle in 2
2     7 sw 2 nw 5 w 4 s 0 e 1 ne 6 se 3                idle 2 cycles in 3, or stalled by
                                                       random result backpressure
===== ================================================ ======================================

Together the chains use every transmit and every receive direction. With a
receiver that takes a word every cycle, the measured rate must be at least
0.97 words a cycle.

The link run then sends bursts between all neighbours in broadcast mode.
For one direction at a time, every tile sends a burst towards that
direction, waits eight cycles and pops its receive FIFO facing the opposite
direction, pushing each word as a 16-bit result. A word holds its sender in
bits 15:8 (``r1``, set in each tile under MASK) and its place in the stream
in bits 7:0. A tile whose receive link is tied off has that direction set
in ``LINK_MASK``, reads zeros and raises no error. After the burst, six
pops and six sends alternate, so that new words reach a transmit queue that
still holds older ones, and the rest is drained eight cycles later. The
bursts are listed in the following table.

======= ================== ====================
Program Directions         Burst words
======= ================== ====================
1       n, ne, e, se       10, 6, 9, 7
2       s, sw, w, nw       7, 10, 6, 8
======= ================== ====================

Ten words is what a link holds at ``LINK_DEPTH`` 2, two in the receive FIFO
and eight in the transmit path, so the longest bursts fill both. The first
word of each program is popped exactly eight cycles after it is sent, the
shortest distance for an empty path (interface specification, section 7.8).

5. Harris multiply node (power workload)
========================================

5.1 Definition
--------------

The power workload runs the Harris multiply node of the architecture plan,
section 4, in every tile on random pixels. The node has an apron of 1 and
16-bit results. It is defined in ``harris_window`` of the model as follows.

============ ==================================================================
Step         Definition
============ ==================================================================
Gradients    ``gx`` and ``gy`` as for the Sobel magnitude (section 2.1)
Scaling      ``Ix = gx >> 3`` and ``Iy = gy >> 3`` (arithmetic), saturated
             to signed 8 bits
Products     ``Ixx = sat8((Ix x Ix) >> 6)``, ``Iyy = sat8((Iy x Iy) >> 6)``
             and ``Ixy = sat8((Ix x Iy) >> 6)``, arithmetic shift, signed
             8-bit saturation
Result       ``Ixx + Iyy`` in bits 7:0 and ``Ixy`` (two's complement) in
             bits 15:8
============ ==================================================================

Because ``|gx|`` is at most 1,020, the shift alone keeps ``Ix`` within
-128 to 127 and the saturation of the gradients never acts. The product
saturation does act, for example at ``Ix = -128``. ``Ixx + Iyy`` is at most
254, so it never carries into bits 15:8.

5.2 Contexts
------------

The multiplier takes both operands from the crossbar in ``S1``, so the
gradients reach it only through the register file. A pixel therefore takes
four micro-ops, one in each context. F forms the gradient word, X and Y
spread it into the two multiplier operands, and M multiplies them. The
contexts are listed in the following table, with bytes given from bit 0
upwards.

======= ====== ================================================== ==============================
Context Lanes  ALU 0 to ALU 3                                     Result
======= ====== ================================================== ==============================
0 (F)   two    Sobel pair as in section 2.2, ``SHR 3``, AND       ``r0 = [Ix, 0, Iy, 0]``
               ``r12`` (``0x00FF00FF``)
1 (X)   one    ``r0 >> 7``, ``>> 1``, OR ``r0``, pass             ``r1 = [Ix, Iy, Iy, 0]``
2 (Y)   one    ``r0 << 7``, ``<< 1``, OR ``r0``, pass             ``r2 = [Ix, Ix, Iy, Iy]``
3 (M)   two    ``PK0 + PK1``, AND zero, ADD product, HADD         pushed result
======= ====== ================================================== ==============================

In M the four-lane multiply of ``r1`` by ``r2`` gives ``[Ixx, Ixy, Iyy, 0]``
(signed, shift 6), ALU 2 takes it from the multiplier and ALU 3 adds the two
16-bit halves, which places the result of section 5.1 in bits 15:0. Every
context keeps the multiplier in four-lane mode and the sorter on the median
of window A, so that all clock gates open. In F, X and Y the product and the
median are computed but not used, and ALU 0 of M adds two packed operands
only to keep it switching.

5.3 Schedule
------------

Pixel ``q`` of the stream has F at cycle ``4q``, X at ``4q + 6``, Y at
``4q + 7`` and M at ``4q + 13``. Because a context reads fixed registers,
``r0`` to ``r2`` are rewritten every four cycles, and every read falls
between the write it needs (issued 6 or more cycles earlier) and the next
write to the same register. A stall of three or more cycles inside the
stream would break this, so the stream holds no LOOP word and no wait in
steady state. A word of eight pixels takes four groups of eight cycles. The
slot use of a group is given in the following table.

====== ===================== ===========================================================
Slot   Micro-op              Line store
====== ===================== ===========================================================
0      F, offset ``2k``      group 0: read row +0, word ``wc + 2``, lane 0 (last word:
                             read row +1, word 0, ``seq_wait``)
1      M of pixel ``q - 3``  group 0: read row +1, word ``wc + 2`` (last word: row +2,
                             word 0)
2      X of pixel ``q - 1``  group 0: read row +2, word ``wc + 2`` (last word: row +3,
                             word 0)
3      Y of pixel ``q - 1``  last word, group 0: read row +1, word 1
4      F, offset ``2k + 1``  last word, group 0: read row +2, word 1
5      M of pixel ``q - 2``  last word, group 0: read row +3, word 1
6      X of pixel ``q``
7      Y of pixel ``q``      groups 1 and 3: free; group 3: advance (2 and ``row_end``
                             in the last word, else 1 and ``wcnt_inc``)
====== ===================== ===========================================================

Here ``k`` is the group within the word and ``q`` the pixel of slot 0.
Every slot without a window read or a free slot reads row +0, word 0 into
window B, which no operand uses, so the line-store SRAM is accessed in every
cycle except the two free slots a word. Those take the splitter's writes,
``ceil((W + 2)/8)`` words a row against ``W/4`` free slots a row.

The row loop has an explicit start. Its body begins with slot 2 of group 1
of a row and ends with slot 1 of group 1 of the next row, and the ten
micro-ops before it run once through the LOOP word's first iteration.
Pushes are off in those ten micro-ops, so the first push is pixel 0 at cycle
13, and the last body iteration ends with the push of the frame's last
pixel. The prologue fills the window as in section 2.3.

5.4 Rate
--------

A tile makes one result every four cycles, so eight tiles deliver 2.0
px/cycle. The binding resource is the post stage, which gives one result
a micro-op. F, X, Y and M each need their own, because the operands of a
four-lane multiply must be register words holding three gradient bytes in
matching lanes, and one chain from the window can place only one gradient
byte in each 16-bit lane. The run uses 8 strips of 24 pixels and 30 rows
(96 cycles a row, 2,688 cycles of row loop) and prints
``FIGURE harris_px_per_cycle``. This figure is measured on the Harris
multiply node in every tile, not on the full Harris pair graph (section 7).

6. Canny pair
=============

6.1 Definition
--------------

The Canny graph has an apron of 3 and 8-bit results. It is defined in
``canny_frame`` of the model as follows.

============== ================================================================
Step           Definition
============== ================================================================
Median         ``M`` is the 3x3 median of the input
Sobel          ``gx = (m02 + 2 m12 + m22) - (m00 + 2 m10 + m20)``,
               ``gy = (m20 + 2 m21 + m22) - (m00 + 2 m01 + m02)`` on ``M``
Magnitude      ``m6 = min(63, (|gx| + |gy|) >> 4)``
Direction      0 if ``2|gx| > 5|gy|``, else 2 if ``2|gy| > 5|gx|``, else 3 if
               ``gx`` and ``gy`` have the same sign, else 1
Packed value   ``m6 << 2 | dir``
Suppression    Sorter mode 3 on the packed plane: the centre's ``m6`` if it
               is greater than the first neighbour's and not less than the
               second's, else 0
Threshold      255 at or above ``THRESH1``, 128 at or above ``THRESH0``, else
               0
============== ================================================================

Hysteresis (the edge tracking of the reference paper's Canny section) is
left out.

6.2 Mapping
-----------

Tile ``t`` of the south row (tile A) and tile ``t + 4`` above it (tile B)
form a pair, joined by the n link from A to B. ``STRIP_TILES`` is 0x0F and
``RESULT_TILES`` 0xF0, so the splitter writes each strip into an A tile and
the B tile returns its results. Both tiles of every pair run the same
broadcast micro-ops in lockstep, but each holds its own contexts, address
generators and registers, loaded under MASK before the frame. A micro-op
therefore does one thing in A and another in B.

An input row ``i`` is handled in three passes, which stack the graph's
stages with a lag of two rows each:

1. Median. A forms plane row ``i`` of ``M`` from input rows ``i`` to
   ``i + 2`` in window B and packs it into its own line store.
2. Gradient. A reads ``M`` rows ``i - 2`` to ``i`` in window A and sends
   three words a pixel to B, which forms packed row ``i - 2`` and writes it
   into its line store.
3. Suppression. B alone, under ``MASK 0xF0``, reads packed rows ``i - 4``
   to ``i - 2`` in window A and pushes output row ``i - 4``. The mask keeps
   the push bit away from A, whose result FIFO is never read.

The micro-ops of one pixel are listed in the following table, with the
context that each tile runs. ``u = (gx, gy)`` in two 16-bit lanes,
``a = |gx|``, ``b = |gy|``, and a sign test is 1 when ``gx`` and ``gy``
have the same sign in the sense of section 6.1.

===== ==== ======= ========================================================= ======================================
Pass  Tile Context Units                                                     Result
===== ==== ======= ========================================================= ======================================
1     A    3       sorter, median of window B                                median byte, packed
2     A    2       swapped Sobel pair, ABS, SHL 1                            ``r1 = (2b, 2a)``
2     A    0       Sobel pair, post source ALU 1                             ``r0 = u``, sent
2     A    1       ``5u``, ABS, ``r1`` minus it, XOR ``0xFFFF0000``           ``(2b - 5a, 5b - 2a - 1)``, sent
2     A    3       swapped Sobel pair XOR ``r0``, GT ``-1``                  sign test in both lanes, sent
2     B    2       ABS, HADD, MIN 1023, AND ``0xFFF0``, post shift 2         ``r2 = 4 min(63, (a + b) >> 4)``
2     B    0       GT ``(0, -2)``, HADD with ``r2``                          ``r0 = r2 + [2b > 5a] + [5b >= 2a]``
2     B    1       ``r0`` AND sign test, SHL 1, ADD ``r0``                   packed byte ``m6 << 2 | dir``, packed
3     B    3       sorter suppression, ``PK0`` = centre in both lanes, GT    thresholded result, pushed
                   ``(4 THRESH0 - 1, 4 THRESH1 - 1)``, SHL 7, HADD, MIN with
                   the sorter result ``<< 7``
===== ==== ======= ========================================================= ======================================

The two ratio tests add up to the direction code 0 or 2, and to 1 in the
diagonal case. A diagonal with agreeing signs is the only code 1 that the
last micro-op turns into 3, since its AND keeps the low bit only when the
sign test is 1. The last step of suppression gives the threshold of the
model only for ``1 <= THRESH0 <= THRESH1`` and ``THRESH1 >= 2``, which the
bench keeps to. Context 3 holds the median during pass 1 in both tiles.
Its words 0, 2 and 3 are written back by CFG for the sign test in A at the
start of pass 2 and for suppression in B at the start of pass 3, nine
issue cycles a row.

In pass 2 pixel ``j`` of group ``g`` starts at cycle ``t = 70g + 7j``. The
slot use of a pixel is given in the following table. A value handed from
one micro-op to the next through a register is read 6 cycles or more
after its write and before the next pixel's write becomes visible, and
B pops each link word exactly 8 cycles after A issued it, so the words
leave the FIFO in the order in which they were sent.

====== ================================ ===================================
Cycle  Tile A                           Tile B
====== ================================ ===================================
t      swapped gradient, writes ``r1``
t + 3  gradient, writes ``r0``, sends
t + 9  ratio tests, sends
t + 11                                  magnitude, pops, writes ``r2``
t + 15 sign test, sends
t + 17                                  code, pops, writes ``r0``
t + 23                                  packed byte, pops, packs
====== ================================ ===================================

Every slot of the same cycle modulo 7 uses the same context number, so A
and B can share a slot, and the tile whose micro-op it is not runs its own
context without a register, link or pack effect that matters. Both tiles
set ``LINK_MASK`` to 0x10, because A's pops read its tied-off south link
and B's contexts that select ``LINK`` also run in slots where its FIFO can
be empty. The three reads of the next plane word fall in free slots of
each group, the window advances after the last sign test of the group
(cycle ``70g + 64``), and the packed word of group ``g`` is written at
cycle ``70g + 79``, seven cycles after its last byte. Planes stored one
group late sit one word up in their rows, so a write that is issued after
the word counter has stepped still lands on its own word.

The line stores hold the rows listed in the following table. Every row
has a stride of 4 words and the generators count rows modulo the ring
size, so the row offsets of a pass stay fixed.

====== =========================== ================== =====================
Tile   Ring                        Words              Generator
====== =========================== ================== =====================
A      input rows, ``RAW_ROWS`` 4  0 to 15            0
A      median rows, 3              16 to 27           1
A      spare row, pass 2 writes    32 to 35           2
B      packed rows, 3              0 to 11            0 (reads), 2 (writes)
B      spare row, pass 1 writes    32 to 35           1
====== =========================== ================== =====================

The output row of pass 3 lags the input by four rows, so the first four
rows push nothing. The outer row loop has an explicit start at the first
word of pass 1, and the inner LOOP placed right after it runs passes 1 and
2 five times before pass 3 is first reached. Later outer iterations enter
at the explicit start and run the three passes once each, so the program
issues ``ROWS - 2`` rows of passes 1 and 2 and ``ROWS - 6`` of pass 3
without a copy of the row code. The constants, contexts and generators are
loaded by a setup program of 90 words, started once before the frame, and
the frame program takes 239 of the 256 microcode words.

That program is unrolled over the groups of a row, because the inner loop
level is taken by the first five rows. It therefore fits only strips of
``W <= 14`` (two groups in pass 2), and with four strips the geometry rule
of the interface specification, section 4, asks for ``W >= 14``. The bench
runs exactly that geometry.

A row takes 235 issue cycles: 42 for the median, 165 for the gradient and
28 for suppression. Four pairs of 14 results in 235 cycles give 0.24
px/cycle, and run ``test=canny`` measured 0.24 px/cycle (section 8)
against the 4.0 required. The binding resource is micro-op issue in pass
2. Each pixel holds 7 issue cycles there, four micro-ops in A and three in
B, and the period cannot be shorter. B needs two register hand-offs of
6 cycles each between its pops, and because the pops keep the link order,
A must send the second and third words at least 6 cycles apart. Both are
formed from ``r0``, which holds one pixel's gradient for only as many
cycles as the period, so the period is at least 7. The four contexts of
A are all taken by pass 2, so the median needs a pass of its own.

7. Harris pair
==============

The Harris pair of the architecture plan, section 4, is not mapped. Its
first node is the Harris multiply node of section 5, which takes 4
micro-ops a pixel in tile A. With the multiplier as its post source, M can
pack ``Ixx`` into the pack register and send ``[Ixx, Ixy, Iyy, 0]`` on the
link with the same post result. Tile A
then needs a micro-op for the 3x3 sum ``Sxx`` of its stored ``Ixx`` plane and
one to place ``Sxx`` into the link word, about 6 micro-ops a pixel. Tile B
packs the ``Iyy`` and ``Ixy`` planes from the link word (one micro-op each,
because the pack register takes the low byte of the result), forms the two
3x3 sums, builds the multiplier operands for ``R`` through the register file
as X and Y do in section 5, multiplies, packs the 4-bit ``R`` plane and runs
the suppression, about 10 micro-ops a pixel. Micro-op issue in tile B binds,
which gives about 0.1 px/cycle a pair, or 0.4 px/cycle for the array,
against the 4.0 required. This is an estimate from the micro-op count and
has not been measured.

8. Measured rates
=================

The rates below were measured by the testbench on the RTL with Verilator at
a ``clk`` period of 0.943 ns, over whole output rows in steady state. The
geometry of each run is given with it. The workload rate is the
``harris_px_per_cycle`` figure of the Harris multiply node (section 5).

============ ================================ =================
Run          Geometry                         Measured
============ ================================ =================
filter       8 strips of 64, 24 rows, 8-bit   8.00 px/cycle
median       8 strips of 64, 24 rows, 8-bit   8.00 px/cycle
workload     8 strips of 24, 30 rows, 16-bit  2.00 px/cycle
links        chain 1, 512 words               1.00 words/cycle
canny        4 strips of 14, 12 rows, 8-bit   0.24 px/cycle
Harris pair  not mapped                       not measured
============ ================================ =================

9. Check programs
=================

Some runs also load programs that check the micro-op set against the
datapath functions of the model (``alu_result``, ``multiplier_result`` and
``post_result``, with the median and suppression of the sorter). They run
in every tile at once, and every result is pushed as a 16-bit value and
compared. The programs are listed in the following table.

================= ============ ========================================================
Program           Run          Content
================= ============ ========================================================
datapath          loopbuf      Four random contexts and 88 random EXECs, 66 broadcast
                               and 22 from the loop buffers in blocks of 8, 5 and 3
                               loaded entries that rerun entries of earlier loads,
                               with a load of eight words for no tile before the
                               second block
packed operands   loopbuf      19 settings of the packed operands, each in context
                               ``i mod 4`` with the sorter on, so that each lane takes
                               every tap code as ``p`` and as ``q``, three EXECs each,
                               the third at window offset 6 or 7
operand selects   loopbuf      Word 0 of a context rewritten before each EXEC, so that
                               operand A and the four operands B of every context take
                               every code from 0 to 39, in two programs
multiplier        loopbuf      Word 2 rewritten before each EXEC, so that both
selects                        multiplier operands of every context take every window
                               tap, with the 16x16 product entering ALU 2 unshifted
register readback loopbuf      SETR of all registers, then EXEC and CFG words whose low
                               bits look like a register write, then each register
                               pushed as its two halves. Then GT and MAX in each ALU
                               alone, in each lane mode, on operands that differ by
                               tile and are equal in tile 0
ALU sweep         loopbuf      Word 1 rewritten before each pair of EXECs, so that
                               every ALU shifts A both ways by every amount in every
                               lane mode, and runs every operation but PASSA and HADD
                               on a shifted B, with operand A differing by tile
loop control      axil         One-word bodies, an inner loop run once, two loops
                               ending on one word, an explicit start and a re-armed
                               inner loop
LINK selects      axil         LINK selected by an idle multiplier and by B operands
                               that word 3 replaces raises no error, and with the
                               multiplier on it does
stall probe       backpressure A loop that writes ``r1`` twice, one cycle apart, and
                               reads it six cycles after the first write, 160 times,
                               while ``m_axis_tready`` drops for 60 cycles in every 150
loop checks       links        Eight loop-buffer entries loaded and run, then three
                               loaded and all eight run again. A broadcast sent while
                               the last micro-op of tile 0's loop waits for a link word.
                               Eight words in every direction from the loop buffers,
                               one a direction every eight cycles, to neighbours that
                               pop only after WAITLB
================= ============ ========================================================

In the loop checks every tile pushes ``(tile << 8)`` plus an immediate, so
an entry written by a load meant for another entry shows in the second run.
Tile 0 is in loop mode until its last micro-op has popped the word from
tile 1, so it must not execute the broadcast that arrives meanwhile. A path
holds ten words at ``LINK_DEPTH`` 2, so eight words a direction never make
a sender wait (interface specification, section 7.9). A sender that waited
would never reach the end of its loop, because the pops come after WAITLB,
and the run would fail on the missing results.

A write-back goes only to a register that none of the next five executed
micro-ops reads, so each read sees one value however issue stalls. The stall
probe is the exception. Its read sees the first write only if issue never
stalls, and no tile collects the 16 results that would raise the hold. In
the datapath check, operands A and B0 of context ``c`` are the packed
operands ``c`` and ``(c + 2) mod 4``. Window lanes 0 to 3 hold stored rows 0
to 3. Lane 4 holds word 0 of row 1 and zeros, because it advanced by two
words with one word queued. Lane 5 holds two words written from the pack
register, the second one seven cycles after its last byte, the shortest
distance of the interface specification, section 7.8. Generator 0 is
rewritten just before the lane 4 read with its base four rows lower, so that
the read of ring row 5 finds stored row 1 only with the new setting. The
packed-operand and select sweeps hold words 1 and 2 of stored rows 0 to 3 in
lanes 0 to 3 and of row 2 in lane 5. Lane 4 holds word 1 of row 1 and zeros,
because its queue is empty at the final advance by one word. The queue slot
it would read then still holds a word of an earlier program, so an advance
that took it instead of zeros shows at offsets 6 and 7.
