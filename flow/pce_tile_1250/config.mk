# Tile layout settings of the 1.25 GHz grade

include flow/pce_tile/config.mk

# Grade
export PCE_GRADE = 1250

# Floorplan
# The outline and rows are release 1.0's, so that the engine keeps its rows
# and channels. The core is given instead of a utilization.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 48.164 71.166
export CORE_AREA = 1.08 1.08 47.034 69.93
