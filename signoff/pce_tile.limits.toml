# Bluefin-PCE tile limits
kind = "block"
kit = "asap7"

# twice the planned 24,000 cells of one tile
cells = 48000

# static drop, shared with the engine's 2.4%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze, a 2:3 core at 58% utilization with its die margin
[[goal]]
figure = "die_area_um2"
min = 3360
max = 3500
