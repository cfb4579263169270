# ============================================================================
# ir_map.tcl  Static IR map of one level at the virus load
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A missing or unreadable input stops the run with a non-zero exit. Under
# -gui, openroad ends with status 0 after an exit command, so the run
# stops by an error instead.
proc give_up {message} {
  error "ir_map: $message"
}

set ir_dir        [setting IR_DIR $project_root/build/ir/$level]
set activity_file [setting IR_ACTIVITY $project_root/build/ir/activity/$level.tsv]
set tile_ir_dir   [setting TILE_IR_DIR $project_root/build/ir/vpa_tile]
file mkdir $ir_dir

set stage_db [setting STAGE_DB ""]
if {$stage_db eq ""} {
  foreach candidate {6_final.odb 5_route.odb 4_cts.odb 3_place.odb} {
    if {[file exists $build_dir/$candidate]} {
      set stage_db $candidate
      break
    }
  }
}
if {$stage_db eq "" || ![file exists $build_dir/$stage_db]} {
  give_up "no database of $level in $build_dir"
}
foreach file [list $activity_file $project_root/signoff/$level.limits.toml] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# ============================================================================
# Tile power
# ============================================================================

# The top gives every tile copy the power of the tile's own sign-off run
# (its workload on the final netlist, line store included), which is also
# what sign-off's top run counts for each copy. The report must belong to
# the tile database beside this build, or the figure is another layout's.
set tile_power  0.0
set tile_report [setting TILE_REPORT $project_root/build/signoff/vpa_tile/report.json]
if {$level eq "vpa_array"} {
  package require json
  if {![file readable $tile_report]} {
    give_up "cannot read the tile's power: no $tile_report (run signoff on the tile first)"
  }
  set channel [open $tile_report]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    give_up "cannot read the tile's power: $tile_report is not a sign-off report"
  }
  if {![dict exists $report name] || [dict get $report name] ne "vpa_tile"} {
    give_up "cannot read the tile's power: $tile_report is not a report of vpa_tile"
  }
  if {![dict exists $report checks power status] || [dict get $report checks power status] ne "pass"} {
    give_up "cannot read the tile's power: the power check did not pass in $tile_report"
  }
  if {![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]]} {
    give_up "cannot read the tile's power: no power_mw in $tile_report"
  }
  set tile_power [dict get $report figures power_mw]
  if {$tile_power <= 0.0} {
    give_up "the tile draws nothing: power_mw is $tile_power in $tile_report"
  }

  set tile_db [file dirname $build_dir]/vpa_tile/6_final.odb
  set reported_db ""
  if {[dict exists $report inputs]} {
    dict for {name digest} [dict get $report inputs] {
      if {[string match */vpa_tile/6_final.odb $name]} {
        set reported_db $digest
      }
    }
  }
  if {$reported_db eq "" || ![file readable $tile_db]
      || [lindex [exec sha256sum $tile_db] 0] ne $reported_db} {
    give_up "cannot read the tile's power: $tile_report was not made from $tile_db"
  }
  puts [format "ir_map: tile power %.3f mW a copy, from %s" $tile_power $tile_report]
}

# ============================================================================
# Views and limits
# ============================================================================

set read_physical_views 0
set view_corners {slow}
source $project_root/flow/$level.tcl
source $project_root/flow/tcl/read_views.tcl

# Supply of the slow corner, from the cells' Liberty
set channel [open $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz rb]
zlib push gunzip $channel
set supply ""
while {[gets $channel line] >= 0} {
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> supply]} {
    break
  }
}
close $channel
if {$supply eq ""} {
  give_up "no nominal voltage in the slow-corner Liberty"
}

# Value of KEY in SECTION of a limits file
proc limit_value {file section key} {
  set channel [open $file]
  set current ""
  set found ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*\[([^\]]+)\]} $line -> current
    if {$current eq $section && [regexp "^\\s*[string map {. \\.} $key]\\s*=\\s*(\[0-9.eE+-\]+)" $line -> found]} {
      break
    }
  }
  close $channel
  if {$found eq ""} {
    give_up "no $section.$key in $file"
  }
  return $found
}

