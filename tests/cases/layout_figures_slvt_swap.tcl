# ============================================================================
# layout_figures_slvt_swap.tcl  Every RVT cell turned SLVT
# ============================================================================

# Sourced by the layout figures check right after it reads the database.
# The swap is made in memory only and takes the SLVT share of either level
# far above its limit, so the check must fail.

set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} faster]} {
    continue
  }
  set master [$db findMaster $faster]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "layout_figures_slvt_swap: $swapped RVT cells turned SLVT"
