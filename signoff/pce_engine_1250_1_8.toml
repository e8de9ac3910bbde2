# release 1.8 holds release 1.6's limits, supply straps and bumps
include = ["signoff/pce_engine_1250_1_6.limits.toml", "signoff/pce_engine_1250_1_6.power.toml",
           "signoff/pce_engine_1250_1_8.frozen.toml"]
design = "designs/pce_engine_1250_1_8.json"

[files]
synth = "build/synth/pce_engine_1250_1_8/pce_engine.v"
def = "build/pce_engine_1250_1_8/final/pce_engine.def"
gds = "build/pce_engine_1250_1_8/final/pce_engine.gds"

# functional mode, scan held off
[[mode]]
name = "func"
sdc = ["flow/sdc/pce_grade_1250.sdc", "flow/sdc/pce_engine.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["flow/sdc/pce_grade_1250.sdc", "flow/sdc/pce_engine.sdc"]

# scan and test ports on clk, a fifth of the core period; drivers and loads
[[timing.port]]
name = "*"
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]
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
lef = "build/pce_tile_1250/views_routed/pce_tile.lef"
gds = "build/pce_tile_1250/final/pce_tile.gds"
lib = { slow = "build/pce_tile_1250/views_routed/pce_tile_SS.lib", typical = "build/pce_tile_1250/views_routed/pce_tile_TT.lib", fast = "build/pce_tile_1250/views_routed/pce_tile_FF.lib" }

# chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the registers are at most 16 bits wide
[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register of the map has bits above 15, so the upper half of the APB write data is ignored"

# start request, acknowledge and status levels between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request", "u_core_ctrl.ack", "u_core_ctrl.busy", "u_core_ctrl.done"]
reason = "four-phase start handshake and status levels, each through a two-flop synchronizer"

# reset pins into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by two flops and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "asynchronous APB reset pin, synchronized by two flops and applied synchronously"

# core-in-reset level to the APB side
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset crosses to pclk through a two-flop synchronizer and clears a pending request"

# layer configuration copied at the start
[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_blocks", "u_apb.cfg_in_groups", "u_apb.cfg_out_groups", "u_apb.cfg_chunk"]
to = ["u_core_ctrl.cfg_blocks", "u_core_ctrl.cfg_in_groups", "u_core_ctrl.cfg_out_groups", "u_core_ctrl.cfg_chunk"]
reason = "held while a start is pending and copied when the core accepts the synchronized request"


# directed runs of the segmentation, of the design review's cases and of
# the status at a hand-over
[[extra_bench]]
top = "pce_engine_tb"
files = ["build/release_1_8/src/tb/pce_tb_pkg.sv", "build/release_1_8/src/tb/pce_engine_tb.sv"]
plusargs = ["+test=handover_stall", "+test=handover_gaps +seed=1", "+test=handover_gaps +seed=2",
            "+test=segment_ends", "+test=back_to_back", "+test=padded", "+test=shallow",
            "+test=handover_reset", "+test=review", "+test=status_handover +seed=1 +period_ns=0.8",
            "+test=status_handover +seed=2 +period_ns=0.8"]

# writes that fall in test mode, against the register files' own enables
[[extra_bench]]
top = "pce_regfile_tb"
files = ["build/release_1_8/src/tb/pce_tb_pkg.sv", "tests/release_1_4/pce_regfile_tb.sv"]
plusargs = ["+test=write_in_test_mode +period_ns=0.8"]

# release 1.6's final engine is the start of release 1.8's status ECO, and
# the generated [frozen] table lists the cells that it changed

# the size of the change
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
