# Tile outline for the engine floorplan

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the abstract of the placed tile
# Its outline, pins and blocked layers are final from the floorplan on, so
# the engine can be planned before the tile is routed.
file mkdir $::env(WORK_HOME)/views
write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/views/pce_tile.lef
puts "tile lef: wrote $::env(WORK_HOME)/views/pce_tile.lef"
