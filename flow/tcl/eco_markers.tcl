# ============================================================================
# eco_markers.tcl  Markers left by the detailed route, routed again
# ============================================================================

# The detailed-route stage stops after droute_end_iter passes and writes
# the markers it could not clear to its report. This step, run by the ECO
# stage on the routed database, takes up the wires of every signal net that
# a marker names, and of the nets on a macro's pins next to a marker on
# that macro's obstruction, and routes them again from their global-route
# guides. A database whose route left no marker is not changed.

# The markers of a report written by detailed_route -output_drc: a dict a
# marker, with its type, layer, box (um) and sources. A line that is none
# of the three fails the step.
proc route_markers {report} {
  if {![file exists $report]} {
    error "eco_markers: no router report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set marker {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {$marker ne {}} {
        lappend markers $marker
      }
      set marker [dict create type [string trim $type] srcs {} layer {} box {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs] && $marker ne {}} {
      # A block's or the die's obstruction names nothing to route again
      dict set marker srcs [lsearch -all -inline -not -exact [regexp -all -inline {\S+} $srcs] obstruction:]
    } elseif {[regexp {^\s+comment:} $line] && $marker ne {}} {
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]
              && $marker ne {}} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
    } else {
      error "eco_markers: unread line in $report: $line"
    }
  }
  if {$marker ne {}} {
    lappend markers $marker
  }
  foreach marker $markers {
    if {[dict get $marker box] eq {}} {
      error "eco_markers: a [dict get $marker type] marker in $report has no box"
    }
  }
  return $markers
}

# Nets of a macro's pins with a shape within reach um of a box
proc macro_pin_nets {inst box reach} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set reach [ord::microns_to_dbu $reach]
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # The box round all of the pin's shapes
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] >= $x0 && [$pin_box xMin] <= $x1 && [$pin_box yMax] >= $y0 && [$pin_box yMin] <= $y1} {
      lappend nets $net
    }
  }
  return $nets
}

# The signal nets to route again for a list of markers, by name
proc marker_nets {markers} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach marker $markers {
    foreach src [dict get $marker srcs] {
      if {![regexp {^([a-z]+):(.+)$} $src -> kind name]} {
        error "eco_markers: unread marker source $src"
      }
      switch -- $kind {
        net {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "eco_markers: no net $name"
          }
          if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        inst {
          # An instance's obstruction: the nets on its pins beside the marker
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "eco_markers: no instance $name"
          }
          if {[[$inst getMaster] isBlock]} {
            foreach net [macro_pin_nets $inst [dict get $marker box] 1.0] {
              dict set nets [$net getName] $net
            }
          }
        }
        iterm {
          set slash [string last / $name]
          set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
          if {$inst eq "NULL"} {
            error "eco_markers: no instance for pin $name"
          }
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
          if {$iterm eq "NULL"} {
            error "eco_markers: no pin $name"
          }
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        bterm {
          set bterm [$block findBTerm $name]
          if {$bterm eq "NULL"} {
            error "eco_markers: no port $name"
          }
          set net [$bterm getNet]
          if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        default {
          error "eco_markers: unknown marker source $src"
        }
      }
    }
  }
  return $nets
}

proc marker_summary {markers} {
  set counts [dict create]
  foreach marker $markers {
    dict incr counts "[dict get $marker type] [dict get $marker layer]"
  }
  set text {}
  dict for {key count} $counts {
    lappend text "$count $key"
  }
  return [join $text ", "]
}

# Rounds of rip-up and route until no marker is left or the rounds run
# out, on the level's routing layers. Fill cells are taken out for the
# route and the rows filled again after. Returns the markers left.
proc clear_route_markers {report rounds report_prefix} {
  set block [ord::get_db_block]
  set markers [route_markers $report]
  puts "eco_markers: [llength $markers] markers after the detailed route ([marker_summary $markers])"
  record_metric eco route_markers_before [llength $markers]
  if {[llength $markers] == 0} {
    record_metric eco route_markers_after 0
    return $markers
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  remove_fillers
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    set nets [marker_nets $markers]
    if {[dict size $nets] == 0} {
      puts "eco_markers: the markers left name no signal net"
      break
    }
    # Nets not routed again keep their wires. The clock tree's spacing
    # rules are lifted from them for the route and put back after: the
    # router holds those rules against a finished tree's pin stubs when it
    # reads a routed database back (run array-frame-rows). A clock net
    # that a marker names keeps its rule and is routed with it.
    set rules [dict create]
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
      }
    }
    dict for {name net} $nets {
      puts "eco_markers: round $round routes $name again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[llength [$net getGuides]] == 0} {
        error "eco_markers: net $name has no global-route guides"
      }
    }
    set round_report ${report_prefix}_$round.drc.rpt
    detailed_route \
      -output_drc $round_report \
      -droute_end_iter $::droute_end_iter \
      -or_seed 42 \
      -verbose 1
    if {![design_is_routed]} {
      error "eco_markers: nets left unrouted"
    }
    dict for {name rule} $rules {
      [$block findNet $name] setNonDefaultRule $rule
    }
    set markers [route_markers $round_report]
    puts "eco_markers: [llength $markers] markers after round $round ([marker_summary $markers])"
  }
  fill_rows
  check_placement -verbose
  connect_supplies
  record_metric eco route_markers_after [llength $markers]
  if {[llength $markers] > 0} {
    puts "eco_markers: WARNING [llength $markers] markers left ([marker_summary $markers])"
  }
  return $markers
}
