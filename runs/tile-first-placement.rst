.. ==========================================================================
.. tile-first-placement.rst : first tile synthesis, floorplan and placement
.. ==========================================================================

===================================
Tile first synthesis and placement
===================================

1. Run
======

The tile was taken through synthesis, floorplan and placement at
``LINK_DEPTH`` 4, from the working tree of the RTL before its first commit.
Synthesis ran in ORFS at the slow corner with LVT, RVT and SLVT cells, no
adder map and ``-noabc``. The floorplan and placement stages were the
flow's own Tcl. Global placement was timing driven, and the placement
stage ended with ``repair_design`` and ``repair_timing -setup``. Clocks are
ideal at this stage, with 28 ps of setup uncertainty and 5% derates.

2. Results
==========

The following table gives the figures of the first run and of the rerun
after the fixes of section 3. Setup is at the slow corner in the flow's
own mode (``scan_en`` free), hold at the fast corner with ideal clocks.
The RTL moved between the two runs, by 372 cells at synthesis.

========================= ============== ==============
Figure                    First run      Rerun
========================= ============== ==============
Cells at the floorplan    65,932         65,560
Utilization at floorplan  54.0%          53.6%
Cells placed              68,718         69,041
Cell area placed (um2)    9,453.9        9,314.5
WNS (ps)                  -207.2         -216.4
TNS (ps)                  -1,451,001     -591,219
Failing endpoints         11,241         5,166 [#]_
Worst hold (ps)           -55.9          -103.1
SLVT share                9.8%           11.0%
Supply pins on no net     19,296         0
========================= ============== ==============

.. [#] Before ``repair_timing``, which left the count unreported.

The die is 136.08 um square in both runs. The scan swap replaced 9,923
flops, and the four chains hold 2,480 and 2,481 flops. The floorplan
check passed on the first placed database once its chain tracing was
corrected (section 3). Global placement took about 25 minutes in timing
driven mode, and 5 minutes without it, which started repair 400 ps
further back (-785 ps before repair against -387 ps).

3. Findings and fixes
=====================

``scan_en`` drives 9,923 scan enables and the test enables of 223 clock
gates. The flow times it at the functional clock, so that shift paths are
repaired along with the rest. In the first run repair left it as a chain
of 30 buffers strung along the placement, and every one of the 10 worst
paths ended on a scan enable.

::

  2  4.3  24.4    8.9  386.1 v scan_en (in)
  ...
  2  4.3  10.6   19.3  756.9 v load_slew653/Y (BUFx16f_ASAP7_75t_SL)
  ...
                           -207.2   slack (VIOLATED)

A fanout limit of 24 is now set before repair, which makes the resizer
build trees for ``scan_en``, ``rst_n`` and wide selects. In the rerun no
scan enable is among the worst paths, and TNS fell by 59%. A first attempt
with ``repair_design -pre_placement`` in the floorplan inserted 11,578
buffers in 20,453 nets and grew the die to 144.72 um, and was dropped.

The placement metrics of the first run counted 19,296 supply pins on no
net. These were the port, repair and scan buffers added after the
floorplan's ``global_connect``. Both placement stages now end with
``global_connect``.

The chain trace of the floorplan check first followed a flop's inverted
output to a link output port and reported a fork. It now stops only at
``scan_out`` ports. On the first placed tile the check then passed all 35
of its items, and with the bad case of ``tests/cases`` applied (SRAM in
R0, one north link pin on the east edge, chain 2 cut) it failed 9, among
them the three that ``check-floorplan-bad`` looks for:

::

  FAIL  SRAM u_line_store.u_sram.u_ram mirrored, pins toward the core (orientation R0)
  FAIL  link pins on the edge or corner facing their neighbour (1 misplaced: ...)
  FAIL  chain 2 runs from scan_in[2] to scan_out[2] (a fork or a break after 0 flops ...)

4. Paths in the RTL
===================

In the rerun the 10 worst paths run through the ALU chain, from the
stage control register into the next ALU result:

- ``u_pe.control_s4[33]`` to ``u_pe.alu_2_s5[8]``: 17 cells and 2
  buffers, -216.4 ps. The operation decode, the shift of B, the add and
  the lane and compare logic of ALU 2 all lie in one stage, behind the
  product select (``b2_from_product``).
- ``u_pe.alu_0_s3`` to ``u_pe.alu_1_s4`` and ``u_pe.control_s5`` to
  ``u_pe.alu_3_s6`` show the same stage in ALU 1 and ALU 3.

In the first run, with ``scan_en`` held at 0 (``func`` mode), the placed
tile missed by 206.4 ps with a TNS of 685 ns, on these paths:

- ``u_issue.s1_uop[58]`` to ``u_router.u_rx_nw.count[1]``: 25 cells, 1,093
  ps of arrival. The ``ctx`` bit of the ``u_issue`` register fans out through four
  buffers to the pop decision of every receive FIFO and to the window
  lanes (``u_window.window_a``, ``window_b``). The same start point heads
  the 30 worst endpoints.
- ``res_ready`` to ``u_result_fifo.g_entry[0].u_gate.u_icg/ENA``: 10 cells
  after the pin, 352 ps inside the tile against a budget of 236 ps (25%).
  The port is not registered before the pop logic.
- ``rst_n`` to ``u_pe.u_multiplier.partial_s3[39]`` and
  ``u_issue.loop_remaining``: the reset pin fans out to every flop without
  a register at the pin, against the same 25% budget.

Without wires, at the floorplan, the worst register-to-register paths are
``u_issue.s1_uop[51]`` to the line-store SRAM address (27 cells, 924 ps,
-59 ps) and ``u_pe.alu_1_s4`` to ``u_pe.alu_2_s5`` (-45 ps).

5. Not checked
==============

No clock tree, routing or extraction was run, so hold figures are with
ideal clocks and wire figures are placement estimates. The SRAM has a
typical view only, so its figures are estimates.
