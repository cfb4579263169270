# ============================================================================
# ir_one_feed.tcl  Tile fed at a single strap crossing
# ============================================================================

# Sourced by the IR map after it has set the feed points. Only the first
# crossing of each net is kept, so the whole tile current enters at one
# corner and the tile's drop must rise far past its limit.

foreach net {VDD VSS} {
  dict set sources $net [lrange [dict get $sources $net] 0 0]
}
