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
logic leaves reset on the third ``clk`` rising edge. ``s_axis_tready``, whose
register takes the reset once more, is first high in the cycle after the
fourth ``clk`` rising edge. The control logic leaves reset on
the second ``ctl_clk`` rising edge after ``ctl_rst_n`` rises.
After ``ctl_rst_n`` rises, the AXI4-Lite readies are first high in the cycle
after the third ``ctl_clk`` rising edge (after the first in test mode).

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
                stream state cleared; ``s_axis_tready`` and      reads 0. No new transfer is accepted from the
                ``m_axis_tvalid`` low from the assertion on      first ``ctl_clk`` rising edge after the
                (combinational gating); microcode contents are   assertion. A microcode window access in
                kept                                             progress either completes with ``OKAY`` and
                                                                 takes effect, or completes with ``SLVERR``,
                                                                 sets ``ERR.CORE_RESET`` and has no effect
``ctl_rst_n``   A running program continues to its end; no new   All registers return to their reset values;
                start is seen; microcode contents are kept       ``s_axil_awready``, ``wready`` and ``arready``
                                                                 low from the assertion on; an outstanding
                                                                 response is dropped
=============== ================================================ ==============================================

A microcode access takes effect if the core was out of reset at the
``ctl_clk`` edge that passed it to the core, the edge after the access was
accepted. A high-half write that took effect is answered ``OKAY`` even if
``rst_n`` falls before its answer. A read cut by ``rst_n`` is answered
``SLVERR`` with data 0.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is gated directly by ``rst_n``, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` by ``ctl_rst_n``. A core reset
reaches the AXI4-Lite readies through a copy of ``rst_n`` that is
synchronized into the ``ctl_clk`` domain and registered once more on
``ctl_clk``, so they fall on the first ``ctl_clk`` rising edge after
``rst_n`` falls and never within a cycle. A master that samples them late
therefore sees the value that the slave acts on, and every accepted write
or read gets its response.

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
``tuser`` high starts a new frame, also in the middle of a row, and is taken
as beat 0 of row 0. A row whose ``tlast`` does not fall on beat
``ceil(ROW_WIDTH/16)`` sets ``ERR.FRAME`` and is closed at ``tlast``. A row
that a ``tuser`` beat cuts short sets ``ERR.FRAME`` and is closed before that
beat, with its missing words written as padding.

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
Every register not marked otherwise resets to 0.

============ ============== ====== =================================================
Offset       Name           Access Description
============ ============== ====== =================================================
0x000        CTRL           RW     bit 0 START (write 1 starts the program at
                                   ``START_PC``; reads 0), bit 1 ABORT (write 1
                                   stops the program and clears the core's run
                                   state; reads 0)
0x004        STATUS         RO     bit 0 RUN (from an accepted START until HALT
                                   or ABORT), bit 1 DONE (a
                                   program reached HALT since the last START),
                                   bits 15:8 tiles whose loop buffer is running
0x008        ERR            W1C    bit 0 GEOM (geometry beyond limits at START),
                                   bit 1 UCODE_BUSY (microcode write while RUN),
                                   bit 2 FRAME (row length mismatch),
                                   bit 3 LINK (a tile's link error flag is set,
                                   section 7.9), bit 4 CORE_RESET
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
                                   whole word. One register holds the last low
                                   half written, for the next high-half write to
                                   any word
============ ============== ====== =================================================

A write to UCODE while ``STATUS.RUN`` is 1 is not performed, returns
``SLVERR`` and sets ``ERR.UCODE_BUSY``. A read of UCODE while running returns
``SLVERR`` and data 0. START while running is ignored.

START is accepted when the geometry check below passes, and ``STATUS.RUN``
reads 1 and ``STATUS.DONE`` 0 from then on. The run begins once every result
of the previous run has left on ``m_axis``, including a beat that waits for
``m_axis_tready``, and no tile runs its loop buffer or holds a result. The
geometry, ``START_PC`` and the thresholds are copied into the core at that
point. Until then the splitter takes no beat of the
new frame, and the previous run's results leave with their own format,
``OUT_WIDTH``, strip map and row framing and without ``tuser``. With
``m_axis_tready`` high the wait is the drain of the pipeline, at least 17
``clk`` cycles after the last micro-op. A write to a geometry, ``START_PC``
or threshold register takes effect when the next run begins, so the
registers of a frame must be written before its START. A write made between
START and the begin of its run goes into that run without the geometry
check.

ABORT stops the sequencer at once and returns the core domain to its state
after ``rst_n`` alone. The control registers, the microcode store and a
microcode access in progress are kept, and ABORT sets no ``ERR`` bit, does
not set ``DONE`` and does not affect the control port. It clears the input
stage, the splitter with its write lanes and buffers, the row count, the
collector and every tile, and cancels a START that waits for the previous
run. A tile is reset as by ``rst_n``, which clears its window queues, pack
counters, link FIFOs, transmit registers, loop buffer, the micro-ops in its
pipeline, its result FIFO and the state that programs set, so a setup
program must run again. Results of the aborted run that are still in the
array are dropped, except a beat already offered on ``m_axis``, which stays
offered unchanged until it is taken. From ABORT on, the input stage takes
every beat offered on ``s_axis`` and drops it, up to the first beat with
``tuser`` high. That beat is kept as the first beat of the next frame and
waits for START. The clear ends eight ``clk`` cycles after ABORT reaches the
core, and a START written meanwhile waits for it. ``STATUS.RUN`` and
``STATUS[15:8]`` read 0 once the clear is over. ABORT while idle clears the
same state. A write of 1 to both START and ABORT acts as ABORT alone.

At START the geometry is checked: ``W + 2A`` at most ``STRIP_LIMIT`` and at
most 512, ``STRIPS`` from 1 to 8, ``STRIPS x W + 2A`` equal to
``ROW_WIDTH``, and ``STRIPS`` at most the number of set bits of
``STRIP_TILES`` and of ``RESULT_TILES``. With three or more strips ``W`` must
also be at least ``2A + 8``, because strips of one parity share a write lane
(section 5). A failing check sets ``ERR.GEOM`` and the program does not
start.
A START refused by the geometry check leaves ``STATUS.DONE`` as it was.

``ERR.LINK`` is set again while any tile's link error flag is set, and a
program clears the flags with CLRERR. The result hold and ``res_ready``
(section 6.3) cover only the first ``STRIPS`` tiles of ``RESULT_TILES``.
Results pushed in any other tile are never taken, and once its FIFO is full
each push is lost and sets ``ERR.LINK``. They are dropped while a START
waits for the previous run, so they never leave on ``m_axis``.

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
1 and until the frame's ``ROWS`` rows are taken, so a frame sent before its
START waits for it, also while the run before it ends. Bytes of a word that lie past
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
sts_err               out   1     The tile's link error flag (section 7.9)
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
the tile's line-store entry in table mode (section 7.12). Operations 1, 2
and 3 (read, write of pack word 1, write of pack word 0) use the port, so a
top word waits in the FIFO through them.

``lsw_ready`` is registered and is high only while the FIFO is empty after
the edge. The top registers it once more before its write lanes use it,
and up to 7 words can be in flight between the tile's register and the
FIFO, so they always fit. In broadcast mode a word sent with a micro-op that
leaves the port free is written when that micro-op is in ``S1``, two cycles
after the ports, and the FIFO holds at most that word. A word written with
``lsw_last`` pulses ``sts_row_done``.

6.3 Results
-----------

A micro-op with ``res_push`` places a result (section 7.11) into a 32-entry
result FIFO, whose count includes its two output registers. ``res_afull`` is
registered and high while 16 or more results are held. For a tile that forms
a strip (section 4) the top then raises ``uop_hold`` and stops the sequencer.
The 16 free entries cover the results of micro-ops already in the pipeline
and those issued during the hold's round trip. A push to a full FIFO is lost
and sets the tile's link error flag (section 7.9). Full is counted at the
start of the cycle, so a push to a full FIFO is lost even when the head is
popped at the same edge.

The top drives ``res_ready`` from a register. For a tile that forms a strip
it is high while the collector's two-entry input stage for the tile can take
a result popped in that cycle, whatever ``res_valid`` is, and it stays high
while the tile delivers one result a cycle and the collector keeps up.

7. Micro-ops
============

A micro-op is 64 bits. Its kind is in bits 63:60. The tile executes one
micro-op a cycle, either from the distribution (broadcast mode) or from its
loop buffer (loop mode). The kinds are listed in the following table.

========= ===== ==============================================================
Kind      Code  Action in the tile
========= ===== ==============================================================
NOP       0x0   Nothing; the line-store port is free
EXEC      0x1   Execute (section 7.1)
CFG       0x2   Write configuration word ``cfg_index`` (bits 53:48) with
                bits 31:0 (sections 7.6 and 7.12)
SETR      0x3   Write register ``r[bits 51:48]`` with bits 31:0, or with
                bit 52 set tile state register ``bits 51:48`` (section 7.7)
LBRUN     0x4   Run loop-buffer entries 0 to ``bits 18:16`` (last entry), for
                ``bits 15:0`` iterations (0 means 65,536); bit 19 set makes
                the WAITLB that follows count an output row (section 8)
CLRERR    0x5   Clear the tile's link error flag (section 7.9). An error
                raised at the edge of a CLRERR leaves the flag set
(other)   6-F   Treated as NOP by the tile; 0x8 to 0xF are sequencer
                controls (section 8)
========= ===== ==============================================================

A SETR of a register writes it at the end of its S1 cycle, so the next
micro-op reads the new value. When a SETR and a write-back (section 7.8)
write the same register in one cycle, the write-back wins. A CFG also writes
at the end of its S1 cycle, and a context word it writes acts from the next
micro-op.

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

An EXEC selects a context, which holds every operand select, operation, unit
mode, link direction and destination source (section 7.6). The micro-op
holds what changes from cycle to cycle. Its fields are listed in the
following table.

========= ============ ===============================================================
Bits      Field        Meaning
========= ============ ===============================================================
63:60     kind         0x1
59:58     ctx          Context 0 to 3
57        cv           Compute valid: the context's units and destinations act
56:55     ls_op        0 free slot, 1 read into lane ``ls_lane``, 2 write pack word 1,
                       3 write pack word 0
54:52     ls_lane      Window lane 0 to 5, 6 and 7 naming no lane
51:50     ls_ag        Address generator 0 to 3
49:47     ls_row       Row offset added to the generator's current row
46:41     ls_word      Word offset
40        ls_wadd      Add the word counter to the word offset
39:38     win_adv_a    Advance of window A after this cycle: 0 none, 1 one word,
                       2 two words (3 acts as 2)
37:36     win_adv_b    Advance of window B
35:32     win_pos      Element position 0 to 15 (8-bit windows use bits 34:32)
31        rx_pop0      Pop the receive FIFO of ``LINK0`` after reading it
30        rx_pop1      Pop the receive FIFO of ``LINK1`` after reading it
29        send0        Send 0 acts
28        send1        Send 1 acts
27        wcnt_inc     Word counter plus one after this cycle
26        row_end      Every generator's current row plus one (modulo its row
                       count) and word counter back to ``WCNT_START``, after
                       this cycle
25        res_push     Result push acts
24        wb_en        Register write acts
23:20     wb_reg       Register written
19        pack0        Pack destination 0 shifts in one element
18        pack1        Pack destination 1 shifts in one element
17        seq_wait     Sequencer only: wait for a row before issuing
16        lsw_slot     Top write slot: a write lane may send a word with this
                       micro-op (section 5). The tile ignores it
15:0      imm          Immediate (operand ``IMM``, section 7.4)
========= ============ ===============================================================

The line-store access, the window advances, the word counter, ``row_end``
and a link pop act whatever ``cv`` is.

In table mode (section 7.12) bits 56:53 hold ``ls_code`` and bits 52:49
``en_code``, and the fields that the slot tables replace (bits 48:36, 31:28,
25 and 19:18) are ignored. A program sets ``lsw_slot`` only in micro-ops
that leave the line-store port free in every tile fed by the splitter,
because the top cannot see the tiles' slot tables.

7.2 Line-store addressing
-------------------------

Each address generator ``g`` has a base ``B``, a stride ``S`` (words a row)
and a row count ``N`` (1 to 7), set by tile state register ``g``, and a
current row ``c`` (0 to ``N - 1``), cleared by reset and by a write of that
register. A row count of 0 acts as 1. The word counter ``wc`` has 6 bits and
wraps at 64. It starts at ``WCNT_START``, and an EXEC with both ``wcnt_inc``
and ``row_end`` returns it to ``WCNT_START``. The address of an access is

``B + ((c + ls_row) mod N) x S + u``

taken modulo 256, where ``u`` is ``ls_word`` plus the count that ``ls_wadd``
names. An EXEC adds ``wc`` when its ``ls_wadd`` is 1. A line-store entry
(section 7.12) can also add ``wc`` with wrap, or half of ``wc`` (rounded
down) with wrap. With wrap, an access whose ``u`` is ``S`` or more goes to
word ``u - S`` of the next row, as if ``ls_row`` were one larger. ``u`` must
then stay below ``2S``.

7.3 Windows
-----------

Each window lane holds two 64-bit words, ``prev`` and ``cur``, and a
two-word queue. Lanes 0 to 2 form window A and lanes 3 to 5 window B. A read
appends its word to the queue of lane ``ls_lane``. A write of a pack word
appends it in the same way when ``ls_lane`` is 0 to 5 (write-through). When
a read and a write-through word land in one lane at one edge, the read's
word is queued first. A word that lands in a full queue is lost. The landing
times are given in section 7.8.

An advance of one word sets ``prev <= cur`` and ``cur`` to the queue head,
and pops it. An advance of two words does that twice. An advance on an empty
queue fills ``cur`` with zeros. ``win_adv_a`` acts on lanes 0 to 2 and
``win_adv_b`` on lanes 3 to 5, at the end of the micro-op's ``S1`` cycle.
When an advance and a landing word meet at one edge, the advance acts first.

Each window holds 8-bit or 4-bit elements, as set in the window register.
In an 8-bit window, window A's tap ``w[r][c]`` (``r``, ``c`` from 0 to 2) is
byte ``(win_pos mod 8) + c`` of the 16 bytes ``{cur, prev}`` of lane ``r``,
byte 0 being bits 7:0 of ``prev``. In a 4-bit window it is nibble
``win_pos + c`` of the 32 nibbles, nibble 0 being bits 3:0 of ``prev``.
Window B's tap ``v[r][c]`` is taken in the same way from lane ``3 + r``. A
tap is its element zero-extended to 8 bits, as the sorter and the packed
operands also see it.

The window register is tile state register 6 (section 7.7). Its fields are
listed in the following table. A SETR of it also clears the element
counters of both pack destinations at the end of its ``S1`` cycle, so an
element of an earlier micro-op that is still in the pipeline enters after
the clear.

====== ==========================================================================
Bits   Field
====== ==========================================================================
0      Window A holds 4-bit elements (else 8-bit)
1      Window A split: an 8-bit element's low nibble unsigned and high nibble
       signed, for the window sums of packed-operand modes 6 and 7
4      Window B holds 4-bit elements
5      Window B split
====== ==========================================================================

7.4 Operands
------------

The operand crossbar selects each of seven operands (``a_sel``, ``b_sel[0]``
to ``b_sel[3]``, ``mul_a_sel`` and ``mul_b_sel``) with a 6-bit code. The
codes are listed in the following table.

========= ================================================================
Code      Operand (32 bits)
========= ================================================================
0-15      ``r0`` to ``r15``
16-24     Window A taps ``w00, w01, w02, w10, w11, w12, w20, w21, w22``
25-33     Window B taps ``v00`` to ``v22`` in the same order
34        ``IMM``
35        ``LINK0`` (section 7.9)
36-39     Packed operands ``PK0`` to ``PK3`` (section 7.5)
40        Zero
41        ``LINK1``
42-63     Zero
========= ================================================================

A tap is zero-extended to 32 bits. ``IMM`` is sign-extended to 32 bits for
an ALU in one-lane mode and for the multiplier, and zero-extended from 16
bits otherwise. The lane mode is that of the ALU that takes the operand,
ALU 0 for ``a_sel`` and ``b_sel[0]`` and ALU ``k`` for ``b_sel[k]``.
``r14`` and ``r15`` are loaded from ``THRESH0`` and ``THRESH1`` at
START.

A micro-op reads ``LINK0`` when a used operand selects code 35, and
``LINK1`` when a used operand selects code 41. A packed operand in mode 7
reads ``LINK0`` whether or not it is selected. A pop counts as a read, and
neither ``cv`` nor the ALU operations matter. The used operands are the
following:

- ``a_sel`` and ``b_sel[0]`` to ``b_sel[2]``
- ``b_sel[3]``, unless ALU 3's B comes from the product or the sorter
- ``mul_a_sel`` and ``mul_b_sel`` in multiplier mode 1, unless taken from
  ALU 0
- ``mul_a_sel`` and ``mul_b_sel`` in multiplier mode 2, when an enabled lane
  selects a byte of it

7.5 Packed operands
-------------------

Each context defines four packed operands, ``PK0`` to ``PK3``, of two 16-bit
lanes each, low lane in bits 15:0. A packed operand word with bits 31:29
zero is a pair of tap lanes, low lane in bits 10:0 and high lane in bits
26:16. Each lane is ``tap p + tap q``, or ``tap p - tap q`` when its bit 10
is set, with ``p`` in its bits 4:0 and ``q`` in its bits 9:5. Taps are coded
0 to 8 for window A, 9 to 17 for window B (in the order of section 7.4) and
18 to 31 for zero.

Any other value of bits 31:29 is a mode that names a window kernel of the
window given by bit 28 (0 A, 1 B), shifted in each lane by the amount in
bits 26:24, left when bit 27 is 0 and right (arithmetic) when it is 1. The
modes are listed in the following table. Here ``gx = (w02 + 2 w12 + w22) -
(w00 + 2 w10 + w20)`` and ``gy = (w20 + 2 w21 + w22) - (w00 + 2 w01 +
w02)`` are taken on the window's whole taps, ``d`` is 1 when ``gx`` and
``gy`` have opposite signs (zero counting as positive), ``Slo`` is the sum
of the nine taps (of their low nibbles in a split window), ``Shi`` the sum
of the nine signed high nibbles in a split window (else 0), and ``L`` is
bits 7:0 of ``LINK0``.

====== =============================== ==========================================
Mode   Low lane, high lane             Use
====== =============================== ==========================================
1      ``gx``, ``gy``                  Harris gradients
2      ``|gx|``, ``|gy|``              Canny sector test
3      ``|gy|``, ``|gx|``              Canny sector test
4      ``|gx| + |gy|``, 0              Canny magnitude
5      ``d``, 0                        Canny diagonal
6      ``Slo``, ``Shi``                Harris window sums
7      ``Slo + L``, ``Slo - L``        Harris ``T`` and ``D``
====== =============================== ==========================================

Lanes are 16-bit two's complement and wrap.

7.6 Context configuration
-------------------------

There are four contexts of eleven 32-bit words, context ``k`` at
configuration indices ``11k`` to ``11k + 10``. Their fields are listed in
the following table, and bits not listed are ignored. A source code (3 bits)
names 0 the post result, 1 ALU 1, 2 ALU 2, 3 ALU 3, 4 the product and 5 the
sorter result, and 6 and 7 give zero. A direction is coded 0 n, 1 ne, 2 e,
3 se, 4 s, 5 sw, 6 w, 7 nw.

====== ========== ======================================================================
Word   Bits       Field
====== ========== ======================================================================
0      29:0       ``a_sel``, ``b_sel[0]`` to ``b_sel[3]``, 6 bits each from bit 0
1      27:0       ALU 0 to ALU 3, 7 bits each from bit 0: op (bits 3:0), shift (6:4)
1      28, 29, 30 ALU 3 A from the product, ALU 3 B from the product, ALU 3 B from
                  the sorter (bit 29 wins over bit 30)
2      7:0        Lane mode of ALU 0 to ALU 3, 2 bits each: 0 one 32-bit lane, 1 two
                  16-bit lanes, 2 four 8-bit lanes (3 acts as 0)
2      13:8       ``mul_a_sel``
2      19:14      ``mul_b_sel``
2      21:20      Multiplier mode: 0 off, 1 16x16 signed, 2 four lanes (3 acts as 0)
2      22         Lanes signed (mode 2)
2      23, 24     16x16 operand A, operand B from ALU 0 instead of the crossbar
2      27:25      Sorter mode (section 7.10)
2      30:28      ``LINK0`` direction
3      11:0       Operand A byte select of lanes 0 to 3, 3 bits each: 0 to 3 a byte
                  of ALU 0's result, 4 to 7 byte 0 to 3 of the ``mul_a_sel`` operand
3      23:12      Operand B byte selects, 4 to 7 naming the ``mul_b_sel`` operand
3      27:24      Lane enables
3      31:28      Lane negations
4      15:0       Lane shift right of lanes 0 to 3, 4 bits each
4      18:16      Post source: 0 ALU 1, 1 ALU 2, 2 ALU 3, 3 product, 4 sorter
4      22:19      Post shift right, arithmetic, rounding half up
4      25:23      Post saturation: 0 none, 1 unsigned 8-bit, 2 signed 8-bit,
                  3 unsigned 16-bit, 4 unsigned 4-bit (5 to 7 act as 0)
4      28:26      ``LINK1`` direction
4      31:29      Send 0 direction
5      2:0        Result push source
5      5:3        Register write source
5      8:6        Send 0 source
5      11:9       Send 1 source
5      14:12      Send 1 direction
5      17:15      Pack 0 source
5      20:18      Pack 1 source
5      28:21      Lane saturation of lanes 0 to 3, 2 bits each: 0 8-bit, 1 unsigned
                  4-bit, 2 signed 4-bit (3 acts as 0)
6      7:0        Pack 0 field: nibble offset X (2:0), nibble offset Y (5:3), element
                  (7:6): 0 an 8-bit field at X, 1 a 4-bit field at X, 2 two 4-bit
                  fields, X in the low and Y in the high nibble (3 acts as 0)
6      23:16      Pack 1 field, as pack 0
7-10              ``PK0`` to ``PK3`` (section 7.5)
====== ========== ======================================================================

Post sources 5 to 7 give 0, and so does a sorter or multiplier that is off.

7.7 Tile state registers
------------------------

A SETR micro-op with bit 52 set writes the tile state register selected by
bits 51:48 instead of the register file. The registers are listed in the
following table. Every one resets to 0.

====== ==================================================================
Index  Register
====== ==================================================================
0-3    Address generator 0 to 3: base (7:0), stride (15:8), rows (18:16).
       The current row returns to 0
4      ``WCNT_START`` (5:0). The word counter is set to it
5      ``LINK_MASK`` (7:0). While bit ``d`` is set, an empty read of
       receive FIFO ``d`` and a word refused by transmit path ``d`` do
       not set the link error flag
6      Window register (section 7.3)
7      Table mode (bit 0, section 7.12)
8-15   Not used
====== ==================================================================

A SETR of an address generator, of ``WCNT_START``, of ``LINK_MASK`` or of
the window register acts from the next micro-op. The micro-op right after a
SETR of register 7 still runs in the old mode.

7.8 Pipeline
------------

An EXEC in ``S1`` in cycle ``t`` reads its operands and taps, issues its
line-store access and pops its receive FIFOs. ALU ``k`` works in stage
``S2 + k``, the multiplier in ``S2`` to ``S4`` and the sorter in ``S1`` to
``S4``. The post stage works in ``S6``, and every destination takes its
source at the end of ``S6``. The latency of each path is listed in the
following table.

=================================== ===========================================
Path                                Latency
=================================== ===========================================
ALU 0 result to the multiplier      same micro-op
Product and sorter result to ALU 3  same micro-op
Register write                      end of ``t + 5``, read by micro-ops issued
                                    at ``t + 6`` or later
Line-store read                     lands in its lane at the end of ``t + 1``
Pack word write-through             lands in its lane at the end of ``t``
Pack element                        in the assembly register at the end of
                                    ``t + 6``, its word writable from ``t + 7``
Link send                           in the neighbour's FIFO at the end of
                                    ``t + 7``, read by its micro-ops issued at
                                    ``t + 8`` or later, when no older word
                                    waits for that link
Result push                         in the result FIFO at the end of ``t + 6``
=================================== ===========================================

A micro-op's actions all refer to its own operands. There is no interlock
between micro-ops except the link waits of section 7.9.

7.9 Links
---------

The link operands and transmit paths are listed in the following table.

=================== ===========================================================
Item                Rule
=================== ===========================================================
``LINK0``           Head of the receive FIFO of the context's ``LINK0``
                    direction (0 when empty), read in ``S1``, popped by
                    ``rx_pop0``
``LINK1``           As ``LINK0``, with its own direction and ``rx_pop1``.
                    When ``rx_pop0`` and ``rx_pop1`` name one direction, one
                    word is popped
Transmit depth      6 words on n and s, 1 word (the transmit register) on e, w
                    and the diagonals. Only the 1-word transmit register takes
                    a word at the edge at which its word leaves. A full 6-word
                    path refuses it
Loop-mode wait      A loop micro-op that reads an empty FIFO waits in ``S1``
                    until a word arrives. A loop micro-op that sends to
                    direction ``d`` waits in ``S1`` while the words held for
                    ``d`` and the sends to ``d`` issued in the previous 6
                    cycles reach the depth of ``d``. The words held are
                    counted at the start of the cycle, including a word that
                    leaves at its end. Later stages go on
Broadcast mode      Nothing waits, so that all tiles stay in lockstep. An empty
                    read returns 0 and a word refused by a full transmit path
                    is lost, each setting the link error flag unless
                    ``LINK_MASK`` covers the direction
=================== ===========================================================

Two sends to one direction in one micro-op lose send 1's word and set the
link error flag in either mode.

A tile cannot see that a receive link is tied off. A program that reads a
link in broadcast mode therefore writes ``LINK_MASK`` (section 7.7) in the
edge tiles, selected with MASK, with a bit set for each tied-off direction.

7.10 ALU, multiplier, sorter and post stage
-------------------------------------------

ALU 0 takes A from ``a_sel``, ALU ``k`` (1 to 3) takes A from ALU ``k - 1``,
and ALU ``k`` takes B from ``b_sel[k]``. ALU 3 can instead take A from the
product and B from the product or the sorter result (context word 1). The
operations (bits 3:0 of each ALU's field) are listed in the following table,
where ``B'`` is ``B`` shifted left by the ALU's shift.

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
15   HADD      sum of A's lanes (signed) + B', as one 32-bit value
==== ========= ========================================

Lanes are two's complement and wrap, and the shifts and every operation but
HADD act in each lane. ``ABSDIFF`` takes the difference before it wraps, so
that 100 and -100 in 8-bit lanes give 200 (0xC8). For HADD in two or four
lanes, B is shifted in each lane and the sum is one 32-bit value.

The multiplier takes its factors in ``S2`` and delivers the product at the
end of ``S4``. Its modes are listed in the following table.

====== ========================================================================
Mode   Product
====== ========================================================================
0      Off
1      Signed product of the low 16 bits of each operand, 32 bits. Each operand
       is the crossbar operand or ALU 0's result (context word 2, bits 23, 24)
2      Four lanes, lane ``i`` in bits ``8i+7:8i``. Lane ``i`` multiplies the
       bytes named by its two byte selects, signed or unsigned (bit 22), shifts
       the 16-bit product right (arithmetic) by its lane shift, negates it when
       its negation is set and saturates it to its lane width: 8 bits (signed
       or unsigned as bit 22), unsigned 4 bits (0 to 15) or signed 4 bits (-8
       to 7). An unsigned lane product is shifted as a non-negative 16-bit
       number. A 4-bit result is extended to the byte (zero or sign). A lane
       that is off gives 0
====== ========================================================================

The sorter takes its window in ``S1`` and delivers an 8-bit result at the
end of ``S4``. Its modes are listed in the following table. Taps are compared
unsigned. The double threshold gives a kept value 255 at or above bits 7:0
of ``r15`` (``THRESH1``), 128 at or above bits 7:0 of ``r14``
(``THRESH0``), else 0, and a suppressed centre 0. The thresholds are read in
``S1``.

====== ========================================================================
Mode   Result
====== ========================================================================
0      Off
1      Median of the nine taps of window A
2      Median of the nine taps of window B
3      Suppression of window A. Each tap holds a 6-bit magnitude (bits 7:2)
       and a direction (bits 1:0). The centre's direction names the
       neighbours: 0 ``w10`` and ``w12``, 1 ``w02`` and ``w20``, 2 ``w01``
       and ``w21``, 3 ``w00`` and ``w22``. The result is the centre's
       magnitude (0 to 63) when it is greater than the first neighbour's
       magnitude and not less than the second's, else 0
4      Suppression of window A on a 5-bit magnitude (bits 7:3) and three flags
       ``h`` (bit 2), ``v`` (bit 1) and ``d`` (bit 0), then the double
       threshold of the magnitude. The centre is kept when its magnitude is
       greater than the first neighbour's and not less than the second's:
       ``w10`` and ``w12`` when ``h`` is set, else ``w01`` and ``w21`` when
       ``v`` is set, else ``w02`` and ``w20`` when ``d`` is set, else
       ``w00`` and ``w22``
5      Local maximum of window A: the centre is kept when no tap is greater,
       then the double threshold of the centre
6-7    As 0
====== ========================================================================

The post stage takes its source, shifts it right with rounding
(``(x + 2^(s-1)) >> s``, arithmetic, for a shift ``s`` above 0, without
overflow) and saturates it. A signed 8-bit result is sign-extended to 32
bits.

7.11 Destinations
-----------------

The destinations are listed in the following table. Each takes the source
named in its context field.

================ ============ ========================================== ===============
Destination      Enable       Value                                      Acts
================ ============ ========================================== ===============
Register write   ``wb_en``    32 bits of its source into ``wb_reg``      end of ``S6``
Result push      ``res_push`` Low 16 bits of its source                  end of ``S7``
Send 0, send 1   ``send0``,   32 bits of its source on its direction     end of ``S7``
                 ``send1``
Pack 0, pack 1   ``pack0``,   One element from its field of its source   end of ``S7``
                 ``pack1``
================ ============ ========================================== ===============

Each pack destination has a 64-bit assembly register, an element counter
and a pack word register. An element enters at the top of the assembly
register (bits 63:56 for 8-bit, 63:60 for 4-bit elements) and the register
shifts right, so after a word of elements the first is at bit 0. The counter
counts nibbles, so a word is complete after 16 nibbles whatever mix of
element sizes filled it. At the edge at which the counter completes a word,
the word is copied into the pack word register and the counter restarts. A
write with ``ls_op`` 3 (pack 0) or 2 (pack 1) stores the pack word. Issued 7
to 14 cycles after the micro-op of a word's last element (7 to 22 for 4-bit
elements), it stores that word.

7.12 Slot tables
----------------

Each tile holds two slot tables, a line-store table and an enable table,
written by CFG. Tile state register 7 selects table mode with its bit 0.
In direct mode the tile takes every field from the EXEC. In table mode it
takes its line-store access and both window advances from entry ``ls_code``
of its line-store table, and its link pops and destination enables, except
``wb_en``, from entry ``en_code`` of its enable table. Micro-ops from the
loop buffer index the tables in the same way. The tables are listed in the
following table.

=========== ======= ====== ================= =====================================
Table       Entries Bits   CFG indices       Fields of an entry
=========== ======= ====== ================= =====================================
Line-store  16      22     44 to 59, one     ``ls_op``, ``ls_lane``, ``ls_ag``,
                           entry a word      ``ls_row``, ``ls_word``, ``ls_wadd``,
                                             ``win_adv_a``, ``win_adv_b``
Enable      16      7      60 to 63, four    ``rx_pop0``, ``rx_pop1``, ``send0``,
                           entries a word    ``send1``, ``res_push``, ``pack0``,
                                             ``pack1``
=========== ======= ====== ================= =====================================

The layout of a line-store entry is given in the following table. Each
field acts as the EXEC field of the same name, except ``ls_wadd``.

====== ============= =============================================================
Bits   Field         Meaning
====== ============= =============================================================
1:0    ``ls_op``     0 free slot, 1 read, 2 write pack word 1, 3 write pack word 0
4:2    ``ls_lane``   Window lane 0 to 5, 6 and 7 naming no lane
6:5    ``ls_ag``     Address generator 0 to 3
9:7    ``ls_row``    Row offset
15:10  ``ls_word``   Word offset
17:16  ``ls_wadd``   0 no count, 1 the word counter added, 2 the word counter added
                     with wrap, 3 half the word counter (rounded down) added with
                     wrap (section 7.2)
19:18  ``win_adv_a`` Advance of window A
21:20  ``win_adv_b`` Advance of window B
31:22  reserved      0
====== ============= =============================================================

Enable entry ``k`` is byte ``k mod 4`` of CFG word ``60 + k/4`` (rounded
down). Its bits 0 to 6 are ``rx_pop0``, ``rx_pop1``, ``send0``, ``send1``,
``res_push``, ``pack0`` and ``pack1``, and bit 7 is reserved.

A CFG writes a table entry at the end of its ``S1`` cycle, in which the next
micro-op reads its entries, so the micro-op right after a CFG still sees the
old entry.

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
bit 19 set. The splitter counts rows written (``rows_written``) as the
least count of ``sts_row_done`` pulses over the fed tiles for rows of the
current frame. The count starts at START and again at every beat with
``tuser`` high, which leaves out the rows before that beat, the row it cuts
short included. A word with
``seq_wait`` set is issued only when ``rows_written`` is at least
``min(ROWS, out_row + AHEAD)``. The splitter writes input row ``y`` only when
``y < out_row + RAW_ROWS``, so that no stored row is overwritten while a tile
can still read it. Both waits and the
collector's hold send NOPs to the tiles and keep all broadcast tiles in
lockstep.

A WAITLB completes no earlier than cycle ``p + 4`` for the last LBRUN
presented on the ``uop`` ports in cycle ``p``, the first cycle in which the
top sees that LBRUN's ``sts_busy`` (section 7).
