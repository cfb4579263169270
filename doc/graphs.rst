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
``A`` turns an input frame of ``ROW_WIDTH`` columns and ``ROWS`` rows into
an output frame of ``ROW_WIDTH - 2A`` columns and ``ROWS - 2A`` rows.
Output pixel ``(y, x)`` is centred on input pixel ``(y + A, x + A)``. Frame
edges are not padded. The single-stage filters run with ``APRON`` equal to
their apron. The pair graphs have an apron of 3 but run with ``APRON`` 1,
because their strips exchange boundary columns (section 8).

A 3x3 window is written ``w[r][c]`` with ``r`` and ``c`` from 0 to 2,
``w[1][1]`` being the centre. A window holds elements of 8 bits or of 4
bits, as set for each window in the tile's window register (interface
specification, section 7.3). A stored plane value never exceeds 8 bits.

The bit-exact reference is the package ``vpa_model`` (model/vpa_model.sv).
Its frame functions are listed in the following table.

===================== =====================================================
Function              Graph
===================== =====================================================
``filter_frame``      3x3 Gaussian, 3x3 median and Sobel magnitude
``harris_frame``      Harris multiply node (section 5)
``canny_pair_frame``  Canny pair (section 6)
``harris_pair_frame`` Harris pair (section 7)
``canny_frame``       Canny graph of the first PE, which no run uses now
===================== =====================================================

The programs are built by the assembler in tb/vpa_tb_program.sv, and the
Harris pair programs in tb/vpa_tb_harris.sv.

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

On the revised PE the same contexts are written with each of the four ALUs
in the listed lane mode, the packed operands in mode 0 and the push taking
the post result, so the three filters compute and schedule exactly as on the
first PE.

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
row is unrolled into the loop body. Wider strips run the regular groups in
a re-armed inner loop placed right after the row's LOOP word, and the row
loop's explicit start is the inner loop's first body word (interface
specification, section 8). Neither form spends a cycle on LOOP words after
the first row, so a row costs ``8G`` cycles at every width.

All four address generators are set up like generator 0, and the prologue
reads through all of them. The median run takes each read of a group from
generator ``(slot + group) mod 4``. The narrow run reads into lanes 3 to 5
and runs the Gaussian on window B taps and the median on window B, and it
sends its second frame without ``tuser``, which START alone makes the start
of a frame.

2.4 Expected rate
-----------------

With no stall a tile delivers one result a cycle, so eight tiles deliver
8.0 px/cycle when ``W`` is a multiple of 8 and ``8W/8G`` px/cycle otherwise
(specification, section 9.3). The line store is busy in 3 slots of 8 in a
regular group and 6 of 8 in the last, which leaves ``5(G - 1) + 2`` slots a
row for the ``ceil((W + 2)/8)`` words the splitter writes. The result port
carries half a beat a cycle with 8-bit results.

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
Directions are context fields, so each forwarder holds one context for its
own pair of directions. The receiver pops, pushes the word as a 16-bit
result and may idle for further loop entries. Gap entries use a context in
which no used operand selects a link, because an EXEC counts as a read when
one does, whatever its ``cv`` (interface specification, section 7.4). The
chains used are listed in the following table.

===== ================================================ ======================================
Chain Path (direction of each hop)                     Receiver
===== ================================================ ======================================
1     3 nw 6 sw 1 w 0 n 4 e 5 se 2 ne 7                every cycle, or idle 1 cycle in 2
2     7 sw 2 nw 5 w 4 s 0 e 1 ne 6 se 3                idle 2 cycles in 3, or stalled by
                                                       random result backpressure
===== ================================================ ======================================

Together the chains use every transmit and every receive direction. A loop
micro-op that sends waits while its direction holds as many words as its
transmit depth, counting the words still in the pipeline and a word that
leaves the transmit register at the end of the cycle (interface
specification, section 7.9). A stream therefore sustains 6 words in 8 cycles
on n and s and 1 word in 8 cycles on the other six directions, and a chain
runs at the rate of its slowest hop. With a receiver that takes a word every
cycle, the measured rate of either chain must be at least 0.12 words a
cycle. No word may be lost or repeated.

The link run then sends bursts between all neighbours in broadcast mode.
For one direction at a time, every tile sends a burst towards that
direction, waits eight cycles and pops its receive FIFO facing the opposite
direction, pushing each word as a 16-bit result. A word holds its sender in
bits 15:8 (``r1``, set in each tile under MASK) and its place in the stream
in bits 7:0. A tile whose receive link is tied off has that direction set
in ``LINK_MASK``, reads zeros and raises no error. After the burst, pops
and sends alternate, so that new words reach a transmit path that still
holds older ones, and the rest is drained eight cycles later. The bursts
are listed in the following table.

======= ================== ====================
Program Directions         Burst words
======= ================== ====================
1       n, ne, e, se       8, 2, 3, 3
2       s, sw, w, nw       7, 3, 2, 3
======= ================== ====================

At ``LINK_DEPTH`` 2 a path holds the two words of the receive FIFO and its
transmit depth, 8 words on n and s and 3 on the other directions, so the
longest bursts fill both. The first word of each program is popped exactly
eight cycles after it is sent, the shortest distance for an empty path
(interface specification, section 7.8).

5. Harris multiply node (power workload)
========================================

5.1 Definition
--------------

The Harris multiply node is the first node of the Harris graph of the
reference paper on the OpenVX parallel processor (its Harris Corners
section, Fig. 14), which forms the gradient products. The power workload
runs it in every tile on random pixels. The node has an apron of 1 and
16-bit results. It is defined in ``harris_window`` of the model as
follows.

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

5.2 Context
-----------

On the revised PE the node takes one micro-op a pixel in one context. The
fields are listed in the following table, with bytes counted from bit 0.

================ ==============================================================
Field            Setting
================ ==============================================================
PK0              Mode 1 (gradient pair) of window A, right shift 3, so
                 ``(Ix, Iy)`` in its two lanes
Multiplier       Four lanes, signed, every lane shift 6 and 8-bit saturation,
                 both operands from PK0 (``mul_a_sel`` and ``mul_b_sel``).
                 Lane 0 ``Ix x Ix``, lane 1 ``Ix x Iy``, lane 2 ``Iy x Iy``,
                 lane 3 off, so the product is ``[Ixx, Ixy, Iyy, 0]``
ALU 0 to ALU 2   PASSA
ALU 3            Two 16-bit lanes, HADD with A from the product and B zero
Sorter           Median of window A, unused, so that its clock gates open
Post and push    Post source ALU 3, no shift or saturation, push the post
                 result
================ ==============================================================

As 16-bit lanes the product holds ``256 Ixy + Ixx`` and ``Iyy``, so the
lane sum is the result of section 5.1 in bits 15:0.

5.3 Schedule and rate
---------------------

The row schedule is that of section 2.3. Every slot without a window read
reads row +0, word 0 into window B, which no operand uses, so that the
line-store SRAM is accessed in every cycle except the free slots, which
take the splitter's writes. A tile makes one result a cycle, so eight tiles
deliver 8.0 px/cycle at every strip width that is a multiple of 8
(``expected_rate`` of the model, with no loop cycles). The run prints its
own figure, ``FIGURE workload_px_per_cycle``, because
``harris_px_per_cycle`` is the figure of the Harris pair (section 7).

