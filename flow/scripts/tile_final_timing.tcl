# Tile final timing at one corner

source $::env(SCRIPTS_DIR)/load.tcl

# Check that the session holds one corner
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 942 "final timing: one corner a session, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set final_corner $::env(CORNERS)

# Read the final database and the constraints of the mode
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(REPORT_MODE)
log_cmd read_sdc $::env(REPORT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and annotate them
set spef [file rootname $::env(REPORT_FILE)].spef
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
log_cmd read_spef $spef
set_propagated_clock [all_clocks]

# Find the worst clock slew at the register clock pins
set clock_pins [all_registers -clock_pins]
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}

# Report slack, clock and limits
# Paths come group by group, so the worst is taken over all of them.
set report $::env(REPORT_FILE)
file mkdir [file dirname $report]
set summary [open $report w]
puts $summary "corner $final_corner mode $::env(REPORT_MODE)"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts $summary "${check}_worst_ps [format %.1f $worst]"
  puts $summary "${check}_tns_ps [format %.1f $tns]"
}
puts $summary "clock_pins [llength $clock_pins]"
puts $summary "clock_slew_max_ps [format %.1f $worst_slew] $worst_pin"
close $summary
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "final timing: $final_corner summary"
puts [exec head -8 $report]
puts "final timing: report in $report"
