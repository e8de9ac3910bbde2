# Register file gates' clock-gating checks with their planned clocks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PLANNED_ODB)
log_cmd read_sdc $::env(BUDGET_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Clock each gate ahead of the registers by its pin's latency and the gate's
# own delay, which the tree builds later; the registers stay ideal. The
# early edge, which setup captures on, takes the gate's delay at SS, and the
# late edge, which hold captures on, its delay at FF.
set gates [get_cells -quiet u_accum.*g_macros.*_gate.u_icg]
if { [llength $gates] != 24 } {
  utl::error FLW 992 "planned clocks: [llength $gates] register file gates, not 24"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set pin_latency [expr { [string match *u_read_gate* $name] ? $::env(ACCUMULATOR_RCLK_LATENCY) : $::env(ACCUMULATOR_WCLK_LATENCY) }]
  set_clock_latency -min [expr { $pin_latency - $::env(GATE_PLANNED_DELAY_SS) }] [get_pins $name/CLK]
  set_clock_latency -max [expr { $pin_latency - $::env(GATE_PLANNED_DELAY_FF) }] [get_pins $name/CLK]
}

# Report the worst gating setup at SS and hold at FF
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set report [open $::env(PLANNED_REPORT) w]
puts $report "group\tslack_ps\tstart\tend"
foreach {label delay corner} {gating_setup_ss max slow gating_hold_ff min fast} {
  set paths [find_timing_paths -to $enables -path_delay $delay -corner $corner -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 993 "planned clocks: no path for $label"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $report [format "%s\t%.1f\t%s\t%s" $label $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts "planned clocks: $label [format %.1f $slack] ps"
  if { $slack < 0 } {
    utl::error FLW 994 "planned clocks: $label misses by [format %.1f [expr { -$slack }]] ps"
  }
}
close $report
puts "planned clocks: PASS"