6. Canny pair
=============

6.1 Definition
--------------

The Canny graph follows the reference paper's Canny Edge Detector section
(Fig. 10 and Fig. 11): median filter, Sobel gradient, direction in four
sectors, non-maximum suppression and a double threshold. It has an apron of
3 and 8-bit results, and is defined in ``canny_pair_frame`` of the model as
follows. ``a = |gx|`` and ``b = |gy|``.

============== ================================================================
Step           Definition
============== ================================================================
Median         ``M`` is the 3x3 median of the input (8 bits)
Sobel          ``gx = (m02 + 2 m12 + m22) - (m00 + 2 m10 + m20)``,
               ``gy = (m20 + 2 m21 + m22) - (m00 + 2 m01 + m02)`` on ``M``
Sector flags   ``h = [a > 2b]``, ``v = [b > 2a]``, and ``d = 1`` when ``gx``
               and ``gy`` have opposite signs, zero counting as positive
Magnitude      ``m = (a + b) >> 6``, 0 to 31
Coded value    ``P = 8m + 4h + 2v + d`` (8 bits)
Suppression    On a 3x3 window of ``P``: the centre's ``m`` is kept when it is
               greater than the first neighbour's ``m`` and not less than the
               second's. The neighbours are ``w10`` and ``w12`` when ``h`` is
               set, else ``w01`` and ``w21`` when ``v`` is set, else ``w02``
               and ``w20`` when ``d`` is set, else ``w00`` and ``w22``
Threshold      A kept ``m`` gives 255 at or above ``THRESH1``, 128 at or
               above ``THRESH0``, else 0. A suppressed centre gives 0
============== ================================================================

The two flags use the ratio 2 where the paper uses 2.5, because ALU 0
tests ``a > 2b`` and ``b > 2a`` as one two-lane compare of ``(a, b)``
against ``(b, a)`` shifted left by one. The magnitude has 5 bits and needs no
clamp, since ``a + b`` is at most 2,040. Both choices let one micro-op form
``P`` (section 6.2). Hysteresis, the paper's last step, is left out.

6.2 Mapping
-----------

Tile ``t`` of the south row (tile A) and tile ``t + 4`` above it (tile B)
form a pair. ``STRIP_TILES`` is 0x0F and ``RESULT_TILES`` 0xF0. Both tiles
run the same broadcast micro-ops in table mode, each with its own contexts
and slot tables, loaded under MASK before the frame (interface
specification, section 7.12). Tile A forms the median of its raw window and
sends it north in every cycle. Tile B stores the median plane ``M``, forms
``P`` from the window of ``M``, stores the ``P`` plane and suppresses on the
window of ``P``. Tile A keeps no plane of its own, because its line store
must leave three free slots in eight for the write lane that it shares with
another A tile (section 6.4).

Each tile has two behaviours: one for its own columns and one for the
micro-ops that pack a neighbour's boundary value (section 8). A micro-op's
context index is 0 when neither tile packs a boundary value, 1 when A does,
2 when B does and 3 when both do. The context fields are listed in the
following table. Bytes are counted from bit 0, ``X.k`` names byte ``k`` of
``X``, and fields not listed are off or PASSA.

================ ========================= ======================== =================================
Field            A, own columns            A, boundary              B, own columns (B boundary)
================ ========================= ======================== =================================
Windows          A raw, 8-bit              as own columns           A ``P`` plane, B ``M`` plane, both
                                                                    8-bit
LINK0, LINK1     e, unused                 e, unused                s, e
PK0              unused                    unused                   mode 2 of window B, ``(a, b)``
PK1              unused                    unused                   mode 3 of window B, ``(b, a)``
PK2              unused                    unused                   mode 5 of window B, ``(d, 0)``
PK3              unused                    unused                   mode 4 of window B, right shift 6,
                                                                    ``(m, 0)``
ALU 0            unused                    unused                   two lanes, GT, A ``PK0``, B ``PK1``
                                                                    shift 1, giving ``(h, v)``
ALU 1            unused                    PASSB ``LINK0``          PASSB ``LINK0``
ALU 2            unused                    unused                   PASSA (PASSB ``LINK1``)
ALU 3            unused                    unused                   four lanes, HADD, A from the
                                                                    product, B ``PK3`` shift 3
Multiplier       off                       off                      four lanes, signed, shift 0, A
                                                                    lanes ``ALU0.0``, ``ALU0.2``,
                                                                    ``PK2.0``, B lanes ``r13.0`` to
                                                                    ``r13.2``, lane 3 off
Sorter           median of window A        median of window A       mode 4, window A
Send 0 (n)       sorter                    ALU 1                    unused
Send 1 (w)       sorter                    sorter                   ALU 3
Pack 0           unused                    unused                   ALU 1, 8-bit field at bit 0
Pack 1           unused                    unused                   ALU 3, 8-bit field at bit 0 (ALU 2)
Push             unused                    unused                   sorter
================ ========================= ======================== =================================

``r13`` holds 0x00010204, so the product is ``[4h, 2v, d, 0]`` and the lane
sum plus ``8m`` is ``P``. A send, pack, push or pop acts only when the
tile's enable entry for the micro-op enables it, so a context that names a
destination does nothing in micro-ops that leave it off in that tile.

6.3 Schedule
------------

Each stage handles one column position a cycle, a fixed number of cycles
after the stage that feeds it. Cycles ``T`` of a frame are counted from the
first micro-op in which tile A computes a median. A stage at offset ``O``
handles position ``p`` of row period ``n`` at ``T = 8Gn + p + O``, where
``G`` is the number of words in a stored strip row (section 8), and
``c = T mod 8G`` is the cycle of the row period. Every offset is a whole
number of groups, so the broadcast window offset ``win_pos`` is the
position modulo 8 in every stage. The stages are listed in the following table.

=========== ====== ======== ======================================================
Stage       Tile   Offset   Work
=========== ====== ======== ======================================================
Median      A      0        median of the raw window, send north. Positions 0
                            and 1 also send west, positions ``W`` and ``W + 1``
                            forward the east neighbour's medians north
``M`` pack  B      8        pack ``LINK0`` byte 0 into the ``M`` plane
``P``       B      40       form ``P`` on the window of ``M`` and pack it.
                            Positions 0 and 1 send ``P`` west, positions ``W``
                            and ``W + 1`` pack the east neighbour's ``P`` from
                            ``LINK1`` instead
Suppression B      72       suppress on the window of ``P``, push the result
=========== ====== ======== ======================================================

The offset 8 is the shortest distance at which a micro-op can read the
word that the other tile's micro-op sends. At that distance a receive FIFO
holds one word after every edge, so even at ``LINK_DEPTH`` 2 it never stops
the link. Tile B pops ``LINK0`` and tile A sends north in every cycle,
including positions that carry no value, so the pair link never waits. The
lag of 32 between a pack stage and the stage that reads its plane is the
shortest whole number of groups in which a plane word, written 7 or 8 cycles
after its last element and read back in the next group (section 6.4), lands
in its lane before the advance that brings it into the window.

The frame program runs the schedule in the parts listed in the following
table. A separate setup program, run once before the frame, loads the
contexts, the slot tables, the generators, ``r13`` and the link masks.

