.. ==========================================================================
.. design_review.rst : Gondar-VPA design review findings
.. ==========================================================================

=============================
Gondar-VPA design review
=============================

1. Findings
===========

The design's plan was reviewed against the requirements before design work
began, and every finding below was shown with a worked case. The plan, and
the specification that follows it, carry each fix where one exists.
Findings R1 to R9 are those of that first review, and C1 to C6 came from a
second reading of the corrected plan. Findings R10 to R14 came from the
review of the plan's revision after the first build (pair graphs, clock and
power). Findings R15 to R19 came from a review of the revised processing
element in the specification, made against the requirements and the
specification alone.

Runs named ``+test=NAME`` are runs of the top-level testbench, and those
named ``make TARGET`` are the project's own targets. ``signoff`` checks are
those of the sign-off command at the level named. A run or script marked
planned has not been written yet. The status of each finding is one of the
following.

=========================================== ==================================
Status                                      Meaning
=========================================== ==================================
Fixed                                       The fix is in the RTL or the
                                            constraints, and the runs named
                                            have passed
Fixed, not run                              The fix is in the design, but the
                                            covering run needs a routed
                                            layout that does not exist yet
Open                                        The shortfall remains and is
                                            listed with its figures
Open: specification fixed, RTL not written  The specification carries the
                                            fix, and the covering runs need
                                            the revised processing element's
                                            RTL, which is not written yet
=========================================== ==================================

All twelve runs of the testbench pass under ``signoff`` (38.2 s of
simulation), with ``filter_px_per_cycle`` at 8.00, ``canny_px_per_cycle`` at
0.24 and ``harris_px_per_cycle`` at 2.00. ``+test=canny`` runs the first
PE's Canny pair program (Gondar-VPA graph datasheet, section 9) and checks
every output pixel bit-exact against the reference model.
``make test-link-depth`` passes 62 of 62 checks at ``LINK_DEPTH`` 2 and at
8. These runs are of the first PE. No run covers findings R10 to R12 and
R15 to R19 yet, because the revised processing element has no RTL.

The mutant check of ``signoff`` over the whole testbench catches 29 of 30
mutants in ``vpa_tile`` and 27 of 30 in ``vpa_array`` (26 required), and 20
of 20 and 16 of 20 in their control logic (14 required). The survivor in
``vpa_tile`` inverts the clock of one result-FIFO entry's clock gate, which
zero-delay RTL simulation cannot tell apart from the original.

