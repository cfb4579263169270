# ============================================================================
# tap_retime.tcl  Tap chains retimed on the built tree
# ============================================================================

# The trunk script times each chain before the tree exists, to the input of
# its last buffer and with each tree's insertion from the settings. The last
# buffer's own delay into its tree, the load that later taps add to the
# trunk and the tree itself are not seen then, and the groups' registers
# came 32 to 86 ps late in the trial. Here every chain is built again with
# its tree in place until the group's mean register arrival lies within
# tap_tolerance of the tiles' registers: first by its length, then by the
# size of its last buffer.

set tap_last_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Chain buffers of a group, in order from the trunk
proc tap_chain {group} {
  set block [ord::get_db_block]
  set prefix [expr {$group eq "ctl_clk" ? "ctl_clk_tap" : "clk_tap_$group"}]
  set insts {}
  for {set index 1} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
    lappend insts $inst
  }
  return [list $prefix $insts]
}

# The chain again with count buffers along its old route, from the same
# trunk buffer to the same tap net. The first buffer stands at the trunk
# buffer, so that the trunk's load stays the same whatever the length: with
# the first buffer a stage out, shortening one chain moved the tiles' clock
# pins by 14 ps. The tap net takes a name of its own first, since the new
# buffers' nets reuse the old names.
proc rebuild_chain {group count} {
  lassign [tap_chain $group] prefix insts
  set first   [lindex $insts 0]
  set last    [lindex $insts end]
  set input   [[$first findITerm A] getNet]
  set tap_net [[$last findITerm Y] getNet]
  set master  [[$last getMaster] getName]
  if {[$tap_net getName] ne "${prefix}_root"} {
    $tap_net rename ${prefix}_root
  }
  lassign [inst_centre [[tap_driver $input] getInst]] source_x source_y
  lassign [inst_centre $last] sink_x sink_y

  foreach inst $insts {
    $inst setDoNotTouch 0
  }
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $tap_net} {
      odb::dbNet_destroy $output
    }
  }

  set insts [buffer_chain $prefix $::tap_buffer [list $source_x $source_y $sink_x $source_y $sink_x $sink_y] $count $input 1]
  set last  [lindex $insts end]
  set spare [[$last findITerm Y] getNet]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $spare
  [$last findITerm Y] connect $tap_net
  $last swapMaster [[ord::get_db] findMaster $master]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  estimate_parasitics -placement
  return $insts
}

# A group's registers stay the same while its chain is rebuilt
proc group_mean {group} {
  global tap_pins
  if {![dict exists $tap_pins $group]} {
    error "tap_retime: no registers found for tap group $group"
  }
  set sum 0.0
  foreach pin [dict get $tap_pins $group] {
    set sum [expr {$sum + [tap_arrival $pin]}]
  }
  return [expr {$sum / [llength [dict get $tap_pins $group]]}]
}

estimate_parasitics -placement
set tap_pins [lindex [tap_groups] 0]
set tap_before {}
foreach row [tap_arrivals] {
  lappend tap_before [concat $row [tap_target]]
  puts [format "tap_retime: %s %d registers at %.1f ps on the built tree, tiles' registers at %.1f ps" \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] [tap_target]]
}

proc tap_miss {group} {
  return [expr {[group_mean $group] - [tap_target]}]
}

# A chain's delay is not monotonic in its length: on a long route more
# buffers can be faster. The length is stepped one buffer at a time in each
# direction while the miss shrinks, and the best length is kept.
# Each pass retimes every group in turn. A rebuilt chain still changes the
# trunk's load a little, so passes repeat until every group is in.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach row $tap_before {
    set group [lindex $row 0]
    lassign [tap_chain $group] prefix insts
    set count      [llength $insts]
    set best_count $count
    set best_miss  [tap_miss $group]
    foreach step {-1 1} {
      set trial     $count
      set last_miss [tap_miss $group]
      while {abs($best_miss) > $tap_tolerance} {
        incr trial $step
        if {$trial < 1 || $trial > 2 * $count + 4} {
          break
        }
        rebuild_chain $group $trial
        set miss [tap_miss $group]
        if {abs($miss) < abs($best_miss)} {
          set best_miss  $miss
          set best_count $trial
        }
        if {abs($miss) >= abs($last_miss)} {
          break
        }
        set last_miss $miss
      }
      if {[llength [lindex [tap_chain $group] 1]] != $count} {
        rebuild_chain $group $count
      }
    }
    if {$best_count != $count} {
      rebuild_chain $group $best_count
    }

    # The last buffer's size takes up what a whole stage cannot
    set miss [tap_miss $group]
    if {abs($miss) > $tap_tolerance} {
      lassign [tap_chain $group] prefix insts
      set last [lindex $insts end]
      set best_master [[$last getMaster] getName]
      set best_miss $miss
      $last setDoNotTouch 0
      foreach master_name $tap_last_masters {
        $last swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set miss [tap_miss $group]
        if {abs($miss) < abs($best_miss)} {
          set best_miss $miss
          set best_master $master_name
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best_master]
      $last setDoNotTouch 1
      estimate_parasitics -placement
    }

    lassign [tap_chain $group] prefix insts
    puts [format "tap_retime: %s %d buffers, last %s, mean %.1f ps against %.1f (%.1f before)" \
      $group [llength $insts] [[[lindex $insts end] getMaster] getName] [group_mean $group] [tap_target] [lindex $row 2]]
  }
  set worst 0.0
  foreach row $tap_before {
    set worst [expr {max($worst, abs([tap_miss [lindex $row 0]]))}]
  }
  puts [format "tap_retime: pass %d, worst miss %.1f ps" $pass $worst]
  if {$worst <= $tap_tolerance} {
    break
  }
}