=========== ====================== =============================================
Part        Cycles                 Content
=========== ====================== =============================================
Window fill before ``T = 0``       One group in direct mode that reads words 0
                                   and 1 of raw rows 0 to 2 into window A and
                                   advances it by two words. Its first micro-op
                                   carries ``seq_wait``
Head        ``T = 0`` to ``s - 1`` Table mode. Tile B's south link is unmasked
                                   after the first eight micro-ops, and runs of
                                   equal groups go through plain loops
Warm-up     ``k + 4`` periods      Row periods from ``T = s`` with every push
                                   off
Steady      ``ROWS - 6`` periods   One row period each, from the first push of
                                   its result row, holding the ``W`` pushes of
                                   that row
Drain       8 micro-ops            Tile B pops the last north words, and both
                                   tiles pop the boundary words sent in the
                                   last period
=========== ====================== =============================================

The head ends at ``s = 72 - 8Gk``. ``k`` starts at ``floor(64/8G)`` and is
made smaller while ``s`` would be at most ``W + (40 mod 8G) - 8G``, so that
the head holds tile B's first 8 cycles and every east pop whose word would
have been sent before ``T = 0``. ``k`` is 0 at ``W = 334`` and 4 at
``W = 10``. The
warm-up and the steady periods each run as an outer loop whose leading
equal groups form a re-armed inner loop placed right after the outer LOOP
word, with the outer loop's explicit start at the inner loop's first body
word (interface specification, section 8). No row after the first spends a
cycle on a LOOP word, so a steady row takes exactly ``8G`` cycles. In every
period ``seq_wait`` is set in slot 6 of the last group, ``row_end`` in its
slot 7 and ``wcnt_inc`` in slot 7 of each other group, with ``AHEAD`` 5.
At ``W = 334`` the frame program holds 240 words and the setup program
140.

6.4 Slots and storage
---------------------

Both tiles read one word into each read lane in every group, the word that
enters the window at the end of that group. A window holds a continuous
stream of words: the last group of a row holds word ``G - 1`` and word 0 of
the next row, and no position of that group reads word 0. Each access of
group ``q`` therefore reaches word ``q + e`` of its plane row, for a lag
``e`` that is fixed for the access, and moves to the next row where that
passes the row's end. Its entry adds the word counter with wrap
(``ls_wadd`` 2), holds ``e mod G`` as its word offset and adds
``floor(e/G)`` to its row offset, so one entry serves the access in every
group. The micro-op in slot ``s`` of every group carries ``ls_code`` ``s``.
The line-store entries of both tiles are listed in the following table,
with each row offset as it stands before ``floor(e/G)`` is added. In each
plane of tile B the third read is of the row that the plane's write fills.

===== =================================== ===============================================
Code  Tile A                              Tile B
===== =================================== ===============================================
0     read lane 0, raw row +0, ``e = 2``  read lane 3, ``M`` row -2, ``e = -3``
1     read lane 1, raw row +1, ``e = 2``  read lane 4, ``M`` row -1, ``e = -3``
2     read lane 2, raw row +2, ``e = 2``  read lane 5, ``M`` row 0, ``e = -3``
3     free                                read lane 0, ``P`` row -4, ``e = -7``
4     free                                read lane 1, ``P`` row -3, ``e = -7``
5     free                                read lane 2, ``P`` row -2, ``e = -7``
6     free                                write pack word 0 (``M``), row 0, ``e = -2``,
                                          no lane
7     free, advance window A              write pack word 1 (``P``), row -2,
                                          ``e = -6``, no lane, advance both windows
===== =================================== ===============================================

Word ``k`` of the ``M`` plane is written in slot 6, 7 cycles after the
micro-op of its last element, and word ``k`` of the ``P`` plane in slot 7,
8 cycles after. Either write is issued before the next word of its pack
destination can complete, so an issue stall between the last element and
the write (a LOOP, MASK or SETR word, a ``seq_wait`` or the hold) cannot let
the next word replace the pack word. A write-through at that point would
reach the lane a group before the window needs the word, so no write names
a lane. The newest row is read back with the two older rows in the next
group instead, and tile B's line-store port is busy in every slot. Tile A
has 5 free slots in every group for the splitter's writes, which the
program marks with ``lsw_slot``, and tile B receives none.

The enables of both tiles are listed in the following table by the cycle
``c`` of the row period, ``8q + s`` for slot ``s`` of group ``q``, taken
modulo ``8G``.

================ ================================ ==================================
Enable           Tile A                           Tile B
================ ================================ ==================================
``rx_pop0``      ``c = W`` and ``W + 1`` (e)      every cycle (s)
``rx_pop1``      never                            ``c = W + 40`` and ``W + 41`` (e)
``send0`` (n)    every cycle                      never
``send1`` (w)    ``c = 0`` and 1                  ``c = 40`` and 41
``pack0``        never                            every cycle
``pack1``        never                            every cycle
``res_push``     never                            the ``W`` cycles from ``c = 72``
================ ================================ ==================================

The assembler gives each distinct pair of enable sets of the frame program,
head, warm-up and drain included, an ``en_code`` of its own: 14 at
``W = 334`` and 13 at ``W = 10``, and at most 16 at every width from 10 to
334, all of which were assembled. The context index of section 6.2 changes in
the cycles in which a tile pops its east link. Every e and w link therefore
carries exactly 2 words a row, and tile A pushes nothing. The head and the
warm-up leave off every push and every pop whose word has not been sent,
and the drain only pops, so that no tile reads an empty link.

The planes are kept in rings of rows, each row ``G`` words long, as listed
in the following table.

====== ============================ ================== =================
Tile   Ring                         Rows               Words
====== ============================ ================== =================
A      raw rows (``RAW_ROWS``)      ``floor(256/G)``,  6 rows of ``G``
                                    at most 7          at ``W = 334``
B      ``M`` plane                  3                  ``3G``
B      ``P`` plane                  3                  ``3G``
====== ============================ ================== =================

Three rows suffice for a plane. Word ``k`` of the oldest row is read for the
last time one group after word ``k`` of the newest row is written, and the
producer overwrites it ``8G - 8`` cycles later. Tile B holds ``6G`` words,
so ``G`` is at most 42 and the stored strip ``W + 2`` at most 336 pixels.
That is 6 bytes a strip pixel in B. ``STRIP_LIMIT`` is set to 336.

6.5 Budget per half
-------------------

The use of each resource by one pixel in steady state is listed in the
following tables, against what one micro-op offers. Lane operations count
each lane of each ALU that does work.

================================ =========================== ==============
Canny tile A                     Use a pixel                 Capacity
================================ =========================== ==============
ALU lane operations              0                           4 ALUs
Crossbar operands                0                           7
Packed-operand lanes             0                           8
Multiplier lanes                 0                           4
Sorter windows                   1 (median)                  1
Pack destinations                0                           2
Link words n                     1 (every cycle)             1 send
Link words w                     2 a row                     1 send
Link reads                       2 a row (e)                 2
Line-store slots                 3 of 8                      8
================================ =========================== ==============

================================ =========================== ==============
Canny tile B                     Use a pixel                 Capacity
================================ =========================== ==============
ALU lane operations              ALU 0 two 16-bit, ALU 1     4 ALUs
                                 one 32-bit, ALU 3 four
                                 8-bit (ALU 2 one 32-bit
                                 at 2 positions a row)
