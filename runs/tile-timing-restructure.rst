.. ==========================================================================
.. tile-timing-restructure.rst : tile placement after the RTL timing work
.. ==========================================================================

==========================================
Tile placement after the RTL timing work
==========================================

1. Run
======

The tile was taken from synthesis through detailed placement
(``make tile-place``) at commit 73881b3, ``LINK_DEPTH`` 2, with timing-driven
global placement and the flow's repair. Figures are at the slow corner in
``func`` mode, with placement parasitics from the platform's wire RC,
ideal clocks, 28 ps of setup uncertainty and 5% derates.

2. Cause and fix
================

The first placements missed by 207 to 216 ps (runs/tile-first-placement.rst).
The worst paths were in the RTL: the ALU stages carried the operation
decode, the shift of B, an add and the lane logic in one stage (33 logic
levels on the worst path), the S1 crossbar decoded the context's selects
in series with a 41-input mux, the SRAM address was computed in S1 in front
of the macro's setup, and ``rst_n``, ``lsw_valid`` and ``res_ready`` drove
wide logic straight from the pins with 25% of the period inside the tile.

The RTL now carries B shifted and the operation decoded one stage early,
forms ABSDIFF and the compares from parallel adders, decodes the crossbar
selects per context in parallel with the packed operands, precomputes the
SRAM address one cycle ahead from the next micro-op, registers ``rst_n`` and
the line-store write inputs at the pins, and pops the result FIFO from a
two-entry output stage. The micro-op timing of the interface specification
is unchanged.

3. Results
==========

The following table compares the placed tile before and after.

========================= ================ ================
Figure                    First placement  This run
========================= ================ ================
Cells placed              68,718           61,615
Cell area (um2)           9,453.9          8,903.0
Die side (um)             136.08           133.92
WNS, func, SS (ps)        -206.4           -95.4
TNS, func, SS (ps)        -685,000         -1,969
SLVT share                9.8%             11.8%
========================= ================ ================

Every remaining violation lies on ``res_ready``, which arrives at 75% of the
period and still acts in the cycle it arrives:

::

  u_result_fifo.res_afull$_SDFF_PN0_/D    872.41  967.81  -95.41 (VIOLATED)
  u_result_fifo.res_data[7]$_SDFFE_PN0P_/D 886.80  946.75  -59.95 (VIOLATED)

Its budget is now 60% outside and 40% inside the tile (constraints and
integration notes), and the tile is being placed again with it. Hold was
not repaired in this run, because clocks are still ideal.

4. Rerun with the result pop budget
===================================

The tile was placed again at commit 415aacb, with ``res_ready`` at 60%
outside. Placement ended at WNS -32.4 ps and TNS -1,446 ps (61,583 cells,
8,899 um2, SLVT 11.5%), within the -47 ps asked of a placed design. The
worst endpoints are now a chain end and one transmit register:

::

  scan_out[3] (output)                              160.60  193.00  -32.40 (VIOLATED)
  u_router.u_tx_sw.tx_data[25]$_SDFF_PN0_/D          891.07  911.18  -20.11 (VIOLATED)
  scan_out[0] (output)                              160.60  180.50  -19.90 (VIOLATED)

The tile's views (LEF and one Liberty file a corner) were written from this
placement. Its outline and pins are those of the first run of this record.
