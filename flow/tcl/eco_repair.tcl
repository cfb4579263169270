# ============================================================================
# eco_repair.tcl  One round of repair on the routed parasitics
# ============================================================================

# The top is routed without repair after global routing (see
# vpa_array_layout.tcl), so nets that the router took round a crowded
# channel reach detailed routing unbuffered. This stage extracts the routed
# database, repairs slew, capacitance, setup and hold on those parasitics,
# moves only new and resized cells, drops the wires of every net whose pins
# changed or moved, routes them again incrementally and fills the rows
# again. It writes 5_eco.odb, which the final stage reads.

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/${level}_eco.tcl
source $project_root/flow/tcl/supplies.tcl
set_thread_count $flow_threads

read_db $build_dir/5_route.odb

# Markers that the detailed route could not clear are routed again first
# (flow/tcl/eco_markers.tcl); where it left none the database is not
# changed. The parasitics that eco_extract.tcl wrote are those of the route
# before this step, and stand for the few nets it routes again.
source $project_root/flow/tcl/fill_rows.tcl
source $project_root/flow/tcl/eco_markers.tcl
clear_route_markers $report_dir/detail_route.drc.rpt $eco_marker_rounds $report_dir/eco_markers

# A level that runs neither swaps nor a repair round passes the routed
# database on, with only the markers' nets routed again
if {!$eco_repair && !$eco_vt_swap} {
  puts "eco_repair: off for $level, routed database passed on"
  write_db $build_dir/5_eco.odb
  exit
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# Extracted by flow/tcl/eco_extract.tcl in a session of its own, since
# extraction drops the router's patches from the database
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
source $project_root/flow/tcl/stage_reports.tcl
stage_reports eco_before

# ============================================================================
# Threshold-voltage swaps
# ============================================================================

# Slew, then hold, since a faster driver can take hold slack. No wire
# changes, so the extracted parasitics stay valid for the whole step.
if {$eco_vt_swap} {
  source $project_root/flow/tcl/eco_vt_swap.tcl
  set vt_swaps [dict create]
  set vt_fixed [vt_clock_cells]
  read_mode_sdc func
  vt_swap_slew $report_dir/eco_slew.rpt
  vt_swap_hold $vt_hold_margin $vt_hold_setup_slack $vt_hold_passes
  puts "eco_repair: [dict size $vt_swaps] cells swapped, [vt_share]"
  record_metric eco vt_swaps [dict size $vt_swaps]
  read_mode_sdc ""
  stage_reports eco_swapped
}
if {!$eco_repair} {
  puts "eco_repair: no repair round for $level"
  write_db $build_dir/5_eco.odb
  exit
}

# ============================================================================
# Repair
# ============================================================================

# Each net's pins and their places, to find the nets that the repair
# touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

remove_fillers
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# By mode, on the extracted parasitics: setup and hold in func, then hold
# at the shift clock with scan_en free, as in repair_by_mode. The flow's own
# view would time shift paths and scan_out at the functional period.
read_mode_sdc func
repair_design
if {$eco_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -max_passes 20
}

# Hold repair may use the delay cells where the level names them. The
# level's list bars them with the small xp cells, and a buffer chain then
# takes several cells for each one.
if {[info exists eco_hold_cells]} {
  unset_dont_use [get_lib_cells $eco_hold_cells]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_mode_sdc shift
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
read_mode_sdc ""

# Only new and resized cells move: the rest are locked while the rows are
# legalized, and placed again after
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed again
set pins_after [net_pins]
set dirty 0
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr dirty
}

# Nets of cells whose pins the incremental detailed route found without an
# access point (DRT-1231) in an earlier round, though the repair did not
# touch them
if {[info exists eco_reroute_insts]} {
  foreach name $eco_reroute_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_repair: no cell $name to route again"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dirty
      }
    }
  }
}
puts "eco_repair: $dirty nets to route again, [llength $locked] cells held"
# FastRoute's incremental route starts from the guides in the database and
# by default spends 50 passes on the overflow it finds, which on the top's
# crowded channels did not end in 30 minutes; the passes are bounded here
# and the overflow left is the detailed router's to solve
global_route -end_incremental -congestion_iterations $eco_congestion_iterations \
  -allow_congestion -congestion_report_file $report_dir/eco.congestion.rpt

# The repaired, legalized database, from which a stopped route can start
# (flow/tcl/eco_route.tcl alone)
record_metric eco nets_rerouted $dirty
write_db $build_dir/5_eco_placed.odb
set eco_in_repair 1
source $project_root/flow/tcl/eco_route.tcl
