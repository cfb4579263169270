# ============================================================================
# supplies.tcl  Supply connection of every cell, kept ones included
# ============================================================================

# global_connect skips cells marked dont_touch, which the top's trunk
# buffers are, so their mark is lifted for the connection only.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