The findings, their severity, the fix, the covering runs and the status are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 22 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 3x3 kernel on every tile at 512-pixel strips. A raster row reaches
       one tile as a burst of 64 words, while lockstep window reads hold the
       single-port line store in 3 cycles of 8. The array falls to between
       4.0 and 5.8 px/cycle.
     - critical
     - The line-store port is scheduled. Micro-ops mark free slots, two write
       lanes (even and odd strips) with write buffers fill them, and
       ``s_axis_tready`` is throttled so that no buffer overflows. A tile in
       loop mode returns a registered ``lsw_ready``.
     - ``+test=filter`` and ``+test=median`` with a lockstep check of the
       broadcast tiles and the rate checked. ``+test=narrow`` with random
       input gaps.
     - Fixed. All three pass, ``filter_px_per_cycle`` 8.00 at 8 strips of
       64 pixels. 512-pixel strips have not been run.
   * - R2
     - Harris on a pair. Six products a pixel on two multipliers give
       1.3 px/cycle a pair, and three 16-bit product planes exceed the
       line-store port. The array reaches about 2.6 px/cycle against 4.
     - critical
     - Four-lane 8x8 multiplier mode. Every stored stage value is 8 bits or
       less, the Ixx plane is kept in tile A and the Iyy and Ixy planes in
       tile B, with one link word a pixel. The response is formed from T, D
       and Sxy in one four-lane multiply.
     - ``+test=workload``, the Harris multiply node in every tile, checked
       against the reference model and printing ``harris_px_per_cycle``.
     - Open for the rate. The four-lane mode passes in ``+test=workload``,
       which measures 2.00 against 4.0. The Harris pair is not mapped.
   * - R3
     - ``LINK_DEPTH`` 2 with a registered stop threshold. A threshold of 1
       halves the link rate, so Canny drops to 2 px/cycle. A threshold of 2
       loses the word in flight when the receiver stalls.
     - critical
     - ``stop`` is the receiver's registered full flag, computed from the
       next-state count. A word is written only while ``stop`` is low, and
       the sender holds a refused word.
     - ``+test=links`` with stalled receivers, no word lost or repeated.
       ``make test-link-depth``, the two-tile link test at ``LINK_DEPTH`` 2
       and 8.
     - Fixed. Both pass, the link at 1.00 words a cycle. ``+test=canny``
       passes at ``LINK_DEPTH`` 2, where micro-op issue binds at
       0.24 px/cycle rather than the link. Canny at ``LINK_DEPTH`` 8 is not
       run.
   * - R4
     - Sobel on every tile with 16-bit results and ``m_axis_tready`` low
       for 20 cycles. Lockstep tiles keep producing into a 2-beat skid
       buffer and about 56 results are dropped. Loop-mode tiles cannot be
       stopped at all.
     - critical
     - A 32-entry result FIFO in each tile. Its registered ``res_afull``
       raises a registered hold that stops broadcast and loop-buffer issue
       alike, and 16 entries cover the round trip.
     - ``+test=backpressure`` with ``m_axis_tready`` low on 30% of cycles
       and input gaps, every beat checked. The result FIFO checks of the
       two-tile test in ``make test-link-depth``.
     - Fixed. Both pass.
   * - R5
     - The neighbor hop split 35% + 5% + 45% of the period leaves 77 ps for
       skew, uncertainty and OCV. Two linked tiles at a legal 100 ps of skew
       miss setup by about 23 ps, and the reverse direction has no hold
       budget at FF.
     - major
     - Transmit register beside its pin, 20% + 5% + 40% of the period,
       linked tiles within 50 ps of each other, and a minimum delay of the
       neighbor skew at FF plus 8 ps inside the receiving tile.
     - ``make check-floorplan`` (link pins facing their neighbors, with
       ``make check-floorplan-bad`` showing that a misplaced pin fails).
       Flat timing through the hierarchy at SS and FF on all 32 directed
       links, ``stop`` included, and the clock insertion and skew script
       (both planned, not yet written).
     - Fixed, not run. The floorplan check passed on the first placed tile.
       Flat timing needs routed layouts.
   * - R6
     - ``rst_n`` asserted 200 ps after an edge while ``s_axis_tvalid`` is
       high. A synchronously reset ``tready`` stays high to the next edge,
       so a beat completes and is then lost. On AXI4-Lite the window is a
       whole ``ctl_clk`` period.
     - major
     - Every handshake output is gated by the asynchronously asserted reset
       of each domain behind its port.
     - ``+test=resets`` with each reset asserted mid-frame while valid is
       high. Four-state reset simulation (planned, not yet written).
     - Fixed. ``+test=resets`` passes.
   * - R7
     - A ``ctl_clk`` strobe is sampled by two ``clk`` edges and acts twice.
       A one-cycle ``clk`` event raised in the second ``clk`` cycle of a
       ``ctl_clk`` period is never sampled, so its interrupt never rises.
       Static timing passes in both cases.
     - major
     - ``ctl_phase`` marks the ``clk`` cycle that starts on a ``ctl_clk``
       edge. Strobes act only in that cycle, and events bound for
       ``ctl_clk`` are held for two ``clk`` cycles.
     - ``+test=phase``, each strobe and event forced on both phases, each
       with exactly one effect.
     - Fixed. Passes.
   * - R8
     - A tile clock buffer at 0.5% drop inside the tile, under a top node at
       1.7%, passes both levels but sees 2.2%. That is 2.75% at 1.25 times
       virus power, against 2.5%.
     - major
     - IR limit split 0.5% tile and 1.9% top at virus power. Clock-tree
       cells are budgeted 0.3% in the tile and 1.7% at the top, and the two
       levels' drops are summed at every clock-tree cell.
     - ``signoff`` ir at each level on the virus workload. The sum of both
       levels' drops at every clock-tree cell against 2.0% (planned, not
       yet written).
     - Fixed, not run. Needs routed grids and clock trees.
   * - R9
     - Canny on a pair at a 488-pixel strip. The tile holding four pixel
       rows and two median rows needs about 6 bytes a strip pixel, that is
       2,928 of 2,048 bytes, and the splitter accepts the geometry.
     - major
     - Each graph's strip limit is stated in the specification and loaded
       into ``STRIP_LIMIT``. START with a wider strip sets ``ERR.GEOM``.
     - ``+test=geometry``, one pixel beyond the limit and other illegal
       geometries, error flag raised and no start. ``+test=canny`` at the
       largest legal strip.
     - Fixed. ``+test=geometry`` passes. ``+test=canny`` passes at strips
       of 14 pixels, the widest its program fits, and one column more raises
       ``ERR.GEOM``. The limit of 288 stored pixels in the specification,
       section 9.3, is not run.
   * - C1
     - If each tile were seen at the top only as an abstract and a timing
       model, the top's IR analysis would find no tile current, and the
       drop over the tiles would look small.
     - major
     - The tile's own virus power, line store included, is entered at the
       top as the macro power of every ``vpa_tile`` instance.
     - ``signoff`` ir at the top, which takes a hardened block's power from
       that block's own run.
     - Fixed, not run. Needs a routed tile and top.
   * - C2
     - Canny and Harris pairs cannot reach 4 px/cycle. A strip recomputes
       its apron for each stacked stage, so a pair delivers at most
       W/(W + 4) of a pixel a cycle.
     - major
     - None. The shortfall is listed with its figures in the
       specification, section 9.
     - ``+test=canny`` and ``+test=workload`` report the figures.
     - Open. ``canny_px_per_cycle`` is 0.24, and ``harris_px_per_cycle`` is
       2.00 on the multiply node.
   * - C3
     - The top writes a line-store word to a tile running its loop buffer,
       and the tile's port is busy in that cycle.
     - major
     - A write FIFO in each tile, drained in free slots, with 16 entries in
       the first PE and 7 in the revised PE (specification, section 10.4).
       ``lsw_ready`` means room for every word that can be in flight.
     - ``+test=loopbuf``. The write FIFO checks of the two-tile test in
       ``make test-link-depth`` (ready threshold, entry a cycle after the
       ports).
     - Fixed. Both pass.
   * - C4
     - A reset of ``clk`` alone, with a microcode write accepted on
       AXI4-Lite and waiting for the core, leaves the AXI4-Lite master
       waiting for a response that never comes.
     - major
     - AXI4-Lite handshakes are gated by a ``ctl_clk``-synchronized copy of
       ``rst_n``. Every accepted access gets its response.
     - ``+test=resets``.
     - Fixed. Passes.
   * - C5
     - The I/O budgets ignore clock insertion delay. With up to 595 ps of
       insertion in the array and none assumed at the SoC's registers, the
       425 ps port budgets cannot be met.
     - major
     - Port budgets are counted from the array's mean register clock
       arrival, and the SoC must clock its registers at that arrival (see
       the integration notes, section 2).
     - ``signoff`` timing port checks, and the clock insertion and skew
       script (planned, not yet written).
     - Fixed, not run. The top's constraints pass the early ``sdc``
       check of ``signoff``. The port checks need clock trees.
   * - C6
     - A broadcast tile that reads an empty link or sends into a full one
       would have to wait, but it cannot stop the sequencer for the others.
     - major
     - Link waits act only in loop mode. In broadcast mode an empty read
       returns 0 and a refused word is dropped, and each sets the tile's
       link error flag.
     - ``+test=links``.
     - Fixed. Passes.
   * - R10
     - Harris halves at one micro-op a pixel. The three 3x3 window sums take
       about 24 16-bit lane additions a pixel against 8 lane operations a
       micro-op in each tile, so tile B alone needs about three micro-ops a
       pixel (1.3 px/cycle for the array). Tile B must also pack Iyy, Ixy
       and R with one pack destination.
     - critical
     - The packed operands form window sums of a stored plane, every
       destination takes its own source, and a tile has two pack
       destinations. The graph datasheet, section 7.5, counts lane
       operations and pack destinations for each half, and each half does
       one pixel a micro-op.
     - ``+test=harris`` (planned), the Harris pair bit-exact against
       ``harris_pair_frame``, printing ``harris_px_per_cycle`` over whole
       rows at the widest strip. The budget table of the graph datasheet,
       section 7.5.
     - Open: specification fixed, RTL not written. The derived rate is
       3.967 px/cycle at ``W = 366``.
   * - R11
     - Strip overlap. Three stacked 3x3 stages recomputed in each strip cost
       W + 4 to W + 6 cycles for W results. At the widest strip the array
       gives 3.93 px/cycle, and no geometry reaches 4.0.
     - critical
     - Strips overlap by one column for the first stage only. The boundary
       values of every later stage are exchanged over the e and w links, two
       words a row on each, with scan order, lags, link words and strip
       limits counted in the graph datasheet, section 8.
     - ``+test=canny`` and ``+test=harris`` (both planned for the revised
       PE) at ``W = 10`` and at the widest strip, every pixel checked, rates
       over whole rows.
     - Open: specification fixed, RTL not written. The derived rates are
       3.964 (Canny) and 3.967 (Harris) px/cycle, so the 4.0 goal stays a
       listed miss, because issue binds and each row spends two cycles on
       boundary positions.
   * - R12
     - Write lanes in pair mode. Four A tiles share two lanes, and lockstep
       tiles have the same two free slots in eight, so a lane writes exactly
       the words its two tiles need, with no slack. At 341-pixel strips a
       row needs 86 words against 85.25 free slots (3.90 px/cycle), and a
       lost slot is never recovered.
     - critical
     - Slot tables counted per write lane at the widest strip, with at least
       one free slot in eight beyond the lane's words: 3 in 8 spare for
       Canny and 1.5 in 8 for Harris (specification, section 9.4).
     - Pair runs with the stream at full rate and with random input gaps,
       rates over whole rows (planned).
     - Open: specification fixed, RTL not written.
   * - R13
     - Clock insertion. A split of 230 ps at the top and 330 ps in the tile
       leaves 7 ps under 595 ps after the 5% derate. The first build
       measured 659 to 694 ps at the tiles' registers and 777.6 ps at a top
       register.
     - major
     - The insertion budget is split from measured segments with the derate
       and at least 20 ps of margin, and the revised tile sizes its stores
       from its own pipeline, so that the tile is smaller.
     - ``make check-clock-tree`` on the final databases, every register of
       the top and the tiles within 595 ps at SS.
     - Open. The final databases measure 659 to 694 ps at the tiles'
       registers and 777.6 ps at a top register, against 595 ps. The
       revised tile is estimated at about 67,500 cells against the first
       PE's synthesized 64,258, so it is not smaller.
   * - R14
     - Clock-tree IR. A tile's leaf buffer at 0.3% inside the tile, under a
       top node at 1.9%, meets both budgets but sees 2.2% against 2.0%
       (2.75% at 1.25 times the virus power, against 2.5%).
     - major
     - The top's drop at every tile's supply pins is designed to 1.7%. The
       1.9% share applies to the top's own cells.
     - ``signoff`` ir at each level, and ``make ir-maps``, which sums both
       levels' drops at every clock-tree cell against 2.0%.
     - Open. The sum on the final databases, an estimate, reads 3.937% on
       VDD against 2.0%.
   * - R15
     - Tiles A and B of a pair run the same broadcast EXEC, but need a
       different line-store access and lane in slots 0 to 5 and, for Harris,
       different window advances. In Canny slot 2, A must read raw row +2
       into lane 2 while B writes ``M`` pack word 0 through to lane 5.
       Either choice breaks the other tile, with stale ``M`` values in B or
       zeros in A's median window from group 1 on.
     - critical
     - In table mode each tile takes its line-store access and both window
       advances from its own 16-entry line-store table, loaded by CFG and
       indexed by ``ls_code`` of the EXEC. An access can wrap at the end of
       its row, so one entry serves it in every group, and a 4-bit plane
       adds half the word counter. The EXEC marks the top's write slots with
       ``lsw_slot``. The tables add 465 flops and about 2,000 cells, for a
       tile of about 67,500 cells (specification, sections 2.8 and 10.1).
     - ``+test=canny`` and ``+test=harris`` (planned) at ``W = 10``, 174
       and the widest strip (334 and 366), bit-exact against
       ``canny_pair_frame`` and ``harris_pair_frame``, with an assertion
       that no read or write-through lands in a full lane queue and the top
       writes of each row counted on each lane.
     - Open: specification fixed, RTL not written.
   * - R16
     - Link pops and the send, push and pack enables are per EXEC, so both
       tiles of a pair share them. With strip 1 fed by strip 2 at
       ``W = 334`` and ``LINK_DEPTH`` 2, tile A1 pops its e FIFO every cycle
       because B pops s every cycle. It takes the east medians at cycles 8
       and 9, then reads an empty link and sends 0 north as ``M[W]`` and
       ``M[W + 1]``, so columns ``W - 4`` to ``W - 1`` of strips 0 to 2 are
       wrong in every row. A shared send 1 puts 4 words a row on each west
       link and one is lost. A shared push makes every A tile push every
       cycle, so ``res_afull`` rises after 16 pushes and the hold never
       clears.
     - critical
     - Each tile takes its link pops and destination enables from its own
       16-entry enable table, indexed by ``en_code`` of the EXEC. A pair
       needs at most 8 codes at any width (graph datasheet, sections 6.4 and
       7.4). Per-context masks were not used, because they would need a
       context index for every combination of both tiles' behaviours.
     - ``+test=canny`` and ``+test=harris`` (planned) ending with
       ``ERR.LINK`` 0, columns ``W - 4`` to ``W - 1`` of strips 0 to 2
       checked, exactly 2 words a row asserted on every e and w link, and
       no push from an A tile.
     - Open: specification fixed, RTL not written.
   * - R17
     - 3x3 filter at ``W = 504`` (8 strips, ``ROW_WIDTH`` 4,034,
       ``G = 63``). The specification gave 505 cycles a row (7.98 px/cycle)
       and listed a miss, although the re-armed inner loop gives 504 cycles
       a row, 8.00 px/cycle, and the top's writes still fit with 38-word
       buffers (312 free slots against 256 lane words).
     - critical
     - Wide filter rows run their regular groups in a re-armed inner loop,
       so every row costs ``8G`` cycles. The miss is dropped for every ``W``
       that is a multiple of 8 up to 504. Other widths lose their partial
       last group (7.95 px/cycle at ``W = 509``), which stays a listed miss
       (specification, section 9.3).
     - ``+test=filter`` with 8 strips of 504 pixels and at least 8 rows,
       8.00 px/cycle over whole rows (planned at this width).
     - Open: specification fixed, RTL not written.
   * - R18
     - The interface specification still gave the first PE's write path:
       24-word lane buffers, a 16-entry tile write FIFO whose ``lsw_ready``
       is high while 8 or fewer words are held, and ``ls_op`` 2 as a free
       slot. A checker written from it expects ``lsw_ready`` 1 with 6 words
       held, where the specified RTL drives 0, and a loop-mode EXEC with
       ``ls_op`` 2 while a top word waits loses one of two writes. At
       ``W = 509``, 24-word buffers give 542-cycle rows (7.51 px/cycle).
     - major
     - The interface specification, sections 5 and 6.2, now gives 38-word
       lane buffers, top writes only in marked free slots or while
       ``lsw_ready`` is high, a 7-entry write FIFO with ``lsw_ready`` high
       only while it is empty, and ``ls_op`` 2 as a write of pack word 1.
       Its section 7 names the specification's formats for the revised PE.
     - ``lsw`` port checks written from the revised interface, run on the
       revised RTL, and ``+test=filter`` at ``W = 509`` showing 512 cycles
       a row (both planned).
     - Open: specification fixed, RTL not written.
   * - R19
     - The loop-mode send wait counts a word until the end of the cycle in
       which it leaves the transmit register, so a depth-1 direction passes
       1 word in 8 cycles and n and s 6 in 8, not 1 in 7 and 6 in 7 as
       stated. Chain 1 then measures 0.125 words a cycle against its bound
       of 0.14, and the links run fails.
     - major
     - The rule is kept and the figures are corrected: 1 word in 8 cycles
       on e, w and the diagonals, 6 in 8 on n and s, and a chain bound of
       0.12 words a cycle. Subtracting the leaving word would bring
       ``tx_stop``, an input port, into the issue logic, and no graph
       streams over a link in loop mode.
     - ``+test=links`` with chain 1 at 0.12 words a cycle or more, and a
       directed loop-mode run in which the east receiver stays full for 20
       cycles with no word lost or repeated (both planned for the revised
       PE).
     - Open: specification fixed, RTL not written.
