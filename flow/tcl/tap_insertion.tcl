# ============================================================================
# tap_insertion.tcl  Tree insertion below each top clock tap
# ============================================================================

# The trunk script places each tap so that its registers meet the tiles'
# registers, using tap_tree_insertion from the layout settings. This report
# gives the value that the built tree has, for the next run's settings.
set tap_block [ord::get_db_block]

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set tap_sum    [dict create]
set tap_count  [dict create]
set tap_output [dict create]
foreach inst [$tap_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$clock_pin getNet]
  set group ""
  while {$net ne "NULL"} {
    set driver [tap_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {^clk_tap_(.*)_\d+$} [$driver_inst getName] -> group] ||
        [regexp {^(ctl_clk)_tap_\d+$} [$driver_inst getName] -> group]} {
      dict set tap_output $group "[$driver_inst getName]/Y"
      break
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$group eq ""} {
    continue
  }
  dict incr tap_count $group
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict set tap_sum $group [expr {[dict exists $tap_sum $group] ? [dict get $tap_sum $group] + $arrival : $arrival}]
}

set tap_report [open $report_dir/cts.taps.rpt w]
foreach group [lsort [dict keys $tap_count]] {
  set mean [expr {[dict get $tap_sum $group] / [dict get $tap_count $group]}]
  set tap  [get_property [get_pins [dict get $tap_output $group]] arrival_max_rise]
  puts $tap_report [format "%-16s %6d registers  mean %7.1f ps  tap %7.1f ps  tree %6.1f ps" \
    $group [dict get $tap_count $group] $mean $tap [expr {$mean - $tap}]]
}
close $tap_report
