.. ==========================================================================
.. interface.rst : Gondar-VPA ports, registers and micro-ops
.. ==========================================================================

=====================================
Gondar-VPA interface specification
=====================================

1. Overview
===========

Gondar-VPA (``vpa_array``) is a programmable array of eight processing-element
tiles (``vpa_tile``) that runs 3x3 neighborhood kernels on vertical strips of a
pixel frame. Pixels arrive on a 128-bit AXI4-Stream, are cut into overlapping
strips and written into each tile's line store. A sequencer issues 64-bit
micro-ops to the tiles, either as a broadcast to every selected tile or as a
load of each tile's loop buffer. Results leave on a second 128-bit
AXI4-Stream. An AXI4-Lite slave on the control clock loads microcode,
geometry and thresholds.

This document gives what is seen at the ports and registers of both levels.
Every figure that a testbench needs is stated here once.

2. Clocks and resets
====================

The clocks and resets are listed in the following table.

============ ========= ============ ================================================
Port         Direction Domain       Description
============ ========= ============ ================================================
clk          in        core         Core clock, 1.06 GHz (943 ps)
rst_n        in        core         Core reset, active low, asserted asynchronously
ctl_clk      in        control      Control clock, 530 MHz, rising edges aligned
                                    with every second ``clk`` rising edge
ctl_rst_n    in        control      Control reset, active low, asserted
                                    asynchronously
============ ========= ============ ================================================

Each reset is released through a two-stage synchronizer in its own domain.
The core synchronizer's output rises on the second ``clk`` rising edge after
``rst_n`` rises, and every core unit registers it once more, so the core
logic leaves reset on the third ``clk`` rising edge and ``s_axis_tready``
can first be high in the cycle after it. The control logic leaves reset on
the second ``ctl_clk`` rising edge after ``ctl_rst_n`` rises.

``ctl_clk`` and ``clk`` come from one source, so the control-to-core
crossing is synchronous. The core logic forms ``ctl_phase``, high in every
``clk`` cycle that starts on a ``ctl_clk`` rising edge, and acts on a control
strobe only in that cycle. Every event that the core logic raises for the
control logic is held for two ``clk`` cycles, so that exactly one
``ctl_clk`` edge samples it.

2.1 Reset of one domain alone
-----------------------------

The following table gives the effect of each reset alone.

=============== ================================================ ==============================================
Reset asserted  Core domain (``clk``)                            Control domain (``ctl_clk``)
=============== ================================================ ==============================================
``rst_n``       Sequencer, splitter, collector, tiles and all    Registers keep their values. ``STATUS.RUN``
                stream state cleared; ``s_axis_tready`` and      reads 0. No new transfer is accepted. A
                ``m_axis_tvalid`` low from the assertion on      microcode window access accepted before the
                (combinational gating)                           assertion completes with ``SLVERR``, sets
                                                                 ``ERR.CORE_RESET`` and has no effect
``ctl_rst_n``   A running program continues to its end; no new   All registers return to their reset values;
                start is seen; microcode contents are kept       ``s_axil_awready``, ``wready`` and ``arready``
                                                                 low from the assertion on; an outstanding
                                                                 response is dropped
=============== ================================================ ==============================================

No port accepts a transfer while the logic behind it is in reset. The
handshake outputs ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``
and ``s_axil_arready`` are gated by the asynchronously asserted reset of
every domain behind the port. For AXI4-Lite that is ``ctl_rst_n`` and a copy
of ``rst_n`` synchronized into the ``ctl_clk`` domain, so that a core reset
alone never leaves the AXI4-Lite master with a half-accepted transfer: the
slave stops accepting on the first ``ctl_clk`` edge after the synchronized
copy is low, and every accepted write or read gets its response.

2.2 Outputs after reset
-----------------------

Once both resets have been released with all inputs at known values, every
control output of both levels is 0 or 1 in every cycle. Data registers have
no reset, so a payload output may be unknown while its valid is low. The
outputs of each group are listed in the following table. ``scan_out``
carries register contents and has a defined value only in scan shift.

============ ====================================== ===========================================
Level        Control outputs, always 0 or 1         Payload outputs, known while valid is high
============ ====================================== ===========================================
vpa_array    ``s_axis_tready``, ``m_axis_tvalid``,  ``m_axis_tdata``, ``tlast``, ``tuser`` and
             ``s_axil_awready``, ``wready``,        ``tdest`` (``m_axis_tvalid``);
             ``bvalid``, ``arready``, ``rvalid``,   ``s_axil_bresp`` (``bvalid``);
             ``irq``                                ``s_axil_rdata`` and ``rresp`` (``rvalid``)
