# Engine repair behind the clock tree

# Repair against the budgets of the built tree
source [file join [file dirname [info script]] cts_budgets.tcl]

# Report where the tiles and memories are clocked
source [file join [file dirname [info script]] engine_clock_report.tcl]
