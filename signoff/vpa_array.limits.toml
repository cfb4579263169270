# Gondar-VPA array top level: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 50000                  # ceiling: twice the corrected planned 25,000 cells (14,000 and the write buffers)

[limits]
ir_drop_pct = 1.9              # top share of 3% at 1.25x virus power: (0.5 + 1.9) x 1.25 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0  # microcode store, active every cycle

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[goal]]
figure = "bench_filter_px_per_cycle"   # 3x3 kernel on every tile
min    = 8.0

[[goal]]
figure = "bench_canny_px_per_cycle"    # Canny split across two tiles per strip
min    = 4.0

[[goal]]
figure = "bench_harris_px_per_cycle"   # Harris split across two tiles per strip
min    = 4.0
