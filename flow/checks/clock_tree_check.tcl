# ============================================================================
# clock_tree_check.tcl  Flat clock insertion and skew between tiles
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Anything that cannot be read ends the check as a failure
proc stop {message} {
  puts "FAIL  $message"
  puts "clock_tree_check: FAIL"
  exit 1
}

proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
    return 0.0
  }
  return $wire
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set insertion_limit [setting INSERTION_LIMIT 595.0]
set skew_limit      [setting SKEW_LIMIT 100.0]
set link_limit      [setting LINK_SKEW_LIMIT 50.0]

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach name {TOP_NETLIST TILE_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name must name a readable netlist"
  }
}
set top_spef  [setting TOP_SPEF ""]
set tile_spef [setting TILE_SPEF ""]
if {($top_spef eq "") != ($tile_spef eq "")} {
  stop "TOP_SPEF and TILE_SPEF are given together or not at all"
}

# Cell views at the slow corner only. The tile is read as a netlist. The
# platform's warning list is written for OpenROAD, so its command is mapped
# onto OpenSTA's own.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set view_corners        {slow}
set read_physical_views 0
set block_libs          {slow {}}
if {[catch {source $project_root/flow/tcl/read_views.tcl} message]} {
  stop "cell views: $message"
}

if {[catch {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design vpa_array
} message]} {
  stop "netlists: $message"
}

set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  set cell [get_cells -quiet u_tile_$index]
  if {![llength $cell] || [get_property $cell ref_name] ne "vpa_tile"} {
    stop "u_tile_$index is not a vpa_tile in the top netlist"
  }
  lappend tiles $index
}

if {$top_spef ne ""} {
  foreach file [list $top_spef $tile_spef] {
    if {![file readable $file]} {
      stop "parasitics $file cannot be read"
    }
  }
  if {[catch {
    read_spef $top_spef
    foreach index $tiles {
      read_spef -path u_tile_$index $tile_spef
    }
  } message]} {
    stop "parasitics: $message"
  }
  puts "clock_tree_check: parasitics from $top_spef and, in every tile, $tile_spef"

  # A SPEF is read without complaint where its names do not match, and the
  # nets then have no wire at all. The clock net ahead of every tile's final
  # driver and the one behind the tile's first clock buffer must carry some.
  foreach index $tiles {
    set checked {}
    foreach {net direction side} [list [get_nets -of_objects [get_pins u_tile_$index/clk]] output input \
                                       [get_nets u_tile_$index/clk] input output] {
      foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
          lappend checked [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == $side"]]
          break
        }
      }
    }
    if {[llength $checked] != 2} {
      stop "the clock nets beside u_tile_$index/clk cannot be found"
    }
    foreach net $checked {
      if {[wire_capacitance $net] == 0.0} {
        stop "net [get_full_name $net] has no parasitics from the SPEF files"
      }
    }
  }
} else {
  puts "clock_tree_check: no SPEF given, so wires have no delay and every figure is low"
}

# Propagated clocks, derates and drivers from the top's own constraints
set ::clock_tree_built 1
if {[catch {read_sdc $project_root/constraints/vpa_array.sdc} message]} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of the rising edge at every register and SRAM clock pin, in
# ps at the slow corner, 5% derate included. Clock gates are not sinks. The
# receive FIFOs of tied-off links in the edge tiles have their clock gated
# off by a constant, so they see no edge and are counted apart.
proc sink_arrivals {clock} {
  global stopped
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF"} {
      dict lappend stopped $clock [get_full_name $pin]
      continue
    }
    if {![string is double -strict $arrival]} {
      stop "[get_full_name $pin] has no arrival of $clock"
    }
    dict set found [get_full_name $pin] $arrival
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc max_of {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc min_of {values} {
  return [tcl::mathfunc::min {*}$values]
}

set stopped {}
set clk_arrivals [sink_arrivals clk]
set ctl_arrivals [sink_arrivals ctl_clk]

set sram_count 0
foreach pin [dict keys $clk_arrivals] {
  if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "fakeram_256x64"} {
    incr sram_count
  }
}

