# ============================================================================
# flat_timing.tcl  Flat array timing through the eight tiles
# ============================================================================

set started      [clock seconds]
set project_root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR flat_timing: $message"
  exit 2
}

# ============================================================================
# Settings
# ============================================================================

set corner [setting CORNER slow]
set mode   [setting MODE func]
if {$corner ni {slow fast}} {
  give_up "CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  give_up "MODE must be func or shift, not $mode"
}

set top_netlist   [setting TOP_NETLIST  $project_root/build/flow/vpa_array/6_final.v]
set tile_netlist  [setting TILE_NETLIST $project_root/build/flow/vpa_tile/6_final.v]
set top_spef      [setting TOP_SPEF     [file rootname $top_netlist].spef]
set tile_spef     [setting TILE_SPEF    [file rootname $tile_netlist].spef]
set no_parasitics [setting NO_PARASITICS 0]
set ideal_clocks  [setting IDEAL_CLOCKS 0]
set check_case    [setting CHECK_CASE ""]

puts "flat_timing: vpa_array with eight vpa_tile copies, $corner corner, $mode mode"
foreach {label path} [list "top netlist" $top_netlist "tile netlist" $tile_netlist] {
  if {![file readable $path]} {
    give_up "$label $path cannot be read"
  }
  puts [format "  %-14s %s" $label $path]
}

# A level without its SPEF is timed without wires, and only when that is
# asked for. A SPEF named outright must be read.
set spefs {}
foreach {label path variable} [list "top SPEF" $top_spef TOP_SPEF "tile SPEF" $tile_spef TILE_SPEF] {
  if {[file readable $path]} {
    dict set spefs $label $path
    puts [format "  %-14s %s" $label $path]
  } elseif {$no_parasitics && [setting $variable ""] eq ""} {
    puts [format "  %-14s %s" $label "no parasitics ($path not read, NO_PARASITICS=1)"]
  } elseif {[setting $variable ""] ne ""} {
    give_up "$label $path named in $variable cannot be read"
  } else {
    give_up "$label $path cannot be read (NO_PARASITICS=1 times the level without it)"
  }
}

# ============================================================================
# Cell and SRAM views
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix  [dict get {slow SS fast FF} $corner]

# Timing groups on output ports in the cell tables (STA-1212)
suppress_msg 1212

set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}

# The SRAM has one typical view, used at both corners
lappend libraries $lib_dir/fakeram_256x64.lib

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "cannot read $library: $message"
  }
}

# ============================================================================
# Netlists
# ============================================================================

if {[catch {read_verilog $tile_netlist} message]} {
  give_up "cannot read $tile_netlist: $message"
}
if {[catch {read_verilog $top_netlist} message]} {
  give_up "cannot read $top_netlist: $message"
}
if {[catch {link_design vpa_array} message]} {
  give_up "vpa_array does not link: $message"
}

for {set tile 0} {$tile < 8} {incr tile} {
  set inst [get_cells -quiet u_tile_$tile]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    give_up "u_tile_$tile is not a vpa_tile module from $tile_netlist"
  }
}

# Tap, fill and decap cells have no timing view and no signal pin
set unknown {}
set instances {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical]} {
    dict incr instances [get_property $inst ref_name]
  }
}
dict for {cell count} $instances {
  if {[llength [get_lib_cells -quiet */$cell]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend unknown "$cell ($count)"
  }
}
if {[llength $unknown]} {
  give_up "cells without a timing view: [join $unknown {, }]"
}

# ============================================================================
# Parasitics
# ============================================================================

if {[dict exists $spefs "top SPEF"]} {
  if {[catch {read_spef [dict get $spefs "top SPEF"]} message]} {
    give_up "cannot read [dict get $spefs {top SPEF}]: $message"
  }
}
if {[dict exists $spefs "tile SPEF"]} {
  for {set tile 0} {$tile < 8} {incr tile} {
    if {[catch {read_spef -path u_tile_$tile [dict get $spefs "tile SPEF"]} message]} {
      give_up "cannot read [dict get $spefs {tile SPEF}] for u_tile_$tile: $message"
    }
  }
}

# Tie cells and outputs without a load have no wire to annotate. Any other
# driver left without a network means that a SPEF does not fit its netlist.
if {[dict size $spefs] == 2} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]

  set section ""
  set missing {}
  set partial {}
  foreach line $annotation {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[string trim $line] ne "" && $section ne ""} {
      lappend $section [string trim $line]
    }
  }

  set unexplained {}
  foreach name $missing {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [string match TIE* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set loads 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    if {$loads} {
      lappend unexplained $name
    }
  }
  puts [format "  %-14s %d drivers without a network (%d with loads), %d partly annotated" \
    annotation [llength $missing] [llength $unexplained] [llength $partial]]
  if {[llength $unexplained] || [llength $partial]} {
    give_up "parasitics do not cover the netlists: [join [lrange [concat $unexplained $partial] 0 4] {, }]"
  }
} elseif {[dict size $spefs] == 1} {
  puts [format "  %-14s %s" annotation "not checked with one level without parasitics"]
}

# ============================================================================
# Constraints
# ============================================================================

