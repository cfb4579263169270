# ============================================================================
# scan_restitch.tcl  Scan chains reordered by clock arrival
# ============================================================================

# Chains stitched by place alone join flops on branches of the tree that
# arrive up to 80 ps apart, and in shift mode every hop onto a later flop
# needs hold buffers: 5,089 of the tile's 9,283 hold-buffer chains ended at
# a scan input (run tile-clean-route). Once the tree is built, the flops of
# each clock are taken leaf by leaf, latest leaf first, so that a hop never
# lands on a flop clocked more than one bucket later than its source.
# Leaves in one bucket follow a serpentine over their centres, and flops in
# one leaf a serpentine over their places.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Width in ps of the arrival buckets that are walked in serpentine order
set arrival_bucket 3.0

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A chain's flops from its head, walking back from the output buffer
# through scan flops and the buffers that repair put between them. The
# head is the net that feeds the first flop: a port's net, a port buffer's
# output or a tile's scan output.
proc chain_members {index} {
  global block passed_buffers
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "scan_restitch: no scan_out_buffer_$index"
  }
  set net [[$buffer findITerm A] getNet]
  set flops {}
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      break
    }
    if {[string match SDF* [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set upstream [[$inst findITerm A] getNet]
      if {[llength [$upstream getBTerms]] > 0} {
        break
      }
      lappend passed_buffers $inst
      set net $upstream
      continue
    }
    error "scan_restitch: chain $index passes [$master getName] [$inst getName]"
  }
  return [list $net $flops]
}

proc serpentine_key {x y band_height} {
  set band [expr {int($y / $band_height)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc serpentine_order {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    lassign [serpentine_key $x $y $band_height] band key
    lappend keyed [list $band $key $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The net at the root of a leaf's tree: up through the tree builder's
# buffers and the clock gates to the first net that another cell drives
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  error "scan_restitch: no tree root above [$net getName]"
}

# Position of the flop whose clock arrives nearest the mean
proc nearest_mean {insts mean arrivals} {
  set best 0
  set best_distance 1e9
  set position 0
  foreach inst $insts {
    set distance [expr {abs([dict get $arrivals [$inst getName]] - $mean)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

# Chains by clock, from the level's settings
set restitch_chains {}
foreach {index clock} $scan_chains {
  dict lappend restitch_chains $clock $index
}

estimate_parasitics -placement
set passed_buffers {}

dict for {clock indices} $restitch_chains {
  set heads {}
  set flops {}
  foreach index $indices {
    lassign [chain_members $index] head members
    dict set heads $index $head
    lappend flops {*}$members
  }
  set before [llength $flops]

  # Leaves with their mean arrival and centre
  set leaves {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
  }
  set leaf_items {}
  set flop_arrival {}
  dict for {leaf members} $leaves {
    set sum 0.0
    set x 0
    set y 0
    foreach inst $members {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set arrival [expr {$sum / $count}]
    foreach inst $members {
      dict set flop_arrival [$inst getName] $arrival
    }
    lappend leaf_items [list [expr {-int(floor($arrival / $arrival_bucket))}] [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }

  # With restitch_by_root, each tree keeps its flops together, so that a
  # chain leaves a tree once. Within a tree: latest bucket first, then
  # leaves and flops in serpentine order.
  set trees {}
  foreach item $leaf_items {
    set root all
    if {$restitch_by_root} {
      set root [[tree_root [$block findNet [lindex $item 3]]] getName]
    }
    dict lappend trees $root $item
  }
  set ordered {}
  foreach root [lsort [dict keys $trees]] {
    set buckets {}
    foreach item [dict get $trees $root] {
      lassign $item bucket x y leaf
      dict lappend buckets $bucket [list $x $y $leaf]
    }
    foreach bucket [lsort -integer [dict keys $buckets]] {
      foreach leaf [serpentine_order [dict get $buckets $bucket] [expr {20 * $dbu}]] {
        set places {}
        foreach inst [dict get $leaves $leaf] {
          lassign [$inst getLocation] x y
          lappend places [list $x $y $inst]
        }
        lappend ordered {*}[serpentine_order $places [expr {round(1.08 * $dbu)}]]
      }
    }
  }
  puts "scan_restitch: $clock flops in [dict size $trees] trees"

  # The first and last flop of a chain face ports, whose registers must be
  # clocked near the mean of all, so the flop of each run that is nearest
  # the mean heads it and the next nearest ends it. Only those two hops
  # land on a later flop.
  set mean 0.0
  dict for {name arrival} $flop_arrival {
    set mean [expr {$mean + $arrival}]
  }
  set mean [expr {$mean / [dict size $flop_arrival]}]

  # Equal runs, one a chain, each from its own head to its output buffer
  set count [llength $ordered]
  set runs  [llength $indices]
  set run 0
  foreach index $indices {
    set first [expr {$run * $count / $runs}]
    set last  [expr {($run + 1) * $count / $runs - 1}]
    incr run
    set members [lrange $ordered $first $last]
    set position [nearest_mean $members $mean $flop_arrival]
    set head [lindex $members $position]
    set members [lreplace $members $position $position]
    set position [nearest_mean $members $mean $flop_arrival]
    set tail [lindex $members $position]
    set members [concat [list $head] [lreplace $members $position $position] [list $tail]]

    set previous [dict get $heads $index]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output_buffer [[$block findInst scan_out_buffer_$index] findITerm A]
    $output_buffer disconnect
    $output_buffer connect $previous
    puts [format "scan_restitch: chain %d on %s, %d flops, head at %.1f ps and tail at %.1f ps against a mean of %.1f ps" \
      $index $clock [llength $members] [dict get $flop_arrival [$head getName]] [dict get $flop_arrival [$tail getName]] $mean]
  }
  if {$count != $before} {
    error "scan_restitch: $before flops on $clock before, $count after"
  }
}

# Buffers that fed only a scan input are left without a load. They are
# removed when the global-route stage opens the database, because
# repair_design stopped with signal 11 (dbNetwork::net) after they were
# destroyed here, with odb and with delete_instance alike.
set unloaded 0
foreach inst $passed_buffers {
  set output_net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$output_net getBTerms]] == 0} {
    incr unloaded
  }
}
puts "scan_restitch: $unloaded buffers left without a load"

# Hops between leaves, and from a tile's scan output to the top's first
# flop, can run a long way: buffer them for slew and load
estimate_parasitics -placement
repair_design
