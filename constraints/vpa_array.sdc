# ============================================================================
# vpa_array.sdc  Array top-level constraints
# ============================================================================

# signoff names the mode in SIGNOFF_MODE. Without it the flow's own view is
# used: functional clocks with scan_en left free, so that the shift paths
# get hold repair along with everything else.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks clk and ctl_clk
# ============================================================================

set clk_period     943.0
set ctl_clk_period 1886.0
if {$sdc_mode eq "shift"} {
  set clk_period     10000.0
  set ctl_clk_period 10000.0
}

# Both clocks come from one source with rising edges aligned, and they are
# left related, so the 2:1 crossing is timed as a synchronous path.
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name ctl_clk -period $ctl_clk_period [get_ports ctl_clk]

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

# The microcode store has a typical view only, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Modes
# ============================================================================

if {$sdc_mode eq "func"} {
  # Functional mode: scan shift off and reset synchronizers in use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # A chain's last flop drives scan_out, which is sampled only in shift
  # mode (Gondar-VPA integration notes, section 5). Here the port carries
  # a functional register's value that nothing reads, so it has no setup
  # requirement; its hold check stays.
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # scan_in reaches only scan inputs, which capture it only while scan_en
  # is 1. The cell's setup check at SI stays in this mode, so it is lifted
  # here; hold stays.
  set_false_path -setup -from [get_ports {scan_in[*]}]

  # The same holds for each tile's scan outputs, which feed only the next
  # tile's scan inputs and the scan input of the top's first chain flop.
  # A tile's output pin is no start point in its timing view, so the
  # exception goes through it.
  set_false_path -setup -through [get_pins {u_tile_*/scan_out[*]}]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: chains shifting, clock gates open, resets straight from the pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow view: the reset bypass has no hold check in any mode, and timed at
  # the functional clock it would only add a false reset tree to repair
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# The tiles' timing views carry no slew limit on their pins, so the cell
# library's own 320 ps is set on the whole design. Without it a tile reset
# net was left with 3.2 ns of slew at the tile pins.
set_max_transition 320.0 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside_clk     [at_mean_arrival clk]
set outside_ctl_clk [at_mean_arrival ctl_clk]

# Pixel and result streams on clk
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdest[*]}]
set_input_delay  {*}$outside_clk -max 425.0 $stream_inputs
set_input_delay  {*}$outside_clk -min 0.0   $stream_inputs
set_output_delay {*}$outside_clk -max 425.0 $stream_outputs
set_output_delay {*}$outside_clk -min 0.0   $stream_outputs

# Control slave and interrupt on ctl_clk
set control_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay  {*}$outside_ctl_clk -max 755.0 $control_inputs
set_input_delay  {*}$outside_ctl_clk -min 0.0   $control_inputs
set_output_delay {*}$outside_ctl_clk -max 755.0 $control_outputs
set_output_delay {*}$outside_ctl_clk -min 0.0   $control_outputs

# Scan: chains 0 to 3 on clk, chain 4 on ctl_clk
set_input_delay  {*}$outside_clk     -max [expr {0.40 * $clk_period}]     [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$outside_clk     -min 0.0                              [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside_clk     -max [expr {0.40 * $clk_period}]     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside_clk     -min 0.0                              [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$outside_ctl_clk -max [expr {0.40 * $ctl_clk_period}] [get_ports {scan_in[4]}]
set_input_delay  {*}$outside_ctl_clk -min 0.0                              [get_ports {scan_in[4]}]
set_output_delay {*}$outside_ctl_clk -max [expr {0.40 * $ctl_clk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$outside_ctl_clk -min 0.0                              [get_ports {scan_out[4]}]

# ============================================================================
# Resets
# ============================================================================

# Zero input delays give each reset its clock
set_input_delay {*}$outside_clk     0.0 [get_ports rst_n]
set_input_delay {*}$outside_ctl_clk 0.0 [get_ports ctl_rst_n]

set reset_bound [expr {2 * $clk_period}]

# Both resets are asserted asynchronously and reach the synchronizers' clear
# pins and the handshake gates. Each keeps a bound of two core periods in
# place of the clocked check. The bound counts to the far side of the port
# budget on the handshake outputs, which leaves the AXI4-Lite gates 1,131 ps.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n ctl_rst_n}]

# An asynchronous assertion carries no hold check
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
