# Tile outline for the engine floorplan

source $::env(SCRIPTS_DIR)/load.tcl

# Read the stage
set source $::env(ABSTRACT_SOURCE)
log_cmd read_db $::env(RESULTS_DIR)/$source.odb

# Write the abstract of the tile
# Its outline, pins and blocked layers are final from the floorplan on, so
# the engine can be planned before the tile is routed.
set lef $::env(VIEW_FILE)
file mkdir [file dirname $lef]
log_cmd write_abstract_lef -bloat_occupied_layers $lef
puts "tile lef: wrote $lef from $source"
