# ============================================================================
# abstract.tcl  Tile abstract and timing view of one corner
# ============================================================================

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
set view_corner  $::env(VIEW_CORNER)
set view_corners [list $view_corner]
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_db $build_dir/3_place.odb

set ::sdc_for_view 1
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view_corner $build_dir/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
