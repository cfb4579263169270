.. ==========================================================================
.. array-run-state.rst : ABORT, START and core-reset repairs at the bench
.. ==========================================================================

=====================================================
ABORT, START and core-reset repairs at the bench
=====================================================

1. Cause
========

ABORT cleared only the sequencer, so the input stage, the splitter's
framing, the tiles' window queues, link FIFOs, transmit paths and result
FIFOs and the collector's packers carried the aborted run into the next
frame. A START taken while the previous run's results waited on
``m_axis`` gave those results the new run's format, row width, strip map
and first-beat mark. A microcode write cut by ``rst_n`` answered SLVERR
although the store had taken the word, and the AXI4-Lite readies fell
within a ``ctl_clk`` cycle when ``rst_n`` fell, so a host sampling them
late could see a handshake that the slave never took.

2. Changes
==========

- ABORT drives a four-cycle clear from a ``clk`` register into every core
  unit's reset copy and the tiles' reset copies (``run_rst_n``); the
  input skid buffer is flushed and beats are dropped up to the next tuser
  beat; a beat already offered on ``m_axis`` is kept (commit 3bf2d7f).
- A tuser beat restarts the splitter's framing also in mid-row, closing
  the cut row with padding and ERR.FRAME (commit 06dc6df).
- START is accepted at once but the run begins only after the previous
  results have left: no issue or busy result tile for 15 cycles, no
  registered ``res_valid`` among the result tiles, the collector empty
  (commits 6776b79, 5488811).
- ``core_ready_sampled``, a ``ctl_clk`` register after the control-side
  core-reset synchronizer, gates the readies and decides the microcode
  response (commit 184c05a).
- The tile RTL did not change.

3. Runs
=======

