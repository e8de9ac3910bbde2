# Engine ECO start chains

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]

# Write the scan chains of the start layout
log_cmd read_db $::env(ECO_START_ODB)
eco_write_scan_info $::env(ECO_SCAN_INFO)
