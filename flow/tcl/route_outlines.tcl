# ============================================================================
# route_outlines.tcl  Die and macro outlines for the congestion picture
# ============================================================================

# The die and the database units a micron on the first line, then one macro
# a line with the routing layers that its obstructions block, all boxes as
# x0 y0 x1 y1 in um
proc write_route_outlines {file_name} {
  set block [ord::get_db_block]
  set channel [open $file_name w]
  set die [$block getDieArea]
  puts $channel [join [concat [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    [$block getDbUnitsPerMicron]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
    set box [$inst getBBox]
    puts $channel [join [concat [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
      [lsort -unique $layers]]]
  }
  close $channel
}
