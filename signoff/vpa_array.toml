# ============================================================================
# vpa_array.toml  Sign-off configuration of the array top level
# ============================================================================

include = ["signoff/vpa_array.limits.toml", "signoff/vpa_array.power.toml"]
design  = "designs/vpa_array.json"

# The top reads eight tiles flat: about 222,000 cells
patience = 4

[files]
synth = "build/flow/vpa_array/1_synth.v"
odb   = "build/flow/vpa_array/6_final.odb"
gds   = "build/flow/vpa_array/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vpa_array.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpa_array.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vpa_tile"
lef  = "build/flow/vpa_tile/vpa_tile.lef"
gds  = "build/flow/vpa_tile/6_final.gds"
lib  = { slow = "build/flow/vpa_tile/vpa_tile_slow.lib", fast = "build/flow/vpa_tile/vpa_tile_fast.lib", typical = "build/flow/vpa_tile/vpa_tile_typical.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.755]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.755]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "test_mode"
input_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