# Without a clock tree in the netlists, the clocks stay ideal
set ::clock_tree_built [expr {!$ideal_clocks}]
puts [format "  %-14s %s" clocks [expr {$ideal_clocks ? "ideal (IDEAL_CLOCKS=1)" : "propagated"}]]

set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $project_root/constraints/vpa_array.sdc} message]} {
  give_up "cannot read constraints/vpa_array.sdc: $message"
}

# OpenSTA passes no rising edge through an ICG whose enable or test enable
# is constant, which in shift mode would stop the clock of every gated
# flop. Both pins are left unknown there, since every gate is open in shift.
if {$mode eq "shift"} {
  set gate_pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [sta::find_pin [get_full_name $inst]/ENA] [sta::find_pin [get_full_name $inst]/SE]
  }
  suppress_msg 1521
  set_logic_dc $gate_pins
  puts [format "  %-14s %d ICG enable pins left unknown" gates [llength $gate_pins]]
}

if {$check_case ne ""} {
  if {[catch {source $check_case} message]} {
    give_up "cannot source $check_case: $message"
  }
  puts [format "  %-14s %s" "check case" $check_case]
}

# ============================================================================
# Whole array
# ============================================================================

set failures 0
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

set worst [worst_slack -$check]
set total [total_negative_slack -$check]
set verdict [expr {$worst < 0.0 || $total < 0.0 ? "FAIL" : "PASS"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts ""
puts [format "%s  %s WNS %.1f ps, TNS %.1f ps" $verdict $check_name $worst $total]
report_checks -path_delay $check -group_path_count 3 -format end

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
set kinds {}
foreach name $unconstrained {
  dict incr kinds [lindex [split [string trim $name] /] end]
}
puts "note  [llength $unconstrained] unconstrained endpoints, not judged ([join [lrange $kinds 0 9] { }])"

# ============================================================================
# Links
# ============================================================================

set directions {n ne e se s sw w nw}

# Tile across direction d from tile t as vpa_array wires its links, or -1 off the array
proc neighbour {tile direction} {
  set column [expr {$tile % 4 + [lindex {0 1 1 1 0 -1 -1 -1} $direction]}]
  set row    [expr {$tile / 4 + [lindex {1 1 0 -1 -1 -1 0 1} $direction]}]
  if {$column < 0 || $column > 3 || $row < 0 || $row > 1} {
    return -1
  }
  return [expr {4 * $row + $column}]
}

# Worst setup and hold slack of the paths through the capturing tile's pins.
# Every such path must start in the launching tile, or the wiring is not
# what the table claims.
proc link_slacks {pins launch capture} {
  set slacks {max "" min ""}
  foreach end [sta::find_timing_paths -through $pins -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set path   [$end path]
    set start  [get_full_name [[$path start_path] pin]]
    set finish [get_full_name [$path pin]]
    if {![string match u_tile_$launch/* $start] || ![string match u_tile_$capture/* $finish]} {
      return [list error "$start to $finish"]
    }
    set side  [$end min_max]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict get $slacks $side] eq "" || $slack < [dict get $slacks $side]} {
      dict set slacks $side $slack
    }
  }
  return $slacks
}

puts ""
puts "Directed links, worst slack in ps at the $corner corner"
puts [format "%-14s %11s %11s %11s %11s  %s" link "data setup" "data hold" "stop setup" "stop hold" ""]

for {set sender 0} {$sender < 8} {incr sender} {
  for {set direction 0} {$direction < 8} {incr direction} {
    set receiver [neighbour $sender $direction]
    if {$receiver < 0} {
      continue
    }
    set name     [lindex $directions $direction]
    set opposite [lindex $directions [expr {($direction + 4) % 8}]]

    # Data and valid into the receive FIFO, stop back into the transmit queue
    set data_pins [get_pins [list u_tile_$receiver/link_${opposite}_rx_valid u_tile_$receiver/link_${opposite}_rx_data\[*\]]]
    set stop_pins [get_pins u_tile_$sender/link_${name}_tx_stop]
    set data [link_slacks $data_pins $sender $receiver]
    set stop [link_slacks $stop_pins $receiver $sender]

    set figures {}
    set problems {}
    foreach {kind slacks} [list data $data stop $stop] {
      if {[dict exists $slacks error]} {
        lappend figures - -
        lappend problems "$kind path runs from [dict get $slacks error]"
        continue
      }
      foreach side {max min} {
        set slack [dict get $slacks $side]
        if {$slack eq ""} {
          lappend figures untimed
          lappend problems "$kind [dict get {max setup min hold} $side] untimed"
        } else {
          lappend figures [format %.1f $slack]
          if {$slack < 0.0} {
            lappend problems "$kind [dict get {max setup min hold} $side] negative"
          }
        }
      }
    }
    if {[llength $problems]} {
      incr failures
    }
    puts [format "%-14s %11s %11s %11s %11s  %s" "$sender -> $receiver $name" {*}$figures \
      [expr {[llength $problems] ? "FAIL [join $problems {, }]" : ""}]]
  }
}

# ============================================================================
# Result
# ============================================================================

set elapsed [expr {[clock seconds] - $started}]
puts ""
puts [format "flat_timing: %s corner, %s mode, %d failed, run time %d min %02d s" \
  $corner $mode $failures [expr {$elapsed / 60}] [expr {$elapsed % 60}]]
if {$failures} {
  exit 1
}
