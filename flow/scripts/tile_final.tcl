# Tile hand-off files

source $::env(SCRIPTS_DIR)/load.tcl

# Read the final database
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(FINAL_DIR)
file mkdir $out
set name $::env(DESIGN_NAME)

# Write the DEF and the netlist
# Both are written straight from the database, ahead of any extraction,
# which would drop the patches that the router left in it.
log_cmd write_def $out/$name.def
log_cmd write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
puts "tile final: wrote $out/$name.def and $out/$name.v"
