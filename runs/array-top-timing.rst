.. ==========================================================================
.. array-top-timing.rst : top RTL for the placed top's setup classes
.. ==========================================================================

==========================================
Top RTL for the placed top's setup classes
==========================================

1. Run
======

The top was synthesized and placed by ``make array-place`` in this run's
own build folder, once on commit 92ea513 and once on commit 9727e91, with
the routed tile's views of run tile-revised-route (make's ``-o`` on the
four views), the committed floorplan and flow, and four threads. Each
placement was read in OpenSTA in func mode at the slow corner, with
placement parasitics and ideal clocks, and its failing endpoints were
grouped by start and end class as in the flow's class report. The tile's
views are abstract and the microcode store has a typical view only, so
every slack figure here is an estimate.

The placement of 92ea513 repeats the one of run array-top-crossings,
section 6 (-571.9 ps and 55,821 cells on the flow's stage line). Its func
figures differ only by the scan hops, which the SDC now excepts: 875
endpoints below zero, TNS -89.0 ns, worst -360.9 ps.

2. Causes and changes
=====================

The reset synchronizer's second stage reset every unit of the column
directly. Placement built its net as a chain of up to 17 buffers, mostly
wire repeaters, and the packers and the core configuration at its far end
missed by up to -360.9 ps::

    u_core_reset.stage2$_DFF_PN0_/QN   62.1
    ... 17 buffers, 7 of them BUFx16f/BUFx12f wire repeaters
    u_collector.g_packer[1].u_packer.held[0]$_SDFF_PN0_/D   1247.5
    slack (VIOLATED)   -360.9

Every unit now registers the synchronizer's output once for itself
(commit dff2ec9), 21 kept copies in all, so the synchronizer's net loads
these and the two row copies of the fences. The core units enter and
leave reset one cycle later, all on one edge. The fences and the tiles
keep their edges.

The sequencer's ``running`` flag (QN at 105.7 ps behind its own buffer
tree) formed the splitter's take, which then loaded the 130 data bits of
each input register through a select, ``octet_previous`` and the lanes.
The splitter now takes its own registered ``accepting`` from the
sequencer, equal to ``running`` and not the cycle after START, and the
two data registers of each skid buffer, ``octet_previous`` and each lane's
staged word are clocked through gates, so the take and the pop reach
enables instead of selects (commit cc0df45).

In the sequencer, the row wait added ``out_row`` and ``ahead`` and made
two compares before the stall, and the LOOP word bypass tested the count
field for zero before its decrement. ``row_needed`` is now a register
updated with ``out_row`` and ``ahead``, and the bypass decrements the
16-bit field, which gives the same 17-bit count (commit 3dfd7df). In the
collector, the core configuration holds the last output column and each
packer forms both counts of its input stage ahead of the tile's
``res_valid`` (commit 9727e91).

3. Classes before and after
===========================

The classes of both placements are given in the following table (func
setup, SS, placement parasitics, ideal clocks).

============================================= =========== ========= =========== =========
Start to end                                  Ends before Worst ps  Ends after  Worst ps
                                              92ea513     92ea513   9727e91     9727e91
============================================= =========== ========= =========== =========
``u_core_reset`` to the column's registers    504         -360.9    0
``u_sequencer`` to ``u_stream_in``            167         -246.4    0
Splitter to splitter                          18          -216.2    0
``u_sequencer`` to the lanes                  63          -212.2    0
``u_sequencer`` to the splitter               85          -186.2    0
Microcode store to ``u_sequencer``            14          -178.2    63          -252.2
Splitter to the lanes                         13          -128.0    0
Core configuration to the packers             2           -54.5     0
Tile ``res_valid`` to the packers             3           -47.6     4           -55.2
``u_sequencer`` to itself                     4           -25.1     0
Packer to packer                              1           -5.6      0
Splitter to the fences                        1           -0.4      60          -31.2
``u_stream_in`` to the lanes                  0                     8           -275.4
Tile ``res_data`` to the packers              0                     16          -108.6
``u_stream_in`` to its skid gate and itself   0                     2           -80.7
Lanes to the fences and to themselves         0                     12          -3.6
All                                           875         -360.9    165         -275.4
TNS                                           -89.0 ns              -6.5 ns
============================================= =========== ========= =========== =========

