# ============================================================================
# global_route.tcl  Global routing, repair at both corners and antennas
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/tcl/supplies.tcl
set_thread_count $flow_threads

read_db $build_dir/4_cts.odb

# Buffers that the scan restitch left without a load, removed before the
# timing graph is built. The tree's dummy loads stay.
set unloaded 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [string match clk* [$inst getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set loads [llength [$output_net getBTerms]]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr unloaded
  }
}
puts "global_route: $unloaded buffers without a load removed"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ============================================================================
# Global route
# ============================================================================

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {![info exists route_pin_access] || $route_pin_access} {
  pin_access
}
set route_args [list -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/global_route.congestion.rpt -verbose]
if {$allow_congestion} {
  lappend route_args -allow_congestion
}
if {$use_cugr} {
  lappend route_args -use_cugr
}

# CUGR writes no congestion report, so its overflow is read from its own
# summary, which is kept for the reports below
utl::teeStringBegin
global_route {*}$route_args
set route_log [utl::teeStringEnd]

# Routes and outlines, for flow/scripts/congestion_picture.py
write_global_route_segments $report_dir/global_route.segments
source $project_root/flow/tcl/route_outlines.tcl
write_route_outlines $report_dir/global_route.outlines

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

if {$repair_after_route} {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $report_dir/global_route.repair_design.rpt

  # Setup is repaired after the tree only. On global-route parasitics one
  # pass over 2,000 failing endpoints had not ended after 20 minutes.
  repair_by_mode "" $hold_margin -global_routing
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $report_dir/global_route.repair_timing.rpt
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
connect_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
source $project_root/flow/tcl/stage_reports.tcl
stage_reports global_route
if {[info exists timing_class_report] && $timing_class_report} {
  source $project_root/flow/tcl/timing_classes.tcl
  stage_timing_classes global_route -global_routing
}

# Without allow_congestion, global routing stops with an error while any
# overflow is left. With it, FastRoute lists what is left in its congestion
# report and CUGR gives its total wire overflow in the summary.
set overflow 0
if {$allow_congestion && $use_cugr} {
  if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
    error "global_route: no total wire overflow in CUGR's summary"
  }
} elseif {$allow_congestion && [file exists $report_dir/global_route.congestion.rpt]} {
  set channel [open $report_dir/global_route.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
record_metric global_route overflow $overflow

write_db $build_dir/5_1_grt.odb
