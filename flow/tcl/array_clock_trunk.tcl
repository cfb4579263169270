# ============================================================================
# array_clock_trunk.tcl  Top clock trunk, spine and tap nets
# ============================================================================

foreach setting {trunk_buffer trunk_spacing spine_spacing tap_buffer tile_clock_insertion tap_tree_insertion cts_args} {
  if {![info exists $setting]} {
    error "array_clock_trunk: $setting is not set in the layout settings"
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Arrivals are measured along the way
set_propagated_clock [all_clocks]

# ============================================================================
# Procedures
# ============================================================================

# Centred on the point, driving a new net of its own. The detailed placement
# after the tree legalizes it. Nets and buffers never share a name, because
# a SPEF node such as clk_trunk_1:2 would then read as a pin of the buffer.
proc place_buffer {name master_name x y input} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "array_clock_trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A route is a list of corner points {x0 y0 x1 y1 ...} in um
proc route_length {route} {
  set length 0.0
  foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc point_along {route distance} {
  set x0 [lindex $route 0]
  set y0 [lindex $route 1]
  foreach {x1 y1} [lrange $route 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set ratio [expr {$distance / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $ratio}] [expr {$y0 + ($y1 - $y0) * $ratio}]]
    }
    set distance [expr {$distance - $step}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

# Buffers spaced evenly along the route, the last one at its end, or with
# from_start set, the first one at its start. Returns the instances, the last
# one driving the rest of the route.
proc buffer_chain {prefix master route count input {from_start 0}} {
  set length [route_length $route]
  set insts {}
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $route [expr {$length * ($index - $from_start) / $count}]] x y
    set inst [place_buffer ${prefix}_$index $master $x $y $net]
    lappend insts $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $insts
}

proc chain_output {insts input} {
  if {![llength $insts]} {
    return $input
  }
  return [[[lindex $insts end] findITerm Y] getNet]
}

proc remove_chain {insts} {
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Late arrival of the rising clock edge at the slow corner
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc input_arrival {inst} {
  return [pin_arrival [$inst getName]/A]
}

# A chain is lengthened or shortened until the input of its last buffer sees
# the target arrival, within half a stage.
proc timed_chain {prefix master route target input} {
  global trunk_spacing
  set count [expr {max(2, round([route_length $route] / $trunk_spacing))}]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set insts [buffer_chain $prefix $master $route $count $input]
    estimate_parasitics -placement
    set first   [input_arrival [lindex $insts 0]]
    set arrival [input_arrival [lindex $insts end]]
    set stage   [expr {($arrival - $first) / ($count - 1)}]
    set change  [expr {round(($target - $arrival) / $stage)}]
    if {$change == 0 || $count + $change < 2} {
      puts [format "clock trunk: %s %d buffers, last input at %.1f ps for %.1f ps" $prefix $count $arrival $target]
      return $insts
    }
    remove_chain $insts
    set count [expr {$count + $change}]
  }
  error "array_clock_trunk: $prefix did not settle on $target ps"
}

# Late rising arrival, averaged over pins
proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

# ============================================================================
# Tiles and channels
# ============================================================================

set trunk_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpa_tile" && [regexp {^u_tile_(\d)$} [$inst getName] -> index]} {
    dict set trunk_tiles $index $inst
  }
}
if {[dict size $trunk_tiles] != 8} {
  error "array_clock_trunk: expected tiles u_tile_0 to u_tile_7, found [dict size $trunk_tiles]"
}

proc tile_box {index} {
  global trunk_tiles dbu
  set box [[dict get $trunk_tiles $index] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Branches run in the vertical channel west of each column, the spine in the
# horizontal channel between the rows.
set column_pitch [expr {[lindex [tile_box 1] 0] - [lindex [tile_box 0] 0]}]
set channel      [expr {[lindex [tile_box 1] 0] - [lindex [tile_box 0] 2]}]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [expr {[lindex [tile_box $column] 0] - $channel / 2}]
}
set spine_y [expr {([lindex [tile_box 0] 3] + [lindex [tile_box 4] 1]) / 2}]

# ============================================================================
# Sinks
# ============================================================================

set clk_net     [[$block findBTerm clk] getNet]
set ctl_clk_net [[$block findBTerm ctl_clk] getNet]

set tile_clock_pins {}
set clk_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "vpa_tile"} {
    regexp {^u_tile_(\d)$} [[$iterm getInst] getName] -> index
    dict set tile_clock_pins $index $iterm
  } else {
    lappend clk_sinks $iterm
  }
}
set ctl_clk_sinks [$ctl_clk_net getITerms]

