# Engine abstract for the hand-off

source $::env(SCRIPTS_DIR)/load.tcl

# Read the final database
set database $::env(VIEW_DATABASE)
log_cmd read_db $database

# Write the abstract of the engine
set lef $::env(VIEW_FILE)
file mkdir [file dirname $lef]
log_cmd write_abstract_lef -bloat_occupied_layers $lef
puts "engine lef: wrote $lef from $database"