Crossbar operands                7 (PK0, PK1, ``LINK0``,     7
                                 ``LINK1``, PK3, PK2,
                                 ``r13``)
Packed-operand lanes             6 (Sobel kernels of the     8
                                 ``M`` window)
Multiplier lanes                 3                           4
Sorter windows                   1 (suppression)             1
Pack destinations                2 (``M`` and ``P``)         2
Result pushes                    1                           1
Link words w                     2 a row                     1 send
Link reads                       1 (s), and 2 a row (e)      2
Line-store slots                 8 of 8                      8
================================ =========================== ==============

The sorter binds in both tiles, and in tile B the crossbar's seven operands
and both pack destinations are used in full as well. One pixel a micro-op
is therefore the most either half can do, and both do it.

7. Harris pair
==============

7.1 Definition
--------------

The Harris graph follows the reference paper's Harris Corners section
(Fig. 14 and Fig. 16): gradients, their products, 3x3 window sums of the
products, the corner response, a threshold and non-maximum suppression. It
has an apron of 3 and 8-bit results, and is defined in
``harris_pair_frame`` of the model as follows. Shifts are arithmetic.

============== ================================================================
Step           Definition
============== ================================================================
Gradients      ``gx`` and ``gy`` of the input as for the Sobel magnitude,
               ``Ix = gx >> 3`` and ``Iy = gy >> 3`` saturated to signed 8 bits
Products       ``Ixx = min(15, (Ix x Ix) >> 8)``,
               ``Iyy = min(15, (Iy x Iy) >> 8)`` (4 bits unsigned) and
               ``Ixy = (Ix x Iy) >> 9`` saturated to -8 to 7 (4 bits signed)
Window sums    ``Sxx``, ``Syy`` and ``Sxy``, the sums of the nine products of
               a 3x3 window of each product plane
Response       ``T = Sxx + Syy``, ``D = Syy - Sxx``, ``t = T >> 2``,
               ``d = D >> 2``, ``e = Sxy``. Lanes ``p0 = sat8((t x t) >> 4)``,
               ``p1 = sat8(-((t x t) >> 6))``, ``p2 = sat8(-((d x d) >> 4))``,
               ``p3 = sat8(-((e x e) >> 4))`` and ``R = p0 + p1 + p2 + p3``
4-bit plane    ``R4 = (R + 1) >> 1`` saturated to 0 to 15
Suppression    On a 3x3 window of ``R4``: the centre is kept when no tap is
               greater than it
Threshold      A kept ``R4`` gives 255 at or above ``THRESH1``, 128 at or
               above ``THRESH0``, else 0. A suppressed centre gives 0
============== ================================================================

``sat8`` saturates to signed 8 bits. ``|gx|`` is at most 1,020, so ``Ix``
never saturates. One unit of ``Ixy`` is half a unit of ``Ixx``, so with
``Sxy`` counted in units of ``Sxx`` the lanes give, floors and saturation
apart, ``R = ((1/4 - k) T^2 - D^2/4 - Sxy^2) / 64`` with ``k = 1/16``. The
sum ``T`` is at most 270, so ``t`` is at most 67 and ``p0`` saturates only
for ``T`` of 180 or more, where ``R4`` is already at 15 unless ``D`` or
``Sxy`` is large. Every product is kept at 4 bits so that each tile's line
store holds its planes and tile A leaves three free slots in eight for its
write lane (section 7.4).

7.2 Mapping
-----------

The pair is formed and fed as in section 6.2. Tile A forms the gradients
and the three products in one four-lane multiply, keeps the ``Ixx`` plane
and sends ``Sxx`` and the products ``Iyy`` and ``Ixy`` north in one word
each cycle, as ``[Sxx, Iyy, Ixy, Ixx]``. Tile B keeps ``Iyy`` and ``Ixy`` as
the two nibbles of one 8-bit plane (``Iyy`` low), forms ``R`` in one
four-lane multiply, keeps the 4-bit ``R4`` plane and suppresses on it.
Context indices and table mode are used as in section 6.2. The context
fields are listed in the following table, in the notation of section 6.2.

================ ============================== ========================= ==============================
Field            A, own columns                 A, boundary               B, own columns (B boundary)
================ ============================== ========================= ==============================
Windows          A raw 8-bit, B ``Ixx`` plane   as own columns            A ``R4`` plane 4-bit, B
                 4-bit                                                    ``Iyy``/``Ixy`` plane 8-bit
                                                                          split
LINK0, LINK1     e, unused                      e, unused                 s, e
PK0              mode 1 of window A, right      as own columns            mode 7 of window B, left
                 shift 3, ``(Ix, Iy)``                                    shift 6, ``(64T, 64D)``
PK1              mode 6 of window B,            as own columns            mode 6 of window B,
                 ``(Sxx, 0)``                                             ``(Syy, Sxy)``
ALU 0            PASSB ``PK1``                  PASSB ``PK1``             PASSB ``PK1``
ALU 1            PASSA                          OR ``LINK0``              PASSB ``LINK0``
ALU 2            PASSA                          PASSA                     PASSA (PASSB ``LINK1``)
ALU 3            OR, B from the product         OR, B from the product    four lanes, HADD, A from the
                                                                          product, B zero (one lane,
                                                                          PASSA of ALU 2)
Multiplier       four lanes, signed, both       off (every lane off)      four lanes, signed, both
                 operands ``PK0``. Lane 0 off,                            operands ``PK0``. Lanes
                 lane 1 ``Iy x Iy`` shift 8                               ``t x t`` shift 4, ``t x t``
                 unsigned 4-bit, lane 2                                   shift 6 negated, ``d x d``
                 ``Ix x Iy`` shift 9 signed                               shift 4 negated, ``e x e``
                 4-bit, lane 3 ``Ix x Ix``                                shift 4 negated, all signed
                 shift 8 unsigned 4-bit                                   8-bit, with ``t = PK0.1``,
                                                                          ``d = PK0.3``, ``e = ALU0.2``
Post             unused                         unused                    ALU 3, shift 1, unsigned 4-bit
Send 0 (n)       ALU 3                          ALU 3                     unused
Send 1 (w)       product                        product                   ALU 3
Pack 0           product, 4-bit field at bit 24 ALU 1, 4-bit field at     ALU 1, two 4-bit fields at
                                                bit 24                    bits 8 and 16
Pack 1           unused                         unused                    post, 4-bit field at bit 0
Sorter           off                            off                       mode 5, window A
Push             unused                         unused                    sorter
================ ============================== ========================= ==============================

Mode 7 adds and subtracts ``LINK0`` byte 0, which is ``Sxx``, to the window
sum of the low nibbles, which is ``Syy``. Bytes 1 and 3 of ``PK0`` are then
``t`` and ``d``, and byte 2 of ``ALU 0`` is ``Sxy``. In A's boundary
context the east neighbour's product word, ``[0, Iyy, Ixy, Ixx]``, is ORed
into the north word, so B packs the neighbour's ``Iyy`` and ``Ixy`` from
``LINK0`` as it packs its own. B's west word is its 32-bit lane sum, so the
receiving B applies its own post stage to it and packs the same ``R4``.

7.3 Schedule
------------

