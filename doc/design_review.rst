.. ==========================================================================
.. design_review.rst : Gondar-VPA design review findings
.. ==========================================================================

=============================
Gondar-VPA design review
=============================

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work began. Every finding below was shown with a worked case, and the plan
was changed to carry its fix where one exists. Findings R1 to R9 are those
of the plan's design review. Findings C1 to C6 came from a second reading of
the corrected plan.

Runs named ``+test=NAME`` are runs of the top-level testbench, and those
named ``make TARGET`` are the project's own targets. ``signoff`` checks are
those of the sign-off command at the level named. A script marked planned
has not been written yet. The status of each finding is one of the
following.

=================== ==========================================================
Status              Meaning
=================== ==========================================================
Fixed               The fix is in the RTL or the constraints, and the runs
                    named have passed
Fixed, not run      The fix is in the design, but the covering run needs a
                    routed layout that does not exist yet
Open                The shortfall remains and is listed with its figures
=================== ==========================================================

All twelve runs of the testbench pass under ``signoff`` (38.2 s of
simulation), with ``filter_px_per_cycle`` at 8.00, ``canny_px_per_cycle`` at
0.24 and ``harris_px_per_cycle`` at 2.00. ``+test=canny`` runs the Canny pair
as mapped in the Gondar-VPA graph datasheet, section 6.2, and checks every
output pixel bit-exact against the reference model. ``make test-link-depth``
passes 62 of 62 checks at ``LINK_DEPTH`` 2 and at 8.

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
     - A 16-entry write FIFO in each tile, drained in free slots.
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
