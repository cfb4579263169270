# ============================================================================
# fill_rows.tcl  Decap and filler cells in the free row space
# ============================================================================

# Decap where there is room, since the line store and the multipliers draw
# their current in bursts. Each gap takes fill of its neighbours' threshold
# implant, so every flavour is offered.
proc fill_rows {} {
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
}
