# Clock tree

export PRE_CTS_TCL = flow/scripts/cts_wire_rc.tcl

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. Repair therefore runs in the hook, after the
# constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_budgets.tcl
export BUDGET_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
