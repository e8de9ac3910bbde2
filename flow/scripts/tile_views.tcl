# Tile timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl

# Check that the session holds one corner
# With several corners loaded, every view takes the slow clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 941 "tile views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the stage and the view constraints
# The view constraints leave out the port drivers, whose clock-port driver
# would otherwise be counted into every arc.
set source $::env(ABSTRACT_SOURCE)
set stage [string index $source 0]
log_cmd read_db $::env(RESULTS_DIR)/$source.odb
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
log_cmd read_sdc $::env(VIEW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the tile as built
if { $stage >= 5 } {
  log_cmd extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  log_cmd estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view
set view $::env(VIEW_FILE)
file mkdir [file dirname $view]
set library [file rootname [file tail $view]]
log_cmd write_timing_model -corner $view_corner -library_name $library -cell_name $::env(DESIGN_NAME) $view
puts "tile views: wrote $view from $source at corner $view_corner"
