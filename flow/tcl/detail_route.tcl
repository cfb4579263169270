# ============================================================================
# detail_route.tcl  Detailed routing, antenna repair and filler cells
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/tcl/supplies.tcl
set_thread_count $flow_threads

read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list \
  -output_drc $report_dir/detail_route.drc.rpt \
  -droute_end_iter $droute_end_iter \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_args

# Each round of diodes needs the router again
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/detail_route.antenna.rpt

if {![design_is_routed]} {
  error "detail_route: nets left unrouted"
}

# ============================================================================
# Fill
# ============================================================================

# The routed database is kept ahead of fill, which can fail on its own
write_db $build_dir/5_route_unfilled.odb

source $project_root/flow/tcl/fill_rows.tcl
fill_rows
check_placement -verbose
connect_supplies

write_db $build_dir/5_route.odb