The stages are listed in the following table, in the form of section 6.3,
with ``P = 8G`` the row period.

============= ====== ========== ======================================================
Stage         Tile   Offset     Work
============= ====== ========== ======================================================
Products      A      0          gradients and products, pack ``Ixx``, send north.
                                Positions 0 and 1 also send the product west,
                                positions ``W`` and ``W + 1`` pack the east
                                neighbour's ``Ixx`` and forward its ``Iyy`` and
                                ``Ixy`` north
Sum ``Sxx``   A      40         window sum of the ``Ixx`` plane, into the north word
``Iyy`` pack  B      8          pack the two nibbles from ``LINK0``
Response      B      48         form ``R`` on the window of the ``Iyy``/``Ixy``
                                plane and ``Sxx`` from ``LINK0``, pack ``R4``.
                                Positions 0 and 1 send ``R`` west, positions ``W``
                                and ``W + 1`` pack the east neighbour's ``R4``
Suppression   B      ``S``      local maximum on the window of ``R4``, push
============= ====== ========== ======================================================

A 4-bit plane word holds 16 positions, so its reader needs the whole next
word before the first of them. The lag of 40 is the shortest that lands
``Ixx`` word ``k`` before that advance, with the word written through
exactly 7 cycles after the micro-op of its last element. Tile B's 8-bit
plane gets the same lag of 40, so that its response stage meets ``Sxx``,
which reaches B 8 cycles after A's sum stage. The suppression offset ``S``
is the first value of at least 104 that is ``P - 8`` modulo ``P`` (360 at
``W = 366``, 104 at ``W = 10``). From 104 on, the newest ``R4`` row is read
back from the line store after its write (section 7.4), and at ``P - 8``
modulo ``P`` a row period that starts at ``c = P - 8`` holds exactly the
``W`` pushes of one output row. ``G`` must be even for the Harris pair, so
that a row of a 4-bit plane fills whole words.

The frame program runs the schedule as the Canny program does (section
6.3), with the differences listed in the following table. The setup
program loads the link masks, the contexts and the slot tables.

=========== ============================================================
Part        Content
=========== ============================================================
Frame setup Generators, window register, link masks and ``AHEAD`` 3, set
            in the frame program
Window fill 8 table-mode micro-ops from ``T = -16``, the first with
            ``seq_wait``. Tile B's south link is then unmasked
Warm-up     ``4 + (S + 8)/P`` periods from ``T = -8`` with every push
            off, 5 at ``W = 366`` and 11 at ``W = 10``
Steady      ``ROWS - 6`` periods from the first push at ``T = 4P + S``
Drain       8 micro-ops of pops as in the Canny program, then 8 NOPs
=========== ============================================================

In every period ``row_end`` is set at ``c = P - 17``, where the raw row
turns, ``seq_wait`` at ``c = P - 11``, and ``wcnt_inc`` in slot 7 of each
group that has no ``row_end``. The body of a period repeats in blocks of 16 micro-ops, but its
longest run of equal blocks does not open it (at ``W = 366`` the run of 18
blocks starts 58 micro-ops in). The warm-up and the steady periods
therefore each run as an outer loop with a re-armed inner loop placed right
after the outer LOOP word. The inner body opens with the micro-ops before
the run, and the inner loop's explicit start is the run's first block. The
outer loop's explicit start is the inner loop's first body word, so no row
after the first spends a cycle on a LOOP word and a steady row takes
exactly ``P`` cycles (interface specification, section 8). At ``W = 366``
the frame program holds 238 words and the setup program 140.

7.4 Slots and storage
---------------------

The 4-bit planes are read, written and advanced once every two groups. The
16-cycle pattern of line-store accesses is indexed by ``k = T mod 16``, and
the micro-op in cycle ``T`` carries ``win_pos`` ``(k + 8) mod 16``, because
both 4-bit windows are read by stages at offsets that are 8 more than a
multiple of 16 (40 and ``S``). The 8-bit windows use its low three bits.
The 8-bit accesses take their entries as in section 6.4. A 4-bit access
reaches word ``q/2 + e`` of its plane row of ``G/2`` words, so its entry
adds half the word counter with wrap (``ls_wadd`` 3). The accesses of both
tiles are listed in the following table by ``k``, with row offsets as in
section 6.4.

============= ============================== ====================================
``k``         Tile A                         Tile B
============= ============================== ====================================
0, 8          read lane 0, raw row +0,       read lane 3, ``Iyy``/``Ixy`` row -2,
              ``e = 0``                      ``e = -6``
1, 9          read lane 1, raw row +1,       read lane 4, ``Iyy``/``Ixy`` row -1,
              ``e = 0``                      ``e = -6``
2             free                           read lane 5, ``Iyy``/``Ixy`` row 0,
                                             ``e = -6``
3             read lane 3, ``Ixx`` row -2,   read lane 0, ``R4`` row -2,
              ``e = -2``                     ``e = -(S - 8)/16``
4             read lane 4, ``Ixx`` row -1,   read lane 1, ``R4`` row -1,
              ``e = -2``                     ``e = -(S - 8)/16``
5             read lane 2, raw row +2,       read lane 2, ``R4`` row 0,
              ``e = 0``                      ``e = -(S - 8)/16``
6             write pack word 0 (``Ixx``),   write pack word 0 (``Iyy``/``Ixy``),
              row 0, ``e = -2``, through to  row 0, ``e = -4``, no lane
              lane 5
7             free, advance both windows     write pack word 1 (``R4``), row 0,
                                             ``e = -5``, no lane, advance both
                                             windows
10            read lane 2, raw row +2,       as ``k = 2``
              ``e = 0``
11, 12, 13    free                           free
14            free                           as ``k = 6``
15            free, advance window A         free, advance window B
============= ============================== ====================================

Lags are counted from the word counter rather than from the group. The
counter reaches word ``g + 2`` of the raw stream in group ``g``, because the
row turns at the end of group ``G - 3``, so the raw reads have lag 0. Each
``Ixx`` word is written through 7 cycles after its last element. Each
``Iyy``/``Ixy`` word is written 7 cycles and each ``R4`` word 8 cycles after
its last element, before the next word of the same destination can
complete, so that no issue stall can lose a pack word (section 6.4). Tile B
names no lane in its writes and reads all three rows of both its planes
back, the newest one at least a group after its write. The assembler gives
each distinct pair of the two tiles' entries a code of its own, 12 codes in
all.

Tile A has 7 free slots in every 16 cycles (``k`` = 2, 7, 11 to 15) for the
splitter's writes, which the program marks with ``lsw_slot``, and tile B
has 4 (``k`` = 11 to 13 and 15) that no one uses. The enables of both
tiles are listed in the following table, in the form of section 6.4.

================ ================================ ==================================
Enable           Tile A                           Tile B
================ ================================ ==================================
``rx_pop0``      ``c = W`` and ``W + 1`` (e)      every cycle (s)
``rx_pop1``      never                            ``c = W + 48`` and ``W + 49`` (e)
``send0`` (n)    every cycle                      never
``send1`` (w)    ``c = 0`` and 1                  ``c = 48`` and 49
``pack0``        every cycle                      every cycle
``pack1``        never                            every cycle
``res_push``     never                            the ``W`` cycles from ``c = S``
================ ================================ ==================================

