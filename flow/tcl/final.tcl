# ============================================================================
# final.tcl  Extraction, final reports and hand-off files
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/tcl/supplies.tcl
set_thread_count $flow_threads

# The routed database, or the ECO stage's where a level has one (ROUTE_DB)
set route_db 5_route.odb
if {[info exists ::env(ROUTE_DB)] && $::env(ROUTE_DB) ne ""} {
  set route_db $::env(ROUTE_DB)
}
read_db $build_dir/$route_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Hand-off files
# ============================================================================

# Written ahead of extraction, which drops the router's patches

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
# The netlist leaves out cells without a signal pin (taps, fill, decap)
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $build_dir/6_final.v -remove_cells $physical_only

# ============================================================================
# Extraction
# ============================================================================

source $project_root/flow/tcl/extract.tcl
extract_routed $build_dir/6_final.spef

# ============================================================================
# Reports
# ============================================================================

source $project_root/flow/tcl/stage_reports.tcl
stage_reports final
report_clock_skew -setup -corner slow > $report_dir/final.skew.rpt
report_clock_skew -hold  -corner fast >> $report_dir/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.drv.rpt

# The router writes its report at the end, empty when clean
set drc_count unknown
if {[file exists $report_dir/detail_route.drc.rpt]} {
  set channel [open $report_dir/detail_route.drc.rpt]
  set drc_count [regexp -all {violation type} [read $channel]]
  close $channel
}
record_metric final detail_route_drc $drc_count
