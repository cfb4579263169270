.. ==========================================================================
.. array-top-crossings.rst : top RTL for the crossings left by the trial
.. ==========================================================================

=========================================
Top RTL for the crossings left by a trial
=========================================

1. Purpose
==========

The trial placement of the top after commit a60b4fb (run
array-revised-trial, early tile views, func at SS, placement parasitics,
ideal clocks) left four classes of failing paths. The top's RTL was changed
for each of them on commits 5769295 to 8a25b3f, with the tile's RTL
unchanged. This run synthesized the top before and after the change and
compared the two on the array testbench. No placement was run, so the
slack of the four classes after the change is not known.

=================================================== =========
Class in the trial                                  Worst ps
=================================================== =========
``u_core_reset`` stage2 to the fences' reset copies -225.7
``broadcast_port_used`` to the fences' lsw_valid    -224
``row_count`` to the lanes' flags                   -168
The collector's pointer logic                       -166
=================================================== =========

2. Causes and changes
=====================

The reset synchronizer's second stage resets the whole control column and
also loaded each fence's reset copy, so its net carried the column's reset
tree and then a die crossing. It now loads one copy for each row
(``u_distribution.g_row_reset[r].reset_n``), and each row copy loads the
copies of its four fences. The fences enter and leave reset two cycles
after the column, and the tiles three, one cycle more than before.

``lsw_valid`` was registered in the fence from the lanes' send decision,
which was formed in the column from the broadcast register's port flag,
the tile select, the blocked flags and each lane's one-hot target, and
which also drove the lanes' pops. The broadcast register now keeps the
port-taken flag per tile, each lane keeps its staged word's tile one-hot
only while the word is staged (``lane_pending``), and each fence copies its
tile's ``sts_busy`` and ``lsw_ready`` at the pins on the same edges as the
column's blocked flags. The fence forms its own ``lsw_valid`` from these
registers in two gate levels.

The splitter compared the beat's row with ``row_limit`` in the cycle of the
beat, ahead of all of the lanes' logic. The compare is now made a cycle
ahead for each row the counter can move to (``open_first``,
``open_counted``), against ``out_row + RAW_ROWS``, which the sequencer now
keeps as a register beside ``out_row``.

The collector rotated the valid beats by its 3-bit pointer and encoded the
choice, which then selected 133 bits and the packers' take. The pointer is
now kept as the mask of the tiles after the last one served
(``after_last``), and the choice is one-hot.

3. Registers and placement groups
=================================

The added registers and the group of ``flow/tcl/array_floorplan.tcl`` that
each falls into by its name are given in the following table. No fence
pattern or other instance path of the flow or the constraints was changed.
The fence patterns were matched against the synthesized netlist's names
(149 named cells in each fence), but the floorplan was not run.

============================================== ================== =======
Register                                       Group              Flops
============================================== ================== =======
``u_distribution.g_row_reset[0].reset_n``      ``control_column`` 1
``u_distribution.g_row_reset[1].reset_n``      ``control_column`` 1
``u_distribution.g_tile[t].busy``, ``ready``   ``write_lane_t``   2 each
``u_distribution.broadcast_port_taken[t]``     ``control_column`` 8
``u_strip_splitter.lane_pending[*]``           ``control_column`` 16
``u_strip_splitter.open_first``,               ``control_column`` 2
``open_counted``
``u_sequencer.row_limit[*]``                   ``control_column`` 13
``u_collector.after_last[*]``                  ``control_column`` 8
============================================== ================== =======

The per-lane ``target`` registers (16), ``broadcast_port_used``, the three
tile bits of each lane word (6), the splitter's ``row_limit`` (13) and the
collector's ``pointer`` (3) are gone, and synthesis keeps one more bit of
the splitter's ``octet_previous``, so the top gains 27 flops. The row
copies must stay in the column, and each is expected at the column's east
edge beside its row's margin, where its loads should draw it in global
placement.

4. Synthesis
============

``make array-synth`` in this run's build, on commit 17476e3 (the RTL of
a60b4fb) and on commit 8a25b3f. The counts are those of the synthesis
report, in which the eight tiles and the microcode store are 9 cells::

    17476e3:  51318 7.45E+03 cells    10843 DFFHQNx1    6 DFFASRHQNx1    109 ICGx1
    8a25b3f:  50281 7.38E+03 cells    10870 DFFHQNx1    6 DFFASRHQNx1    109 ICGx1

