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
# over tiles and channels alike at the tile's own 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.0

# M8 and M9 carry power only, so the mesh under the bumps takes two thirds
# of each layer: straps of the widest M8 (2.0 um) with a VDD and VSS pair
# every 6.25 um. The offset puts a VSS strap 1.5625 um west and a VDD strap
# 1.5625 um east of every bump column and row at 25 + 50k um, so that each
# 16 um pad covers three straps of its own supply. Offsets count from the
# core, ground first.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.6075
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.6075

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias at a wider cut pitch than pdngen's own, which breaks the
# deck's V6 and V8 spacing rules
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

# The SRAM's supply pins are M4 bars across its width, 0.768 um apart. Its
# own M5 straps cross every bar, with a VDD and a VSS strap 0.3 um either
# side of the centre line, where the IR analysis enters each bar's current.
# Its M6 straps take the M5 straps up to the core's M7. M5 is kept to
# 0.408 um, below the deck's widest M5 of 0.48 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.192 -pitch 2.4 -offset 0.852
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
