# ============================================================================
# run.tcl  Reading of the router's marker report by flow/tcl/eco_markers.tcl
# ============================================================================

# tclsh tests/markers/run.tcl REPORT COUNT SUMMARY: the report must read as
# COUNT markers with the given summary. tclsh tests/markers/run.tcl REPORT
# unread: reading it must fail.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/tcl/eco_markers.tcl

lassign $argv report expected summary
if {$expected eq "unread"} {
  if {[catch {route_markers $report} message]} {
    puts "markers: $report refused: $message"
    exit 0
  }
  puts "markers: FAIL, $report was read"
  exit 1
}
set markers [route_markers $report]
set got [marker_summary $markers]
if {[llength $markers] != $expected || $got ne $summary} {
  puts "markers: FAIL, $report reads [llength $markers] markers ($got), expected $expected ($summary)"
  exit 1
}
foreach marker $markers {
  if {[llength [dict get $marker box]] != 4 || [llength [dict get $marker srcs]] == 0} {
    puts "markers: FAIL, a marker of $report lacks its box or sources: $marker"
    exit 1
  }
}
puts "markers: $report reads $expected markers ($got)"
