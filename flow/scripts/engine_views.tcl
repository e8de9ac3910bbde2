# Engine timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl

# Check that the session holds one corner
# With several corners loaded, every view takes the slow clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 943 "engine views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the final database
set database $::env(VIEW_DATABASE)
log_cmd read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and annotate them
set view $::env(VIEW_FILE)
set library [file rootname [file tail $view]]
set spef $::env(OBJECTS_DIR)/$library.spef
file mkdir [file dirname $spef]
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
log_cmd read_spef $spef

# Read the view constraints
# The port budgets count from the mean arrival of the built tree, so the
# tree is marked built before the constraints are read. The view constraints
# leave out the port drivers, whose clock-port driver would otherwise be
# counted into every arc.
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view
file mkdir [file dirname $view]
log_cmd write_timing_model -corner $view_corner -library_name $library -cell_name $::env(DESIGN_NAME) $view
puts "engine views: wrote $view from $database at corner $view_corner"
