# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
source $project_root/flow/$level.tcl

set stage_db 3_place.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
read_db $build_dir/$stage_db
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# ============================================================================
# Routing layers and grid
# ============================================================================

set top_layer [dict get {vpa_tile M6 vpa_array M7} $level]
check {$max_routing_layer eq $top_layer} "routing stops at $top_layer (settings: $max_routing_layer)"
check {[lindex [split $signal_layers -] end] eq $top_layer} "signal layers $signal_layers end at $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal pin above $top_layer ([llength $high_pins] found)"

set supply_top [dict get {vpa_tile M6 vpa_array M9} $level]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest [lindex [lsort -dictionary [dict keys $supply_layers]] end]
check {$highest eq $supply_top} "supply grid tops out on $supply_top (found $highest)"

# ============================================================================
# Macros and keep-outs
# ============================================================================

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Cells that reach into a macro's halo
proc halo_intruders {macro halo} {
  global cells dbu
  set box [$macro getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set found 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr found
    }
  }
  return $found
}

set srams [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]
check {[llength $srams] == 1} "one SRAM ([llength $srams] found)"
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  check {[$inst getOrient] eq "MY"} "SRAM [$inst getName] mirrored, pins toward the core (orientation [$inst getOrient])"
  check {abs([$box xMin] - [$core xMin]) <= 1} "SRAM against the west edge of the core"
  if {$level eq "vpa_tile"} {
    check {[$box yMax] <= [$die yMax] / 2 + round(2 * $dbu)} "SRAM in the lower half of the west edge"
  }
  set intruders [halo_intruders $inst $macro_halo]
  check {$intruders == 0} "no cell within the SRAM's $macro_halo um halo ($intruders found)"
}

# ============================================================================
# Utilization
# ============================================================================

if {$level eq "vpa_tile"} {
  check {$target_utilization == 0.54} "target utilization 54% (settings: $target_utilization)"
  check {abs($die_width - $die_height) < 0.001} "tile outline square ($die_width x $die_height um)"

  set metrics {}
  if {[file exists $build_dir/reports/floorplan.metrics]} {
    set channel [open $build_dir/reports/floorplan.metrics]
    set metrics [dict create {*}[read $channel]]
    close $channel
  }
  check {[dict exists $metrics utilization_pct] && abs([dict get $metrics utilization_pct] - 54.0) <= 1.5} \
    "floorplan utilization 54% within 1.5 points ([expr {[dict exists $metrics utilization_pct] ? [dict get $metrics utilization_pct] : "missing"}])"

  set area 0.0
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set placed [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  check {$placed <= 70.0} [format "placed utilization at most 70%% (%.1f%%)" $placed]
}

# ============================================================================
# Tile grid
# ============================================================================

if {$level eq "vpa_array"} {
  set ratio [expr {$die_width / $die_height}]
  check {$ratio >= 1.8 && $ratio <= 2.3} [format "die about 2:1 (%.2f)" $ratio]

  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vpa_tile" && [regexp {(?:u_tile_|g_tile\\?\[)(\d)} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  check {[dict size $tiles] == 8} "eight tiles ([dict size $tiles] found)"

  set gaps {}
  dict for {index inst} $tiles {
    check {[$inst getOrient] eq "R0"} "tile $index in R0 ([$inst getOrient])"
    set box [$inst getBBox]
    if {$index % 4 != 3 && [dict exists $tiles [expr {$index + 1}]]} {
      set east [[dict get $tiles [expr {$index + 1}]] getBBox]
      lappend gaps [um [expr {[$east xMin] - [$box xMax]}]]
      check {[$east yMin] == [$box yMin]} "tile [expr {$index + 1}] level with tile $index"
    }
    if {$index < 4 && [dict exists $tiles [expr {$index + 4}]]} {
      set north [[dict get $tiles [expr {$index + 4}]] getBBox]
      lappend gaps [um [expr {[$north yMin] - [$box yMax]}]]
      check {[$north xMin] == [$box xMin]} "tile [expr {$index + 4}] above tile $index"
    }
    set intruders [halo_intruders $inst $macro_halo]
    check {$intruders == 0} "no cell within tile $index's $macro_halo um halo ($intruders found)"
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  check {$widest <= 12.0 && $narrowest > 0.0} "channels between tiles from $narrowest to $widest um, at most 12"
}

# ============================================================================
# Pins
# ============================================================================

# Edge and offset along it of a port's first pin
proc pin_place {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {none 0}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  return [list inside 0]
}

if {$level eq "vpa_tile"} {
  set middle [expr {([$die xMax] + [$die xMin]) / 2}]
  # Diagonal groups sit at the corner of the east or west edge that faces
  # their neighbour, so that a diagonal link crosses the middle channel on
  # vertical tracks.
  set edges {n north ne east e east se east s south sw west w west nw west}
  set wrong {}
  foreach {direction edge} $edges {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match link_${direction}_* $name]} {
        continue
      }
      lassign [pin_place $name] side offset
      set corner_ok 1
      if {$direction in {ne nw}} { set corner_ok [expr {$offset > $middle}] }
      if {$direction in {se sw}} { set corner_ok [expr {$offset < $middle}] }
      if {$side ne $edge || !$corner_ok} {
        lappend wrong $name
      }
    }
  }
  check {[llength $wrong] == 0} "link pins on the edge or corner facing their neighbour ([llength $wrong] misplaced: [join [lrange $wrong 0 4] {, }])"

  # A transmit pin and the receive pin it feeds on the next copy
  set suffixes {valid stop}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend suffixes "data\[$bit\]"
  }
  set pairs {n_tx s_rx n_rx s_tx e_tx w_rx e_rx w_tx ne_tx sw_rx ne_rx sw_tx nw_tx se_rx nw_rx se_tx}
  foreach {from to} $pairs {
    set shifts {}
    foreach suffix $suffixes {
      set from_name "link_${from}_$suffix"
      set to_name   "link_${to}_$suffix"
      lappend shifts [expr {[lindex [pin_place $from_name] 1] - [lindex [pin_place $to_name] 1]}]
    }
    set shifts [lsort -unique $shifts]
    if {[regexp {^(n|s|e|w)_} $from]} {
      check {$shifts eq "0"} "link_${from}_* and link_${to}_* at the same offsets"
    } else {
      check {[llength $shifts] == 1} "link_${from}_* and link_${to}_* at one fixed shift"
    }
  }

  lassign [pin_place clk] side offset
  set half [expr {([$die yMax] + [$die yMin]) / 2}]
  check {$side eq "west" && abs($offset - $half) <= $dbu} "clk at the middle of the west edge"

  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(uop_|lsw_|res_|sts_|scan_|test_mode|rst_n)} $name] && [lindex [pin_place $name] 0] ne "west"} {
      lappend wrong $name
    }
  }
  check {[llength $wrong] == 0} "top-level interface pins on the west edge ([llength $wrong] elsewhere)"
}