vpa_tile     ``lsw_ready``, ``res_valid``,          ``res_data`` (``res_valid``);
             ``res_afull``, ``sts_busy``,           ``link_<d>_tx_data`` (``link_<d>_tx_valid``)
             ``sts_err``, ``sts_row_done``,
             ``link_<d>_tx_valid``,
             ``link_<d>_rx_stop``
============ ====================================== ===========================================

3. Top-level ports (``vpa_array``)
==================================

3.1 Pixel input (``s_axis``, ``clk``)
-------------------------------------

The input stream carries one frame as rows in raster order, sixteen 8-bit
pixels a beat, pixel 0 in bits 7:0. A row is ``ceil(ROW_WIDTH/16)`` beats;
pixels past ``ROW_WIDTH`` in the last beat are ignored.

=================== ===== ==========================================
Port                Width Description
=================== ===== ==========================================
s_axis_tdata        128   Sixteen pixels
s_axis_tvalid       1     Beat valid
s_axis_tready       1     Beat accepted when valid and ready are high
s_axis_tlast        1     Last beat of a row
s_axis_tuser        1     First beat of a frame
=================== ===== ==========================================

``s_axis_tready`` comes from a register (gated only by reset). A beat with
``tuser`` high starts a new frame; the row counter returns to 0. A row whose
``tlast`` does not fall on beat ``ceil(ROW_WIDTH/16)`` sets ``ERR.FRAME``;
the row is then closed at ``tlast``.

3.2 Result output (``m_axis``, ``clk``)
---------------------------------------

Results leave as beats of one strip each. With 8-bit results a beat carries
16 results, with 16-bit results 8. Result 0 of the beat is in the least
significant bits.

=================== ===== ============================================
Port                Width Description
=================== ===== ============================================
m_axis_tdata        128   Results of one strip
m_axis_tvalid       1     Beat valid
m_axis_tready       1     Beat accepted when valid and ready are high
m_axis_tlast        1     Last beat of one output row of this strip
m_axis_tuser        1     First beat of this strip since START
m_axis_tdest        3     Strip index
=================== ===== ============================================

Within one strip, beats leave in result order. Beats of different strips
interleave in an order that is free. A strip row of ``N`` results takes
``ceil(N/16)`` (8-bit) or ``ceil(N/8)`` (16-bit) beats; unused lanes of the
last beat are zero.

3.3 Control (``s_axil``, ``ctl_clk``)
-------------------------------------

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. Only full-word writes are defined; ``wstrb`` other than ``4'hF``
returns ``SLVERR`` and writes nothing. An address that matches no register
returns ``DECERR``.

=================== ===== ==============================
Port                Width Description
=================== ===== ==============================
s_axil_awaddr       12    Write address
s_axil_awvalid      1
s_axil_awready      1
s_axil_wdata        32
s_axil_wstrb        4
s_axil_wvalid       1
s_axil_wready       1
s_axil_bresp        2     00 OKAY, 10 SLVERR, 11 DECERR
s_axil_bvalid       1
s_axil_bready       1
s_axil_araddr       12    Read address
s_axil_arvalid      1
s_axil_arready      1
s_axil_rdata        32
s_axil_rresp        2
s_axil_rvalid       1
s_axil_rready       1
irq                 1     Level interrupt, ``IRQ_STATUS & IRQ_ENABLE``
=================== ===== ==============================

The slave takes a write when both the address and the data have arrived, in
either order, and takes a read when no write response is pending. One write
and one read can be outstanding at a time. A write and a read that arrive in
the same cycle are served write first.

3.4 Test
--------

=================== ===== ===================================================
Port                Width Description
=================== ===== ===================================================
scan_en             1     Shift enable, also the clock gates' test enable
test_mode           1     Test mode: reset synchronizers bypassed
scan_in             5     Chains 0 to 3 on ``clk``, chain 4 on ``ctl_clk``
scan_out            5
=================== ===== ===================================================

Chains 0 to 3 run through chain ``k`` of ``u_tile_0`` to ``u_tile_7`` and
then through the top's own ``clk`` registers. Chain 4 holds the ``ctl_clk``
registers. No chain mixes clocks. In functional mode ``scan_en`` and
``test_mode`` are 0.

4. Register map
===============

Registers are on ``ctl_clk``. Fields not listed read 0 and ignore writes.

============ ============== ====== =================================================
Offset       Name           Access Description
============ ============== ====== =================================================
0x000        CTRL           RW     bit 0 START (write 1 starts the program at
                                   ``START_PC``; reads 0), bit 1 ABORT (write 1
                                   stops the sequencer at once; reads 0)
