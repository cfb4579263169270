.. ==========================================================================
.. tile-restitch.rst : tile rebuilt with registered gate enables
.. ==========================================================================

==============================================
Tile rebuilt with registered gate enables
==============================================

1. Causes
=========

The whole sign-off run of the tile of run tile-clean-route passed every
check but slack. Its reports gave three causes.

- Setup, -126.4 ps at SS in ``func``: a link's ``rx_valid`` reached the
  enables of the receive FIFO's entry clock gates in the same cycle, and
  the gates are clocked about 110 ps ahead of their flops.
- Hold, -48.9 ps at FF at ``scan_in[2]``: a shift path, timed in the flow's
  own view at the functional period, where the hold buffers it needed
  would have broken its setup.
- Output, -36.0 ps at ``scan_out[1]`` in ``func``, where the port carries
  nothing.

The tree stage had also inserted 9,283 hold buffers. Of the chains of hold
buffers, 5,089 ended at a scan input: chains stitched by place join flops
on branches of the tree that arrive up to 80 ps apart. Repair took the tile
from 62,036 placed cells to 74,581 routed, and M2 filled with end-of-line
keep-outs.

2. Changes
==========

- RTL (commit 707271a): every clock gate's enable comes from registered
  state. The FIFO entry under the write pointer is open while the FIFO is
  not full; the transmit register's gate no longer sees ``tx_stop``; the
  micro-op and line-store input registers load every cycle. ``test_mode``
  left the tile.
- Flow (commit a2ddbdd): chains stitched again by clock arrival after the
  tree (specification, section 11); hold repaired in ``func`` and then at
  the shift clock with ``scan_en`` free; ``scan_out`` without a setup
  requirement in ``func``.

3. Run
======

Commits 707271a (RTL) and a2ddbdd (flow), from synthesis, by the
Makefile's recipes at eight threads from the tree on. Every stage's figure
below is the flow's own report (its ``flow`` view, where ``scan_en`` is
free, so shift paths are timed at the functional period; slow corner for
setup, fast for hold). The SRAM has a typical-only view, so all timing
figures are estimates.

=================== ============ ============= ============ =========
Stage               WNS (ps)     TNS (ps)      Hold (ps)    Cells
=================== ============ ============= ============ =========
Synthesis           \            \             \            60,283
Global placement    -99.1        -49,683       -97.7        61,910
Clock tree          -74.9        -13,913       +1.4         67,738
Global route        -93.8        -37,779       +5.3         67,795
Final (extracted)   -130.3       -13,168       -2.8         67,795
=================== ============ ============= ============ =========

The same stages of run tile-clean-route read -151.6 ps and -50.7 ps after
the tree with 74,185 cells, and 74,581 cells routed. The tree stage's
restitch put every chain's head and tail within 8 ps of the mean arrival
(276.7 ps) and removed 4 buffers that fed only a scan input; hold repair
then inserted 3 buffers in ``func`` and 61 at the shift clock, where
9,283 had been inserted in the flow's view. The restitched chains of the
tree stage's netlist shift 9,837 of 9,837 flops (``scan_shift.py``). The
flow's worst paths after routing are shift paths timed at 943 ps
(``scan_out[0]`` -130.3 ps, ``scan_in`` to a chain's first flop), which
sign-off does not time in ``func``, then two link inputs.

Detailed routing reached no violation after its seventh iteration (20,279,
2,768, 2,005, 38, 1, 1, 0) in 1 h 16 min 41 s, with a peak of 23.6 GB, and
no antenna violation. Utilization is 60.5% after routing against 61.7%
before.

4. Sign-off
===========

``signoff run signoff/vpa_tile.toml -j 6 --record`` (both modes, every
check) took 27 minutes and read SIGNOFF OPEN: 26 checks passed, slack is
open, and every miss is on the pending list.

- Passed: lock, placement, grid, size, structure, design, lvs, macros,
  equiv, parasitics, electrical, corners, crossings, exceptions,
  constrained, clocks (port skew 30.3 ps at SS against 47.15 ps), sdc,
  coverage, routing, bench, rtl, power (20.2 mW), drc (40 of 196
  windows), ir (VDD 0.49841% and VSS 0.45762% at the line store, against
  0.5%), gatesim, mutants (28 of 30, 20 of 20).
- slack: hold passes in every mode and corner (+3.4 ps at FF, from
  ``link_s_rx_valid``), and ``scan_out`` no longer misses. Setup in
  ``func`` at SS failed at -74.5 ps from ``scan_in[2]`` to a chain's first
  scan input: the cell keeps its setup check at SI although ``scan_en`` is
  held at 0. That path now has no setup requirement in ``func`` (commit
  5a7bd96, with its reason), and ``--only slack`` on the same database
  then read -64.0 ps from ``link_ne_rx_valid`` to the receive FIFO's full
  flag (673 of 19,960 endpoints, -10.96 ns in all) and -51.6 ps from
  ``link_w_tx_stop`` through the transmit register's hold select. Output
  setup missed by -43.6 ps at ``link_e_tx_data[9]`` (72 of 294 endpoints).

================================ ================ ================
Figure                           tile-clean-route tile-restitch
================================ ================ ================
Cells, routed                    74,581           67,795
Setup, SS, func (whole run)      -126.4 ps        -74.5 ps
Setup, SS, func, after 5a7bd96   \                -64.0 ps
Output setup, SS, func           -36.0 ps         -43.6 ps
Hold, FF                         -48.9 ps         +3.4 ps
Checks passed, whole run         26               26
================================ ================ ================

The link inputs arrive at 60% of the period, and each also carries the
hold padding that the 50 ps neighbour skew needs (four hold buffers on
``link_ne_rx_valid`` in the global-route report), so the setup left at
the link inputs is the next design item: the full flag and the hold
select can be fed from registered state, as the clock-gate enables now
are.

5. ECO
======

``flow/tcl/eco_repair.tcl`` now repairs by mode on the extracted
parasitics, as the tree stage does. On this routed tile it stopped twice
with signal 11 in the global router's callbacks: in setup repair's
unbuffering move (``GlobalRouter::getPinGridPositions``), and with
``-skip_buffer_removal`` in a Vt swap (``GlobalRouter::addDirtyNet``).
Opening the incremental route before repair instead stopped
``repair_design`` with RSZ-0074 (a hold buffer's net routed to 1 of its 6
pins). The stage stays off at the tile (``eco_repair 0``) and passes the
routed database on; ``make tile-eco`` exists for when it runs.
