# ============================================================================
# array_pdn.tcl  Top power grid and bump straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5/M6 straps feed the control column and the channels. M7 runs
# over tiles and channels alike. M8 and M9 form the mesh under the bumps,
# one VDD and VSS pair centred on every 25 um of the die (offsets count from
# the core), so that a 16 um pad of either supply covers a strap of its own.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 4.0   -pitch 25.0 -offset 20.32
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 4.0   -pitch 25.0 -offset 20.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias at a wider cut pitch than pdngen's own, which breaks the
# deck's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Tiles
# ============================================================================

# A tile's supply pins are its M6 straps, taken up by the M7 straps above
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vpa_tile \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Microcode store
# ============================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
