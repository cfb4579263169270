# ============================================================================
# clock_late_tile.tcl  One tile's clock delayed by three buffers
# ============================================================================

# Sourced by the clock tree check after it links the flat netlist. Three slow
# buffers ahead of u_tile_5's clock pin delay that tile by about 85 ps, so
# all five of its links must fail while the spread over all tiles may pass.

set tile_pin  [get_pins u_tile_5/clk]
set clock_net [get_nets -of_objects $tile_pin]
set buffer    [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]

disconnect_pin $clock_net $tile_pin
set input $clock_net
foreach index {1 2 3} {
  make_instance case_delay_$index $buffer
  make_net case_delay_$index
  connect_pin $input case_delay_$index/A
  connect_pin case_delay_$index case_delay_$index/Y
  set input case_delay_$index
}
connect_pin $input $tile_pin
