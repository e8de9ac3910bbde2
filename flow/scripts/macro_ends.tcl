# Register file ends of one release

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_HOOKS)
log_cmd read_db $::env(ENDS_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(BUDGET_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract
set block [ord::get_db_block]

# Collect the register files' pins
set write_pins {}
set read_clocks {}
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  incr macros
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if { [string match w*_in* $pin] && [$term getNet] != "NULL" } {
      lappend write_pins [get_pins "[$inst getName]/$pin"]
    }
  }
  lappend read_clocks [get_pins "[$inst getName]/rclk"]
}
if { $macros != 12 } {
  utl::error FLW 947 "macro ends: $macros register files, not 12"
}

# Give the worst slack and its path of a group of paths
proc worst { label paths } {
  if { [llength $paths] == 0 } {
    utl::error FLW 948 "macro ends: no path for $label"
  }
  set path [lindex $paths 0]
  set slack [expr { [get_property $path slack] }]
  puts $::report [format "%s\t%.1f\t%s\t%s" $label $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts "macro ends: $label [format %.1f $slack] ps"
}

set report [open $::env(ENDS_REPORT) w]
puts $report "group\tslack_ps\tstart\tend"
worst write_hold_ff [find_timing_paths -to $write_pins -path_delay min -corner fast -sort_by_slack]
worst write_setup_ss [find_timing_paths -to $write_pins -path_delay max -corner slow -sort_by_slack]
worst read_setup_ss [find_timing_paths -from $read_clocks -path_delay max -corner slow -sort_by_slack]
worst read_hold_ff [find_timing_paths -from $read_clocks -path_delay min -corner fast -sort_by_slack]

# Clock-gating checks of the register files' gates, where they exist
set gate_pins [get_pins -quiet u_accum.*g_macros.*_gate.u_icg/ENA]
if { [llength $gate_pins] > 0 } {
  worst gating_setup_ss [find_timing_paths -to $gate_pins -path_delay max -corner slow -sort_by_slack]
  worst gating_hold_ff [find_timing_paths -to $gate_pins -path_delay min -corner fast -sort_by_slack]
}
close $report