set limits_file     $project_root/signoff/$level.limits.toml
set level_limit_pct [limit_value $limits_file limits ir_drop_pct]
set sram_extra_mw   [limit_value $limits_file power macro_mw.fakeram_256x64]

# Both levels' drops added at a clock-tree cell, on each rail
set clock_limit_pct 2.0

# Design budgets of the clock-tree cells at each level, reported only
set clock_budget_pct [dict get {vpa_tile 0.3 vpa_array 1.7} $level]

# ============================================================================
# Design
# ============================================================================

read_db $build_dir/$stage_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts "ir_map: $level from $build_dir/$stage_db, supply $supply V"

set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance. The grid analysis reads the
# layers' sheet resistance, so they get sign-off's 0.401 ohm a square, the
# value of M7.
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.401
}
estimate_parasitics -placement

set keys(-corner) slow
set scene [sta::parse_scene keys]

# ============================================================================
# Activity
# ============================================================================

# Toggles a clk cycle of every register bit and port in the workload run,
# set on the matching flop outputs and ports. STA spreads them through the
# logic. Duty is taken as 0.5.
set rates {}
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [llength [split $line \t]] != 2} {
    continue
  }
  lassign [split $line \t] name rate
  dict set rates $name $rate
}
close $channel
if {[dict size $rates] == 0} {
  give_up "no rates in $activity_file"
}

set period [sta::clock_min_period [sta::cmd_mode]]

# The database escapes brackets in names, which STA and the trace do not
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc rtl_name {inst} {
  return [regsub {\$_[A-Za-z0-9_]+_$} [plain_name $inst] ""]
}

set flop_pins {}
set matched 0
set rate_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {$output eq "NULL"} {
    continue
  }
  set pin [sta::find_pin "[plain_name $inst]/[[$output getMTerm] getName]"]
  if {$pin eq "NULL"} {
    give_up "STA has no pin [plain_name $inst]/[[$output getMTerm] getName]"
  }
  set name [rtl_name $inst]
  if {[dict exists $rates $name]} {
    set rate [dict get $rates $name]
    sta::set_power_pin_activity $pin [expr {$rate / $period}] 0.5
    set rate_sum [expr {$rate_sum + $rate}]
    incr matched
  } else {
    lappend flop_pins $pin
  }
}
if {$matched == 0} {
  give_up "no flop of $level matches $activity_file"
}
set flop_mean [expr {$rate_sum / $matched}]
foreach pin $flop_pins {
  sta::set_power_pin_activity $pin [expr {$flop_mean / $period}] 0.5
}
puts [format "ir_map: %d of %d flops from the workload, mean %.4f toggles a cycle, the rest at the mean" \
  $matched [expr {$matched + [llength $flop_pins]}] $flop_mean]

# Inputs, and at the top the tiles' outputs, from the same run
set ports_set 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [plain_name $bterm]
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set rate $flop_mean
  if {[dict exists $rates $name]} {
    set rate [dict get $rates $name]
    incr ports_set
  }
  sta::set_power_input_port_activity $port [expr {$rate / $period}] 0.5
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpa_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[plain_name $inst].[plain_name [$iterm getMTerm]]"
    if {[$iterm isOutputSignal] && [dict exists $rates $name]} {
      set pin [sta::find_pin "[plain_name $inst]/[plain_name [$iterm getMTerm]]"]
      sta::set_power_pin_activity $pin [expr {[dict get $rates $name] / $period}] 0.5
      incr ports_set
    }
  }
}
puts "ir_map: $ports_set ports and tile outputs from the workload"

# ============================================================================
# Power
# ============================================================================

set cell_power [lindex [sta::design_power $scene] 3]
set extra_power 0.0

# SRAMs draw the limits file's active power on top of their Liberty power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $sram_extra_mw / 1000.0}]
    set extra_power [expr {$extra_power + $sram_extra_mw / 1000.0}]
  }
}

