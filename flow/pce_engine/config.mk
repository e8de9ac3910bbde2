# Engine layout settings

export PLATFORM = asap7
export DESIGN_NAME = pce_engine
export DESIGN_NICKNAME = pce_engine

# Inputs
export SYNTH_NETLIST_FILES ?= build/synth/pce_engine/pce_engine.v
export SDC_FILE ?= flow/sdc/pce_engine.sdc
TILE_VIEWS ?= build/pce_tile/views

# Libraries and macros
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(wildcard $(TILE_VIEWS)/pce_tile_SS.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(wildcard $(TILE_VIEWS)/pce_tile_FF.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(wildcard $(TILE_VIEWS)/pce_tile_TT.lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/pce_tile.lef
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core holds two rows of four tiles, at a column pitch on the 0.432 um
# grid that the tracks of M3 to M5 and the sites share, and a spine of at
# least SPINE_HEIGHT between the rows.
SPINE_HEIGHT = 100
ENGINE_OUTLINE := $(shell python3 flow/scripts/engine_outline.py $(TILE_VIEWS)/pce_tile.lef \
  --spine $(SPINE_HEIGHT) --margin 2.16)
export CORE_AREA = $(wordlist 1,4,$(ENGINE_OUTLINE))
export DIE_AREA = $(wordlist 5,8,$(ENGINE_OUTLINE))
export MACRO_PLACEMENT_TCL = flow/scripts/engine_floorplan.tcl

# Rows in the tile channels and between the memories are cut, because rows
# under 14 um beside a macro get no taps.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Routing layers
# M1 carries the cells' own pins and the rails only. Signal wires on M1 let
# the router reach a pin from beside it, which widens the pin's M1 over its
# V0 (V0.M1.AUX.3).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Power grid and pins
export PDN_TCL = flow/scripts/engine_pdn.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/engine_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/scripts/engine_scan_branch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/engine_scan_stitch.tcl

# Scan
# Flops of the synchronizer instances (pce_sync and pce_reset_sync) go to the
# front of their chains, so that no chain ends on a first stage.
export SCAN_SYNC_INSTANCES = u_core_reset.* u_apb_reset.* *_sync.*

# Clock tree
# The tree builder clocks the tile pins early by the insertion delay of the
# tile views and the memories early by the latencies below, so no sink is
# moved by hand. The port budgets count from the built tree, so repair runs
# in the hook once the constraints are read again.
export PRE_CTS_TCL = flow/scripts/engine_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/engine_cts_budgets.tcl
export BUDGET_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Memory clocks, built as skew ahead of the registers' mean arrival
export ACCUMULATOR_WCLK_LATENCY ?= -60
export ACCUMULATOR_RCLK_LATENCY ?= -25
export BUFFER_CLK_LATENCY ?= -40

# Hold repair pads only the ends that miss its margin
export HOLD_MISSED_ONLY ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_HOOKS)

# Final stage
TILE_GDS ?= build/pce_tile/final/pce_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = flow/scripts/engine_final_rc.tcl