set tile_values {}
set top_values  {}
dict for {pin arrival} $clk_arrivals {
  if {[regexp {^u_tile_(\d)/} $pin -> index]} {
    dict lappend tile_values $index $arrival
  } else {
    lappend top_values $arrival
  }
}
foreach index $tiles {
  if {![dict exists $tile_values $index]} {
    stop "no clk register found in u_tile_$index"
  }
}

# ============================================================================
# Insertion
# ============================================================================

puts ""
puts [format "clk sinks %d (SRAM clock pins %d), ctl_clk sinks %d" \
  [dict size $clk_arrivals] $sram_count [dict size $ctl_arrivals]]
check {$sram_count == 9} "SRAM clock pins timed: $sram_count of 9"
foreach clock {clk ctl_clk} {
  if {[dict exists $stopped $clock]} {
    puts "$clock register pins with no edge (clock gated off by a constant): [llength [dict get $stopped $clock]]"
  }
}

set worst_pin ""
set worst 0.0
dict for {pin arrival} $clk_arrivals {
  if {$arrival > $worst} {
    set worst     $arrival
    set worst_pin $pin
  }
}
check {$worst <= $insertion_limit} [format "clk insertion %.1f ps at %s, limit %.1f ps" $worst $worst_pin $insertion_limit]
set ctl_worst [max_of [dict values $ctl_arrivals]]
check {$ctl_worst <= $insertion_limit} [format "ctl_clk insertion %.1f ps, limit %.1f ps" $ctl_worst $insertion_limit]

# ============================================================================
# Skew between tiles
# ============================================================================

puts ""
puts "tile  registers   min ps  mean ps   max ps"
foreach index $tiles {
  set values [dict get $tile_values $index]
  dict set tile_mean $index [mean $values]
  dict set tile_max  $index [max_of $values]
  puts [format "%4d %10d %8.1f %8.1f %8.1f" $index [llength $values] [min_of $values] [dict get $tile_mean $index] [dict get $tile_max $index]]
}
puts [format " top %10d %8.1f %8.1f %8.1f" [llength $top_values] [min_of $top_values] [mean $top_values] [max_of $top_values]]
puts [format " ctl %10d %8.1f %8.1f %8.1f" [dict size $ctl_arrivals] [min_of [dict values $ctl_arrivals]] \
  [mean [dict values $ctl_arrivals]] $ctl_worst]
puts ""
puts [format "top registers' mean is %+.1f ps and ctl_clk's %+.1f ps from the tiles' mean" \
  [expr {[mean $top_values] - [mean [dict values $tile_mean]]}] \
  [expr {[mean [dict values $ctl_arrivals]] - [mean [dict values $tile_mean]]}]]

foreach kind {mean max} {
  set values [dict values [set tile_$kind]]
  set spread [expr {[max_of $values] - [min_of $values]}]
  check {$spread <= $skew_limit} [format "skew of the tiles' %s arrival %.1f ps, limit %.1f ps" $kind $spread $skew_limit]
}

# Tile t at column t % 4 and row t / 4, linked to its eight neighbours
puts ""
foreach a $tiles {
  foreach b $tiles {
    if {$b <= $a || abs($a % 4 - $b % 4) > 1 || abs($a / 4 - $b / 4) > 1} {
      continue
    }
    set mean_skew [expr {abs([dict get $tile_mean $a] - [dict get $tile_mean $b])}]
    set max_skew  [expr {abs([dict get $tile_max $a] - [dict get $tile_max $b])}]
    check {$mean_skew <= $link_limit && $max_skew <= $link_limit} \
      [format "link u_tile_%d to u_tile_%d: mean %.1f ps, max %.1f ps, limit %.1f ps" $a $b $mean_skew $max_skew $link_limit]
  }
}

puts ""
if {$failures} {
  puts "clock_tree_check: FAIL ($failures)"
  exit 1
}
puts "clock_tree_check: PASS"
exit 0