# Every tile copy draws the tile's sign-off power, read above
set tile_count 0
if {$level eq "vpa_array"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpa_tile"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power / 1000.0}]
      incr tile_count
    }
  }
  if {$tile_count != 8} {
    give_up "$tile_count tile copies found, 8 expected"
  }

  # The analysis puts a copy's current on one node at the middle of each
  # supply pin shape. Pieces of the 5.4 um strap pitch are added over the
  # tile's M6 pin straps, in memory only, so that the current enters along
  # the straps, as the tile's cells draw it, and not down the middle. Each
  # whole strap keeps its own node among the pieces.
  set master [[ord::get_db] findMaster vpa_tile]
  set piece  [expr {round(5.4 * $dbu)}]
  set pieces 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set length [expr {[$box xMax] - [$box xMin]}]
        if {$length < [$box yMax] - [$box yMin]} {
          continue
        }
        set count [expr {max(1, $length / $piece)}]
        for {set index 0} {$index < $count} {incr index} {
          odb::dbBox_create $mpin [$box getTechLayer] \
            [expr {[$box xMin] + $length * $index / $count}] [$box yMin] \
            [expr {[$box xMin] + $length * ($index + 1) / $count}] [$box yMax]
          incr pieces
        }
      }
    }
  }
  puts "ir_map: $pieces pieces added to the tile's supply pins"
}

# The map runs at the virus power itself (scale 1.0). The limits file's
# budgets are the limits at 1.25 times that power, divided by 1.25.
set total_mw [expr {1000.0 * ($cell_power + $extra_power) + $tile_count * $tile_power}]
set channel [open $ir_dir/power.tsv w]
puts $channel "# virus-load power of $level from $stage_db, slow corner, mW"
puts $channel [format "cells_mw\t%.3f" [expr {1000.0 * $cell_power}]]
puts $channel [format "sram_extra_mw\t%.3f" [expr {1000.0 * $extra_power}]]
puts $channel [format "tiles_mw\t%.3f" [expr {$tile_count * $tile_power}]]
puts $channel [format "total_mw\t%.3f" $total_mw]
puts $channel "scale\t1.0"
puts $channel "cell_activity\t$activity_file"
if {$tile_count} {
  puts $channel "tile_power_from\t$tile_report"
}
puts $channel [format "flop_toggles_mean\t%.4f" $flop_mean]
close $channel

set power_text [format "%.2f mW at 1.0 times the virus load" $total_mw]
puts [format "ir_map: power %s, slow corner" $power_text]
puts [format "ir_map:   cells and SRAM Liberty %.2f mW, by STA from the register toggles of %s" \
  [expr {1000.0 * $cell_power}] $activity_file]
puts [format "ir_map:   SRAM activity %.2f mW, from %s" [expr {1000.0 * $extra_power}] $limits_file]
if {$tile_count} {
  puts [format "ir_map:   tiles %d x %.2f mW, from %s" $tile_count $tile_power $tile_report]
}
report_power -corner slow > $ir_dir/power.rpt

# ============================================================================
# Supply sources
# ============================================================================

# Centres of the supply straps of NET on LAYER, along AXIS (x or y)
proc strap_centres {net layer axis} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        if {$axis eq "x"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  return [lsort -unique -real $centres]
}

# Points a net is fed at, as {x y} in um
set sources {VDD {} VSS {}}
if {$level eq "vpa_tile"} {
  # The top's M7 straps land on the M6 straps at the 5.4 um pitch of the
  # tile's own M5 straps. Their phase changes from column to column, so
  # the tile is fed where its M6 straps cross its M5 straps.
  set source_size 0.2
  foreach net {VDD VSS} {
    foreach x [strap_centres $net M5 x] {
      foreach y [strap_centres $net M6 y] {
        dict lappend sources $net [list $x $y]
      }
    }
  }
} else {
  # The bump points that the floorplan wrote for sign-off
  set source_size 1.6
  if {![file readable $build_dir/power_sources.toml]} {
    give_up "cannot read $build_dir/power_sources.toml"
  }
  set channel [open $build_dir/power_sources.toml]
  while {[gets $channel line] >= 0} {
    if {[regexp {^sources\.(VDD|VSS) = (.*)$} $line -> net list]} {
      foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        dict lappend sources $net [list $x $y]
      }
    }
  }
  close $channel
}

