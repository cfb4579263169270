# ============================================================================
# vpa_array_eco.tcl  Top settings of the ECO stage
# ============================================================================

# No flavor swaps at the top yet: its routed database has no extracted
# timing on the revised tile to swap from
set eco_vt_swap 0