0x004        STATUS         RO     bit 0 RUN (sequencer running), bit 1 DONE (a
                                   program reached HALT since the last START),
                                   bits 15:8 tiles whose loop buffer is running
0x008        ERR            W1C    bit 0 GEOM (geometry beyond limits at START),
                                   bit 1 UCODE_BUSY (microcode write while RUN),
                                   bit 2 FRAME (row length mismatch),
                                   bit 3 LINK (a tile read an empty link or dropped
                                   a word in broadcast mode), bit 4 CORE_RESET
                                   (microcode access while the core was in reset)
0x00C        IRQ_STATUS     W1C    bit 0 DONE, bit 1 ERROR (any ERR bit set)
0x010        IRQ_ENABLE     RW     Same bits as IRQ_STATUS
0x014        START_PC       RW     bits 7:0 first microcode address
0x020        ROW_WIDTH      RW     bits 12:0 input pixels a row (at most 4,080)
0x024        STRIP_WIDTH    RW     bits 9:0 output pixels a strip row (W)
0x028        APRON          RW     bits 2:0 apron columns on each side (A)
0x02C        STRIPS         RW     bits 3:0 number of strips, 1 to 8
0x030        STRIP_LIMIT    RW     bits 9:0 largest stored strip width (W + 2A)
                                   that the loaded graph allows
0x034        RAW_LAYOUT     RW     bits 7:0 raw-row base word, bits 15:8 words a
                                   stored row (stride), bits 18:16 rows kept
                                   (RAW_ROWS, 1 to 7)
0x038        RES_FORMAT     RW     bit 0: 0 for 8-bit results, 1 for 16-bit
0x03C        ROWS           RW     bits 12:0 rows in a frame
0x040        OUT_WIDTH      RW     bits 9:0 results a strip row (usually W)
0x044        STRIP_TILES    RW     bits 7:0 tiles fed by the splitter; strip ``s``
                                   goes to the ``s``-th set bit (reset 0xFF)
0x050        RESULT_TILES   RW     bits 7:0 tiles whose results form the strips;
                                   strip ``s`` comes from the ``s``-th set bit
                                   (reset 0xFF)
0x048        THRESH0        RW     Copied to every tile's ``r14`` at START
0x04C        THRESH1        RW     Copied to every tile's ``r15`` at START
0x400-0xBFC  UCODE          RW     Microcode store, 256 words of 64 bits; word
                                   ``n`` bits 31:0 at 0x400+8n and bits 63:32 at
                                   0x404+8n. A write of the high half writes the
                                   whole word (the low half is held)
============ ============== ====== =================================================

A write to UCODE while ``STATUS.RUN`` is 1 is not performed, returns
``SLVERR`` and sets ``ERR.UCODE_BUSY``. A read of UCODE while running returns
``SLVERR`` and data 0. A write to a geometry register while running takes
effect at the next START, and results that leave after HALT keep the
geometry of their own START. START while running is ignored.

At START the geometry is checked: ``W + 2A`` at most ``STRIP_LIMIT`` and at
most 512, ``STRIPS`` from 1 to 8, ``STRIPS x W + 2A`` equal to
``ROW_WIDTH``, and ``STRIPS`` at most the number of set bits of
``STRIP_TILES`` and of ``RESULT_TILES``. With three or more strips ``W`` must
also be at least ``2A + 8``, because strips of one parity share a write lane
(section 5). A failing check sets ``ERR.GEOM`` and the program does not
start.

5. Strip splitting
==================

Strip ``s`` (0 to ``STRIPS-1``) holds input columns ``s x W`` to
``s x W + W + 2A - 1``, so that its output columns are ``s x W`` to
``s x W + W - 1`` of the output frame, whose width is ``ROW_WIDTH - 2A``.
Output rows are ``A`` to ``ROWS - A - 1`` of the input rows. Frame edges are
not padded.

Each stored strip row is written to the strip's tile as 64-bit words, input
column ``s x W + 8k`` to ``s x W + 8k + 7`` in word ``k`` (pixel ``j`` of
the word in bits ``8j+7:8j``), for ``k`` from 0 to
``ceil((W + 2A)/8) - 1``. Input row ``y`` goes to line-store address
``RAW_BASE + (y mod RAW_ROWS) x STRIDE + k``. The last word of a row is
flagged, so that the tile can report the row as written.

