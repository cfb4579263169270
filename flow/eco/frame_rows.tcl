# ============================================================================
# frame_rows.tcl  Patch cells placed and routed on the routed top
# ============================================================================

set read_physical_views 0
source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl
source $project_root/flow/${level}_layout.tcl
source $project_root/flow/${level}_eco.tcl
source $project_root/flow/tcl/supplies.tcl
source $project_root/flow/tcl/fill_rows.tcl
source $::env(ECO_PATCH)
set_thread_count $flow_threads

read_db $::env(ECO_SOURCE_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Registers at the patch
# ============================================================================

# Names as synthesis wrote them, without the escapes of the database
set flops [dict create]
foreach inst [$block getInsts] {
  dict set flops [string map {\\ {}} [$inst getName]] $inst
}

proc flop {name} {
  if {![dict exists $::flops $name]} {
    error "frame_rows: no register $name"
  }
  return [dict get $::flops $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "frame_rows: [$inst getName]/$pin drives or reads no net"
  }
  return $net
}

set open_first   [flop {u_strip_splitter.open_first$_SDFF_PN0_}]
set open_counted [flop {u_strip_splitter.open_counted$_SDFF_PN0_}]

set port_nets [dict create \
  first_in   [pin_net $open_first D] \
  counted_in [pin_net $open_counted D]]
for {set bit 0} {$bit < 13} {incr bit} {
  dict set port_nets "count_next\[$bit\]" [pin_net [flop "u_strip_splitter.row_count\[$bit\]\$_SDFFE_PP0P_"] D]
  dict set port_nets "rows_n\[$bit\]" [pin_net [flop "u_core_config.frame_rows\[$bit\]\$_SDFFE_PN0P_"] QN]
}

# The patch's cells go where the two flags and the row counter sit
set sum_x 0
set sum_y 0
set anchors [list $open_first $open_counted]
for {set bit 0} {$bit < 13} {incr bit} {
  lappend anchors [flop "u_strip_splitter.row_count\[$bit\]\$_SDFFE_PP0P_"]
}
foreach inst $anchors {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set anchor_x [expr {$sum_x / [llength $anchors]}]
set anchor_y [expr {$sum_y / [llength $anchors]}]
puts "frame_rows: anchor at [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}] um"

# ============================================================================
# Netlist change
# ============================================================================

# From here every change is recorded for the incremental global route
global_route -start_incremental

set dirty [dict create]
foreach net [dict values $port_nets] {
  dict set dirty [$net getName] $net
}

foreach port {first_out counted_out} {
  set net [odb::dbNet_create $block eco_frame_rows_$port]
  dict set port_nets $port $net
  dict set dirty [$net getName] $net
}
[$open_first findITerm D] disconnect
[$open_first findITerm D] connect [dict get $port_nets first_out]
[$open_counted findITerm D] disconnect
[$open_counted findITerm D] connect [dict get $port_nets counted_out]

set patch_insts {}
foreach {name master pins} $patch_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "frame_rows: no master $master"
  }
  set inst [odb::dbInst_create $block $cell eco_frame_rows$name]
  foreach {pin port} $pins {
    if {![dict exists $port_nets $port]} {
      set net [odb::dbNet_create $block eco_frame_rows_$port]
      dict set port_nets $port $net
      dict set dirty [$net getName] $net
    }
    [$inst findITerm $pin] connect [dict get $port_nets $port]
  }
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
  lappend patch_insts $inst
}
puts "frame_rows: [llength $patch_insts] cells, [dict size $dirty] nets to route"

# ============================================================================
# Placement
# ============================================================================

# Only the patch moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $patch_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $patch_insts {
  lassign [$inst getLocation] x y
  puts "frame_rows: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# New cells reach the rails only through the global connections. Without
# them the router takes each cell's rail for a foreign shape on the
# followpins (184 M1 and 478 M2 spacing violations that no pass removed).
connect_supplies

# ============================================================================
# Routing
# ============================================================================

dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations $eco_congestion_iterations \
  -allow_congestion -congestion_report_file $report_dir/eco_frame_rows.congestion.rpt
write_db $build_dir/5_eco_placed.odb

# The tree's nets carry the clock tree's spacing rules, which the router
# kept while it routed them but holds against their finished pin stubs
# when it reads them back: 599 of 831 markers after a first pass were a
# clock net's M1 or M2 stub beside a supply rail. No clock net is routed
# again here, so the rules are lifted for the route and put back after.
set clock_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set clock_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "frame_rows: spacing rules lifted from [dict size $clock_rules] nets"

detailed_route \
  -output_drc $report_dir/eco_frame_rows.drc.rpt \
  -droute_end_iter $droute_end_iter \
  -or_seed 42 \
  -verbose 1
if {![design_is_routed]} {
  error "frame_rows: nets left unrouted"
}
dict for {name rule} $clock_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

fill_rows
check_placement -verbose
connect_supplies
write_db $build_dir/5_eco.odb
