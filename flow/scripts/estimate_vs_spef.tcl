# ============================================================================
# estimate_vs_spef.tcl  One routed database timed on placement estimates or
#                       on its extracted parasitics, one corner, func mode
# ============================================================================
#
# Shows where the flow's estimates and the extraction part: the worst setup
# (slow) or hold (fast) path with its clock expanded, the arrival at each
# tile's clk pin, and WNS and TNS. Run once with PARASITICS=placement and
# once with PARASITICS=spef, and compare the two logs. A hand-run analysis,
# outside the build and CI:
#
#   PROJECT_ROOT=$PWD LEVEL=vpa_array BUILD_DIR=$PWD/build/flow/vpa_array \
#     CORNER=fast PARASITICS=spef \
#     openroad -no_init -no_splash -threads 2 -exit flow/scripts/estimate_vs_spef.tcl

set corner      $::env(CORNER)
set parasitics  $::env(PARASITICS)
if {[lsearch -exact {slow fast} $corner] < 0} {
  error "estimate_vs_spef: CORNER must be slow or fast, not '$corner'"
}
if {[lsearch -exact {spef placement} $parasitics] < 0} {
  error "estimate_vs_spef: PARASITICS must be spef or placement, not '$parasitics'"
}

set view_corners [list $corner]
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_mode_sdc func

# The flow's own estimate: the platform's layer figures, clock wires as the
# level's layout settings name them
source $project_root/flow/${level}_layout.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock {*}$clock_wire
if {$parasitics eq "spef"} {
  read_spef -corner $corner $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts "estimate_vs_spef: $design at $corner, $parasitics parasitics, func, path_delay $kind"
report_checks -path_delay $kind -format full_clock_expanded -fields {cap slew} -digits 1

set tile_pins [get_pins -quiet u_tile_*/clk]
if {[llength $tile_pins] == 0} {
  error "estimate_vs_spef: no tile clk pin in $design"
}
foreach pin $tile_pins {
  puts [format "clk arrival %-14s %7.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
}
report_worst_slack -$kind -digits 2
report_tns -$kind -digits 2
