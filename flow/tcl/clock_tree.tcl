# ============================================================================
# clock_tree.tcl  Clock tree, SRAM clock hook-up and timing repair
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/tcl/supplies.tcl
set_thread_count $flow_threads

read_db $build_dir/3_place.odb
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock {*}$clock_wire
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well ahead of the flops. Their clock pins are taken off the net here and
# hung on a leaf of the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ============================================================================
# Tree
# ============================================================================

# The top builds its trunk and spine first and names the nets below them
if {[info exists clock_trunk_script]} {
  source $clock_trunk_script
}

repair_clock_inverters
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]

# A leaf of the register tree serves: one that drives flops, with only
# buffers between it and the root. The clock gates sit on a tree of their
# own, about 100 ps earlier than the flops.
proc register_leaf {net root_name} {
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {!$drives_flops} {
    return 0
  }
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input_net [[$inst findITerm A] getNet]
    if {[$input_net getName] eq $root_name} {
      return 1
    }
    set driver [$input_net getFirstOutput]
  }
  return 0
}

foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net  [$block findNet $root_name]
  set best_dist 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {![register_leaf $net $root_name]} {
      continue
    }
    set box [$inst getBBox]
    set dist [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_net  $net
    }
  }
  $iterm connect $best_net
  puts "clock_tree: [[$iterm getInst] getName]/clk on [$best_net getName]"
}

estimate_parasitics -placement
repair_clock_nets
legalize

# The top's tap chains are timed again on the built tree
if {[info exists clock_trunk_script]} {
  source $project_root/flow/tcl/tap_insertion.tcl
  source $project_root/flow/tcl/tap_retime.tcl
  legalize
}
if {$scan_restitch} {
  source $project_root/flow/tcl/scan_restitch.tcl
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets follow the tree's mean arrival, so the SDC is read again with
# propagated clocks before repair.
set ::clock_tree_built 1
repair_by_mode $setup_margin $hold_margin -placement
legalize
optimize_mirroring
check_placement -verbose
connect_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source $project_root/flow/tcl/stage_reports.tcl
stage_reports cts
report_clock_skew -setup -corner slow > $report_dir/cts.skew.rpt
report_clock_skew -hold  -corner fast >> $report_dir/cts.skew.rpt
report_clock_min_period >> $report_dir/cts.skew.rpt
if {[info exists clock_trunk_script]} {
  write_tap_report $report_dir/cts.taps.rpt $tap_before
}
if {[info exists timing_class_report] && $timing_class_report} {
  source $project_root/flow/tcl/timing_classes.tcl
  stage_timing_classes cts -placement
}

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v