if {$level eq "vpa_array"} {
  set west {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_place [$bterm getName]] side offset
    if {$side ne "west"} {
      lappend wrong [$bterm getName]
    }
    lappend west [list $offset [$bterm getName]]
  }
  check {[llength $wrong] == 0} "ports on the west edge ([llength $wrong] elsewhere)"
  set lowest [lmap item [lrange [lsort -integer -index 0 $west] 0 1] {lindex $item 1}]
  check {[lsort $lowest] eq {clk ctl_clk}} "clocks at the south end of the west edge (lowest: $lowest)"
}

# ============================================================================
# Scan chains
# ============================================================================

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan stops reachable from a net through buffers and inverters: scan
# inputs of flops, a tile's chain input and the chain output ports
proc chain_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {$master eq "vpa_tile" && [string match scan_in* $pin]} {
        lappend stops [list tile $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_lengths {}
foreach {index clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set tiles_passed {}
  set clocks {}
  set ending ""
  for {set step 0} {$step < 100000} {incr step} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      set ending "a fork or a break after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      if {$item eq "scan_out\[$index\]"} {
        set ending complete
      } else {
        set ending "ends on $item"
      }
      break
    }
    if {$kind eq "tile"} {
      set tile [$item getInst]
      set bit [regsub {.*\[(\d+)\]$} [[$item getMTerm] getName] {\1}]
      regexp {(\d)} [$tile getName] -> tile_index
      lappend tiles_passed $tile_index
      set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    dict incr scan_flops [$item getName]
    dict set clocks [clock_source [$item findITerm CLK]] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  check {$ending eq "complete"} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($ending)"
  check {[dict keys $clocks] eq $clock} "chain $index holds $clock flops only ([dict keys $clocks])"
  if {$level eq "vpa_array" && $clock eq "clk"} {
    check {$tiles_passed eq {0 1 2 3 4 5 6 7}} "chain $index passes tiles 0 to 7 in order ($tiles_passed)"
  }
  dict lappend chain_lengths $clock $length
}

set orphans 0
set doubles 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr orphans }
  if {$count > 1} { incr doubles }
}
check {$orphans == 0 && $doubles == 0} "every scan flop on exactly one chain ($orphans on none, $doubles on several)"
dict for {clock lengths} $chain_lengths {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= 1} "$clock chains balanced ($lengths)"
}

set plain {}
foreach inst $cells {
  if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0} "no plain flop left outside the chains ([llength $plain] found)"

puts "check_floorplan: $level, $failures failed"
if {$failures} {
  exit 1
}
