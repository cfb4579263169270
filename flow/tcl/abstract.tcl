# ============================================================================
# abstract.tcl  Tile abstract and timing view of one corner
# ============================================================================

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
set view_corner  $::env(VIEW_CORNER)
set view_corners [list $view_corner]
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

# An early view comes from a stage before routing (ABSTRACT_DB, such as
# 4_cts.odb), with parasitics estimated from placement
set view_db 6_final.odb
if {[info exists ::env(ABSTRACT_DB)] && $::env(ABSTRACT_DB) ne ""} {
  set view_db $::env(ABSTRACT_DB)
}
read_db $build_dir/$view_db

set ::sdc_for_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$view_db eq "6_final.odb"} {
  read_spef -corner $view_corner $build_dir/6_final.spef
} else {
  source $project_root/flow/${level}_layout.tcl
  source $platform_dir/setRC.tcl
  set_wire_rc -clock {*}$clock_wire
  estimate_parasitics -placement
  puts "abstract: $view_db at $view_corner, parasitics estimated from placement"
}

write_timing_model -library_name ${design}_$view_corner $build_dir/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
