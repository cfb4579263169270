# ============================================================================
# timing_classes.tcl  Failing paths grouped by start and end class
# ============================================================================

# A pin's class is its top port, the tile pin's name for a tile, or the
# first two levels of its instance's name with indices dropped (the leaf
# cell's own name is never part of it).
proc timing_class {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq "vpa_tile"} {
    return "tile [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
  }
  set levels [split [regsub -all {\\?\[\d+\\?\]} [get_full_name $cell] {}] .]
  if {[llength $levels] > 2} {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

# Every endpoint below zero slack once, by its worst path. Writes the totals
# and one line a start and end class pair, worst first.
proc report_timing_classes {file_name title delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [dict create]
  set count [dict create]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set key [list [timing_class [get_property $path startpoint]] [timing_class [get_property $path endpoint]]]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    set total [expr {$total + $slack}]
  }
  set channel [open $file_name a]
  puts $channel "$title: [llength $paths] endpoints below 0, total [format %.1f $total] ps"
  puts $channel [format "  %-40s %-40s %8s %10s" start end endpoints "worst ps"]
  set order [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]]
  foreach item $order {
    lassign [lindex $item 0] start end
    puts $channel [format "  %-40s %-40s %8d %10.1f" $start $end [dict get $count [lindex $item 0]] [lindex $item 1]]
  }
  puts $channel ""
  close $channel
}

# Setup in func and shift at the slow corner, hold in both at the fast one.
# Shift leaves scan_en free, as its repair does, because OpenSTA passes no
# clock through a gate whose SE is held at 1. The flow's own view is read
# back at the end.
proc stage_timing_classes {stage parasitics} {
  global report_dir
  set file_name $report_dir/$stage.classes.rpt
  file delete $file_name
  foreach mode {func shift} {
    read_mode_sdc $mode
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
    estimate_parasitics $parasitics
    report_timing_classes $file_name "$mode setup, slow" max slow
    report_timing_classes $file_name "$mode hold, fast" min fast
  }
  read_mode_sdc ""
  estimate_parasitics $parasitics
}
