# ============================================================================
# flat_timing_link_budget.sdc  Link hops held to a quarter period
# ============================================================================

# Added after the array constraints by the flat timing check, which must
# then fail on every link. Each hop, stop included, gets only the sending
# side of its budget (register to pin 20% and channel 5%, 236 ps), as if
# the receiving tile had no time left for its FIFO.
set link_capture_pins [get_pins {u_tile_*/link_*_rx_valid u_tile_*/link_*_rx_data[*] u_tile_*/link_*_tx_stop}]
set_max_delay 236.0 -through $link_capture_pins
