.. ==========================================================================
.. array-first-placement.rst : first top-level floorplan and placement
.. ==========================================================================

==================================
Array first floorplan and placement
==================================

1. Run
======

The top was synthesized in ORFS with the tile as a black box, then taken
through the flow's own floorplan, global placement and placement stages.
The tile views (LEF, and Liberty at the slow, typical and fast corners)
came from the first placed tile (``tile-first-placement``), whose outline
is 136.08 um. The stages were run by hand in a build of their own, with
the same scripts that ``make array-floorplan array-place`` runs, because
the tile's own build was being redone for newer RTL at the time. Global
placement was routability driven only.

2. Floorplan
============

The top is sized from the tile and from its own cells. The following table
gives the derivation.

========================= ============ ==========================================
Quantity                  Value        Derivation
========================= ============ ==========================================
Tile outline              136.08 um    from the tile's LEF
Channel                   10.8 um      five steps of the 2.16 um grid, at most 12
Tile grid                 576.72 um    4 x 136.08 + 3 x 10.8
                          x 283.0 um   2 x 136.08 + 10.8
Core height               304.56 um    grid height plus a channel above and below
Top cells and SRAM        7,913.5 um2  7,211.3 of cells after scan swap, 702.2 SRAM
Control column            54.0 um      7,913.5 / (0.50 x 304.56) = 52.0, on the grid
Die                       654.48 um    1.08 + 54.0 + 10.8 + 576.72 + 10.8 + 1.08
                          x 306.72 um  (ratio 2.13)
========================= ============ ==========================================

Every tile is placed in R0 on the 2.16 um grid, so each link pin of one
copy faces its partner across a 10.8 um channel on the same track. The
microcode SRAM stands in the north-west corner of the column, mirrored so
that its pins face the column. All ports are on the west edge, with
``clk`` and ``ctl_clk`` the two lowest. Rows stop 2 um short of every
macro.

The grid has M1 and M2 rails, M5 and M6 straps in the column and the
channels, M7 straps over everything at 5.4 um, and M8 and M9 pairs at a
25 um pitch. M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias
0.114 um. The bump map (50 um pitch from (25, 25), VDD and VSS
alternating) gives 117 feed points a supply on the M9 straps under the
pads, written to ``power_sources.toml`` in the build.

3. Results
==========

The following table gives the figures of the first run. Setup is at the
slow corner and hold at the fast corner with ideal clocks. The placement
column is after ``repair_design`` and legalization, without
``repair_timing`` (section 4). The flow view leaves ``scan_en`` and, in
this run, ``test_mode`` free; the ``func`` column holds both at 0.

======================= ============= ============= =============
Figure                  Floorplan     Placement     Placement,
                                      (flow view)   ``func``
======================= ============= ============= =============
Top cells               50,960        53,261        53,261
Top cell area (um2)     7,211.3       7,741.6       7,741.6
WNS (ps)                -31,774.0     -1,032.4      -804.4
TNS (ps)                -289,781,486  -5,006,570    -2,297,401
Worst hold (ps)         -16.1         -9.9
SLVT share              12.5%         11.9%
======================= ============= ============= =============

The top's own cells and the nine macros cover 78.8% of the core. The scan
swap replaced 9,604 flops. Chains 0 to 3 pass tiles 0 to 7 in order and
then 2,301 or 2,302 of the top's ``clk`` flops, and chain 4 holds the 398
``ctl_clk`` flops. The floorplan check passed on the global placement,
with no macro illegal and both supplies connected.

4. Findings and fixes
=====================

The SRAM was first placed 0.12 um above the core, because its corner was
set from the core's top and then snapped to a row. Its y is now counted up
from the core's bottom in whole rows.

A placement blockage for the SRAM's wider halo covered an endcap, and
``check_placement`` stopped the run (``DPL-0033``, 164 cells not in rows).
The top now cuts rows 2 um from every macro with ``tapcell`` and uses no
blockage.

``check_setup`` reported ``rst_n`` and ``ctl_rst_n`` without an input
delay. Each reset now has a zero input delay on its own clock, with its
bound and hold exception kept. signoff's early run on the top's netlist
then passed ``sdc``, ``constrained`` and ``exceptions``.

``repair_timing`` did not finish its first pass within 13 minutes, from
14,606 failing endpoints and -1,040 ps. The placed top above is the run's
``repair_design`` result. The tile showed the same after a global
placement without timing (-785 ps and no pass within 20 minutes), while a
timing-driven global placement left it at -387 ps and repair finished in
12 minutes. Timing-driven global placement is now the default for both
levels.

With ``test_mode`` free, the flow view timed the reset bypass of the
synchronizers into every flop at the core clock, which led the worst paths
(``test_mode`` to ``u_strip_splitter`` and to ``s_axil_arready``). The
flow view now holds ``test_mode`` at 0, since the bypass has no hold check
in any mode. The resets' bound left the comb path from ``ctl_rst_n`` to
``s_axil_arready`` 188 ps after the 755 ps port budget (-251 ps). The
bound is now two core periods.

5. Paths in the RTL
===================

In ``func`` mode the worst paths are the following.

- ``tile_rst_n[6]`` to the ``rst_n`` pin of tiles 3 and 7 (also 2 and 6),
  -804 ps. Synthesis merged the per-tile reset registers, so one flop in
  the control column drives four tiles across the die. The net reached the
  tile pins with 3,231 ps of slew, because the tile view sets no slew
  limit. The tile's view also asks 381 ps of setup at ``rst_n``, since the
  tile fans the pin out to every flop without a register. A slew limit is
  now set in the top's constraints.
- ``u_strip_splitter.g_lane[1].u_lane.strip_start[0]`` to
  ``u_strip_splitter.octet_previous[56]``, -596 ps, and to
  ``u_stream_in.out_data[129]``, -568 ps: the strip start drives the byte
  realignment of the whole beat in one cycle.
- ``u_strip_splitter.g_lane[0].u_lane.strip_start[0]`` to the lane 0 write
  buffer entries, -542 ps.

6. Not checked
==============

No clock tree, routing, extraction or power analysis was run. The tile
views are those of the first placed tile, with ideal clocks inside, so
every top figure that crosses a tile pin is an estimate, as are all SRAM
figures (typical view only). ``make array-floorplan array-place`` was not
run as such for this record, only its scripts.
