# ============================================================================
# tap_insertion.tcl  Top clock tap groups and their arrivals
# ============================================================================

# Each tap chain of the trunk script ends in a buffer named clk_tap_GROUP_N
# (ctl_clk_tap_N on ctl_clk), whose output is the root of that group's tree.
# A register belongs to the group whose chain its clock path leads back to.

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc tap_group_of {driver_name} {
  if {[regexp {^clk_tap_(.*)_\d+$} $driver_name -> group] || [regexp {^(ctl_clk)_tap_\d+$} $driver_name -> group]} {
    return $group
  }
  return ""
}

# Clock pins by group, and the last chain buffer of each group
proc tap_groups {} {
  set pins  [dict create]
  set lasts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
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
      set group [tap_group_of [$driver_inst getName]]
      if {$group ne ""} {
        dict set lasts $group $driver_inst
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
    if {$group ne ""} {
      dict lappend pins $group [$inst getName]/CLK
    }
  }
  return [list $pins $lasts]
}

# Late rising arrival at the slow corner
proc tap_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The tiles' registers: the mean arrival at the tiles' clk pins, less what
# the trunk's wide wire gains over the clock wire estimate, and the tile's
# own insertion from the layout settings
proc tap_target {} {
  global tile_clock_insertion trunk_wire_gain
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet u_tile_*/clk] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count != 8} {
    error "tap_insertion: $count tile clock pins found, expected 8"
  }
  if {![info exists trunk_wire_gain]} {
    set trunk_wire_gain 0.0
  }
  return [expr {$sum / $count - $trunk_wire_gain + $tile_clock_insertion}]
}

# Group, registers, mean register arrival and arrival at the tap
proc tap_arrivals {} {
  lassign [tap_groups] pins lasts
  set rows {}
  foreach group [lsort [dict keys $pins]] {
    set sum 0.0
    foreach pin [dict get $pins $group] {
      set sum [expr {$sum + [tap_arrival $pin]}]
    }
    set mean [expr {$sum / [llength [dict get $pins $group]]}]
    lappend rows [list $group [llength [dict get $pins $group]] $mean \
      [tap_arrival [[dict get $lasts $group] getName]/Y]]
  }
  return $rows
}

# Report of the built tree. With a table from before the tap chains were
# retimed, its mean and miss are listed beside.
proc write_tap_report {file_name {before {}}} {
  set target [tap_target]
  set channel [open $file_name w]
  puts $channel [format "tile registers expected at %.1f ps (tile clk pins plus %.1f ps inside the tile)" \
    $target $::tile_clock_insertion]
  puts $channel [format "%-16s %9s %9s %9s %9s %9s %9s" group registers mean tap tree miss "miss then"]
  foreach row [tap_arrivals] {
    lassign $row group count mean tap
    set then ""
    foreach old $before {
      if {[lindex $old 0] eq $group} {
        set then [format %.1f [expr {[lindex $old 2] - [lindex $old 4]}]]
      }
    }
    puts $channel [format "%-16s %9d %9.1f %9.1f %9.1f %9.1f %9s" \
      $group $count $mean $tap [expr {$mean - $tap}] [expr {$mean - $target}] $then]
  }
  close $channel
}
