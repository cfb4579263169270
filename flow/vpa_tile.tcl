# ============================================================================
# vpa_tile.tcl  Tile floorplan and placement settings
# ============================================================================

set design     vpa_tile
set sdc_file   $project_root/constraints/vpa_tile.sdc
set block_lefs {}
set block_libs {slow {} typical {} fast {}}

# ============================================================================
# Floorplan
# ============================================================================

# Standard cells with scan flops, plus the SRAM, over the core
set target_utilization 0.54

# Die side and every pin offset stay on a 2.16 um grid, a common multiple
# of the row height (0.27) and the M4 and M5 track pitch (0.048), so that
# every copy lands on the top's rows and tracks.
set outline_grid 2.16
set core_margin  1.08
set macro_halo   2.0

# Pins
set link_pin_pitch     0.192
set west_pin_pitch_max 0.192
set corner_pin_offset  2.16

# ============================================================================
# Placement
# ============================================================================

set place_density       0.62
set place_timing_driven 1
set place_routability_driven 1
set signal_layers       M2-M6
set clock_layers        M4-M6
set max_routing_layer   M6
set max_fanout          24
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan chains: every chain on clk
set scan_chains {
  0 clk
  1 clk
  2 clk
  3 clk
}
