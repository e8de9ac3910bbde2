# Repair options of laypnr

# Pad only the ends that miss the hold margin. By default laypnr's
# repair_timing also keeps slack in hand at ends that already meet it
# (-hold_missed_only turns that off), which cost the engine about 1,600
# buffers at global routing alone.
proc ::repair_timing_helper { args } {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  if { [info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) } {
    lappend additional_args -hold_missed_only
  }
  lappend additional_args {*}$args -verbose
  log_cmd repair_timing {*}$additional_args
}
puts "layout hooks: repair_timing with -hold_missed_only [expr { [info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) ? "on" : "off" }]"
