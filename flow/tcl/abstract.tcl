# ============================================================================
# abstract.tcl  Tile abstract and timing view of one corner
# ============================================================================

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
set view_corner  $::env(VIEW_CORNER)
set view_corners [list $view_corner]
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_db $build_dir/6_final.odb

set ::sdc_for_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $view_corner $build_dir/6_final.spef

write_timing_model -library_name ${design}_$view_corner $build_dir/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
