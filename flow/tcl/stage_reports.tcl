# ============================================================================
# stage_reports.tcl  Timing, constraint and size reports of a stage
# ============================================================================

proc stage_reports {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  file delete $report_dir/$stage.metrics

  # Constraints
  check_setup -verbose > $report_dir/$stage.check_setup.rpt
  report_checks -unconstrained -path_delay max -group_path_count 20 > $report_dir/$stage.unconstrained.rpt

  # Setup at the slow corner, hold at the fast one
  set wns  [sta::worst_slack -max -corner slow]
  set tns  [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input fanout} -digits 1 > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt

  # Cells, area and threshold mix, without taps and fill
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set vt_count {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  record_metric $stage wns_ps [format %.1f $wns]
  record_metric $stage tns_ps [format %.1f $tns]
  record_metric $stage hold_ps [format %.1f $hold]
  record_metric $stage cells $cells
  record_metric $stage cell_area_um2 [format %.1f $cell_area]
  record_metric $stage macro_area_um2 [format %.1f $macro_area]
  record_metric $stage core_area_um2 [format %.1f $core_area]
  record_metric $stage placed_utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $vt_count {
    record_metric $stage vt_${vt}_pct [format %.1f [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }

  # Supplies: every cell pin on a net, and each grid in one piece
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
  record_metric $stage unconnected_supply_pins $open_supply

  # Unplaced cells read as open, so at the floorplan only the grid itself
  # is traced
  set grid_scope [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]

  # The top has no supply pins of its own, since its bumps feed it
  if {[llength [[$block findNet VDD] getBTerms]] == 0} {
    lappend grid_scope -dont_require_terminals
  }
  foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net {*}$grid_scope} message]}]
    record_metric $stage grid_${net}_connected $grid_ok
  }

  # Macros: placed, fixed, inside the core and clear of each other
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal
      continue
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set near [$other getBBox]
      if {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax] && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
        incr illegal
        break
      }
    }
  }
  record_metric $stage macros [llength $macros]
  record_metric $stage illegal_macros $illegal

  puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.0f um2" \
    $stage $wns $tns $hold $cells $cell_area]
}
