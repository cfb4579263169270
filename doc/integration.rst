.. ==========================================================================
.. integration.rst : Gondar-VPA integration notes
.. ==========================================================================

=============================
Gondar-VPA integration notes
=============================

1. Design
=========

Gondar-VPA is delivered as one hard macro, ``vpa_array``, with eight copies
of the hardened tile ``vpa_tile`` inside. Every signal port is on the west
edge, with the clocks at its south end, where the SoC's clock spine ends.
The SoC carries one array. It feeds the array's pixel stream from the vision
fabric, takes its result stream back and programs it over AXI4-Lite. The
ports, registers and micro-ops are specified in the Gondar-VPA interface
specification, and the design itself in the Gondar-VPA specification.

2. Clocks and port timing
=========================

The array has two functional clocks and one test clock rate. They are listed
in the following table.

========== =========== ===================================================
Clock      Period      Source
========== =========== ===================================================
clk        943 ps      SoC clock controller, core rate 1.06 GHz
ctl_clk    1,886 ps    Same source, divided by 2, rising edges aligned
                       with every second ``clk`` rising edge
shift      10 ns       Both clock ports in scan shift (``scan_en`` = 1)
========== =========== ===================================================

``ctl_clk`` must come from the same source as ``clk`` and be divided in the
clock controller, because the array times the crossing between the two
domains as synchronous, with no synchronizer. A ``ctl_clk`` that is not
edge-aligned with ``clk`` is outside the specification.

The port budgets below are the external delays that the array was built
for. They are counted from the mean clock arrival at the array's own
registers, not from the clock port.

=============== ========== ============ ==================================
Ports           Clock      External     Internal budget left to the array
=============== ========== ============ ==================================
``s_axis_*``    clk        425 ps       490 ps
``m_axis_*``    clk        425 ps       490 ps
``s_axil_*``    ctl_clk    755 ps       1,103 ps
=============== ========== ============ ==================================

``irq`` is a level signal formed from ``ctl_clk`` registers. It carries no
budget, and the SoC's interrupt controller should sample it as an
asynchronous input.

The budgets hold only under the following condition. The SoC must clock the
registers that launch and capture these ports at the array's mean register
clock arrival, measured from the array's clock port. The figure is the value
in the timing report of the hand-off. No figure has been measured yet. The
array's insertion delay is at most 595 ps, so a SoC that clocks its
registers at the ``clk`` port of the array instead loses up to that much
from each port budget.

Inside the array, the top's paths to the tiles have budgets set in the
tile's constraints (Gondar-VPA specification, section 8.3). The collector
must deliver each tile's ``res_ready`` at the tile pin within 60% of the
period (566 ps), because the tile acts on it in the cycle it arrives and
keeps the other 40% for itself.

3. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk``
domain. Both are active low and can be asserted asynchronously. Each is
released through a two-stage synchronizer inside the array, so the SoC can
release them at any time. Every unit of the top's core logic registers the
synchronizer's output once more, so the core logic leaves reset on the third
``clk`` edge after ``rst_n`` rises, and the control logic on the second
``ctl_clk`` edge after ``ctl_rst_n`` rises. The top registers the
synchronizer's output twice on its way to the tiles, and each tile registers
it again at its pin, so the tiles enter and leave reset two ``clk`` cycles
after the top's core logic. No output of the array depends on the tiles
before the first START, so the delay is not seen at the ports.

At power-on both resets must be held until both clocks run. They can then be
released in either order. AXI4-Lite accesses are accepted once both domains
are out of reset, because the control slave also waits for a copy of
``rst_n``. Either reset can later be asserted alone. What it does to the
other domain is given in the Gondar-VPA interface specification, section
2.1. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the
reset ports act directly.

4. Power and bumps
==================

The array is fed through bumps at 50 um pitch over its whole area, VDD and
VSS alternating. M8 and M9 carry only the array's power meshes, and the SoC
must not route signals over the array on them. The array's IR-drop limits
are measured from the bumps, so the drop in the package and in the SoC's own
supply is outside them.

The IR limits that the array meets are given in the following table, as a
share of the supply at the slow corner (0.63 V).

=============================== ================= ===================
Load                            Cells             Limit
=============================== ================= ===================
1.25 times power-virus power    every cell        3.0%
1.25 times power-virus power    clock-tree cells  2.5%
=============================== ================= ===================

5. Hand-off views
=================

The hand-off contains the following views. The Makefile builds the GDS,
LEF, Liberty, netlist, SPEF and SDC views from the repository, and the IR
maps come from the sign-off runs of each level.

