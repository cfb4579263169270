.. ==========================================================================
.. array-frame-rows.rst : Frame queued behind a run, logic ECO on the top
.. ==========================================================================

=================================================
Frame queued behind a run, logic ECO on the top
=================================================

1. Cause
========

The splitter's ``accepting`` flag stays high for the whole run, and
nothing stopped the intake after the frame's ``ROWS`` rows. A beat with
``tuser`` at a row boundary was taken as row 0 of a new frame whenever
``row_limit`` was not 0, with the row counter back at 0, so a second frame
sent right behind the first passed the ``row_limit`` test
(``out_row + RAW_ROWS`` of the running frame) and overwrote ring slots that
the first frame's last output rows still read. The run then ended with
every output row wrong, and the second frame was gone when its START came.

2. Change
=========

Both row-open flags of the splitter now also need a row of the frame left
once the row counter has moved, from the core's copy of ``ROWS``
(``frame_rows``), so a run takes no beat after the frame's last row and
the next frame, its tuser beat included, waits in the input stage for its
own START (commit f11b8d4). A tuser beat that ends a shorter frame still
restarts the framing. Interface section 5 says so. The bench item
``frame_queue`` (commit eea06f1, after ``workload``) queues two frames
before START.

3. Bench runs
=============

The item runs the 3x3 Gaussian on one strip of 16 (``ROW_WIDTH`` 18,
``ROWS`` 6) and four random geometries, each with two frames offered back
to back before START.

=============== ============================= ==========================
Item            RTL before (c54494c)          Repaired RTL (f11b8d4)
=============== ============================= ==========================
frame_queue     fails 5 of 5 cases (seed 1),  passes 5 of 5, seeds 1 to
                seeds 2 to 5 likewise         17
=============== ============================= ==========================

On the RTL before, the first case reads "run 1 strip 0 row 0 beat 0: 16
of 16 results wrong (lane 0: 90, expected 123)", 64 of 64 results of run
1 are wrong, and "12 of 12 beats of frame 2 taken before its START". On
the repaired RTL every case takes exactly two beats of frame 2 into the
input stage before its START. ``signoff run signoff/vpa_array.toml
--only lock,design,bench,coverage`` passes on commit eea06f1 (bench 16 of
16 items, coverage 3 of 3). The top's mutants check was started with it
and stopped for memory; it was not run on this bench.

4. Logic ECO on the routed top
==============================

The change sits in front of two registers, so it was made on the routed
top of run array-stale-results (``make array-gds`` at commit 95695ea; the
flow and top RTL of commit c54494c are the same) rather than in a new
layout. ``flow/eco/frame_rows.sh`` maps ``flow/eco/frame_rows_patch.sv``
(a 13-bit compare of ``row_count``'s D against ``frame_rows`` and two AND
gates) onto SLVT cells with Yosys, adds the cells to
``5_route_unfilled.odb`` with the two flags' D pins moved to the AND
outputs, places them by the row counter with every other cell locked,
routes the changed nets through an incremental global route and a
detailed route, fills the rows and runs the flow's final stage, stream
and hand-off SDCs. The synthesized netlist of the build is that of the
new RTL (``make array-synth`` at commit f11b8d4). To build the same
layout again: ``make array-gds`` at commit c54494c, then
``flow/eco/frame_rows.sh`` of commit bc8218d on that build.

Yosys mapped the patch onto 26 cells (three AND2, five AO22, three
OA22, two OA222 and others). Placed at the mean place of the two flags and
the row counter (39.7, 252.6 um, in the control column), every cell
legalized within 1.8 um. On the extracted routed top the row counter's D
pins had 141 to 238 ps of setup slack at SS, so the compare behind them
would fit a short compare; the flags themselves had 157 and 544 ps.
On the patched top, timed on its own extraction at the slow corner (own
STA run by hand, its script not kept), the flags
read -60.7 ps (``open_first``) and -42.0 ps (``open_counted``): the
compare behind the counter's D takes about 200 ps there. The RTL makes
the compare from the counter's register for each row it can move to; a
patch in that form is the next step. The top's worst path (-375.9 ps)
lies elsewhere, but these are two more failing endpoints.

The detailed route did not end clean. Started from the routed database,
the router takes every pass over the whole die, about 34 minutes each at
12 threads and 30 to 33 GB, and the markers it reports are not at the
patch:

=================================== ============================== ==========
Attempt                             Markers                        Stopped
=================================== ============================== ==========
patch cells without supply pins     759 after pass 1, 664 after    in pass 3
                                    pass 2 (M1 184, M2 478
                                    spacing)
supplies connected                  same count at every tenth of   in pass 2
                                    pass 1, 759 after it
nets of the 65 cells beside the     831 after pass 1, with its     after
patch routed again as well          report                         pass 1
clock spacing rules lifted for the  97 after pass 1, 0 after        ended
                                    pass 2
route                                                              clean
=================================== ============================== ==========

The count grew evenly as the first pass swept the die, and connecting
the patch's supplies or rerouting the nets beside it did not lower it.
The first pass's report placed 599 of the 831 markers on a clock net's
M1 or M2 stub beside a VDD or VSS rail (442 on M2, 157 on M1), 651 of
them in the control column (x below 50 um), for example::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_strip_splitter.octet_clk
        bbox = (10.7950, 66.4290) - (10.8410, 66.4560) on Layer M2

Every tree net carries a spacing rule of the clock tree builder
(``CTS_NDR_*``, 266 nets). The router kept those rules while it routed
the nets and reported no marker at the end of run array-stale-results,
but holds them against the finished pin stubs when it reads the routed
database back. No clock net is routed again by this ECO, so the last
attempt lifts the rules for the route and puts them back afterwards;
the wires of the tree do not move.

5. Sign-off
===========

Only some checks were run on the patched top, each with ``signoff run
signoff/vpa_array.toml --only``:

=================== ============================ ===========================
Check               Before the ECO (current RTL) Patched top (bc8218d)
=================== ============================ ===========================
rtl                 fails, 29 of 10,994          passes
                    registers (the two flags
                    and the row tracker's)
equiv               fails, 2 of 10,947 registers passes
gatesim             fails workload then          passes 24 of 24 items
                    frame_queue on the final
                    netlist, 23 of 24 pass
lvs                 not run                      passes 7 of 7 items
=================== ============================ ===========================

The whole runs at both levels, the timing group, drc, routing, ir and
the own checks were not run on the patched top in this pass. The tile's
whole run was started twice beside the router and was stopped by the
kernel for memory both times (routing check, then the power check's
Verilator build); the tile did not change, so its record stays that of
the whole run at commit 0114cc5.

6. Not done
===========

The whole sign-off runs at both levels on the patched top, and the flat
timing, clock-tree, scan and IR own checks on it. The top's mutants were
not run on the new bench in this pass. Rows sent past a frame's ``ROWS``
now wait in the input stream and become the start of the next run's
frame, without tuser and without ``ERR.FRAME``; no document says so.
