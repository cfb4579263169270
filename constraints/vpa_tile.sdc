# ============================================================================
# vpa_tile.sdc  Processing-element tile constraints
# ============================================================================

# signoff names the mode in SIGNOFF_MODE. Without it the flow's own view is
# used: functional clocks with scan_en left free, so that the shift paths
# get hold repair along with everything else.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock clk
# ============================================================================

set clk_period 943.0
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The line store has a typical view only, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Modes
# ============================================================================

if {$sdc_mode eq "func"} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]

  # A chain's last flop drives scan_out, whose only loads are the next
  # chain element's scan inputs, turned off here by scan_en, and the top's
  # scan_out, sampled only in shift mode (Gondar-VPA integration notes,
  # section 5). So the port has no setup requirement in this mode; its
  # hold check stays.
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # scan_in reaches only the scan inputs of the chains' first flops, which
  # capture it only while scan_en is 1. The cell's setup check at SI stays
  # in this mode, so it is lifted here; hold stays.
  set_false_path -setup -from [get_ports {scan_in[*]}]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: chains shifting, clock gates open
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without a driving cell, because the top has its
# own drivers and the cell's delay would otherwise be counted twice.
if {!([info exists ::sdc_for_view] && $::sdc_for_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Links: transmit register to pin 20%, pin to receive FIFO 40%
set link_inputs  [get_ports {link_*_rx_valid link_*_rx_data[*] link_*_tx_stop}]
set link_outputs [get_ports {link_*_tx_valid link_*_tx_data[*] link_*_rx_stop}]
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] $link_inputs
set_output_delay {*}$outside -max [expr {0.80 * $clk_period}] $link_outputs
set_output_delay {*}$outside -min 0.0                          $link_outputs

# A linked neighbour may be clocked up to 50 ps earlier than this tile, so
# each link input carries that skew as a negative minimum delay. The 8 ps of
# hold uncertainty comes on top of it.
set_input_delay  {*}$outside -min -50.0 $link_inputs

# Micro-ops, line-store writes and results: registered at the pin, 25% inside
set top_inputs [get_ports {rst_n uop_* lsw_valid lsw_addr[*] lsw_data[*] lsw_last}]
set top_outputs [get_ports {lsw_ready res_valid res_data[*] res_afull sts_*}]
set_input_delay  {*}$outside -max [expr {0.75 * $clk_period}] $top_inputs
set_input_delay  {*}$outside -min 0.0                          $top_inputs

# The result pop is the one top input that acts in the cycle it arrives, so
# it gets 40% inside the tile and the top's collector 60% to deliver it
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0                          [get_ports res_ready]
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] $top_outputs
set_output_delay {*}$outside -min 0.0                          $top_outputs

# Scan: enables fan out to every flop, chain ends behave as links
set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0                          [get_ports scan_en]
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.80 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0                          [get_ports {scan_out[*]}]

# A chain arrives from another tile or from the top, whose clocks may run
# ahead of this tile's by the whole 100 ps of array skew.
set_input_delay  {*}$outside -min -100.0 [get_ports {scan_in[*]}]
