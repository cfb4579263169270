# ============================================================================
# vpa_array.toml  Sign-off configuration of the array top level
# ============================================================================

include = ["signoff/vpa_array.limits.toml", "signoff/vpa_array.power.toml"]
design  = "designs/vpa_array.json"

# The top reads eight tiles flat: about 222,000 cells
patience = 4

# ctl_clk comes from the same source as clk at half its rate, rising edges
# aligned, so transfers between them are timed and carry no synchronizer
related_clocks = [["clk", "ctl_clk"]]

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

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_control.stage1", "u_core_reset_control.stage2"]
reason = "rst_n is asserted asynchronously and released through two-stage synchronizers, u_core_reset on clk and u_core_reset_control on ctl_clk; the control domain uses the latter only through core_ready_sampled, a ctl_clk register without asynchronous clear, so the assertion reaches the AXI4-Lite readies and the microcode window on a ctl_clk edge; as the synchronizer's output falls with rst_n, that register may take either level on the edge after, which moves the end of accepting by one ctl_clk cycle and leaves a ctl_clk cycle less the path to the ready ports to resolve"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_control_reset.stage1", "u_control_reset.stage2"]
reason = "ctl_rst_n is asserted asynchronously and released through a two-stage synchronizer on ctl_clk"

[[crossing]]
scheme = "other"
from   = ["ctl_rst_n"]
reason = "the raw ctl_rst_n also gates the AXI4-Lite accept enable, so that no transfer is taken once it falls; every register it reaches is held in reset by the synchronized copy until two ctl_clk edges after it rises"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan_in reaches only scan inputs, here a tile's scan_in pins, which capture it only while scan_en is 1; in func scan_en is held at 0, so the port carries nothing, and in shift it is timed against the shift clock"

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
