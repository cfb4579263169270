# ============================================================================
# vpa_tile_layout.tcl  Tile clock tree and routing settings
# ============================================================================

# Threads from the tree on, pinned so that runs repeat exactly
set flow_threads 10
# A run beside another may pin a smaller count (FLOW_THREADS); a run
# repeats exactly only at the same count.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set flow_threads $::env(FLOW_THREADS)
}

# ============================================================================
# Clock tree
# ============================================================================

# SLVT buffers on M5 keep the tile's insertion well inside its share of the
# 595 ps from the top's clk port.
set cts_args {
  -sink_clustering_enable
  -root_buf BUFx16f_ASAP7_75t_SL
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
}

# Chains are stitched again by clock arrival once the tree is built
# (flow/tcl/scan_restitch.tcl)
set scan_restitch    1
set restitch_by_root 0

# Clock wires are estimated as M5, where most of the tree runs
set clock_wire {-layer M5}

# Hold inside a block reads a few ps worse in flat timing than alone
set setup_margin 0
set hold_margin  10

# ============================================================================
# Routing
# ============================================================================

# Capacity held back from global routing by layer. With 0.25 on every
# layer the tile's detailed routing left 24,686 violations after its first
# pass, most of them end-of-line and shorts on a crowded M2, while M5 and
# M6 carried a tenth of the wire.
set route_adjustments {M2 0.60 M3 0.45 M4 0.15 M5 0.15 M6 0.15}

# Extra global-routing passes against overflow; any left stops the stage
set congestion_iterations 50
set allow_congestion      0

set use_cugr           0
set repair_after_route 1

# Detailed routing. The router's iterations are counted from 0; it stops
# early once no violation is left. On the tile of run tile-clean-route its
# second and third iterations ripped up and rerouted everything again (18
# and 14 minutes at ten threads), and the violations went 19,191, 2,523,
# 1,719, 18, 1, 1 and 0 after the seventh, in 54 minutes in all. Each
# round of diodes reruns the router's first passes.
set droute_end_iter 20
set antenna_rounds  0

# The ECO stage (flow/tcl/eco_repair.tcl) is off. On the routed tile of run
# tile-restitch its setup repair stopped with signal 11 in the global
# router's callbacks (GlobalRouter::getPinGridPositions, and with the
# incremental route opened first, RSZ-0074 and then addDirtyNet), so the
# routed database is passed on unchanged.
set eco_repair 0
set eco_congestion_iterations 3
