# ============================================================================
# floorplan_bad_tile.tcl  Placed tile with three floorplan faults
# ============================================================================

# Sourced by the floorplan check right after it reads the placed tile. Each
# fault breaks one target, and the check must report all three.

set block [ord::get_db_block]

# SRAM turned back to R0, its pins facing the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# A north link pin moved to the east edge
set bterm [$block findBTerm "link_n_tx_data\[0\]"]
set layer [[ord::get_db_tech] findLayer M4]
set die   [$block getDieArea]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 192}] 2000 [$die xMax] 2024
$pin setPlacementStatus PLACED

# Chain 2 cut at its first flop
set first [lindex [[[$block findBTerm "scan_in\[2\]"] getNet] getITerms] 0]
$first disconnect