================ ========= =========
Figure           17476e3   8a25b3f
================ ========= =========
Cells            51,318    50,281
Flops            10,849    10,876
Clock gates      109       109
Area, um2        7,452.4   7,379.5
================ ========= =========

Both are under the 75,000 cells of the size check and above the 50,000-cell
target (49,654 on commit c0f70b2).

The synthesized netlists were also timed in OpenSTA with the SS libraries,
ideal clocks and no wire or placement, which shows the logic on each class
but not the crossing itself. Synthesis maps to the 943 ps period, so paths
well under it come out as chains, and the figures of two syntheses of
nearly the same RTL differ by up to about 30 ps.

=========================================== ======== ======== ===========================
Path, logic only                            17476e3  8a25b3f  Note
=========================================== ======== ======== ===========================
stage2 to a fence's reset copy              296.8    none     through the column's net
stage2 to a row copy                        none     320.8    inside the column
Row copy to a fence's reset copy            none     73.3     the crossing
Port flag to ``lsw_valid``                  326.6    126.1    per-tile flag after
Lane stage to ``lsw_valid``                 269.7    192.6    ``lane_pending`` after
Blocked flags to ``lsw_valid``              279.3    91.5     fence copies after
``row_count`` to the lanes                  683.8    none
Row-open flags to the lanes                 none     590.7    the lanes' lead update
``row_count`` to ``open_counted``           none     588.2    inside the splitter
Pointer to the pick register                664.1    568.8
Pointer to the packers                      641.6    516.1
=========================================== ======== ======== ===========================

5. Behaviour
============

``signoff run signoff/vpa_array.toml --only lock,design,bench`` passed 16 of
16 items on each of the four commits, with filter and workload at 8.00,
Canny at 3.964 and Harris at 3.967 px/cycle, as before. ``make
test-units`` (22,874 and 403 checks), ``make test-reset`` and ``make
test-link-depth`` (81 checks at each depth) passed on commit 8a25b3f.

The top's ports and every tile pin but ``rst_n`` were also traced in every
cycle of all twelve testbench runs, on commits 17476e3 and 8a25b3f, with a
wrapper round the testbench that is not kept in the repository. Payloads
were compared only while their valid was high. The traces are the same in
every cycle except at the tiles' reset release, where the tiles' outputs
take their first value one cycle later (once after power-on in every run,
and once more after the core reset of ``+test=resets``).

6. Placement with the routed tile's views
==========================================

The merged RTL (commit 413956e) was then placed with the revised tile's
routed views (run tile-revised-route) by ``make array-place`` in a build
folder of its own, on the committed floorplan and flow. The flow's stage
line read -571.9 ps and 55,821 cells. Read in func at SS with placement
parasitics and ideal clocks, it misses by -360.9 ps (TNS -90.2 ns, 773
endpoints below -30 ps). The classes are given in the following table.

=============================================== ===== =========
Start to end                                    Ends  Worst ps
=============================================== ===== =========
``u_core_reset.stage2`` to column registers      504   -360.9
A tile's ``scan_out`` to the next ``scan_in``    4     -323.5
``u_sequencer.running`` to ``u_stream_in``       167   -246.4
Splitter to splitter                            31    -216.2
``u_sequencer`` to the splitter                 148   -212.2
``u_sequencer`` to itself                       18    -178.2
``u_tile_7`` to the splitter                    1     -165.3
=============================================== ===== =========

None of the four classes of section 1 is left. The new row-open
registers (``open_counted``, ``open_first``) fail by up to -106.9 ps
from the sequencer's ``running`` flag. The reset
register now fails inside the column: its net runs through 17 buffers,
most of them wire repeaters, to the collector's packers and the core
configuration, so these units need registered reset copies of their own,
as the fences have. The scan hop is timed at the functional period only
in this view. The sequencer's ``running`` flag gates the input stage's
130-bit load through eleven levels. These are the next RTL items; none
was changed in this run. The figures rest on the tile's views and a
typical-only SRAM view, so they are estimates.

7. Not done
===========

No tree or route of the top was run on the new RTL. Coverage, mutants
and gate-level simulation were not run on the new RTL, whose changes
give a new mutant draw.
