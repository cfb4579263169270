# ============================================================================
# trunk_probe.tcl  Top clock trunk alone, estimated and globally routed
# ============================================================================

# The trunk script builds the trunk, spine and tile drivers on a placed
# stage and stops before the taps. The tiles' clock pins are then read on
# the wire estimate and again after a FastRoute pass over the trunk nets
# alone. Nothing is written back. PROBE_BUFFER, PROBE_SPACING, PROBE_SPINE,
# PROBE_WIRE, PROBE_TRUNK_WIRE, PROBE_CLOCK_LAYERS and PROBE_NDR
# (create_ndr arguments, or "none") override the level's settings.
set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
set_thread_count 4

foreach {variable setting} {
  PROBE_BUFFER       trunk_buffer
  PROBE_SPACING      trunk_spacing
  PROBE_SPINE        spine_spacing
  PROBE_WIRE         clock_wire
  PROBE_CLOCK_LAYERS clock_layers
  PROBE_NDR          trunk_ndr
  PROBE_TRUNK_WIRE   trunk_wire
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $setting $::env($variable)
  }
}
if {[info exists trunk_ndr] && $trunk_ndr eq "none"} {
  set trunk_ndr {}
}

set stage_db $::env(STAGE_DB)
read_db $build_dir/$stage_db
read_sdc $sdc_file

source $platform_dir/setRC.tcl

# The global-route parasitics scale a wide wire's resistance by its width
# but keep the layer's capacitance a micron. PROBE_WIDE_CAP scales the
# capacitance of M6 and M7, which only the trunk uses here, to bound that.
if {[info exists ::env(PROBE_WIDE_CAP)] && $::env(PROBE_WIDE_CAP) ne ""} {
  set channel [open $platform_dir/setRC.tcl]
  set rc_text [read $channel]
  close $channel
  foreach layer {M6 M7} {
    regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(PROBE_WIDE_CAP)}]
    puts [format "trunk_probe: %s capacitance %.4f fF/um" $layer [expr {$capacitance * $::env(PROBE_WIDE_CAP)}]]
  }
}
set_wire_rc -clock {*}$clock_wire
set_routing_layers -signal $signal_layers -clock $clock_layers

# With PROBE_BUILT set the stage already holds its trunk and trees, which
# are read as they are, with the top's registers by tap group.
set built [expr {[info exists ::env(PROBE_BUILT)] && $::env(PROBE_BUILT)}]
if {$built} {
  set_propagated_clock [all_clocks]
  source $project_root/flow/tcl/tap_insertion.tcl
  set tile_pin_names [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile_$index/clk}]
  set trunk_nets {}
} else {
  set trunk_only 1
  source $clock_trunk_script
}

# ============================================================================
# Tile clock pins
# ============================================================================

proc report_tile_pins {parasitics} {
  global tile_pin_names
  set arrivals {}
  foreach name $tile_pin_names {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "trunk_probe: %s %s at %.1f ps, slew %.1f ps" $parasitics $name $arrival \
      [get_property $pin slew_max_rise]]
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "trunk_probe: %s, tile clock pins at %.1f ps (%.1f to %.1f)" $parasitics \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Mean and worst register clock slew of each tap group
proc report_tap_groups {parasitics} {
  lassign [tap_groups] pins lasts
  foreach row [tap_arrivals] {
    lassign $row group count mean tap
    set worst 0.0
    foreach pin [dict get $pins $group] {
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
    }
    puts [format "trunk_probe: %s group %s, %d registers at %.1f ps, tap at %.1f ps, worst slew %.1f ps" \
      $parasitics $group $count $mean $tap $worst]
  }
}

if {$built} {
  puts "trunk_probe: $stage_db as built, clock wire $clock_wire, clock layers $clock_layers"
} else {
  puts [format "trunk_probe: %s every %.0f um, spine every %.0f um, clock wire %s, clock layers %s, rule %s" \
    $trunk_buffer $trunk_spacing $spine_spacing $clock_wire $clock_layers [expr {[info exists trunk_ndr] && [llength $trunk_ndr] ? $trunk_ndr : "default"}]]
  puts [format "trunk_probe: trunk route %.1f um, %d buffers on the trunk, %d on the spine and drops" \
    [route_length $trunk_route] [llength $trunk_insts] [llength $spine_insts]]
}

estimate_parasitics -placement
report_tile_pins estimate
if {$built} {
  report_tap_groups estimate
}

# ============================================================================
# Global route
# ============================================================================

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# FastRoute takes the trunk nets alone and honours their rule. With
# PROBE_ROUTER set to cugr the whole top is routed as the global-route
# stage routes it.
if {[info exists ::env(PROBE_ROUTER)] && $::env(PROBE_ROUTER) eq "cugr"} {
  utl::teeStringBegin
  global_route -use_cugr -congestion_iterations $congestion_iterations -allow_congestion -verbose
  set route_log [utl::teeStringEnd]
  regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow
  puts "trunk_probe: CUGR over the whole top, total wire overflow $overflow"
} else {
  set_nets_to_route [lmap net $trunk_nets {$net getName}]
  global_route -verbose
}

estimate_parasitics -global_routing
report_tile_pins "global route"
if {$built} {
  report_tap_groups "global route"
}

foreach net $trunk_nets {
  report_wire_length -net [$net getName] -global_route -verbose
}
if {!$built} {
  report_net -digits 2 [[lindex $trunk_nets 2] getName]
}
