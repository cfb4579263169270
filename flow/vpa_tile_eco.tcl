# ============================================================================
# vpa_tile_eco.tcl  Tile settings of the ECO stage
# ============================================================================

# Flavor swaps on the routed tile, ahead of any repair round (eco_repair in
# the layout settings). Hold margin and setup slack in ps.
set eco_vt_swap         1
set vt_hold_margin      5.0
set vt_hold_setup_slack 10.0
set vt_hold_passes      4

# No repair round on the tile yet. Its incremental detailed route needs
# about 28 GB, as much as the whole route, and was stopped by the kernel
# beside other jobs (run tile-eco-swap). Setup repair stays off, since on
# the routed tile it stopped with signal 11 in the global router's
# callbacks.
set eco_repair       0
set eco_repair_setup 0

# Rounds of rip-up and route of the nets at the markers that the detailed
# route left (flow/tcl/eco_markers.tcl); the tile's route has ended
# without a marker, so the step leaves it unchanged
set eco_marker_rounds 2
