# ============================================================================
# hand_off_sdc.tcl  Hand-off constraints of one mode
# ============================================================================

# One mode a session, because a second read_sdc would keep the first mode's
# exceptions in the written file
set hand_off_mode $::env(HAND_OFF_MODE)
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_mode_sdc $hand_off_mode

write_sdc $build_dir/6_final_$hand_off_mode.sdc
