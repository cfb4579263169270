# ============================================================================
# place_global.tcl  Global placement, scan chains and legalization
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

# ============================================================================
# Parasitics, layers and cells
# ============================================================================

source $platform_dir/setRC.tcl

# The platform's clock wire figure is M2-like. The tree will run on M5.
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# A fanout limit makes repair build trees for scan_en, the resets and wide
# selects. Without it these nets get chains of buffers strung along the
# placement, 30 deep for scan_en.
set_max_fanout $max_fanout [current_design]

# ============================================================================
# Global placement
# ============================================================================

# CI places without timing to stay within its time, which changes nothing
# that its checks read.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
  set place_timing_driven 0
}
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
set routability_option [expr {$place_routability_driven ? "-routability_driven" : ""}]
global_placement -density $place_density {*}$routability_option {*}$timing_option

source $project_root/flow/tcl/scan_stitch.tcl
global_connect

# Legal at once, so that halos, rows and rails can be checked here
legalize

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source $project_root/flow/tcl/stage_reports.tcl
stage_reports global

write_db $build_dir/3_1_global.odb