Even strips are written through one write lane and odd strips through the
other. Each lane has a 38-word write buffer, takes up to two words a cycle
from the input beat and sends at most one word a cycle to the tile of its
current strip. To a tile in broadcast mode it sends a word only in the same
cycle as a micro-op that leaves the tile's line-store port free, which is
an EXEC with ``lsw_slot`` (bit 16) set or a micro-op of any other kind.
It sends to a tile only if, in the cycle before, that tile's ``sts_busy``
was low or its ``lsw_ready`` was high, because the top registers both before
its lanes use them. The input stream is held while a lane's buffer cannot
take two more words. The splitter takes beats only while ``STATUS.RUN`` is
1, so a frame sent before START waits for it. Bytes of a word that lie past
the end of the row carry the unused pixels of the row's last beat, or zero
beyond that beat.

6. Tile ports (``vpa_tile``)
============================

All tile ports are on ``clk``. Every output is driven from a register,
except ``link_<d>_tx_valid`` and ``link_<d>_tx_data`` (the transmit
register itself) and ``link_<d>_rx_stop`` (the receive FIFO's registered full
flag).

===================== ===== ===== ===============================================
Port                  Dir   Width Description
===================== ===== ===== ===============================================
clk                   in    1
rst_n                 in    1     Synchronous reset, active low, registered
                                  twice by the top and once more in the tile,
                                  so the tile leaves reset three cycles after
                                  the top's reset synchronizer and two after
                                  the top's core logic
scan_en               in    1
scan_in               in    4
scan_out              out   4
uop_valid             in    1     A micro-op or a loop-buffer word is present
uop_data              in    64    Micro-op (section 7)
uop_load              in    1     Write ``uop_data`` into loop-buffer entry
                                  ``uop_addr`` instead of executing it
uop_addr              in    3
uop_sel               in    1     This tile is in the sequencer's tile mask
uop_hold              in    1     Stop issue from the loop buffer
lsw_valid             in    1     Line-store write from the top
lsw_addr              in    8
lsw_data              in    64
lsw_last              in    1     Last word of a stored row
lsw_ready             out   1     Write FIFO empty after the last edge
res_valid             out   1     Result FIFO not empty
res_data              out   16    Result FIFO head
res_ready             in    1     Pop the head when ``res_valid`` is high
res_afull             out   1     Result FIFO holds 16 or more results
sts_busy              out   1     Loop buffer running
sts_err               out   1     Held high while a link error flag is set
sts_row_done          out   1     One-cycle pulse when a word with ``lsw_last``
                                  is written into the line store
link_<d>_tx_valid     out   1     d in n, ne, e, se, s, sw, w, nw
link_<d>_tx_data      out   32
link_<d>_tx_stop      in    1     The neighbor's receive FIFO is full
link_<d>_rx_valid     in    1
link_<d>_rx_data      in    32
link_<d>_rx_stop      out   1     This tile's receive FIFO ``d`` is full
===================== ===== ===== ===============================================

Tile ``t`` stands at column ``t mod 4`` and row ``t / 4`` of the grid; row 0
is the south row, so tile ``t + 4`` is north of tile ``t`` and tile ``t + 1``
east of it. Transmit direction ``d`` faces the neighbor at ``d``; receive FIFO ``d``
holds words from the neighbor at ``d``. The top joins ``link_e_tx_*`` of tile
``t`` to ``link_w_rx_*`` of tile ``t+1`` and so on for all eight directions.
An unused receive link is tied inactive (valid 0, data 0) and an unused
``tx_stop`` is tied 0, so that words sent off the array are lost.

6.1 Link protocol
-----------------

A word is written into the receiver's FIFO at a rising edge when
``tx_valid`` is high and ``tx_stop`` is low. Otherwise the sender keeps the
word in its transmit register. ``tx_data`` holds its last value while
``tx_valid`` is 0, to avoid toggling the long link wires when no word is
offered. ``rx_stop`` is high when the FIFO is full
after the edge, computed from the next-state count, so that a FIFO that gains
and loses one word in every cycle never raises it. ``LINK_DEPTH`` (2 to 8)
is the FIFO depth.

6.2 Line-store writes
---------------------

Words from the top pass the tile input register and enter a 7-entry write
FIFO in the tile one cycle after the ports. The head of the FIFO is written
into the line store in a cycle in which the micro-op in ``S1`` leaves the
port free, which is the case for an EXEC whose line-store operation is 0,
any kind but EXEC, a loop micro-op waiting in ``S1``, or no micro-op. The
line-store operation is ``ls_op`` of the EXEC in direct mode and ``ls_op`` of
the tile's line-store entry in table mode (Gondar-VPA specification, section
2.8). Operations 1, 2 and 3 (read, write of pack word 1, write of pack word
0) use the port, so a top word waits in the FIFO through them.

