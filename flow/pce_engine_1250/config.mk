# Engine layout settings of the 1.25 GHz grade

# Tile views and layout of the grade
TILE_VIEWS ?= build/pce_tile_1250/views_routed
TILE_GDS ?= build/pce_tile_1250/final/pce_tile.gds

include flow/pce_engine/config.mk

# Grade
export PCE_GRADE = 1250