The six bench tests were run as items of their own on the RTL before the
repairs (``signoff --only bench``, commit f96145c on 3bc313c's RTL) and
failed as follows.

=============== ============================ =========================================
Test            Cases failed                 First failing line (shortened)
=============== ============================ =========================================
abort           14 of 16                     row 0 beat 0: tlast 1 tuser 1, expected 0 1
abort_links     5 of 5                       143 of 264 results wrong (W 23)
abort_input     7 of 7                       39 of 240 wrong from row 0, ERR 0x04
restart         5 of 7                       run 2 strip 1 row 0 beat 0: tuser 0, expected 1
ucode_reset     7 of 44                      word 0x33333333_22222222 after SLVERR
late_host       16 of 36                     read seen accepted, no response in 402 cycles
=============== ============================ =========================================

On the repaired RTL (commit 5488811), with each test run after an older
item in the same run, ``signoff --only lock,design,bench`` passes 16 of 16
bench items; the runs took 106 s in all against the tool's 40 s note.

The tile was rebuilt from synthesis on this machine with the committed
flow. Every stage to the clock tree gave the figures of run
tile-revised-route (clock tree -136.3 ps, TNS -102.5 ns, hold +0.8 ps,
86,519 cells). Its first detailed route was killed by the kernel at
27.5 GB in the second pass, beside a CI run. Run alone, it went 24,612,
3,505, 2,519, 36, 6, 4, 3, 3 and 0 violations, and the ECO stage
swapped 14 cells (final WNS -175.2 ps in the flow's view, 86,601 cells),
all as in runs tile-revised-route and tile-eco-swap. The final stage
wrote ``6_final_func.sdc`` (``scan_en`` at 0, two scan false paths,
943 ps) and ``6_final_shift.sdc`` (``scan_en`` at 1, 10 ns). With the
tile's port bars at the specification's skews, ``signoff run
signoff/vpa_tile.toml --only timing`` read:

=============================== ====================================
Item                            Figure
=============================== ====================================
setup, func, SS                 -168.3 ps (2,179 of 20,438 endpoints)
output setup, func, SS          -136.3 ps at ``link_e_tx_valid``
hold, FF, both modes            -0.026 ps at ``link_se_rx_valid``
slew, SS, both modes            1 pin, 0.3248 ns
sdc (port bars), clocks, others  pass (20 of 20 sdc items)
=============================== ====================================

These equal the figures of run tile-eco-swap and are pending rows.

The tile's whole sign-off run followed on the same build (``signoff run
signoff/vpa_tile.toml -j 5 --record``, commit fb3d872, 1 h 54 min beside
the top's placement and clock tree, 9.4 GB peak): SIGNOFF OPEN with 24
checks passed and ir, slack and electrical open, each with the figures of
run tile-eco-swap (ir VDD 0.50095% at the line store's SRAM, an estimate).
The sdc check passes 20 of 20 items with the restored port bars, and the
record in ``runs/signoff.csv`` is of this run (hold -0.026 ps in place of
the -2.4 ps recorded by run tile-revised-route; run tile-eco-swap's whole
run was not recorded).

4. The top laid out on the repaired RTL
=======================================

The top was run from synthesis to GDS on the repaired RTL with the
committed flow (``make array-gds`` at commit fb3d872, the flow's fixed
thread counts: 4 to placement, 12 from the tree stage), on the views of
the rebuilt tile written from its final database one corner a session.
The ECO stage is off at the top and passed the routed database on. Stage
figures are the flow's own lines (slow corner for setup, fast for hold,
every endpoint in one view with ``scan_en`` free), so they are estimates:

============== ========== ============= ========== ======== =========
Stage          WNS (ps)   TNS (ns)      hold (ps)  cells    overflow
============== ========== ============= ========== ======== =========
placement      -603.9     -458.3        -1.2       54,408
clock tree     -636.3     -1,058.9      +6.1       60,283
global route   -616.2     -1,450.1      -7.0       60,223   4
final          -576.0     -1,117.4      -69.4      60,223
============== ========== ============= ========== ======== =========

Run array-column-route, on the RTL before the repairs, read -708.9 ps
after its tree and 1 wire overflow at global route. Detailed routing
started with the 4 overflows, as that run did with its one, and went
14,671, 2,130, 1,401, 315, 136, 64, 9, 1, 1 and 0 violations in 1 h 53
min at 12 threads (33.3 GB peak; the stage took 2 h with pin access and
fill). The floorplan took 16 minutes, placement 40, the tree stage 59,
global route 15, and the ECO stage's pass-through, the final stage,
stream and the two hand-off SDCs 16. The final stage wrote ``6_final_func.sdc`` (943 ps and
1,886 ps, ``scan_en`` and ``test_mode`` at 0, the scan false paths) and
``6_final_shift.sdc`` (10 ns on both clocks, ``scan_en`` and
``test_mode`` at 1). The routed picture in the specification, section
6.2, is of this run (``flow/scripts/layout_picture.py`` on
``6_final.def`` at 1,200 pixels, with ``HIDE_LAYERS=M8,M9,V8``).

Crossings: the entry written for ``core_ready_sampled`` (scheme other,
from ``u_core_reset_control.stage2``) matched no crossing in the whole
run's first attempt, since that register and the synchronizer share
``ctl_clk``; its reason moved into the ``rst_n`` reset entry, and
``signoff run signoff/vpa_array.toml --only crossings`` then passed 6 of
6 (commit cbb2999). That first whole run was killed by the kernel after
eight minutes (12.4 GB, beside a CI run and the flat timing) and was
started again.

Own checks on the two final databases (flat through both netlists with
each copy's SPEF):

=============================== =========================================
Check                           Figure
=============================== =========================================
check-clock-tree, insertion     tiles' registers 645.9 to 756.4 ps (means
                                691.7 to 720.7 ps), top 539.8 to 711.0
                                ps, ctl_clk 617.8 to 626.9 ps, against
                                595 ps: fail
check-clock-tree, skew          28.9 ps across tiles (100 ps), at most
                                25.0 ps between linked tiles (50 ps): pass
flat-timing, slow, func         setup -270.4 ps (collector packers from
                                the tiles' res_data); all 32 links and
                                their stop paths pass (worst +172.5 ps at SS)
flat-timing, fast, func         hold -65.8 ps (write-lane data into tile
                                1's line store); links pass (worst +83.4
                                ps)
check-scan, tile                4 chains, 10,085 of 10,085 flops shifted
=============================== =========================================

The shift-mode flat runs, the IR maps with the clock-tree sum, the top's
scan shift and the layout figures were stopped to give the top's whole
sign-off run the memory, and did not run on this pair.

The top's whole sign-off run (``signoff run signoff/vpa_array.toml -j 6
--record`` at commit 1642340, alone after two attempts killed by the
kernel for memory at 12.4 and 12.8 GB in signoff's own process, beside a
CI run, the flat timing and the IR activity build, then beside the scan
check) read, by the time this record was written:

=============== ========================================================
Check           Result
=============== ========================================================
passed          lock, size, placement, structure, design, equiv,
                crossings (6 of 6), grid, parasitics, corners, bench (16
                of 16), lvs, coverage, exceptions, constrained, sdc (21
                of 21), power, macros, ir (VDD worst 5.43 mV, 0.86% in
                the analysis log), routing
slack           open: setup -267.4 ps at SS (178 of 24,295 endpoints),
                -131.2 ps at TT, -55.1 ps at FF, the tiles' res_data into
                the collector's packers; hold -69.4 ps at FF in both modes
                (535 endpoints, write-lane data into lsw_data)
electrical      open: 410 slew pins at SS, 104 at TT, 100 at FF (worst
                scan_out[3] 1.044 ns)
clocks          open: port skew 57.7 ps at SS (3 of 399 port registers,
                skid_valid); the clock slew item passes
gatesim         fail: 9 of 12 bench runs on the synthesized netlist
                (filter: strip 0 row 0 column 0, 130 against 125); 12 of
                12 on the routed netlist
=============== ========================================================

The gatesim signature equals that of the flattened reading of the RTL
before the repairs (run array-top-eco, section 3): the bench drives
``s_axis_*`` with nonblocking assignments from a task in an initial
block, which Verilator makes blocking, and the input stage's registers on
a gated clock race the next beat in a netlist without a clock tree. The
bench was not changed in this pass; the miss is a pending row.

