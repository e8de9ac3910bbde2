# Port budgets behind the clock tree

# Read the constraints again with the tree in place
set ::clock_tree_built 1
log_cmd source $::env(BUDGET_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
