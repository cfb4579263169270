# ============================================================================
# array_floorplan.tcl  Top outline, tile grid, pins, taps and grid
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

set tiles {}
foreach cell [get_cells -hierarchical -filter "ref_name == vpa_tile"] {
  set name [get_full_name $cell]
  if {![regexp {(?:u_tile_|g_tile\[)(\d)\]?} $name -> index]} {
    error "array_floorplan: tile $name has no index in its name"
  }
  dict set tiles $index [sta::sta_to_db_inst $cell]
}
if {[dict size $tiles] != 8} {
  error "array_floorplan: expected 8 tiles, found [dict size $tiles]"
}

set tile_master [[ord::get_db] findMaster vpa_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq "fakeram_256x64"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A channel runs west and east of the grid, and a bus margin north and south
set grid_width  [expr {4 * $tile_width + 3 * $channel}]
set grid_height [expr {2 * $tile_height + $channel}]
set core_height [expr {$grid_height + 2 * $bus_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set column_width [expr {($cell_area + $sram_area) / ($column_utilization * $core_height)}]
set column_width [expr {max($column_min_width, ceil($column_width / $outline_grid) * $outline_grid)}]
set die_width    [expr {2 * $core_margin + $column_width + $grid_width + 2 * $channel}]
set die_width    [expr {ceil($die_width / $outline_grid) * $outline_grid}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, column %.2f um, tile %.2f um, top cells %.1f um2" \
  $die_width $die_height $column_width $tile_width $cell_area]

# ============================================================================
# Tiles
# ============================================================================

# Tile t at column t % 4 and row t / 4, every copy in R0. The tile's pins
# sit on the 48 nm M4 and M5 tracks counted from its own origin, so each
# origin is rounded down onto that pitch; the core margin alone leaves it
# half a track off, and the router then finds no access to any tile pin.
set grid_x [expr {$core_margin + $column_width + $channel}]
set grid_y [expr {$core_margin + $bus_margin}]
set track_pitch [expr {round(0.048 * $dbu)}]
dict for {index inst} $tiles {
  set x [expr {round(($grid_x + ($index % 4) * ($tile_width + $channel)) * $dbu)}]
  set y [expr {round(($grid_y + ($index / 4) * ($tile_height + $channel)) * $dbu)}]
  $inst setOrient R0
  $inst setLocation [expr {$x - $x % $track_pitch}] [expr {$y - $y % $track_pitch}]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Write-lane registers beside their tiles
# ============================================================================

# Each tile's line-store write register (73 bits and its clock gate) and
# micro-op register are fed by the lane words and the micro-op broadcast,
# which every tile shares, and drive only their own tile's west pins. Left
# free, global placement kept all eight in the control column, so 8 x 73
# separate nets crossed the array in the 10.8 um channels (runs/
# array-clock-tree.rst, section 4). Fenced into the vertical channel west of
# each tile, the shared words still had to run down every channel to the
# fence's flops, and the ends of the channels overflowed where they meet
# the margins and the middle channel (run array-margins). Each fence now
# sits in the bus margin beside its row, at the channel's end, so the
# shared words stay in the margins and only the tile's own registered nets
# run down the channel to its pins. The logic that only these registers
# feed or are fed by (the lane select, the inverters after QN) joins them,
# since the legalizer cannot take it out of a fence to the nearest free
# row.
proc private_fanin {members levels} {
  foreach inst $members {
    dict set group [$inst getName] 1
  }
  for {set level 0} {$level < $levels} {incr level} {
    set added {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set candidate [$driver getInst]
        set master [$candidate getMaster]
        if {[dict exists $group [$candidate getName]] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set private 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $group [[$load getInst] getName]]} {
              set private 0
            }
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
        }
        if {$private} {
          dict set group [$candidate getName] 1
          lappend added $candidate
        }
      }

      # The inverters after the QN outputs, toward the tile's pins
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set candidate [$load getInst]
          set master [$candidate getMaster]
          if {![$load isInputSignal] || [dict exists $group [$candidate getName]]
              || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set private 1
          foreach input [$candidate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            set source [[$input getNet] getFirstOutput]
            if {$source eq "NULL" || ![dict exists $group [[$source getInst] getName]]} {
              set private 0
            }
          }
          if {$private} {
            dict set group [$candidate getName] 1
            lappend added $candidate
          }
        }
      }
    }
    if {[llength $added] == 0} {
      break
    }
    lappend members {*}$added
  }
  return $members
}

foreach index [lsort -integer [dict keys $tiles]] {
  set tile_box [[dict get $tiles $index] getBBox]
  set members {}
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escapes before each bracket
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_distribution.g_tile\\\[$index\\\].*" $name]
        || [string match "u_distribution.g_uop\\\[$index\\\].*" $name]
        || [string match "u_distribution.lsw_valid\\\[$index\\\]*" $name]} {
      lappend members $inst
    }
  }
  if {[llength $members] < 74} {
    error "array_floorplan: write register of tile $index has [llength $members] cells, expected at least 74"
  }
  set registers [llength $members]
  set members [private_fanin $members 6]

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set length [expr {max($lane_fence_min_length, $area / ($lane_fence_density * $lane_fence_height))}]
  set x_min [expr {[$tile_box xMin] - round(($channel - $macro_halo) * $dbu)}]
  set x_max [expr {$x_min + round($length * $dbu)}]
  if {$index < 4} {
    set y_max [expr {[$tile_box yMin] - round($macro_halo * $dbu)}]
    set y_min [expr {$y_max - round($lane_fence_height * $dbu)}]
  } else {
    set y_min [expr {[$tile_box yMax] + round($macro_halo * $dbu)}]
    set y_max [expr {$y_min + round($lane_fence_height * $dbu)}]
  }
  set region [odb::dbRegion_create $block "write_lane_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region "write_lane_$index"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: write lane %d fenced in the margin at its tile's west corner, %.1f um long, %d registers and %d cells of their own logic" \
    $index $length $registers [expr {[llength $members] - $registers}]]
}