# A test case may change the sources or the limits here
set case_file [setting IR_CASE ""]
if {$case_file ne ""} {
  puts "ir_map: case $case_file"
  source $case_file
}

foreach net {VDD VSS} {
  if {[llength [dict get $sources $net]] == 0} {
    give_up "no source for $net"
  }
  puts "ir_map: $net fed at [llength [dict get $sources $net]] points"
}

# ============================================================================
# Analysis
# ============================================================================

set rail_voltage [dict create VDD $supply VSS 0.0]
set heat_maps [expr {$level eq "vpa_array"}]
if {$heat_maps && ![gui::enabled]} {
  give_up "the top's map needs the GUI's heat map: run openroad -gui with QT_QPA_PLATFORM=offscreen"
}

foreach net {VDD VSS} {
  set channel [open $ir_dir/$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $channel [format "%.4f,%.4f,%.3f,%s" {*}$point $source_size [dict get $rail_voltage $net]]
  }
  close $channel

  set_pdnsim_net_voltage -net $net -voltage [dict get $rail_voltage $net]
  analyze_power_grid -net $net -corner slow -vsrc $ir_dir/$net.vsrc \
    -voltage_file $ir_dir/$net.voltage.csv
}

# The top's drop where it feeds the tiles, on M7 in bins of the strap pitch.
# The heat map is rebuilt for the second net, or it keeps the first one's.
set bin 5.4
if {$heat_maps} {
  gui::set_heatmap IRDrop Layer M7
  gui::set_heatmap IRDrop GridX $bin
  gui::set_heatmap IRDrop GridY $bin
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $ir_dir/$net.M7.csv
  }
}

# ============================================================================
# Drop of every cell
# ============================================================================

# Drop or bounce in V of every instance, from a voltage file
proc instance_drops {net} {
  global ir_dir supply
  set drops {}
  set channel [open $ir_dir/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $drops $name] || $drop > [dict get $drops $name]} {
      dict set drops $name $drop
    }
  }
  close $channel
  if {[dict size $drops] == 0} {
    give_up "empty voltage file $ir_dir/$net.voltage.csv"
  }
  return $drops
}

proc percent {volts} {
  global supply
  return [expr {100.0 * $volts / $supply}]
}

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach net {VDD VSS} {
  set drops($net) [instance_drops $net]
  set worst_name ""
  set worst 0.0
  dict for {name drop} $drops($net) {
    if {$drop > $worst} {
      set worst $drop
      set worst_name $name
    }
  }
  set worst_pct($net) [percent $worst]

  # The level's own limit is judged by signoff's ir check; this map only
  # reports against it, and its drops feed the clock-tree sum below
  puts [format "NOTE  %s worst %s %.2f mV, %.3f%% of %s V, level limit %.2f%% judged by signoff (%s), power %s" $level \
    [dict get {VDD drop VSS bounce} $net] [expr {1000.0 * $worst}] $worst_pct($net) $supply $level_limit_pct \
    $worst_name $power_text]
}

# ============================================================================
# Clock-tree cells
# ============================================================================

# Buffers, inverters and clock gates between the clock ports and the clock
# pins of flops, SRAMs and tiles. The tree builder's dummy loads drive
# nothing and are left out.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set clock_cells {}
set seen {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set gate   [string match ICG* [$master getName]]
    if {[$master isBlock] || (!$gate && [$inst findITerm CLK] ne "NULL")} {
      continue
    }
    set drives 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
        set drives [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1}]
      }
    }
    if {$drives} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
puts "ir_map: [dict size $clock_cells] clock-tree cells in $level"

