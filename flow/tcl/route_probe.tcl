# ============================================================================
# route_probe.tcl  Trial global route of a placed stage
# ============================================================================

# The stage's database is routed as the global-route stage would route it,
# and nothing is written back, so that a floorplan change can be judged at
# placement. PROBE_PIN_ACCESS, PROBE_ADJUSTMENTS (layer and value pairs) and
# PROBE_ITERATIONS override the level's settings.
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
set_thread_count $flow_threads

set stage_db $::env(STAGE_DB)
set probe    probe_[file rootname $stage_db]
read_db $build_dir/$stage_db

if {[info exists ::env(PROBE_ADJUSTMENTS)] && $::env(PROBE_ADJUSTMENTS) ne ""} {
  set route_adjustments [dict merge $route_adjustments $::env(PROBE_ADJUSTMENTS)]
}
if {[info exists ::env(PROBE_ITERATIONS)] && $::env(PROBE_ITERATIONS) ne ""} {
  set congestion_iterations $::env(PROBE_ITERATIONS)
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists ::env(PROBE_PIN_ACCESS)] && $::env(PROBE_PIN_ACCESS) ne ""} {
  set route_pin_access $::env(PROBE_PIN_ACCESS)
}
if {![info exists route_pin_access] || $route_pin_access} {
  pin_access
}

set route_args [list -use_cugr -congestion_iterations $congestion_iterations -allow_congestion -verbose]
if {[info exists ::env(PROBE_GRID_ORIGIN)] && $::env(PROBE_GRID_ORIGIN) ne ""} {
  lappend route_args -grid_origin $::env(PROBE_GRID_ORIGIN)
}
utl::teeStringBegin
global_route {*}$route_args
set route_log [utl::teeStringEnd]
if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
  error "route_probe: no total wire overflow in CUGR's summary"
}
regexp {Bottleneck:\s+(\([^)]*\))} $route_log -> bottleneck

# Routes and outlines, for flow/scripts/congestion_picture.py
write_global_route_segments $report_dir/$probe.segments
source $project_root/flow/tcl/route_outlines.tcl
write_route_outlines $report_dir/$probe.outlines

puts "route_probe: $stage_db, total wire overflow $overflow, bottleneck $bottleneck"
