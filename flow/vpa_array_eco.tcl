# ============================================================================
# vpa_array_eco.tcl  Top settings of the ECO stage
# ============================================================================

# Flavor swaps, ahead of the repair round: slew drivers to SLVT, hold-path
# cells one flavor slower where func setup allows. Hold margin and setup
# slack in ps. They go with the repair round, which is off (below), so the
# stage passes the routed top on unchanged.
set eco_vt_swap         0
set vt_hold_margin      5.0
set vt_hold_setup_slack 10.0
set vt_hold_passes      4

# The repair round (slew, setup, hold, then an incremental route of the
# touched nets) is off. On the routed top of run array-column-route its
# incremental detailed route stopped twice in its third pass with DRT-1231,
# each time at the D pin of a distribution flop that the repair had not
# touched (run array-top-eco). The round needs the machine to itself: the
# route peaks at 34.6 GB.
set eco_repair       0
set eco_repair_setup 1

# The tiles' write-lane inputs miss hold at FF by up to 90 ps (run
# array-column-route): delay cells for hold repair
set eco_hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Flops at whose D pins the round's route found no access point, though the
# repair had not touched them: the wires of all their nets are routed again
# with the rest
set eco_reroute_insts {
  {u_distribution.g_uop\[2\].data\[42\]$_SDFF_PN0_}
  {u_distribution.g_tile\[6\].data\[24\]$_SDFF_PN0_}
}

# Rounds of rip-up and route of the nets at the markers that the detailed
# route leaves after its last pass (flow/tcl/eco_markers.tcl), such as a
# top wire against a tile's obstruction beside its pins. Each round is a
# detailed route over the whole top, at about 30 GB.
set eco_marker_rounds 2
