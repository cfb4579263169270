# ============================================================================
# eco_route.tcl  Incremental detailed route of the repaired top or tile
# ============================================================================

# Sourced at the end of eco_repair.tcl. Run alone, it starts from the
# repaired database that the repair round wrote, so that a route stopped
# by the kernel or by the router need not repeat the repair.
if {![info exists eco_in_repair]} {
  set read_physical_views 0
  source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
  source $project_root/flow/${level}_layout.tcl
  source $project_root/flow/${level}_eco.tcl
  source $project_root/flow/tcl/supplies.tcl
  set_thread_count $flow_threads
  read_db $build_dir/5_eco_placed.odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set route_args [list \
  -output_drc $report_dir/eco_route.drc.rpt \
  -droute_end_iter $droute_end_iter \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_route: nets left unrouted"
}

# ============================================================================
# Fill, as in the detailed-route stage
# ============================================================================

source $project_root/flow/tcl/fill_rows.tcl
fill_rows
check_placement -verbose
connect_supplies

write_db $build_dir/5_eco.odb
