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

# Constraints of one sign-off mode, or with an empty mode the flow's own
# view, in which scan_en is left free. Each read replaces the last one's
# clock, delays and case analysis.
proc read_mode_sdc {mode} {
  global sdc_file
  foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
  }
  if {$mode eq ""} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  read_sdc $sdc_file
  unset -nocomplain ::env(SIGNOFF_MODE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Setup and hold in func, then hold again at the shift clock of 10 ns.
# Timed at the functional period in the flow's view, a shift path such as
# scan_in to the first flop of a chain had both a 100 ps hold requirement
# and a setup budget that the hold buffers would break, so it kept its
# hold miss. OpenSTA passes no edge through a clock gate whose SE is held
# at 1, so the shift pass leaves scan_en free: every path it adds is timed
# at 10 ns, where no setup check can block a hold buffer.
proc repair_by_mode {setup_margin hold_margin parasitics} {
  read_mode_sdc func
  estimate_parasitics $parasitics
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  read_mode_sdc shift
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  read_mode_sdc ""
}

