# ============================================================================
# vpa_tile_eco.tcl  Tile settings of the ECO stage
# ============================================================================

# Flavor swaps on the routed tile, ahead of any repair round (eco_repair in
# the layout settings). Hold margin and setup slack in ps.
set eco_vt_swap         1
set vt_hold_margin      5.0
set vt_hold_setup_slack 10.0
set vt_hold_passes      4
