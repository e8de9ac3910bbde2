# Bluefin-PCE engine limits, 1.25 GHz grade, release 1.6
kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the engine's own logic
cells = 36000

# static drop, shared with the tile's 0.5%
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed by the specification, at 1.125 GHz, scaled by the clock
[power]
macro_mw.fakeram_256x64 = 3.33
macro_mw.fakeregfile_128x64 = 2.78

# core clock at 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# DMA load link, whose wires keep their length in the same slot
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# drain link to post-processing across the NPU
[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# APB port and interrupt
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained throughput, 32 MACs per cycle per lane
[[goal]]
figure = "macs_per_cycle_per_lane"
value = "bench_macs_per_cycle / bench_lanes"
min = 32

# the same throughput at 64 groups, and in unequal chunks
[[goal]]
figure = "bench_macs_per_cycle_g64"
min = 128

[[goal]]
figure = "bench_macs_per_cycle_unequal"
min = 128

# the outline of the 1.125 GHz engine, so that the grade drops into its slot
[[goal]]
figure = "die_width_um"
min = 226.15
max = 226.155

[[goal]]
figure = "die_height_um"
min = 246.775
max = 246.785

# workload power, release 1.3's 213.2 mW, the gates' own cost and the spread between two builds
[[goal]]
figure = "power_mw"
max = 215.0
