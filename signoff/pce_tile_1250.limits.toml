# Bluefin-PCE tile limits, 1.25 GHz grade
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

# core clock at 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.125 GHz tile, so that the engine's floorplan stays
[[goal]]
figure = "die_width_um"
min = 48.16
max = 48.17

[[goal]]
figure = "die_height_um"
min = 71.16
max = 71.17
