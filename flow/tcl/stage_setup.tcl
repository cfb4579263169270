# ============================================================================
# stage_setup.tcl  Settings, views and paths for one flow stage
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

set_thread_count 4

source $project_root/flow/$level.tcl
source $project_root/flow/tcl/read_views.tcl

# One line a figure, read back by the run records and the CI check
proc record_metric {stage name value} {
  global report_dir
  set channel [open $report_dir/$stage.metrics a]
  puts $channel "$name $value"
  close $channel
}

# Legalization, with the level's reach where it sets one
proc legalize {} {
  if {[info exists ::legalize_displacement]} {
    detailed_placement -max_displacement $::legalize_displacement
  } else {
    detailed_placement
  }
}
