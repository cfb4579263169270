# Gondar-VPA processing-element tile: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.5              # tile share of 3% at 1.25x virus power: (0.5 + 1.9) x 1.25 = 3.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0  # line store, active every cycle

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]