The paths left fail for these reasons:

- The input registers now sit at the ``s_axis`` pins, about four wire
  repeaters from the lanes, so ``beat_last`` reaches the lanes' decode
  late (-275.4 ps at ``lead_place``) and ``beat_user`` the skid gate's
  enable through the take (-80.7 ps). A copy of the last and user bits
  beside the splitter, or the fits decode made from registered bits,
  would answer both.
- The microcode store's output (239.8 ps on its typical view) now fails on
  the end compare of a bypassed LOOP word, whose result selects the next
  count through an INVx1 on five loads (160.7 ps). Registering the end
  compare of the LOOP word a cycle ahead is the RTL fix.
- ``res_valid`` and ``res_data`` of the tiles at the far end cross the
  die through six BUFx16f repeaters (about 500 ps) and then pass three to
  five gates. These classes move with placement (-47.6 ps before on
  ``res_valid`` only). A register at the pins with the select after it
  would cost a cycle of result latency.
- ``lane_pending`` reaches the fences through 14 repeaters and then
  selects 73 bits through two buffer levels (-31.2 ps).

4. Cell counts
==============

The counts of the synthesis report and of the flow's stage line are given
in the following table. The tiles and the microcode store are 9 cells.

======================== ============ ============
Figure                   92ea513      9727e91
======================== ============ ============
Cells, synthesis         50,281       48,675
Flops                    10,876       10,910
Clock gates              109          116
Area, synthesis, um2     7,379.5      7,273.0
Cells, placed            55,821       54,259
Area, placed, um2        8,549        8,445
======================== ============ ============

``signoff run signoff/vpa_array.toml --only size`` on the new netlist
counted 42,874 cells, buffers and ties aside, of at most 75,000 (50,000
planned), and passed.

The flow's stage line read -562.5 ps and TNS -967.0 ns after the change,
against -571.9 ps and -644.0 ns. That line uses the flow's view, in which
``scan_en`` is free and timed at the functional period. Its added failing
endpoints are ``scan_en`` to the write buffers (4,486 endpoints, -342.0
ps) and to the new gates. Func mode holds ``scan_en`` at 0 and shift mode
runs at 10 ns, so neither mode has these paths, but placement repair spends
effort on them.

5. Behaviour
============

On commit 9727e91, ``make test-units`` (403 checks in the array smoke
testbench), ``make test-reset`` (0 unknown in 400 cycles, and the case that
must fail failed) and ``make test-link-depth`` (81 checks at depth 2 and at
8) passed. ``signoff run signoff/vpa_array.toml --only lock,design,bench``
passed 16 of 16 bench items, with filter and workload at 8.00, Canny at
3.964 and Harris at 3.967 px/cycle, as before.

The top's ports and the tiles' pins were traced in every cycle of all
twelve testbench runs on commits 92ea513 and 9727e91, with a wrapper round
the testbench that is not kept in the repository. Payloads were compared
only while their valid was high. The traces are the same in every cycle
except these:

- ``s_axis_tready`` rises one cycle later after each release of
  ``rst_n`` (cycle 17 of every run, and once more in ``+test=resets``).
  The same beats are accepted, one cycle later.
- In ``+test=resets``, ``rst_n`` falls during a run. The collector's
  ready to the tiles stays high for one more cycle and the tiles get one
  more micro-op, issued in the cycle of the fall, before their own reset.
  Their ``res_data`` differs for the two cycles that follow. Every register
  involved is then reset, and the traces agree from the second cycle after
  the tiles' reset on.

6. Not done
===========

Only the top's placement was run. No tree or route of the top was run on
the new RTL. The classes rest on the tile's abstract views and the
microcode store's typical view. Coverage, mutants and gate-level
simulation were not run on the new RTL, whose changes give a new mutant
draw, and no per-commit placement was made, so the gains above are those
of the four commits together. The remaining classes of section 3 are not
fixed.
