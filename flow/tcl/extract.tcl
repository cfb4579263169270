# ============================================================================
# extract.tcl  Parasitics of the routed wires at every loaded corner
# ============================================================================

# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules.
proc extract_routed {spef} {
  global platform_dir view_corners
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $view_corners {
    read_spef -corner $corner $spef
  }
}
