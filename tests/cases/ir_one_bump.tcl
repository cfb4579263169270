# ============================================================================
# ir_one_bump.tcl  Top fed by a single bump of each supply
# ============================================================================

# Sourced by the IR map after it has read the bump points. Only the first
# three points of each net, on one strap under its first bump, are kept, so
# the top's drop must break its limit and the clock-tree sum must fail with
# it.

foreach net {VDD VSS} {
  dict set sources $net [lrange [dict get $sources $net] 0 2]
}