# ============================================================================
# Control column
# ============================================================================

# The rest of the top's logic is fenced into the control column for global
# placement. Left free, the placer spread about 3,000 cells into the bus
# margins and channels (run array-margins), which lengthened the very nets
# that the margins carry. Tie cells stay free, to sit beside the edge
# tiles' unused link inputs that they hold.
set column_region [odb::dbRegion_create $block control_column]
$column_region setRegionType EXCLUSIVE
odb::dbBox_create $column_region \
  [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $column_width) * $dbu)}] [expr {round(($die_height - $core_margin) * $dbu)}]
set column_group [odb::dbGroup_create $column_region control_column]
set column_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "fakeram_256x64" || [$inst getGroup] ne "NULL"
      || [string match TIE* [$master getName]]} {
    continue
  }
  $column_group addInst $inst
  incr column_cells
}
puts "floorplan: $column_cells cells fenced into the control column"

# ============================================================================
# Microcode store
# ============================================================================

# In the north-west corner of the control column, mirrored so that its pins
# face the column's logic. The distribution leaves the column along the
# middle channel, below it.
set sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $sram] != 1} {
  error "array_floorplan: expected one fakeram_256x64, found [llength $sram]"
}
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_y [expr {$core_margin + floor(($core_height - $sram_height) / 0.27) * 0.27}]
place_macro -macro_name [get_full_name $sram] -location [list $core_margin $sram_y] -orientation MY

# Cells are kept off a strip beside the pin edge and below it, where the
# store's 139 M4 pins meet the column's logic. The rows are cut there before
# the taps, which then end them with end caps. A placement blockage would
# not cut the rows, and global placement counted it in every fence region.
set sram_box  [[$block findInst [get_full_name $sram]] getBBox]
set keepout_x [expr {[$sram_box xMax] + round(($macro_halo + $sram_keepout) * $dbu)}]
set keepout_y [expr {[$sram_box yMin] - round(($macro_halo + $sram_keepout) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout_y || [$box xMin] >= $keepout_x} {
    continue
  }
  set site    [$row getSite]
  set pitch   [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set x_min   [$box xMin]
  set x_max   [$box xMax]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  set x_start [expr {$x_min + int(ceil(double($keepout_x - $x_min) / $pitch)) * $pitch}]
  set sites   [expr {($x_max - $x_start) / $pitch}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites $pitch
  }
}

# ============================================================================
# Pins
# ============================================================================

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

# Every port is on the west edge, clocks at its south end, where the SoC's
# clock spine ends.
set west_ports [port_list {clk ctl_clk rst_n ctl_rst_n
                           s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdata*
                           m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdest* m_axis_tdata*
                           s_axil_* irq
                           scan_en test_mode scan_in* scan_out*}]
set west_start [expr {$core_margin + 1.0}]
set west_room  [expr {$sram_y - $macro_halo - $west_start}]
set west_pitch [expr {min($west_pin_pitch_max, floor($west_room / [llength $west_ports] / 0.048) * 0.048)}]

set offset [expr {0.012 + round(($west_start - 0.012) / 0.048) * 0.048}]
foreach port $west_ports {
  place_pin -pin_name $port -layer M4 -location [list 0.0 $offset] -pin_size {0.192 0.024} -force_to_die_boundary
  set offset [expr {$offset + $west_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "array_floorplan: pins without a place: $unplaced"
}

# ============================================================================
# Taps and power grid
# ============================================================================

# Rows stop a halo short of every tile and of the SRAM
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $project_root/flow/tcl/array_pdn.tcl
source $project_root/flow/tcl/bump_sources.tcl

# ============================================================================
# Reports
# ============================================================================

source $project_root/flow/tcl/stage_reports.tcl
stage_reports floorplan

set core_area [expr {($die_width - 2 * $core_margin) * $core_height}]
record_metric floorplan die_width_um $die_width
record_metric floorplan die_height_um $die_height
record_metric floorplan column_width_um $column_width
record_metric floorplan top_cell_area_um2 [format %.1f $cell_area]
record_metric floorplan scan_flops $swapped

write_db $build_dir/2_floorplan.odb
