# ============================================================================
# vpa_array.tcl  Array top-level floorplan and placement settings
# ============================================================================

set design     vpa_array
set sdc_file   $project_root/constraints/vpa_array.sdc
set tile_dir   [file dirname $build_dir]/vpa_tile
set block_lefs [list $tile_dir/vpa_tile.lef]
set block_libs [list \
  slow    [list $tile_dir/vpa_tile_slow.lib] \
  typical [list $tile_dir/vpa_tile_typical.lib] \
  fast    [list $tile_dir/vpa_tile_fast.lib]]

# ============================================================================
# Floorplan
# ============================================================================

# Tiles sit on the same 2.16 um grid as their own pins, so that every link
# stays on a track across its channel.
set outline_grid 2.16
set core_margin  1.08
set channel      10.8
set macro_halo   2.0

# Bus margins north and south of the grid. The micro-op broadcast, the two
# lane words and each row's per-tile nets (results, status, scan, reset)
# run east in the margin beside their row: about 230 shared and 4 x 32
# per-tile nets, 360 in all at the column's end. M2, M4 and M6 give about
# 41 usable horizontal tracks a micron after the route adjustments, so
# 360 nets at half usage need about 18 um. The middle channel keeps only
# the links and the clock spine.
set bus_margin   21.6

# Each tile's write-lane and micro-op registers are fenced in the margin
# beside its row, at the west corner of the tile, half the margin high
set lane_fence_height     10.8
set lane_fence_density    0.50
set lane_fence_min_length 21.6

# Control column: the top's own cells and the microcode store
set column_utilization 0.40
set column_min_width   43.2
set sram_keepout       3.24
set west_pin_pitch_max 0.576

# ============================================================================
# Placement
# ============================================================================

set place_density       0.55
set signal_layers       M2-M7
set clock_layers        M4-M7
set max_routing_layer   M7

# Legalization reach in um. A buffer that serves two fenced write lanes can
# land inside a fence, and the nearest free row is then up to a channel's
# length away.
set legalize_displacement {150 150}

# Timing-driven global placement stopped in its own buffering (RSZ-2008 on
# an input port's net) once the write lanes were fenced. Setup is repaired
# after the tree instead.
set place_timing_driven 0

# With the write lanes fenced in the margins, routability-driven placement
# diverged (GPL-0305) in the top-level region, which holds only the tie
# cells once every other cell is fenced.
set place_routability_driven 0

set max_fanout          24
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan chains: 0 to 3 continue from the tiles, 4 holds the ctl_clk flops
set scan_chains {
  0 clk
  1 clk
  2 clk
  3 clk
  4 ctl_clk
}