foreach iterm [concat [dict values $tile_clock_pins] $clk_sinks $ctl_clk_sinks] {
  $iterm disconnect
}

# The tree builder roots a tree at the middle of its sinks' bounding box and
# moves the net's driver there, so each chain ends at that point.
proc sink_centre {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

proc port_point {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Trunk
# ============================================================================

# From the port east along the south channel, north up the first vertical
# channel and east along the spine channel to the middle of the columns.
lassign [port_point clk] port_x port_y
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set trunk_route [list $port_x $port_y [lindex $column_x 0] $port_y [lindex $column_x 0] $spine_y $centre_x $spine_y]

set trunk_start [place_buffer clk_trunk_0 $trunk_buffer $port_x $port_y $clk_net]
set trunk_count [expr {max(1, round([route_length $trunk_route] / $trunk_spacing))}]
set trunk_insts [concat $trunk_start \
  [buffer_chain clk_trunk $trunk_buffer $trunk_route $trunk_count [[$trunk_start findITerm Y] getNet]]]
set trunk_end [[[lindex $trunk_insts end] findITerm Y] getNet]

# ============================================================================
# Spine and branches
# ============================================================================

# A binary tree along the spine channel: the centre feeds a point between
# columns 0 and 1 and one between columns 2 and 3, each of those feeds its
# two columns, and each column point feeds the drops to its two tile pins.
# Every tile then sees the same stages and wire lengths. The spine and the
# drops take one buffer every spine_spacing, and a drop shorter than about
# half of it runs from its column buffer to the pin unbuffered.
set spine_count [expr {max(1, round($column_pitch / $spine_spacing))}]
set spine_insts {}
foreach side {west east} sign {-1 1} columns {{0 1} {2 3}} {
  set half_x [expr {$centre_x + $sign * $column_pitch}]
  set half_insts [buffer_chain clk_spine_$side $trunk_buffer [list $centre_x $spine_y $half_x $spine_y] $spine_count $trunk_end]
  lappend spine_insts {*}$half_insts
  set half_net [chain_output $half_insts $trunk_end]

  foreach column $columns {
    set branch_x [lindex $column_x $column]
    set column_inst [place_buffer clk_column_$column $trunk_buffer $branch_x $spine_y $half_net]
    lappend spine_insts $column_inst
    set column_net [chain_output $column_inst $half_net]

    foreach tile [list $column [expr {$column + 4}]] {
      set pin [dict get $tile_clock_pins $tile]
      lassign [$pin getAvgXY] found pin_x pin_y
      set pin_y [expr {$pin_y / double($dbu)}]
      set drop [expr {abs($pin_y - $spine_y)}]
      set tile_insts [buffer_chain clk_tile_$tile $trunk_buffer [list $branch_x $spine_y $branch_x $pin_y] \
        [expr {round($drop / $spine_spacing)}] $column_net]
      lappend spine_insts {*}$tile_insts
      $pin connect [chain_output $tile_insts $column_net]
    }
  }
}

# ============================================================================
# Wide wires
# ============================================================================

# The port net, trunk, spine and tile drivers take the wide rule. The tap
# chains and the register trees keep the default rule.
set trunk_nets [list $clk_net]
foreach inst [concat $trunk_insts $spine_insts] {
  lappend trunk_nets [[$inst findITerm Y] getNet]
}
if {[info exists trunk_ndr] && [llength $trunk_ndr]} {
  create_ndr -name trunk_wide {*}$trunk_ndr
  foreach net $trunk_nets {
    assign_ndr -ndr trunk_wide -net [$net getName]
  }
}

set tile_pin_names {}
dict for {index iterm} $tile_clock_pins {
  lappend tile_pin_names u_tile_$index/clk
}

# The placement estimate gives every clock net the same wire, so it cannot
# see the wide rule. The bare trunk, the only clock net at this point, is
# read once on the wide wire's own figures, and the difference to the
# clock wire estimate is taken off every later reading of the tile pins.
set trunk_wire_gain 0.0
if {[info exists trunk_ndr] && [llength $trunk_ndr]} {
  set_wire_rc -clock {*}$trunk_wire
  estimate_parasitics -placement
  set wide_arrival [mean_arrival $tile_pin_names]
  set_wire_rc -clock {*}$clock_wire
  estimate_parasitics -placement
  set trunk_wire_gain [expr {[mean_arrival $tile_pin_names] - $wide_arrival}]
}

estimate_parasitics -placement
set tile_pin_arrival [expr {[mean_arrival $tile_pin_names] - $trunk_wire_gain}]
set register_target  [expr {$tile_pin_arrival + $tile_clock_insertion}]
puts [format "clock trunk: tile clock pins at %.1f ps (%.1f to %.1f), %.1f ps less on the wide wire, tile registers expected at %.1f ps" \
  $tile_pin_arrival \
  [expr {[tcl::mathfunc::min {*}[lmap name $tile_pin_names {pin_arrival $name}]] - $trunk_wire_gain}] \
  [expr {[tcl::mathfunc::max {*}[lmap name $tile_pin_names {pin_arrival $name}]] - $trunk_wire_gain}] \
  $trunk_wire_gain $register_target]

# The trunk probe stops here, with the top's registers left off the clock
if {[info exists trunk_only] && $trunk_only} {
  return
}

# ============================================================================
# Top clk registers
# ============================================================================

# The top's registers are split by place, with a tap each: those in the
# control column, and those out in the bus margins by the tile column they
# are nearest and by margin. One tree over all of them would be rooted in the middle of the die
# and reach the column through long branches. Each tap leaves the trunk
# buffer nearest its tree's root and runs there through a chain that delays
# it to the tile registers' arrival, less what its own tree adds.
set grid_west [lindex [tile_box 0] 0]
set tap_groups {column {}}
foreach iterm $clk_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  if {$x < $grid_west} {
    dict lappend tap_groups column $iterm
    continue
  }
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  set margin [expr {$y / double($dbu) < $spine_y ? "south" : "north"}]
  dict lappend tap_groups array_${nearest}_$margin $iterm
}

proc tree_insertion {group} {
  global tap_tree_insertion
  if {![dict exists $tap_tree_insertion $group]} {
    error "array_clock_trunk: tap_tree_insertion has no value for $group"
  }
  return [dict get $tap_tree_insertion $group]
}

set tap_insts {}
set tap_nets  {}
dict for {group sinks} $tap_groups {
  if {![llength $sinks]} {
    continue
  }
  lassign [sink_centre $sinks] sink_x sink_y
  set source    [lindex $trunk_insts 0]
  set best_dist 1e18
  foreach inst $trunk_insts {
    lassign [inst_centre $inst] x y
    set dist [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set source    $inst
    }
  }
  lassign [inst_centre $source] source_x source_y
  set insts [timed_chain clk_tap_$group $tap_buffer [list $source_x $source_y $sink_x $source_y $sink_x $sink_y] \
    [expr {$register_target - [tree_insertion $group]}] [[$source findITerm Y] getNet]]
  lappend tap_insts {*}$insts
  set tap_net [chain_output $insts {}]
  foreach iterm $sinks {
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
}

# ============================================================================
# ctl_clk
# ============================================================================

# Its registers sit in the control column, a short way from the port, so
# nearly all of its delay comes from the chain.
lassign [port_point ctl_clk] port_x port_y
lassign [sink_centre $ctl_clk_sinks] sink_x sink_y
set ctl_start [place_buffer ctl_clk_trunk_0 $trunk_buffer $port_x $port_y $ctl_clk_net]
set ctl_insts [timed_chain ctl_clk_tap $tap_buffer [list $port_x $port_y $sink_x $port_y $sink_x $sink_y] \
  [expr {$register_target - [tree_insertion ctl_clk]}] [[$ctl_start findITerm Y] getNet]]
set ctl_clk_tap [chain_output $ctl_insts {}]
foreach iterm $ctl_clk_sinks {
  $iterm connect $ctl_clk_tap
}
lappend tap_nets $ctl_clk_tap

# ============================================================================
# Tree builder
# ============================================================================

# Nets behind a clock gate get a tree only when listed
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

set trunk_all [concat [list $ctl_start] $trunk_insts $spine_insts $tap_insts $ctl_insts]
foreach inst $trunk_all {
  $inst setDoNotTouch 1
}

set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName] {*}[gated_nets $net]
}

# The tree builder works on the tap nets alone, so that it leaves the trunk
# as it is. Names are passed as one plain string, since a Tcl list would
# brace the escaped brackets of the gated nets.
set cts_args [concat $cts_args [list -clk_nets [join $tree_nets " "]]]
puts "clock trunk: [llength $trunk_all] trunk buffers, tree on [llength $tree_nets] nets"
