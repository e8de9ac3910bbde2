# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the placed DEF
write_def $::env(WORK_HOME)/placed.def
puts "place report: wrote $::env(WORK_HOME)/placed.def"

# Time the placement at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_6_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -corner slow -path_delay max -from [all_inputs -no_clocks] -digits 1 >> $report
report_checks -corner slow -path_delay max -to [all_outputs] -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area
puts "place report: paths in $report"
