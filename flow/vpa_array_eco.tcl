# ============================================================================
# vpa_array_eco.tcl  Top settings of the ECO stage
# ============================================================================

# No flavor swaps at the top yet: its routed database has no extracted
# timing on the revised tile to swap from
set eco_vt_swap 0

# Setup repair joins the repair round where the layout settings enable it
set eco_repair_setup 1
