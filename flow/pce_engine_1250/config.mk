# Engine layout settings of the 1.25 GHz grade

# Tile views and layout of the grade
TILE_VIEWS ?= build/pce_tile_1250/views_routed
TILE_GDS ?= build/pce_tile_1250/final/pce_tile.gds

include flow/pce_engine/config.mk

# Grade
export PCE_GRADE = 1250

# Pins
# Every signal pin is placed, before global placement, at its layer and
# rectangle in release 1.2's final DEF.
export PIN_REFERENCE_DEF = build/pce_engine_1_2/final/pce_engine.def

# Placement
# The drain's port registers and gates are held at the spine's right end,
# above the accumulator macros beside drn_ready, whose select reaches each
# of them late in the cycle. The box is found from the floorplan: it runs
# PORT_REGION_DEPTH um in from the core's right edge beside the pin, over the
# last two accumulator macros, and PORT_REGION_HEIGHT um up from the top of
# the macro row beneath the pin, the whole microns of the 34 um gap between
# the macros and the upper tile row.
export PRE_GLOBAL_PLACE_TCL = flow/scripts/engine_port_region.tcl
export PORT_REGION_INSTANCES = u_drain.drn_data* u_drain.drn_last* u_drain.drn_valid* u_drain.g_port* \
  u_drain.count* u_drain.read_select* u_drain.beat_select*
export PORT_REGION_PIN = drn_ready
export PORT_REGION_DEPTH = 24
export PORT_REGION_HEIGHT = 33
export POST_DETAIL_PLACE_TCL = flow/scripts/engine_port_region_end.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/engine_port_buffers.tcl

# Repair
# The link cones end within a few ps of the period after routing, so repair
# behind the tree and at global routing keeps 15 ps of setup in hand.
export SETUP_SLACK_MARGIN = 15
