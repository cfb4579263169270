# ============================================================================
# ci_reports.tcl  Strict reading of a level's placement reports
# ============================================================================

# tclsh flow/tcl/ci_reports.tcl BUILD_DIR STAGE: fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. A missing report fails too.

lassign $argv build_dir stage
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "missing report $path"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Constraints that match nothing, in every stage's log
set logs [dict get {global {2_floorplan.log 3_1_global.log} place {2_floorplan.log 3_1_global.log 3_place.log}} $stage]
foreach log $logs {
  set text [read_file $build_dir/$log]
  set unmatched [regexp -all -inline -line {^.*STA-\d+\].*('[^']*' not found|no valid objects).*$} $text]
  foreach {line what} $unmatched {
    fail "$log: $line"
  }
  if {[regexp -line {^\[ERROR} $text line]} {
    fail "$log: $line"
  }
}

# Unconstrained endpoints and other timing setup problems
set text [read_file $build_dir/reports/$stage.check_setup.rpt]
if {[string trim $text] ne ""} {
  fail "check_setup: [lindex [split [string trim $text] \n] 0]"
}

# Macros and supplies
set text [read_file $build_dir/reports/$stage.metrics]
set metrics {}
foreach line [split $text \n] {
  if {[llength $line] == 2} {
    dict set metrics {*}$line
  }
}
foreach {key expected} {illegal_macros 0 unconnected_supply_pins 0 grid_VDD_connected 1 grid_VSS_connected 1} {
  if {![dict exists $metrics $key]} {
    fail "$stage.metrics has no $key"
  } elseif {[dict get $metrics $key] != $expected} {
    fail "$key is [dict get $metrics $key], expected $expected"
  }
}

if {$failures} {
  puts "ci_reports: $build_dir, $failures failed"
  exit 1
}
puts "ci_reports: $build_dir, all clean"