``lsw_ready`` is registered and is high only while the FIFO is empty after
the edge. The top registers it once more before its write lanes use it,
and up to 7 words can be in flight between the tile's register and the
FIFO, so they always fit. In broadcast mode a word sent with a micro-op that
leaves the port free is written when that micro-op is in ``S1``, two cycles
after the ports, and the FIFO holds at most that word. A word written with
``lsw_last`` pulses ``sts_row_done``.

6.3 Results
-----------

A micro-op with ``res_push`` places its post-stage result into a 32-entry
result FIFO, whose count includes its two output registers. ``res_afull`` is
registered and high while 16 or more results are held; the top then raises
``uop_hold`` and stops the sequencer. The 16 free entries cover the results
of micro-ops already in the pipeline and those issued during the hold's round
trip. A push to a full FIFO is lost and
sets the tile's error flag.

The top drives ``res_ready`` from a register. It is high while the
collector's two-entry input stage for the tile can take a result popped in
that cycle, whatever ``res_valid`` is, and it stays high while the tile
delivers one result a cycle and the collector keeps up.

7. Micro-ops
============

A micro-op is 64 bits. Its kind is in bits 63:60. The tile executes one
micro-op a cycle, either from the distribution (broadcast mode) or from its
loop buffer (loop mode). Sections 7.1 and 7.4 to 7.10 give the formats of
the first PE. For the revised PE they are replaced by the Gondar-VPA
specification, sections 2.3 to 2.8, where ``ls_op`` 2 writes pack word 1 and
bit 16 of an EXEC is ``lsw_slot``.

========= ===== ==============================================================
Kind      Code  Action in the tile
========= ===== ==============================================================
NOP       0x0   Nothing; the line-store port is free
EXEC      0x1   Execute (section 7.1)
CFG       0x2   Write configuration word ``cfg_index`` (bits 53:48) with
                bits 31:0
SETR      0x3   Write register ``r[bits 51:48]`` with bits 31:0
LBRUN     0x4   Run loop-buffer entries 0 to ``bits 18:16`` (last entry), for
                ``bits 15:0`` iterations (0 means 65,536); bit 19 set makes
                the WAITLB that follows count an output row (section 8)
CLRERR    0x5   Clear the tile's error flags
(other)   6-F   Treated as NOP by the tile; 0x8 to 0xF are sequencer
                controls (section 8)
========= ===== ==============================================================

A broadcast micro-op acts only in tiles whose ``uop_sel`` is high. A tile in
loop mode ignores broadcast micro-ops, except that the top never sends a
loop-buffer load to a running tile. When the run ends, the tile returns to
broadcast mode and ``sts_busy`` falls. An LBRUN held in the loop buffer acts
as a NOP.

A micro-op presented on the ``uop`` ports in cycle ``p`` is in ``S1`` in cycle
``p + 2``. For an LBRUN presented in cycle ``p``, ``sts_busy`` is high from
cycle ``p + 3`` and falls in the cycle after the last loop micro-op leaves
``S1``. A ``uop_hold`` presented in cycle ``p`` stops loop issue in cycle
``p + 1``.

7.1 EXEC fields
---------------

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
63:60     kind         0x1
59:58     ctx          Context (configuration words ``8 x ctx`` to ``8 x ctx + 7``)
57        cv           Compute valid: the context runs and its results are written
56:55     ls_op        0 free slot, 1 read into window lane, 2 reserved (free),
                       3 write the pack register
54:52     ls_lane      Window lane 0 to 5 (lanes 0 to 2 form window A, 3 to 5
                       window B)
51:50     ls_ag        Address generator 0 to 3
49:47     ls_row       Row offset added to the generator's current row
46:41     ls_word      Word offset
40        ls_wadd      Add the word counter to the word offset
39:38     win_adv      Window advance after this cycle: 0 none, 1 one word,
                       2 two words (both windows)
37:35     win_off      Window column offset 0 to 7
34        rx_pop       Pop the receive FIFO ``rx_dir`` after reading it
33:31     rx_dir       Receive FIFO read by the ``LINK`` operand
30        tx_en        Send the post-stage result on link ``tx_dir``
29:27     tx_dir
26        wcnt_inc     Word counter plus one after this cycle
25        row_end      Every generator's current row plus one (modulo its row
                       count) and word counter back to ``WCNT_START``
