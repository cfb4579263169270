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

5. Power workload
=================

5.1 Gradient product node
-------------------------

The power workload runs one micro-op a pixel on every tile with all units
busy. Its result (16 bits) is defined as follows, with all sums in the low
16-bit lane of the ALU chain.

============ ==================================================================
Term         Definition
============ ==================================================================
``P``        Four-lane product of ``PK0 = (w12 - w10, w21 - w01)`` and
             ``PK1 = (w22 - w20, w22 - w02)`` (low lane first), byte by
             byte, signed, shifted right by 2 and saturated to signed 8 bits
``S``        ``w00 + w02 + 2(w01 + w21) + 4 w11``
Result       ``((S + P) mod 2^16) XOR median``
============ ==================================================================

Slot ``j`` of a group uses context ``j mod 4``, and all four contexts hold
the same configuration, so every context's clock gate opens. Slots 3 to 5 of
a regular group read the same row words into window B, which no operand
uses, so the line store is busy in 6 slots of 8 and the two free slots take
the splitter's writes. Results are 16-bit, so the result port carries one
beat a cycle at the full rate of 8.0 px/cycle. The run prints
``FIGURE workload_px_per_cycle`` over at least 2,000 steady-state cycles.

The links stay idle in this workload. In broadcast mode a receive FIFO read
before its first word arrives raises a link error, and a steady stream of
link words would need the receivers to start popping exactly one hop
latency after the senders start.

5.2 Simplifications
-------------------

The node is not the Harris multiply node of the architecture plan, section
4. The four-lane multiplier takes its operands from the crossbar in ``S1``,
so Sobel gradients computed by the ALU chain reach it only through the
register file, six cycles later and one word a micro-op. The node therefore
multiplies the bytes of packed central differences, which is enough to load
the multiplier, but it does not form ``Ixx``, ``Iyy`` and ``Ixy``.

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

The Canny pair is not mapped yet. The bench accepts ``+test=canny`` but the
run fails at once, so no ``canny_px_per_cycle`` figure is printed. The
budget below shows why one micro-op a pixel in each tile of a pair is not
enough on this micro-op set.

A micro-op has one post-stage result, and that single value is what it
packs, sends and pushes. The median for the stored ``M`` plane and the
Sobel pair for the link therefore need separate micro-ops in tile A. The
direction needs ``2|gx|`` compared with ``5|gy|`` and the reverse, but the
ALU chain is linear and has no lane swap, so each comparison, the sign test
and the packing with ``m6`` take their own micro-ops in tile B, followed by
the suppression. The estimate is 2 micro-ops a pixel in tile A and 4 to 5 in
tile B, so the binding resource is micro-op issue in tile B (one post result
a cycle), not the line-store port. That gives 0.20 to 0.25 px/cycle a pair,
or 0.8 to 1.0 px/cycle for the array, against the 4.0 required. The figure
is an estimate from the micro-op count and has not been measured.

7. Harris pair
==============

The Harris pair of the architecture plan, section 4, is not mapped yet and
the bench has no Harris run, so no ``harris_px_per_cycle`` figure is
printed. Its first node needs the Sobel gradients saturated to signed 8 bits
as multiplier operands, which the crossbar can supply only from the register
file, so the node takes at least two micro-ops a pixel in tile A, and the
3x3 sums of the three products take further micro-ops in both tiles.

8. Measured rates
=================

The rates below were measured by the testbench on the RTL with Verilator at
a ``clk`` period of 0.943 ns, over whole output rows in steady state. The
geometry of each run is given with it.

============ ================================ =================
Run          Geometry                         Measured
============ ================================ =================
filter       8 strips of 64, 24 rows, 8-bit   8.00 px/cycle
median       8 strips of 64, 24 rows, 8-bit   8.00 px/cycle
workload     8 strips of 64, 40 rows, 16-bit  8.00 px/cycle
links        chain 1, 1,024 words             1.00 words/cycle
Canny pair   not mapped                       not measured
Harris pair  not mapped                       not measured
============ ================================ =================
