# ============================================================================
# tile_floorplan.tcl  Tile outline, SRAM, pins, taps and grid
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/stage_setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops
# ============================================================================

source $project_root/flow/tcl/scan_swap.tcl

set tie_pins [concat [get_lib_pins */TIELOx1_ASAP7_75t_L/L] [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]]
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation 0.5 $tie_pin
}

# Port buffers, placed with the rest
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_needed [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set die_side    [expr {round(($core_needed + 2 * $core_margin) / $outline_grid) * $outline_grid}]
if {[info exists ::env(DIE_SIDE)] && $::env(DIE_SIDE) ne ""} {
  set die_side $::env(DIE_SIDE)
}
set core_top [expr {$die_side - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set core_side [expr {$die_side - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
puts [format "floorplan: die %.2f um square, cells %.1f um2, SRAM %.1f um2, utilization %.1f%%" \
  $die_side $cell_area $macro_area [expr {100 * $utilization}]]

# ============================================================================
# Pins
# ============================================================================

# Bus bits in index order
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pins at a fixed pitch along one edge, from an offset measured from the
# die's lower-left corner. Offsets are snapped to the edge's track grid, and
# the grids of opposite edges coincide.
proc place_pin_row {ports edge start pitch} {
  global die_side
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set offset [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 $offset];       set size {0.192 0.024} }
      east  { set location [list $die_side $offset]; set size {0.192 0.024} }
      south { set location [list $offset 0.0];       set size {0.024 0.192} }
      north { set location [list $offset $die_side]; set size {0.024 0.192} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

proc link_group {direction side} {
  return [port_list [list link_${direction}_${side}_valid link_${direction}_${side}_data* link_${direction}_${side}_stop]]
}

set middle [expr {$die_side / 2.0}]
set group_length [expr {[llength [link_group n tx]] * $link_pin_pitch}]

# ============================================================================
# Line store
# ============================================================================

# Against the west edge in the lower half, mirrored so that its pins, all on
# its left edge, face the core. It stands clear of the south-west corner,
# whose west edge carries the south-west link pins (below), with the
# halo and a row of cells between them.
set sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $sram] != 1} {
  error "tile_floorplan: expected one fakeram_256x64, found [llength $sram]"
}
set sram_y [expr {ceil(($corner_pin_offset + 2 * $group_length + $macro_halo) / $outline_grid) * $outline_grid}]
place_macro -macro_name [get_full_name $sram] -location [list $core_margin $sram_y] -orientation MY
set sram_inst [$block findInst [get_full_name $sram]]
set sram_box  [$sram_inst getBBox]
set sram_top  [expr {double([$sram_box yMax]) / $dbu}]
set sram_east [expr {double([$sram_box xMax]) / $dbu}]


# North and south links, at the middle of their edges. Each transmit group
# faces the matching receive group of the neighbour at the same offset.
place_pin_row [concat [link_group n tx] [link_group n rx]] north [expr {$middle - $group_length}] $link_pin_pitch
place_pin_row [concat [link_group s rx] [link_group s tx]] south [expr {$middle - $group_length}] $link_pin_pitch

# Diagonal links, at the corners of the east and west edges. A diagonal
# link then runs up a vertical channel and crosses the middle channel
# once, on vertical tracks, instead of running along it beside the top's
# micro-op and lane buses (runs/array-first-route.rst, section 5). The
# upper groups are the lower groups shifted by a fixed distance, so that
# the wires across a channel crossing run in parallel.
set low_corner  $corner_pin_offset
set high_corner [expr {$die_side - $corner_pin_offset - 2 * $group_length}]
place_pin_row [concat [link_group nw tx] [link_group nw rx]] west $high_corner $link_pin_pitch
place_pin_row [concat [link_group ne tx] [link_group ne rx]] east $high_corner $link_pin_pitch
place_pin_row [concat [link_group sw rx] [link_group sw tx]] west $low_corner  $link_pin_pitch
place_pin_row [concat [link_group se rx] [link_group se tx]] east $low_corner  $link_pin_pitch

# Clock at the middle of the west edge, east and west links just above it,
# clear of the SRAM.
place_pin_row clk west $middle $link_pin_pitch
set link_start [expr {$middle + 2 * $link_pin_pitch}]
set west_end [place_pin_row [concat [link_group w tx] [link_group w rx]] west $link_start $link_pin_pitch]
place_pin_row [concat [link_group e rx] [link_group e tx]] east $link_start $link_pin_pitch

# Top-level interface on the rest of the west edge
set west_ports [port_list {lsw_valid lsw_addr* lsw_data* lsw_last lsw_ready
                           uop_valid uop_load uop_addr* uop_sel uop_hold uop_data*
                           res_ready res_valid res_afull res_data*
                           sts_*
                           scan_en scan_in* scan_out* rst_n}]
set west_start [expr {$west_end + 4 * $link_pin_pitch}]
set west_room  [expr {$high_corner - 4 * $link_pin_pitch - $west_start}]
set west_pitch [expr {min($west_pin_pitch_max, floor($west_room / [llength $west_ports] / 0.048) * 0.048)}]
if {$west_pitch < 0.096} {
  error "tile_floorplan: [llength $west_ports] west pins do not fit in $west_room um"
}
place_pin_row $west_ports west $west_start $west_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "tile_floorplan: pins without a place: $unplaced"
}

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $project_root/flow/tcl/tile_pdn.tcl

# ============================================================================
# Reports
# ============================================================================

source $project_root/flow/tcl/stage_reports.tcl
stage_reports floorplan

record_metric floorplan die_side_um $die_side
record_metric floorplan cell_area_um2 [format %.1f $cell_area]
record_metric floorplan macro_area_um2 [format %.1f $macro_area]
record_metric floorplan utilization_pct [format %.2f [expr {100 * $utilization}]]
record_metric floorplan scan_flops $swapped

write_db $build_dir/2_floorplan.odb