Where the east pops at ``c = W`` and ``W + 1`` of the period before
``T = 0`` fall at ``T = -8`` or later, the window fill sends a west word
from tile A for each of them, so that every pop finds a word. The Harris
frame program uses 14 ``en_code`` values at ``W = 366`` and 10 at
``W = 10``, and at most 15 at every width from 10 to 366, all of which
were assembled. As in the
Canny pair every e and w link carries exactly 2 words a row and tile A
pushes nothing.

The planes are kept as listed in the following table, where a 4-bit row of
``8G`` positions takes ``G/2`` words.

====== ============================ ========================== =================
Tile   Ring                         Rows                       Words
====== ============================ ========================== =================
A      raw rows (``RAW_ROWS``)      ``floor((256 - 1.5G)/G)``, 4 rows of ``G``
                                    at most 7                  at ``W = 366``
A      ``Ixx`` plane                3                          ``1.5G``
B      ``Iyy``/``Ixy`` plane        3                          ``3G``
B      ``R4`` plane                 3                          ``1.5G``
====== ============================ ========================== =================

Tile A holds ``5.5G`` words with 4 raw rows, so ``G`` is at most 46 and the
stored strip ``W + 2`` at most 368 pixels, 5.5 bytes a strip pixel. Tile B
holds ``4.5G`` words, 4.5 bytes a strip pixel. ``STRIP_LIMIT`` is set to
368.

7.5 Budget per half
-------------------

The use of each resource by one pixel in steady state is listed in the
following tables, in the form of section 6.5.

================================ =========================== ==============
Harris tile A                    Use a pixel                 Capacity
================================ =========================== ==============
ALU lane operations              ALU 0 one 32-bit, ALU 3     4 ALUs
                                 one 32-bit (ALU 1 one
                                 32-bit at 2 positions a
                                 row)
Crossbar operands                4 (PK1, ``LINK0``, and PK0  7
                                 on both multiplier ports)
Packed-operand lanes             3 (Sobel pair of the raw    8
                                 window, window sum of the
                                 ``Ixx`` window)
Multiplier lanes                 3                           4
Sorter windows                   0                           1
Pack destinations                1 (``Ixx``)                 2
Link words n                     1 (every cycle)             1 send
Link words w                     2 a row                     1 send
Link reads                       2 a row (e)                 2
Line-store slots                 4.5 of 8                    8
================================ =========================== ==============

================================ =========================== ==============
Harris tile B                    Use a pixel                 Capacity
================================ =========================== ==============
ALU lane operations              ALU 0 one 32-bit, ALU 1     4 ALUs
                                 one 32-bit, ALU 3 four
                                 8-bit (ALU 2 one 32-bit at
                                 2 positions a row)
Crossbar operands                5 (PK1, ``LINK0``,          7
                                 ``LINK1``, and PK0 on both
                                 multiplier ports)
Packed-operand lanes             4 (two window sums and      8
                                 ``Syy`` plus and minus
                                 ``Sxx``)
Multiplier lanes                 4                           4
Sorter windows                   1 (local maximum)           1
Pack destinations                2 (``Iyy``/``Ixy``, ``R4``) 2
Post results                     1                           1
Result pushes                    1                           1
Link words w                     2 a row                     1 send
Link reads                       1 (s), and 2 a row (e)      2
Line-store slots                 6 of 8                      8
================================ =========================== ==============

In tile A the multiplier binds, because a second pixel would need three
more lanes. In tile B the multiplier, the sorter and both pack destinations
are used in full.

8. Strip exchange and rates of the pair graphs
==============================================

8.1 Strips and ownership
------------------------

Both pair graphs run on four strips with ``APRON`` 1, so
``ROW_WIDTH = 4W + 2`` and strip ``s`` stores input columns ``sW`` to
``sW + W + 1``. The strips overlap by one column on each side, as the
reference paper's image blocks do (its Canny Edge Detector section). In
the strip's own column numbering, stage ``j`` (1 to 3) computes the ``W``
positions centred on columns ``j`` to ``W + j - 1``. Its plane row holds
those ``W`` values followed by the first two values of the same stage in
strip ``s + 1``, ``W + 2`` values in all, which is exactly what stage
``j + 1`` reads for its own ``W`` positions. Every stage therefore computes
only its own ``W`` columns, and only the first stage reads an overlap.

The results of strip ``s`` are output columns ``sW`` to ``sW + W - 1``. The
last strip has no east neighbour. Its two boundary values of every plane row
are zeros (its east link is tied off and set in ``LINK_MASK``), so the last
4 of its ``W`` results in every row lie beyond the frame and carry no
defined value. The output frame has ``4W - 4 = ROW_WIDTH - 6`` columns and
``ROWS - 6`` rows, as section 1 gives for an apron of 3, and the testbench
checks the first ``W - 4`` results of each row of the last strip.

8.2 Scan order and link words
-----------------------------

All strips scan west to east in lockstep, so results leave in column order
and the collector needs no reordering. A strip needs from its east
neighbour only the neighbour's first two positions of each stage. The
neighbour produces them at the start of the row period, and the strip packs
them at positions ``W`` and ``W + 1``, at its end. A word sent in cycle
``c`` can be read in cycle ``c + 8``, so every strip with ``W`` of 8 or
more finds its boundary values waiting, and no strip scans the other way.
The link words of a row are listed in the following table.

====== ======================================== ============ ============
Graph  Link                                     Words a row  Purpose
====== ======================================== ============ ============
Canny  A to B (n)                               ``8G``       medians
Canny  A to the west A (w)                      2            ``M`` boundary
Canny  B to the west B (w)                      2            ``P`` boundary
Harris A to B (n)                               ``8G``       products and
                                                             ``Sxx``
Harris A to the west A (w)                      2            ``Ixx``,
                                                             ``Iyy`` and
                                                             ``Ixy``
                                                             boundary
Harris B to the west B (w)                      2            ``R4``
                                                             boundary
====== ======================================== ============ ============

The boundary values of ``M`` and of ``Iyy`` and ``Ixy`` travel on A's west
link and reach B inside A's north word, so B reads its east link for one
plane only. At most two words of a row wait on a west link, and the
receive FIFO holds both even at ``LINK_DEPTH`` 2. No extra plane row is
kept, since every plane ring is three rows (sections 6.4 and 7.4).

8.3 Issue cycles and rates
--------------------------

Every stage handles ``W + 2`` positions a row, one a micro-op: its own
``W`` and the two boundary positions, in which it packs the east
neighbour's values. A row takes whole groups of eight cycles, ``8G`` with
``G = ceil((W + 2)/8)`` for Canny and ``G = 2 ceil((W + 2)/16)`` for Harris,
whose 4-bit rows must fill whole words. Neither program spends a cycle on
LOOP words after the first row (sections 6.3 and 7.3), so a steady row
takes ``8G`` cycles, ``W + 2`` at the widest strips. The rate over whole
rows is ``(4W - 4) / 8G`` output pixels a cycle (``pair_expected_rate`` of
the model for Canny, ``harris_expected_rate`` of the Harris program), and
the rate counting every pushed result is ``4W / 8G``.

The widest strip is set by the line store (sections 6.4 and 7.4). The
narrowest is ``W = 10``, from the interface's rule ``W >= 2A + 8`` with
``APRON`` 1, which also meets the exchange's need of 8 positions. The rates
at both ends are listed in the following table.

