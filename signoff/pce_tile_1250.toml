include = "signoff/pce_tile_1250.limits.toml"
design = "designs/pce_tile_1250.json"

[files]
synth = "build/synth/pce_tile_1250/pce_tile.v"
def = "build/pce_tile_1250/final/pce_tile.def"
gds = "build/pce_tile_1250/final/pce_tile.gds"

# functional mode, scan held off
[[mode]]
name = "func"
sdc = ["flow/sdc/pce_grade_1250.sdc", "flow/sdc/pce_tile.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["flow/sdc/pce_grade_1250.sdc", "flow/sdc/pce_tile.sdc"]

# boundary budgets of the grade, split at 800 ps from release 1.2's flat timing
[[timing.port]]
name = ["idx_*", "ref_*", "act_*"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["stall", "rst_n"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "psum_data*"
output_ns = [0.0, 0.45]

# scan and test ports, a fifth of the core period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# macros of the engine around the tile in the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the tile alone, with stimulus beyond the engine's schedule
[[extra_bench]]
top = "pce_tile_tb"
files = ["tb/pce_tile_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=directed"]
