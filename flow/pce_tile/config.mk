# Compute tile layout settings

export PLATFORM = asap7
export DESIGN_NAME = pce_tile
export DESIGN_NICKNAME = pce_tile

# Inputs
export SYNTH_NETLIST_FILES ?= build/synth/pce_tile/pce_tile.v
export SDC_FILE ?= flow/sdc/pce_tile.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform assigns this list after the design settings are read, so it
# is forced here. DFFHQx4 has no scan twin and must never be chosen.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Floorplan
export CORE_UTILIZATION = 47.5
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Routing layers
# M1 carries the cells' own pins and the rails only. Signal wires on M1 let
# the router reach a pin from beside it, which widens the pin's M1 over its
# V0 (V0.M1.AUX.3).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Power grid and pins
export PDN_TCL = flow/scripts/tile_pdn.tcl
export POST_PDN_TCL = flow/scripts/tile_pins.tcl

include flow/pce_tile/place.mk
include flow/pce_tile/cts.mk
