# ============================================================================
# eco_vt_swap.tcl  Threshold-voltage swaps on the routed parasitics
# ============================================================================

# The three flavors share footprints and pin shapes, so a swap changes no
# wire. Clock-tree buffers and gates keep their flavor, so the tree's
# arrivals stay as built. Each proc works on the timing of the loaded mode.

proc vt_flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

proc vt_swap {name flavor} {
  global vt_swaps
  set inst [sta::find_instance $name]
  set master [get_property $inst ref_name]
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" target
  if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
    return 0
  }
  if {![dict exists $vt_swaps $name]} {
    dict set vt_swaps $name $master
  }
  replace_cell $inst $target
  return 1
}

# Drivers of the clock nets, which stay as built. The database escapes
# brackets in a name, and timing names do not.
proc vt_clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [string map {\\ {}} [[$iterm getInst] getName]] 1
      }
    }
  }
  return $cells
}

# Cells on the worst path to each endpoint below the slack given
proc vt_path_cells {delay slack_max {limit 20000}} {
  global vt_fixed
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max $slack_max] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $vt_fixed $name] || [vt_flavor [get_property $inst ref_name]] eq ""} {
        continue
      }
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

# Worst setup slack at a cell's outputs
proc vt_cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew: the driver of every net over its limit goes to SLVT
proc vt_swap_slew {report} {
  report_check_types -max_slew -violators > $report
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set name [get_full_name [$driver instance]]
      if {![dict exists $::vt_fixed $name]} {
        incr count [vt_swap $name SL]
      }
    }
  }
  close $channel
  puts "vt_swap: slew, $count drivers to SLVT"
}

# Hold: cells on a failing hold path in either mode step to a slower
# flavor where func setup allows, one step a pass. Shift mode's 10 ns
# period would show every cell as spare, so setup is read in func.
proc vt_swap_hold {margin setup_spare passes} {
  set slower {SL L L R}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates {}
    read_mode_sdc func
    lappend candidates {*}[vt_path_cells min $margin]
    read_mode_sdc shift
    unset_case_analysis [get_ports scan_en]
    lappend candidates {*}[vt_path_cells min $margin]
    read_mode_sdc func
    set candidates [lsort -unique $candidates]
    set count 0
    foreach name $candidates {
      set flavor [vt_flavor [get_property [sta::find_instance $name] ref_name]]
      if {$flavor in {SL L} && [vt_cell_slack $name] > $setup_spare} {
        incr count [vt_swap $name [dict get $slower $flavor]]
      }
    }
    puts "vt_swap: hold pass $pass, $count of [llength $candidates] cells one flavor slower,\
      worst func hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
    if {$count == 0} {
      break
    }
  }
}

proc vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavor [vt_flavor [[$inst getMaster] getName]]
    if {$flavor eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr total
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [format "%d of %d cells SLVT (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
}
