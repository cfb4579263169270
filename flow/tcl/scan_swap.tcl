# ============================================================================
# scan_swap.tcl  Replace plain flops by their scan twins
# ============================================================================

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt, with SE
# on scan_en and SI left open until the chains are stitched. Flops with an
# asynchronous clear have no scan twin, so the reset synchronizers stay out.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
