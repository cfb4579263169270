# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO stage
# ============================================================================

# Extraction drops the detailed router's patches from the database it runs
# on, so it runs in a session of its own and the ECO stage reads only the
# SPEF
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/${level}_eco.tcl
set_thread_count $flow_threads

if {!$eco_repair && !$eco_vt_swap} {
  puts "eco_extract: no ECO for $level"
  exit
}

read_db $build_dir/5_route.odb
source $project_root/flow/tcl/extract.tcl
extract_routed $build_dir/5_eco_before.spef
