.. ==========================================================================
.. tile-revised-route.rst : revised tile routed and signed off as a whole
.. ==========================================================================

=========================================
Revised tile routed, whole sign-off run
=========================================

1. Run
======

The tile was built from synthesis to GDS on commit 17476e3 (tile RTL of
commit 4c0e732) by ``make tile-gds`` and ``make tile-abstract``, with
``FLOW_THREADS=8`` from the tree stage on, in 2 h 39 min. The whole
sign-off run followed (``signoff run signoff/vpa_tile.toml -j 5
--record``, 41 minutes). Stage figures are the flow's own lines (slow
corner for setup, fast for hold). The SRAM has a typical-only view, so
every timing and IR figure here is an estimate.

The following table gives each stage's figures.

=================== ========== ========== ========== ========
Stage               WNS (ps)   TNS (ns)   Hold (ps)  Cells
=================== ========== ========== ========== ========
Synthesis           \          \          \          76,203
Global placement    -213.6     -91.9      -104.2     80,702
Placement repair    -93.9      -48.9      -104.2     80,951
Clock tree          -136.3     -102.5     +0.8       86,519
Global route        -175.3     -173.0     +4.5       86,601
Final (extracted)   -175.2     -119.4     +0.8       86,601
=================== ========== ========== ========== ========

Global routing ended without overflow. Detailed routing took 1 h 27 min
at a peak of 27.8 GB and left no violation. Its violations after each
pass were 24,612, 3,505, 2,519, 36, 6, 4, 3, 3 and 0. The routed tile is
144.72 um square (142.56 um on commit c0f70b2), at 54.8% utilization at
the floorplan and 60.7% at the end, with 553,635 um of wire and 15.7% of
the cells in SLVT. The picture in the README is of this
database (``flow/scripts/layout_picture.py`` on ``6_final.def``).

2. Sign-off
===========

The whole run read FAIL on ``ir`` and ``electrical``, which were not yet
listed, and open on ``slack`` and ``mutants``. 23 checks passed, among
them routing, drc, lvs, equiv, gatesim, clocks and power. With the two
new items listed the verdict is OPEN. The misses are given in the
following table.

================= ===================================================
Check             Miss
================= ===================================================
slack, setup SS   -168.3 ps, 2,178 of 20,438 endpoints, -115.1 ns
slack, output SS  -136.3 ps at ``link_e_tx_valid``, 25 of 294
slack, output TT  -41.2 ps at ``link_e_tx_valid``, 3 of 294
slack, hold FF    -2.4 ps, ``link_se_rx_valid`` to a receive count, 2
electrical        21 pins over 0.32 ns slew at SS (worst 0.3735 ns)
ir                VDD 0.50095% against 0.5% at the line store's SRAM
mutants           25 of 30 against 26 (control 19 of 20)
================= ===================================================

Port skew passed at 34.7 ps (SS) against 47.15 ps, and the mean clock
arrival at the port registers is 271.1 ps at SS.

3. Where the time goes
======================

Endpoints below -30 ps at SS in func (1,441), grouped by start and end
register, are listed below.

=========================================================== ===== =========
Start to end                                                Ends  Worst ps
=========================================================== ===== =========
``u_window.window_b`` to the S2 operands and factors         231   -168.3
``u_window.window_a`` to the S2 operands and factors         22    -153.1
``u_pe.operand_b0_s2`` to ``u_pe.alu_0_s3``                   26    -136.5
``u_issue.loop_start`` to the line-store address             6     -127.2
``u_issue.fetch_pc`` to ``u_issue.pe_uop``, ``s1_uop``         21    -122.9
``u_issue.s1_exec`` to the window lanes' clock gates         6     -120.2
``u_pe.u_sorter.result``, the product to ``u_pe.alu_3_s6``    32    -116.9
=========================================================== ===== =========

The window taps feed the packed operands and the multiplier's factors
in S2 through the crossbar, and the product feeds ALU 3 in the same
stage. These are the classes that the pipeline of the specification's
section 2.3 fixes, so they stay until that pipeline changes. The output
miss is the transmit register itself: ``tx_valid`` is a scan flop
(SDFHx1) that drives 20.2 fF at a 260 ps slew, 163.8 ps from its clock,
and its clock arrives 23.5 ps after the reference register's.

4. ECO trial
============

The ECO stage is off on the tile, because its setup repair stopped with
signal 11 in the global router's callbacks (run tile-restitch). A trial
with only ``repair_design`` and hold repair (a copy of the stage's
script, four threads) ran through repair: 8 buffers on 6 slew nets and 87
hold buffers, 188 nets to route again. Its incremental detailed route
then reported 1,087,302 violations at 30% of its first pass (markers on
M3 along y = 71.7 um near the line store's upper edge) at 26 GB, and was
stopped. The stage stays off, and the slew and hold misses above stand.

5. Not done
===========

No repair ran on the routed parasitics. The views were written from the
final database, one corner a session, but the top has not been placed
with them yet.
