# ============================================================================
# place_detail.tcl  Repair and legalization after global placement
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_db $build_dir/3_1_global.odb
read_sdc $sdc_file

# Fences guide global placement only. Repair buffers join no group, and the
# legalizer would have to carry each one that lands in a fence out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Fanout trees for scan_en, resets and wide selects, as in global placement
set_max_fanout $max_fanout [current_design]

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
repair_design
legalize

# ============================================================================
# Setup repair
# ============================================================================

# Ideal clocks until the tree is built, so only setup is repaired here.
# Repair works on the worst tenth of the failing endpoints: with thousands
# failing by up to a nanosecond, a full pass did not end within 20 minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -skip_last_gasp
legalize
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source $project_root/flow/tcl/stage_reports.tcl
stage_reports place

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
