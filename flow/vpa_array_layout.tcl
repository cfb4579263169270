# ============================================================================
# vpa_array_layout.tcl  Top-level clock tree and routing settings
# ============================================================================

set flow_threads 12
# A run beside another may pin a smaller count (FLOW_THREADS); a run
# repeats exactly only at the same count.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set flow_threads $::env(FLOW_THREADS)
}

# ============================================================================
# Clock tree
# ============================================================================

# The trunk and spine to the tiles are built by script. The tree builder
# only adds the top's own register trees below the taps that script names,
# with these arguments and the script's -clk_nets.
set clock_trunk_script   $project_root/flow/tcl/array_clock_trunk.tcl
set trunk_buffer         BUFx12f_ASAP7_75t_SL
set trunk_spacing        110.0
set spine_spacing        78.0
set tap_buffer           BUFx4_ASAP7_75t_R
set clock_wire           {-layer M5}

# The top's chains are stitched again by clock arrival within each tap's
# tree, so that a chain leaves a tree once. Stitched by place, 4,905 of the
# tree stage's 8,809 hold buffers fed a scan input; restitched, 322 of
# 2,370 do (trial on the revised top, placed with early tile views).
set scan_restitch    1
set restitch_by_root 1

# Mean register arrival inside the tile from its clk pin, from the tile's
# clock-tree stage at SS with placement parasitics; the routed tile may read
# about 40 ps lower
set tile_clock_insertion 259.0

# Each tap group's mean register arrival less the arrival at its last chain
# buffer, measured after the tree on the revised top (placement parasitics,
# clock wire as M5) and to be measured again after any change upstream
set tap_tree_insertion {
  column        222.0
  array_0_south  92.0
  array_0_north  90.0
  array_1_south 127.0
  array_1_north 126.0
  array_2_south 127.0
  array_2_north 127.0
  array_3_south 127.0
  array_3_north 127.0
  ctl_clk        88.0
}
# After the tree, each chain is built again until its group's registers
# arrive within this many ps of the tiles' registers
set tap_tolerance 10.0

set cts_args {
  -sink_clustering_enable
  -root_buf BUFx16f_ASAP7_75t_SL
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
}

set setup_margin 0
set hold_margin  10

# Failing paths by start and end class in func and shift, after the tree
# and at global route (flow/tcl/timing_classes.tcl)
set timing_class_report 1

# ============================================================================
# Routing
# ============================================================================

# Capacity held back from global routing by layer. With 0.25 on every
# layer the tile's detailed routing left 24,686 violations after its first
# pass, most of them end-of-line and shorts on a crowded M2, while M5 and
# M6 carried a tenth of the wire. The top took the tile's figures, but CUGR
# lays no M2 wire here at all, and its last overflow sits at the channel
# mouths, where the buses turn into the channels beside the tiles' corners
# on M3 and M4 and there are no cells to protect. There M3 and the upper
# layers hold back less, and M4, on which every last overflow sat, holds
# back nothing. Routed after the tree: 6 overflow with the tile's figures,
# 2 with M3 at 0.30 and M4 to M7 at 0.10, 1 with them at 0.05. The stage
# itself then left 2 with M6 at 0 and none with these.
set route_adjustments {M2 0.60 M3 0.30 M4 0.00 M5 0.05 M6 0.05 M7 0.05}

# Extra global-routing passes against overflow. The top goes on with what
# is left after them, which detailed routing then reports as violations.
set congestion_iterations 10
set allow_congestion      1

# The tiles block M2 to M6, so the nets to a tile's west pins must leave
# the straight line and find a channel. FastRoute's maze passes widen each
# net's search box a little a pass: 30 passes took 1 h 49 min and left
# 17,437 overflow. CUGR routed the same placement in under a minute. On
# the floorplan with bus margins (run array-margins), with 90% of the
# middle channel held back beside the tiles, FastRoute still had 167,610
# overflow after 10 passes, most of it over the tiles on both sides of the
# channel, and CUGR, which ignores such region adjustments, 2,599.
set use_cugr 1

# No pin access points before global routing. A tile's M4 pins reach 0.192
# um into its outline, so where a tile edge lies just short of a routing
# cell's boundary the access points fall in the next cell, which the tile's
# obstruction blocks, and CUGR counts an overflow for every such pin. With
# the 144.72 um tile that is the west edge of tiles 0 and 4 (559 overflow at
# placement, 554 of them wires into a tile). Routed to the pin shapes, the
# same placement left 5. The detailed router finds its own access points.
set route_pin_access 0

# No repair on global-route parasitics. On FastRoute's overflowed routes
# the first pass of electrical repair over 58,176 nets had not ended after
# 50 minutes, nor hold repair over 640 endpoints after 30; on CUGR's routes
# repair_design stops at once (RSZ-0074: a route that reaches 11 of a
# net's 12 pins), since CUGR's guides are not a tree the resizer can read.
# Repair on the routed parasitics is an ECO stage after detailed routing.
set repair_after_route 0

# The ECO stage (flow/tcl/eco_repair.tcl) is off. On the routed top of run
# array-corner-pins its repair ran (setup -2,679 to -1,841 ps estimated,
# 2,173 hold buffers), but FastRoute's incremental route of the 7,551
# touched nets had not ended after 30 minutes, and a whole CUGR route in
# its place left a net without guides for the detailed router (GRT-0076).
set eco_repair 0
set eco_congestion_iterations 3

# Detailed routing. The router's iterations are counted from 0; it stops
# early once no violation is left. The tile's route (run tile-clean-route)
# needed seven of them, the second and third as long as the first. Each
# round of diodes reruns the router's first passes.
set droute_end_iter 20
set antenna_rounds  0
