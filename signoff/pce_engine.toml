include = "signoff/pce_engine.limits.toml"
design = "designs/pce_engine.json"

[files]
synth = "build/synth/pce_engine/pce_engine.v"
def = "build/pce_engine/final/pce_engine.def"
gds = "build/pce_engine/final/pce_engine.gds"

# functional mode, scan held off
[[mode]]
name = "func"
sdc = ["flow/sdc/pce_engine.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["flow/sdc/pce_engine.sdc"]

# scan and test ports on clk, a fifth of the core period; drivers and loads
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# buffer macros with an own model that writes through
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# accumulator macros, whose shipped model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# hardened tile from its own run
[[macro]]
name = "pce_tile"
lef = "build/pce_tile/views/pce_tile.lef"
gds = "build/pce_tile/final/pce_tile.gds"
lib = { slow = "build/pce_tile/views/pce_tile_SS.lib", typical = "build/pce_tile/views/pce_tile_TT.lib", fast = "build/pce_tile/views/pce_tile_FF.lib" }

# chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