# Each clock-tree cell's own drop and bounce
set own_worst {VDD 0.0 VSS 0.0}
set channel [open $ir_dir/clock_cells.csv w]
puts $channel "cell,x_um,y_um,vdd_drop_mv,vss_bounce_mv"
dict for {name inst} $clock_cells {
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  foreach net {VDD VSS} {
    if {![dict exists $drops($net) $name]} {
      give_up "clock-tree cell $name has no $net voltage"
    }
    if {[dict get $drops($net) $name] > [dict get $own_worst $net]} {
      dict set own_worst $net [dict get $drops($net) $name]
    }
  }
  puts $channel [format "%s,%.3f,%.3f,%.4f,%.4f" $name $x $y \
    [expr {1000.0 * [dict get $drops(VDD) $name]}] [expr {1000.0 * [dict get $drops(VSS) $name]}]]
}
close $channel
puts [format "ir_map: clock-tree cells of %s alone, worst drop %.3f%%, bounce %.3f%%, design budget %.1f%%" \
  $level [percent [dict get $own_worst VDD]] [percent [dict get $own_worst VSS]] $clock_budget_pct]

# ============================================================================
# Both levels at every clock-tree cell
# ============================================================================

# Heat-map bins of one net in V, as a dict of bin index pairs. The dump
# picks its unit from the values, so it is read from the header.
proc read_heat_map {file} {
  global bin
  set values {}
  set channel [open $file]
  if {![regexp {\((u|m|)V\)} [gets $channel] -> unit]} {
    give_up "no unit in the header of $file"
  }
  set scale [dict get {u 1e-6 m 1e-3 "" 1.0} $unit]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set column [expr {int(floor(($x0 + $x1) / 2.0 / $bin))}]
    set row    [expr {int(floor(($y0 + $y1) / 2.0 / $bin))}]
    dict set values "$column $row" [expr {$value * $scale}]
  }
  close $channel
  if {[dict size $values] == 0} {
    give_up "empty heat map $file"
  }
  return $values
}

# Value of the bin at a point, else of the nearest bin within two pitches
proc map_value {values x y} {
  global bin
  set column [expr {int(floor($x / $bin))}]
  set row    [expr {int(floor($y / $bin))}]
  set best ""
  set best_distance 1e9
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {[dict exists $values $key] && $dx * $dx + $dy * $dy < $best_distance} {
        set best_distance [expr {$dx * $dx + $dy * $dy}]
        set best [dict get $values $key]
      }
    }
  }
  if {$best eq ""} {
    give_up [format "no M7 node near (%.1f, %.1f)" $x $y]
  }
  return $best
}

