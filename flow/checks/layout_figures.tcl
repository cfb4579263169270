# ============================================================================
# layout_figures.tcl  Utilization and Vt mix of one level
# ============================================================================

proc give_up {message} {
  puts "ERROR layout_figures: $message"
  exit 2
}

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  give_up "DB names no database"
}
set database $::env(DB)
if {![file readable $database]} {
  give_up "$database cannot be read"
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$database holds no placed block"
}

# The specification's limit, at most 35% of the cells of each level
set slvt_limit 0.35

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  if {[catch {source $::env(CHECK_CASE)} message]} {
    give_up "cannot source $::env(CHECK_CASE): $message"
  }
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Area of a box, or of its part inside the core
proc area_um2 {box {clip 0}} {
  global dbu core
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$clip} {
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0.0
  }
  return [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}

# ============================================================================
# Cells by kind and Vt class
# ============================================================================

set counts {logic 0 tap 0 fill 0}
set areas  {logic 0.0 tap 0.0 fill 0.0}
set vt_counts {LVT 0 RVT 0 SLVT 0 other 0}
set macro_names {}
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    dict incr macro_names [$master getName]
    set macro_area [expr {$macro_area + [area_um2 $box 1]}]
    continue
  }
  if {[$master isFiller]} {
    set kind fill
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $box]}]
  if {$kind ne "logic"} {
    continue
  }

  # ASAP7 names end in _L, _R or _SL for the three threshold flavours
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt_counts other
  } else {
    dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $flavour]
  }
}

# ============================================================================
# Report
# ============================================================================

set core_area  [area_um2 $core]
set logic      [dict get $counts logic]
set logic_area [dict get $areas logic]
if {$logic == 0 || $core_area <= 0.0} {
  give_up "no standard cells or no core in $database"
}
set free_area [expr {$core_area - $macro_area}]

puts "layout_figures: [$block getName] from $database"
puts ""
puts "Core and cell areas in um2 (fill and tap cells left out of the cells)"
puts [format "  %-34s %12.1f" "core" $core_area]
puts [format "  %-34s %12.1f" "macros inside the core" $macro_area]
puts [format "  %-34s %12.1f  (%d cells)" "standard cells" $logic_area $logic]
puts [format "  %-34s %12.1f  (%d cells)" "tap cells" [dict get $areas tap] [dict get $counts tap]]
puts [format "  %-34s %12.1f  (%d cells)" "fill and decap cells" [dict get $areas fill] [dict get $counts fill]]
dict for {name count} $macro_names {
  puts [format "  %-34s %12d" "macro $name" $count]
}
puts ""
puts [format "  %-34s %11.1f%%" "utilization without macros" [expr {100.0 * $logic_area / $free_area}]]
puts [format "  %-34s %11.1f%%" "utilization with macros" [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]

puts ""
puts "Standard cells by threshold voltage"
dict for {class count} $vt_counts {
  puts [format "  %-6s %8d  %5.1f%%" $class $count [expr {100.0 * $count / $logic}]]
}

set share [expr {double([dict get $vt_counts SLVT]) / $logic}]
puts ""
if {$share > $slvt_limit} {
  puts [format "FAIL  SLVT share %.1f%% of the cells of [$block getName], limit %.1f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
  exit 1
}
puts [format "PASS  SLVT share %.1f%% of the cells of [$block getName], limit %.1f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