====== ====== ============= ===== ============ ============== =====================
Graph  ``W``  ``ROW_WIDTH`` ``G`` Cycles a row Output pixels  px/cycle (all pushed)
                                               a row
====== ====== ============= ===== ============ ============== =====================
Canny  334    1,338         42    336          1,332          3.964 (3.976)
Canny  10     42            2     16           36             2.250 (2.500)
Harris 366    1,466         46    368          1,460          3.967 (3.978)
Harris 10     42            2     16           36             2.250 (2.500)
====== ====== ============= ===== ============ ============== =====================

No geometry reaches 4.0 px/cycle while every stage handles one position a
micro-op. An output row of ``N`` pixels needs ``N`` positions of the last
stage, ``N + 2`` of the middle stage and ``N + 4`` of the first, because
each later 3x3 stage reads one more column on each side. The four pairs
handle at most four first-stage positions a cycle, so a row takes at least
``N/4 + 1`` cycles and the rate is at most ``4N / (N + 4)``, below 4.0 for
every ``N``, however the strips are cut and whatever they exchange. With
the strips of section 8.1, ``N = 4W - 4`` and the bound is ``(4W - 4)/W``
(3.988 at ``W = 334``), since each strip handles exactly ``W`` positions of
every stage. The two boundary positions of each stage bring the row to
``W + 2`` cycles. Taking them out of the issue stream would therefore lift
the rate to ``(4W - 4)/W`` at most, and 4.0 needs the first stage to handle
more than one position in some micro-ops.

Micro-op issue binds. Every packed-operand kernel and the sorter read their
window at the micro-op's one window position, and each pack destination
takes one element of at most 8 bits a micro-op, so no stage of either pair
can take a second position:

- Canny. The sorter makes every median and every suppression, ``2N + 4``
  sorter operations a row on the eight sorters, so no mapping that keeps
  both on the sorter reaches 4.0. Both sorters of a pair are busy in every
  micro-op of a row but the two boundary ones.
- Harris. The first stage takes three of tile A's four multiplier lanes,
  and tile A's second window holds the ``Ixx`` plane, so a second position
  of gradients and products fits neither the multiplier nor the windows.
  Tile B's response takes all four of its lanes.

Three attempts were made on each graph, as listed in the following table.

======= ====== ======================================= ========================================
Attempt Graph  Change                                  Result
======= ====== ======================================= ========================================
1       Both   Mapping of sections 6 and 7, ``W + 2``  Canny 3.964, Harris 3.957 (369 cycles
               positions a row                         a row with an inner LOOP word), bench
                                                       runs +test=canny and +test=harris at
                                                       commit c0f70b2
2       Both   Boundary positions out of the issue     Stopped at tile B's two pack
               stream, a row of ``W`` cycles           destinations (below)
3       Harris Row loop without a LOOP word a row      3.967 (368 cycles a row), own run
                                                       so_bench
3       Canny  ``M`` plane kept in tile A, so that B   Stopped at tile A's line-store port
               has a pack destination free             and store (below), lane limit
                                                       measured in own runs
======= ====== ======================================= ========================================

Attempt 2 takes ``W`` as a multiple of 8, so that a plane row of ``W + 2``
elements is ``W/8`` words of the stage's own elements and one word holding
the two boundary values. A row can then run in ``W`` cycles, with its last
group advancing the windows by two words as the filter's last group does
(section 2.3). The destination that packs a plane's own elements shifts in
every one of the ``W`` micro-ops, so each boundary word needs the tile's
other destination. Tile A of the Harris pair has it free: its pack 1 could
take both east ``Ixx`` nibbles in one 8-bit shift, because the element
counter counts nibbles. Tile B of each pair, however, packs two planes
(``M`` and ``P``, or ``Iyy``/``Ixy`` and ``R4``), each with its own
destination in every micro-op. It needs ``2W + 4`` element shifts a row
(``2W + 3`` for Harris, with the two ``R4`` nibbles in one shift) from two
destinations, so its row takes at least ``W + 2`` cycles. The other paths
carry no plane element: a ``LINK1`` operand reaches the ALUs and the
multiplier but neither a packed-operand kernel nor the sorter, which read
only window lanes, and a write-through appends only a word that a pack
destination has assembled. The attempt was worked through to tile B's
enable table, where it stopped. No program was built.

Attempt 3 on the Canny pair keeps ``M`` in tile A, which would pack its own
medians with pack 0 and the east neighbour's with pack 1, and leaves tile B
only ``P`` and a free destination for its boundary word. Tile A would hold 4
raw rows and 3 ``M`` rows, ``7G`` words, so ``W`` would be at most 286 (or
280 with a row of ``W`` cycles). Its port would carry 3 raw reads, 2 ``M``
reads and the ``M`` write in every group, 6 of 8 slots, and the two A tiles
on one write lane would share the 2 free slots of each group for
``ceil((W + 2)/8)`` words a row each. The lane limit was measured with the
present Canny program at ``W = 334``, marking fewer slots of tile A for the
splitter (own runs, not kept in the repository), as listed in the
following table.

============================ ================= ============================
Slots a group for the lane   Measured px/cycle Bench
============================ ================= ============================
5 (the program)              3.964             pass
3                            3.964             pass
2                            3.964             pass
1                            3.659             fail, splitter behind
============================ ================= ============================

Two slots a group carry the lane's ``2G`` words a row at ``8G`` cycles a
row, but with no free slot beyond them, where the specification keeps one
in eight. At ``W + 2`` cycles a row the store limit would give 3.958 at
``W = 286``, below attempt 1, and the gain needs a row of ``W`` cycles,
whose ``W/8`` groups offer ``W/4`` slots for ``W/4 + 2`` words. The attempt
stopped at tile A's slot table and store, and no program was built.

Attempt 3 on the Harris pair runs each row period as one re-armed inner loop
whose body opens with the micro-ops before the run of equal blocks (section
7.3), so the LOOP word that attempt 1 read in every row is gone and a row
takes ``W + 2`` cycles. The Canny program already ran that way. Both
figures stand as listed misses of the 4.0 goal.

8.4 Geometry
------------

The registers of the pair runs are listed in the following table.

================ ============================ ============================
Register         Canny                        Harris
================ ============================ ============================
``ROW_WIDTH``    ``4W + 2``                   ``4W + 2``
``STRIP_WIDTH``  ``W``, 10 to 334             ``W``, 10 to 366
``APRON``        1                            1
``STRIPS``       4                            4
``STRIP_LIMIT``  336                          368
``RAW_LAYOUT``   rows of section 6.4, stride  rows of section 7.4, stride
                 ``G``                        ``G``
``OUT_WIDTH``    ``W``                        ``W``
``STRIP_TILES``  0x0F                         0x0F
``RESULT_TILES`` 0xF0                         0xF0
``THRESH0/1``    thresholds on ``m``          thresholds on ``R4``
================ ============================ ============================

The control slave flags a strip beyond ``STRIP_LIMIT`` at START with
``ERR.GEOM``.

9. Measured rates
=================