=========== ======================================================
View        Use
=========== ======================================================
GDS         Array layout, both levels merged
LEF         Abstracts of the array and of the tile
Liberty     Timing models of the array and of the tile
Netlist     Gate-level netlists of the top and of the tile
SPEF        Parasitics of the top and of the tile
SDC         Constraints of each mode, ``6_final_func.sdc`` and
            ``6_final_shift.sdc`` at each level
IR map      Static IR drop of each level at virus load
=========== ======================================================

The array is instantiated as follows. ``LINK_DEPTH`` is fixed inside the
hardened tile and is not a parameter of the array.

.. code-block:: systemverilog

   vpa_array u_vpa (
     .clk            (vpa_clk),
     .rst_n          (vpa_rst_n),
     .ctl_clk        (vpa_ctl_clk),
     .ctl_rst_n      (vpa_ctl_rst_n),
     .s_axis_tdata   (pix_tdata),
     .s_axis_tvalid  (pix_tvalid),
     .s_axis_tready  (pix_tready),
     .s_axis_tlast   (pix_tlast),
     .s_axis_tuser   (pix_tuser),
     .m_axis_tdata   (res_tdata),
     .m_axis_tvalid  (res_tvalid),
     .m_axis_tready  (res_tready),
     .m_axis_tlast   (res_tlast),
     .m_axis_tuser   (res_tuser),
     .m_axis_tdest   (res_tdest),
     .s_axil_awaddr  (ctl_awaddr),
     .s_axil_awvalid (ctl_awvalid),
     .s_axil_awready (ctl_awready),
     .s_axil_wdata   (ctl_wdata),
     .s_axil_wstrb   (ctl_wstrb),
     .s_axil_wvalid  (ctl_wvalid),
     .s_axil_wready  (ctl_wready),
     .s_axil_bresp   (ctl_bresp),
     .s_axil_bvalid  (ctl_bvalid),
     .s_axil_bready  (ctl_bready),
     .s_axil_araddr  (ctl_araddr),
     .s_axil_arvalid (ctl_arvalid),
     .s_axil_arready (ctl_arready),
     .s_axil_rdata   (ctl_rdata),
     .s_axil_rresp   (ctl_rresp),
     .s_axil_rvalid  (ctl_rvalid),
     .s_axil_rready  (ctl_rready),
     .irq            (vpa_irq),
     .scan_en        (dft_scan_en),
     .test_mode      (dft_test_mode),
     .scan_in        (dft_scan_in[4:0]),
     .scan_out       (dft_scan_out[4:0])
   );

In functional mode ``scan_en`` and ``test_mode`` must be 0. Scan chains 0 to
3 are on ``clk`` and chain 4 on ``ctl_clk``, and the SoC's test controller
must shift them with both clocks at 10 ns. ``scan_out`` is valid only while
``scan_en`` is 1. In functional mode it carries the last chain register's
functional value and must not be sampled, so the constraints give it no
setup requirement in that mode.

6. Programming sequence
=======================

A frame is processed by the following sequence of AXI4-Lite accesses. The
register fields are given in the Gondar-VPA interface specification,
section 4.

1. Read ``STATUS`` and wait until ``RUN`` is 0. Microcode can only be
   written while the sequencer is idle. A write while it runs returns
   ``SLVERR`` and sets ``ERR.UCODE_BUSY``.
2. Load the program into the ``UCODE`` window. For each 64-bit word, write
   the low half at 0x400 + 8n and then the high half at 0x404 + 8n, which
   writes the whole word.
3. Set the geometry: ``ROW_WIDTH``, ``ROWS``, ``STRIP_WIDTH``, ``APRON``,
   ``STRIPS``, ``STRIP_LIMIT``, ``RAW_LAYOUT``, ``OUT_WIDTH``,
   ``RES_FORMAT``, ``STRIP_TILES`` and ``RESULT_TILES``. The values for each
   graph are given with its program. ``STRIP_LIMIT`` must be the loaded
   graph's own limit.
4. Set ``THRESH0``, ``THRESH1`` and ``START_PC``, clear ``ERR`` and
   ``IRQ_STATUS`` by writing ones, and set ``IRQ_ENABLE``.
5. Write 1 to ``CTRL.START``. A geometry that fails the check sets
   ``ERR.GEOM`` and the program does not start, so ``ERR`` should be read
   once after START.
6. Send the frame on ``s_axis`` and take the results from ``m_axis``. The
   array throttles ``s_axis_tready`` by itself. Results of different strips
   interleave, and ``m_axis_tdest`` gives the strip.
7. Wait for ``irq`` with ``IRQ_STATUS.DONE`` set, or poll ``STATUS.DONE``.
   Clear ``IRQ_STATUS`` before the next START.

The next frame of the same graph needs only steps 5 to 7. A graph change
repeats the sequence from step 1.
