# ============================================================================
# bump_sources.tcl  Bump feed points on the M9 straps
# ============================================================================

# Bumps stand at a 50 um pitch from (25, 25), VDD and VSS alternating in
# both directions. Each one feeds its supply at three points on every M9
# strap of that supply under its 16 um pad. The points go to sign-off as
# power sources.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pad   8.0

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

set points {VDD {} VSS {}}
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
for {set column 0} {25.0 + 50.0 * $column + $pad <= $die_width} {incr column} {
  for {set row 0} {25.0 + 50.0 * $row + $pad <= $die_height} {incr row} {
    set x [expr {25.0 + 50.0 * $column}]
    set y [expr {25.0 + 50.0 * $row}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach strap [lsort -unique -real [dict get $straps $net]] {
      if {abs($strap - $x) <= $pad} {
        foreach offset {-6.0 0.0 6.0} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}

set channel [open $build_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $channel
puts "bump_sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