24        res_push     Push the post-stage result into the result FIFO
23        wb_en        Write the post-stage result into ``r[wb_reg]``
22:19     wb_reg
18        pack_en      Shift the post-stage result's low byte into the pack
                       register (it enters at bits 63:56; after eight shifts
                       the first byte is in bits 7:0)
17        seq_wait     Sequencer only: wait for a row before issuing
16        seq_spare    Reserved, 0
15:0      imm          Immediate, sign-extended to 32 bits (operand ``IMM``)
========= ============ ===============================================================

Direction codes are 0 n, 1 ne, 2 e, 3 se, 4 s, 5 sw, 6 w, 7 nw.

7.2 Line-store addressing
-------------------------

Each address generator ``g`` has a base ``B``, a stride ``S`` (words a row)
and a row count ``N`` (1 to 7), set by configuration words, and a current row
``c`` (0 to ``N - 1``), cleared by reset and by a write of its configuration
word. The word counter ``wc`` starts at ``WCNT_START``. The address of an
access is

``B + ((c + ls_row) mod N) x S + ls_word + (ls_wadd ? wc : 0)``

taken modulo 256. A row count of 0 acts as 1. A read issued by the micro-op
in issue stage ``S1`` at cycle ``t`` lands in its window lane at the end of cycle ``t + 1``, so the
micro-op issued at ``t + 2`` is the first to see it.

7.3 Windows
-----------

Each window lane holds two 64-bit words, ``prev`` (columns 0 to 7) and
``cur`` (columns 8 to 15), and a two-word queue. A read appends its word to
the lane's queue. An advance of one word sets ``prev <= cur`` and ``cur`` to
the queue head, and pops it; an advance of two words does that twice. When
an advance and a landing read meet at one edge, the advance acts first. An
advance on an empty queue fills ``cur`` with zeros. A read that lands in a
full queue is lost. Advances act on all six lanes at the end of the cycle in
which the micro-op is in ``S1``. A ``win_adv`` of 3 acts as 2.

Window A's tap ``w[r][c]`` (``r``, ``c`` from 0 to 2) is pixel
``win_off + c`` of lane ``r``; window B's tap ``v[r][c]`` is pixel
``win_off + c`` of lane ``3 + r``. Taps are unsigned 8-bit values.

7.4 Operands
------------

The operand crossbar selects each operand with a 6-bit code.

========= ================================================================
Code      Operand (32 bits)
========= ================================================================
0-15      ``r0`` to ``r15``
16-24     Window A taps ``w00, w01, w02, w10, w11, w12, w20, w21, w22``
25-33     Window B taps ``v00`` to ``v22`` in the same order
34        ``IMM``
35        ``LINK``: head of receive FIFO ``rx_dir`` (0 when empty)
36-39     Packed operands ``PK0`` to ``PK3`` (section 7.5)
40        Zero
41-63     Zero
========= ================================================================

Register reads see writes made by micro-ops issued at least 6 cycles
earlier. ``r14`` and ``r15`` are loaded from ``THRESH0`` and ``THRESH1`` at
START.

A micro-op reads ``LINK`` when its context selects code 35 for ``a_sel`` or
any ``b_sel``, or for ``mul_a_sel`` or ``mul_b_sel`` with the multiplier on
(mode 1 or 2). A ``b_sel[2]`` or ``b_sel[3]`` replaced through word 3 does
not count. The ALU op and ``cv`` do not matter.

7.5 Packed operands
-------------------

Each context defines four packed operands. ``PKn`` has two 16-bit lanes;
each lane is ``tap_p + tap_q`` or ``tap_p - tap_q`` as signed 16 bits, with
taps coded 0 to 8 for window A, 9 to 17 for window B, and 18 for zero.

7.6 Context configuration
-------------------------

There are four contexts of eight 32-bit words, configuration indices 0 to
31 (context ``k`` at ``8k`` to ``8k + 7``).

====== ========== ====================================================================
Word   Bits       Field
====== ========== ====================================================================
0      5:0        ``a_sel``: operand A of ALU 0
0      11:6       ``b_sel[0]``: operand B of ALU 0
0      17:12      ``b_sel[1]``
0      23:18      ``b_sel[2]``
0      29:24      ``b_sel[3]``
1      6:0        ALU 0: op (bits 3:0), shift (bits 6:4)
1      13:7       ALU 1
1      20:14      ALU 2
1      27:21      ALU 3
1      29:28      Lane mode: 0 one 32-bit lane, 1 two 16-bit lanes, 2 four 8-bit
                  lanes (3 acts as 0)
