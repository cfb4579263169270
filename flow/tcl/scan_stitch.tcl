# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# ============================================================================

# The chains of a level are given as pairs of index and clock in the
# settings. Flops of one clock are ordered along a serpentine of horizontal
# bands and cut into equal runs, one run a chain. At the top, chains 0 to 3
# continue from the last tile's scan output.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The clock port that drives a pin, found through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_by_clock [clock_source [$inst findITerm CLK]] $inst
}

# Serpentine order over bands of 5.4 um
proc serpentine {insts} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (5.4 * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitched {}

set chains_by_clock {}
foreach {index clock} $scan_chains {
  dict lappend chains_by_clock $clock $index
}

dict for {clock indices} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on clock $clock"
  }
  set ordered [serpentine [dict get $flops_by_clock $clock]]
  set count   [llength $ordered]
  set runs    [llength $indices]

  set run 0
  foreach index $indices {
    set first [expr {$run * $count / $runs}]
    set last  [expr {($run + 1) * $count / $runs - 1}]
    incr run

    set tail_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]

    # The output port's net keeps its name. A tie or buffer that drove it
    # is removed. A tile's scan output is moved to a new net that heads the
    # top's own run, so that the chain passes the tiles first.
    set driver [net_driver $tail_net]
    set tile_found 0
    while {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[[$driver_inst getMaster] isBlock]} {
        set head_net [odb::dbNet_create $block "scan_chain_${index}_tiles"]
        $driver disconnect
        $driver connect $head_net
        set tile_found 1
        break
      }
      if {![regexp {^(TIE|BUF)} $driver_master]} {
        error "scan_stitch: scan_out\[$index\] is driven by $driver_master [$driver_inst getName]"
      }
      set upstream "NULL"
      set source [$driver_inst findITerm A]
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        set upstream [net_driver [$source getNet]]
      }
      odb::dbInst_destroy $driver_inst
      set driver $upstream
    }

    # Placement may leave several buffers behind a tile's scan output, and
    # a walk that stopped early would start the chain at the port and skip
    # every tile.
    set tile_pins 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_out\[$index\]"] ne "NULL"} {
        incr tile_pins
      }
    }
    if {!$tile_found && $tile_pins} {
      error "scan_stitch: scan_out\[$index\] is not reached from any tile's scan output"
    }

    set previous $head_net
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive the output through a buffer beside the last flop
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail_net
    $buffer setLocation {*}[[lindex $ordered $last] getLocation]
    $buffer setPlacementStatus PLACED

    lappend stitched [list $index $clock [expr {$last - $first + 1}]]
  }
}

foreach chain $stitched {
  lassign $chain index clock length
  puts "scan_stitch: chain $index on $clock, $length flops"
}
