# ============================================================================
# read_views.tcl  Technology, cell and macro views
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# ============================================================================
# Physical views
# ============================================================================

# Stages that start from a database find these in it
if {![info exists read_physical_views]} {
  set read_physical_views 1
}
if {$read_physical_views} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# ============================================================================
# Timing views
# ============================================================================

# A session loads the slow and fast corners unless it names one, as the
# timing-view writer does.
if {![info exists view_corners]} {
  set view_corners {slow fast}
}
define_corners {*}$view_corners

foreach corner $view_corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }

  # The SRAM has one typical view, used at both corners
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib

  foreach lib [dict get $block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
