# ============================================================================
# vpa_tile_eco.tcl  Tile settings of the ECO stage
# ============================================================================

# Flavor swaps on the routed tile, ahead of any repair round (eco_repair in
# the layout settings). Hold margin and setup slack in ps.
set eco_vt_swap         1
set vt_hold_margin      5.0
set vt_hold_setup_slack 10.0
set vt_hold_passes      4

# One repair round after the swaps, for the slew and hold misses that no
# swap mends. It overrides the layout settings' eco_repair. Setup repair
# stays off, since on the routed tile it stopped with signal 11 in the
# global router's callbacks.
set eco_repair       1
set eco_repair_setup 0
