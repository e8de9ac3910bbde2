# Engine ECO: write the scan chains of the start layout
#
# Reads ECO_START_ODB and writes ECO_SCAN_INFO (engine_eco_chains.tcl), which
# engine_eco_target.tcl stitches the new netlist by.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]

log_cmd read_db $::env(ECO_START_ODB)
eco_write_scan_info $::env(ECO_SCAN_INFO)