2      5:0        ``mul_a_sel``
2      11:6       ``mul_b_sel``
2      13:12      Multiplier mode: 0 off, 1 16x16 signed (32-bit product), 2 four
                  8x8 lanes (3 acts as 0)
2      14         Lanes signed (mode 2)
2      18:15      Lane product shift right (mode 2), then saturate to 8 bits
                  (signed or unsigned as bit 14)
2      20:19      Sorter mode: 0 off, 1 median of window A, 2 median of window B,
                  3 non-maximum suppression of window A
3      1:0        Post source: 0 ALU 3, 1 multiplier, 2 sorter, 3 ALU 1
3      5:2        Post shift right, arithmetic, rounding half up
3      7:6        Post saturate: 0 none, 1 unsigned 8-bit, 2 signed 8-bit, 3
                  unsigned 16-bit
3      8          ALU 2 B from the multiplier product (replaces ``b_sel[2]``)
3      9          ALU 3 B from the sorter result (replaces ``b_sel[3]``)
4-7               PK0 to PK3 (section 7.5), one word each: low lane in bits
                  15:0, high lane in bits 31:16, each lane as tap p (bits 4:0),
                  tap q (bits 9:5), subtract (bit 10)
====== ========== ====================================================================

7.7 Tile state registers
------------------------

A SETR micro-op with bit 52 set writes a tile state register selected by
bits 51:48 instead of the register file.

====== ==================================================================
Index  Register
====== ==================================================================
0-3    Address generator 0 to 3: base (7:0), stride (15:8), rows (18:16);
       the current row returns to 0
4      ``WCNT_START`` (5:0); the word counter is set to it
5      ``LINK_MASK`` (7:0, reset 0). While bit ``d`` is set, an empty read
       of receive link ``d`` sets no error flag
====== ==================================================================

7.8 Pipeline
------------

An EXEC micro-op in issue stage ``S1`` reads its operands, issues its
line-store access and pops its receive FIFO. ALU ``k`` works in stage
``S2 + k``; the multiplier in ``S2`` and ``S3``; the sorter in ``S2`` to
``S4``. The post stage ``S6`` shifts and saturates and writes the register
file at the end of ``S6``. The result push, the link send and the pack
shift act one cycle later. A line-store write issued 7 or more cycles after
a micro-op with ``pack_en`` writes that micro-op's byte, and a word it sends
can be read by the neighbour's micro-op issued 8 or more cycles after it,
when no older word waits for that link. A micro-op's actions all refer to its own operands; there is
no interlock between micro-ops except the link waits below. When a SETR and
an ``S6`` write-back write the same register in one cycle, the write-back
wins.

