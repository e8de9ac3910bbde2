# Register file ends, one row a register file

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_HOOKS)
log_cmd read_db $::env(ENDS_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(BUDGET_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract

proc worst { paths } {
  if { [llength $paths] == 0 } {
    utl::error FLW 995 "ends table: a group has no path"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Read a clock pin's arrival at a corner, midway between early and late
proc arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 996 "ends table: no arrival of clk at $pin"
  }
  return [format %.1f [expr { ($early + $late) / 2 }]]
}

# Time each register file's ends with common-path credit
set macros [get_cells -filter "ref_name == fakeregfile_128x64"]
if { [llength $macros] != 12 } {
  utl::error FLW 997 "ends table: [llength $macros] register files, not 12"
}
set report [open $::env(ENDS_REPORT) w]
puts $report [join {macro write_hold_ff write_setup_ss read_setup_ss read_hold_ff read_input_setup_ss
  read_input_hold_ff wclk_ss rclk_ss wclk_ff rclk_ff} \t]
foreach macro $macros {
  set name [get_full_name $macro]
  set write_pins [get_pins $name/w*_in*]
  set read_pins [get_pins $name/r*_in*]
  set read_clock [get_pins $name/rclk]
  puts $report [join [list $name \
    [worst [find_timing_paths -to $write_pins -path_delay min -corner fast -sort_by_slack]] \
    [worst [find_timing_paths -to $write_pins -path_delay max -corner slow -sort_by_slack]] \
    [worst [find_timing_paths -from $read_clock -path_delay max -corner slow -sort_by_slack]] \
    [worst [find_timing_paths -from $read_clock -path_delay min -corner fast -sort_by_slack]] \
    [worst [find_timing_paths -to $read_pins -path_delay max -corner slow -sort_by_slack]] \
    [worst [find_timing_paths -to $read_pins -path_delay min -corner fast -sort_by_slack]] \
    [arrival $name/wclk slow] [arrival $name/rclk slow] [arrival $name/wclk fast] [arrival $name/rclk fast]] \t]
}
close $report
puts "ends table: [llength $macros] register files in $::env(ENDS_REPORT)"