if {$level eq "vpa_array"} {
  if {![file readable $tile_ir_dir/clock_cells.csv]} {
    give_up "no clock-tree cells of the tile in $tile_ir_dir"
  }
  set tile_cells {}
  set channel [open $tile_ir_dir/clock_cells.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend tile_cells [split $line ,]
  }
  close $channel
  if {[llength $tile_cells] == 0} {
    give_up "the tile has no clock-tree cells in $tile_ir_dir/clock_cells.csv"
  }

  # The tile's drops come from the tile's own map, at that map's power
  set tile_map_mw ""
  if {[file readable $tile_ir_dir/power.tsv]} {
    set channel [open $tile_ir_dir/power.tsv]
    while {[gets $channel line] >= 0} {
      regexp {^total_mw\t([0-9.eE+-]+)} $line -> tile_map_mw
    }
    close $channel
  }
  if {$tile_map_mw eq ""} {
    give_up "no power of the tile's own map in $tile_ir_dir/power.tsv"
  }
  puts [format "ir_map: clock-tree sum, tile part from the tile's own map at %.2f mW (%s), top part at %s" \
    $tile_map_mw $tile_ir_dir $power_text]
  foreach net {VDD VSS} {
    set top_map($net) [read_heat_map $ir_dir/$net.M7.csv]
  }

  set sums {}

  # Tile cells, through the tile's map placed at each copy's origin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpa_tile"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      give_up "[$inst getName] in [$inst getOrient]: only R0 copies are mapped"
    }
    set origin_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set origin_y [expr {double([[$inst getBBox] yMin]) / $dbu}]
    foreach cell $tile_cells {
      lassign $cell name x y tile_vdd tile_vss
      set top_x [expr {$origin_x + $x}]
      set top_y [expr {$origin_y + $y}]
      lappend sums [list [$inst getName] $name $top_x $top_y \
        [map_value $top_map(VDD) $top_x $top_y] [map_value $top_map(VSS) $top_x $top_y] \
        [expr {$tile_vdd / 1000.0}] [expr {$tile_vss / 1000.0}]]
    }
  }

  # The top's own cells, from its own voltage files
  dict for {name inst} $clock_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sums [list top $name $x $y [dict get $drops(VDD) $name] [dict get $drops(VSS) $name] 0.0 0.0]
  }

  # Each rail is judged on its own, as the level limits are. VDD drop and
  # VSS bounce together are what the cell's delay sees, and are reported.
  set worst {VDD 0.0 VSS 0.0 both 0.0}
  set worst_text {VDD "" VSS "" both ""}
  set over {VDD 0 VSS 0}
  set channel [open $ir_dir/clock_sum.csv w]
  puts $channel "copy,cell,x_um,y_um,top_vdd_mv,top_vss_mv,tile_vdd_mv,tile_vss_mv,vdd_pct,vss_pct,both_pct"
  foreach entry $sums {
    lassign $entry copy name x y top_vdd top_vss tile_vdd tile_vss
    set total [dict create VDD [expr {$top_vdd + $tile_vdd}] VSS [expr {$top_vss + $tile_vss}]]
    dict set total both [expr {[dict get $total VDD] + [dict get $total VSS]}]
    puts $channel [format "%s,%s,%.3f,%.3f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f" $copy $name $x $y \
      [expr {1000.0 * $top_vdd}] [expr {1000.0 * $top_vss}] [expr {1000.0 * $tile_vdd}] \
      [expr {1000.0 * $tile_vss}] [percent [dict get $total VDD]] [percent [dict get $total VSS]] \
      [percent [dict get $total both]]]
    foreach part {VDD VSS both} {
      if {$part ne "both" && [percent [dict get $total $part]] > $clock_limit_pct} {
        dict incr over $part
      }
      if {[dict get $total $part] > [dict get $worst $part]} {
        dict set worst $part [dict get $total $part]
        dict set worst_text $part [format "%s %s at (%.1f, %.1f), top %.2f + %.2f mV, tile %.2f + %.2f mV" \
          $copy $name $x $y [expr {1000.0 * $top_vdd}] [expr {1000.0 * $top_vss}] \
          [expr {1000.0 * $tile_vdd}] [expr {1000.0 * $tile_vss}]]
      }
    }
  }
  close $channel

  foreach net {VDD VSS} {
    verdict [expr {[dict get $over $net] == 0}] \
      [format "clock-tree cells, both levels, %s %s: worst %.2f mV, %.3f%%, limit %.1f%% (%d of %d cells over)" \
      $net [dict get {VDD drop VSS bounce} $net] [expr {1000.0 * [dict get $worst $net]}] \
      [percent [dict get $worst $net]] $clock_limit_pct [dict get $over $net] [llength $sums]]
    puts "ir_map: worst $net cell [dict get $worst_text $net]"
  }
  puts [format "ir_map: drop and bounce together, worst %.2f mV, %.3f%%, at %s" \
    [expr {1000.0 * [dict get $worst both]}] [percent [dict get $worst both]] [dict get $worst_text both]]
}

# ============================================================================
# Picture
# ============================================================================

# Macro outlines for the picture
set channel [open $ir_dir/outlines.csv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%.3f,%.3f,%.3f,%.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}]]
  }
}
close $channel

if {$heat_maps} {
  set maps [list $ir_dir/VDD.M7.csv $ir_dir/VSS.M7.csv]
} else {
  set maps [list $ir_dir/VDD.voltage.csv $ir_dir/VSS.voltage.csv]
}
set python [setting PYTHON_EXE python3]
if {[catch {exec $python $project_root/flow/checks/ir_picture.py $ir_dir/$level.ir.png $supply $level_limit_pct \
    $total_mw [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] $ir_dir/outlines.csv \
    {*}$maps} message]} {
  give_up "picture not written: $message"
}
puts "ir_map: picture $ir_dir/$level.ir.png"

puts "ir_map: $level, $failures failed"
if {$failures} {
  error "ir_map: $level misses the clock-tree limit on $failures rails"
}