ALU operations (bits 3:0 of each ALU's field), applied in each lane; ``B'``
is ``B << shift``:

==== ========= ========================================
Op   Name      Result
==== ========= ========================================
0    PASSA     A
1    ADD       A + B'
2    SUB       A - B'
3    RSUB      B' - A
4    AND       A & B'
5    OR        A | B'
6    XOR       A ^ B'
7    MIN       signed minimum of A and B'
8    MAX       signed maximum of A and B'
9    ABSDIFF   absolute value of A - B'
10   SHR       A >> shift, arithmetic
11   SHL       A << shift
12   ABS       absolute value of A
13   GT        1 if A > B' (signed) else 0
14   PASSB     B'
15   HADD      sum of A's lanes (signed) + B', as one 32-bit lane
==== ========= ========================================

7.9 Link waits
--------------

In loop mode a micro-op that reads ``LINK`` from an empty FIFO waits in
``S1`` until a word arrives, and a micro-op with ``tx_en`` waits in ``S1``
while its transmit queue could overflow. Later stages go on. In broadcast
mode nothing waits, so that all tiles stay in lockstep: an empty read returns
0 and a word refused by a full transmit queue is lost; each sets the tile's
link error flag. A micro-op with ``rx_pop`` counts as a ``LINK`` read.

Each transmit direction holds 8 words, the transmit register included. A
micro-op with ``tx_en`` waits while the words held for its direction and the
``tx_en`` micro-ops to that direction issued in the previous 6 cycles number
8 or more, so that a stream of one word a cycle never waits.

A tile cannot see that a receive link is tied off. A program that reads
``LINK`` in broadcast mode therefore writes ``LINK_MASK`` (section 7.7) in the
edge tiles, selected with MASK, with a bit set for each tied-off direction.

7.10 Lanes, multiplier and sorter
---------------------------------

Lanes are two's-complement and wrap. In two- and four-lane modes a window
tap or ``IMM`` operand is zero-extended (``IMM`` from its 16 bits), so in
two-lane mode it sits in the low lane with the high lane zero; the shift and
the operation act in each lane. ``ABSDIFF`` takes the difference before it
wraps, so that 100 and -100 in 8-bit lanes give 200 (0xC8). ``HADD`` and
``GT`` produce one 32-bit value and a per-lane flag respectively.

The multiplier takes ``mul_a_sel`` and ``mul_b_sel`` in ``S1``. In mode 1 it
multiplies the signed low 16 bits of each operand into a 32-bit product. In
mode 2 it multiplies byte ``i`` of A by byte ``i`` of B (signed or unsigned),
shifts each 16-bit product right (arithmetic, truncating) and saturates it to
8 bits, giving four bytes. The product is ready for ALU 2 of the same
micro-op and for the post stage.

The sorter takes the window in ``S1``. In median mode it sorts each row of
three taps, then takes the median of the column minimum of the row maxima,
the median of the row medians and the column maximum of the row minima (the
reference paper's optimized median filter, Fig. 7). In suppression mode
each tap of window A holds a 6-bit magnitude in bits 7:2 and a direction in
bits 1:0 (0 compares ``w10`` and ``w12``, 1 compares ``w02`` and ``w20``, 2
compares ``w01`` and ``w21``, 3 compares ``w00`` and ``w22``). The result is
the centre's magnitude (0 to 63) when it is greater than the first
neighbour's magnitude and not less than the second's, else 0. The result
is ready for ALU 3 of the same micro-op and for the post stage.

The post stage takes the selected value, shifts it right with rounding
(``(x + 2^(s-1)) >> s`` for a shift ``s`` above 0, without overflow) and
saturates it. A signed 8-bit result is sign-extended to 32 bits.

8. Sequencer
============

The sequencer runs the program in the microcode store from ``START_PC``.
Words with kind 0x0 to 0x7 are sent to the tiles. Kinds 0x8 to 0xF are
controls; each takes one cycle, in which the tiles receive a NOP.

====== ======== ===================================================================
Kind   Name     Action
====== ======== ===================================================================
0x8    LOOP     Start a zero-overhead loop: body from the next word to
                ``bits 23:16`` inclusive, ``bits 15:0`` iterations (0 means
                65,536); two levels. Bits 31:24 start, bit 32 explicit start,
                bit 33 re-arm (below)
0x9    MASK     Tile mask = bits 7:0 (after START: all ones)
0xA    LOAD     The next ``bits 2:0`` + 1 words go to the loop buffers of the
                masked tiles, entries 0 upwards; higher entries keep their
                words
0xB    WAITLB   Wait until no masked tile is running its loop buffer
0xC    AHEAD    Row look-ahead for ``seq_wait`` = bits 3:0 (after START: 0)
0xF    HALT     Stop; ``STATUS.DONE`` and ``IRQ_STATUS.DONE`` set
====== ======== ===================================================================

With bit 32 set, every iteration after the first starts at ``bits 31:24``
instead of the next word. With bit 33 set, the loop is re-armed when its count
runs out at its end word. Its count is reloaded from ``bits 15:0``, execution
falls through past the end, and the loop keeps its level until the loop around
it ends its last iteration, or until HALT, ABORT or START. An outer LOOP whose
explicit start is the first body word of a re-armed inner LOOP placed right
after it therefore spends no cycle on LOOP words after its first iteration.
Both loops may end at the same word, and the outer body can hold no other
loop. A program must not enter a loop body from outside except through its
LOOP word or through such an explicit start. Without bit 33, an inner loop
that has run out leaves its level. An outer explicit start at its first
body word then runs that body once in every later outer iteration, and its
end word has no effect while the inner loop is not armed.

The sequencer counts output rows (``out_row``): one for each issued EXEC with
``row_end``, and one for each completed WAITLB that follows an LBRUN with
bit 19 set. The splitter counts rows written (``rows_written``, the least
count of ``sts_row_done`` pulses over the fed tiles since START). A word with
``seq_wait`` set is issued only when ``rows_written`` is at least
``min(ROWS, out_row + AHEAD)``. The splitter writes input row ``y`` only when
``y < out_row + RAW_ROWS``, so that no stored row is overwritten while a tile
can still read it. Both waits and the
collector's hold send NOPs to the tiles and keep all broadcast tiles in
lockstep.

A WAITLB completes no earlier than cycle ``p + 4`` for the last LBRUN
presented on the ``uop`` ports in cycle ``p``, the first cycle in which the
top sees that LBRUN's ``sts_busy`` (section 7).