The rates below were measured by the testbench on the revised PE's RTL with
Verilator at a ``clk`` period of 0.943 ns, over whole output rows in steady
state, with ``m_axis_tready`` held high. Each figure comes from the run
named in the first column (``+test=`` of the array bench), as reported by
``signoff run signoff/vpa_array.toml --only bench`` on the working tree
(own run so_bench). The pair rates count the frame's ``4W - 4`` output
pixels of a row, as section 8.3 defines them.

============ ================================ ================= ===============
Run          Geometry                         Measured          Derived
============ ================================ ================= ===============
filter       8 strips of 64, 24 rows, 8-bit   8.00 px/cycle     8.00
filter       median, as above                 8.00 px/cycle     8.00
workload     8 strips of 64, 30 rows, 16-bit  8.00 px/cycle     8.00
links        chain 1, 512 words               0.125 words/cycle 0.125
canny        4 strips of 334, 12 rows, 8-bit  3.964 px/cycle    3.964
harris       4 strips of 366, 12 rows, 8-bit  3.967 px/cycle    3.967
============ ================================ ================= ===============

Both pair runs also run a frame at ``W = 10`` and check every result there,
but measure no rate. The narrow frames run with 40% random input gaps and
``m_axis_tready`` low in 40% of the cycles, so that the hold stops issue at
random points. The goal of 4.0 px/cycle is missed by both pair graphs, as
section 8.3 shows for every geometry at one position a micro-op. The
attempts on each graph are recorded in the following table.

======= ============================== ========================== ==========================
Attempt Change                         Canny                      Harris
======= ============================== ========================== ==========================
1       Mapping of sections 6 and 7    3.964, commit c0f70b2      3.957 with a LOOP word a
                                                                  row, commit c0f70b2
2       Boundary positions out of the  Not built, stopped at tile Not built, stopped at
        issue stream                   B's two pack destinations  tile B's two pack
                                                                  destinations
3       Canny ``M`` plane in tile A,   Not built, stopped at tile 3.967, own run so_bench
        Harris row loop without a      A's line-store port and
        LOOP word a row                store
======= ============================== ========================== ==========================

The workload runs the row schedule of section 2.3 without the window B
reads of section 5.3, because at 8 strips the splitter needs every free slot
of that schedule (section 2.4). Its line stores are therefore busy in the
read slots and in the free slots that the splitter fills. To keep more clock
gates open than section 5.2 lists, every micro-op also writes the product
into ``r1`` and shifts an element into both pack destinations, whose words
are never stored.

10. Check programs
==================

Some runs also load programs that check the micro-op set against the
datapath functions of the model (``alu_result``, ``multiplier_result`` and
``post_result``, with the median and suppression of the sorter). They run in
every tile at once, and every result is pushed as a 16-bit value and
compared. They were written for the first PE's encoding and keep their
purpose on the revised PE, with every field moved to its place in the
interface specification, section 7, and the product entering ALU 3 where it
entered ALU 2. A check that would not fit the microcode store with its
window and contexts is split into several programs, each loaded and started
in turn. The programs of each run are listed in the following table.

============ ================= ======== ===================================================
Run          Check             Programs Content
============ ================= ======== ===================================================
loopbuf      datapath          2        The window, stored words and four random contexts
                                        in the first, the registers and 88 random EXECs in
                                        the second: 66 broadcast and 22 from the loop
                                        buffers in blocks of 8, 5 and 3 loaded entries
                                        that rerun entries of earlier loads, with a load
                                        of eight words for no tile before the second block
loopbuf      pack destinations 1        Each lane receives one pack word by write-through,
                                        pack word 0 for even lanes and pack word 1 for odd
                                        lanes, then two advances bring it into the window
                                        and its eight bytes are pushed as taps. The three
                                        words of a destination are packed back to back and
                                        each is written 11 cycles after its last element
loopbuf      packed operands   2        19 settings of the packed operands (10 and 9), each
                                        in context ``i mod 4`` with the sorter on, so that
                                        each lane takes every tap code as ``p`` and as
                                        ``q``, three EXECs each, the third at window
                                        offset 6 or 7. The CFG directly ahead of the
                                        first EXEC writes ``PK0`` to ``PK3`` in turn, four
                                        settings each
loopbuf      window kernels    1        18 settings, every kernel mode on both windows with
                                        shifts both ways, the last 4 on split windows, both
                                        lanes of each kernel pushed. The program runs on a
                                        random frame and again on anti-diagonal stripes,
                                        four columns bright and four dark, brighter in
                                        even strips than in odd ones
loopbuf      operand selects   4        Word 0 of one context rewritten before each EXEC,
                                        so that operand A and the four operands B take
                                        every code from 0 to 41, one context a program
loopbuf      multiplier        1        Word 2 rewritten before each EXEC, so that both
             selects                    multiplier operands of every context take every
                                        window tap, with the 16x16 product entering ALU 3
                                        unshifted
loopbuf      wide products     1        12 products of registers with negative low halves,
                                        each pushed as bits 30:15 (post shift 15) and as
                                        bits 15:0, word 2 rewritten before each EXEC
loopbuf      register          2        SETR of all registers, then EXEC and CFG words
             readback                   whose low bits look like a register write, then
                                        each register pushed as its two halves. The second
                                        runs GT and MAX in each ALU alone, in each lane
                                        mode, on operands that differ by tile and are equal
                                        in tile 0
loopbuf      write-back        1        Each register set to the inverse of the value that
                                        an EXEC then writes into it, then pushed as its
                                        two halves
loopbuf      ALU sweep         4        Word 1 rewritten before each pair of EXECs, so that
                                        every ALU shifts A both ways by every amount in
                                        every lane mode, and runs every operation but
                                        PASSA and HADD on a shifted B, with operand A
                                        differing by tile. Two sweeps of 48 settings, each
                                        in two programs
axil         loop control      1        One-word bodies, an inner loop run once, two loops
                                        ending on one word, an explicit start and a
                                        re-armed inner loop
axil         LINK selects      2        LINK selected by an idle multiplier and by B
                                        operands that word 3 replaces raises no error, and
                                        with the multiplier on it does
backpressure stall probe       1        A loop that writes ``r1`` twice, one cycle apart,
                                        and reads it six cycles after the first write, 160
                                        times, while ``m_axis_tready`` drops for 60 cycles
                                        in every 150
links        loop checks       1        Eight loop-buffer entries loaded and run, then
                                        three loaded and all eight run again. A broadcast
                                        sent while the last micro-op of tile 0's loop waits
                                        for a link word. Words from the loop buffers in
                                        every direction, one a direction every eight
                                        cycles, to neighbours that pop only after WAITLB
links        late receiver     1        128 words from tile 7 on sw to tile 2, whose loop
                                        starts 48 cycles after the sender's, so the sender
                                        waits with a word held in its transmit register
============ ================= ======== ===================================================

In the loop checks every tile pushes ``(tile << 8)`` plus an immediate, so
an entry written by a load meant for another entry shows in the second run.
Tile 0 is in loop mode until its last micro-op has popped the word from
tile 1, so it must not execute the broadcast that arrives meanwhile. The
loop checks send eight words on n and s and three on each other direction,
which is what each path holds at ``LINK_DEPTH`` 2 (section 4), so no sender
waits. A sender that waited would never reach the end of its loop, because
the pops come after WAITLB, and the run would fail on the missing results.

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
