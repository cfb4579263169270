# ============================================================================
# vpa_tile.toml  Sign-off configuration of the processing-element tile
# ============================================================================

include = "signoff/vpa_tile.limits.toml"
design  = "designs/vpa_tile.json"

[files]
synth = "build/flow/vpa_tile/1_synth.v"
odb   = "build/flow/vpa_tile/6_final.odb"
gds   = "build/flow/vpa_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vpa_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpa_tile.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan"

# ============================================================================
# Port budgets
# ============================================================================

# Links: transmit register to pin 20%, pin to receive FIFO 40%. A linked
# neighbour may be clocked 50 ps early, so the minimum input delay must be
# at most -50 ps: -5.3% of the 943 ps period, -0.5% of the 10 ns shift clock.
[[timing.port]]
name       = "link_*_rx_valid"
modes      = ["func"]
input_pct  = [-5.3, 60.0]

[[timing.port]]
name       = "link_*_rx_data*"
modes      = ["func"]
input_pct  = [-5.3, 60.0]

[[timing.port]]
name       = "link_*_tx_stop"
modes      = ["func"]
input_pct  = [-5.3, 60.0]

[[timing.port]]
name       = "link_*_rx_valid"
modes      = ["shift"]
input_pct  = [-0.5, 60.0]

[[timing.port]]
name       = "link_*_rx_data*"
modes      = ["shift"]
input_pct  = [-0.5, 60.0]

[[timing.port]]
name       = "link_*_tx_stop"
modes      = ["shift"]
input_pct  = [-0.5, 60.0]

[[timing.port]]
name       = "link_*_tx_valid"
output_pct = [0.0, 80.0]

[[timing.port]]
name       = "link_*_tx_data*"
output_pct = [0.0, 80.0]

[[timing.port]]
name       = "link_*_rx_stop"
output_pct = [0.0, 80.0]

# Top interface: registered on both sides of the channel
[[timing.port]]
name       = "uop_*"
input_pct  = [0.0, 75.0]

[[timing.port]]
name       = "lsw_*"
input_pct  = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name       = "res_ready"
input_pct  = [0.0, 60.0]

[[timing.port]]
name       = "res_*"
output_pct = [0.0, 75.0]

[[timing.port]]
name       = "sts_*"
output_pct = [0.0, 75.0]

[[timing.port]]
name       = "rst_n"
input_pct  = [0.0, 75.0]

# Test. A chain may arrive from a tile clocked 100 ps early, so scan_in's
# minimum input delay must be at most -100 ps: -10.6% in func, -1.0% in shift.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [-10.6, 60.0]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [-1.0, 60.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 80.0]

[[timing.port]]
name       = "scan_en"
input_pct  = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
