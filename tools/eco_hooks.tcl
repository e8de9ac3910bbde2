# Functional ECO commands of laypnr

# Take on a new netlist with update_netlist, and give the count of changed nets
proc eco_take_netlist { netlist } {
  set start [clock seconds]
  set changed [update_netlist $netlist]
  puts "eco hooks: update_netlist changed $changed nets in [expr { [clock seconds] - $start }] s"
  return $changed
}

# Extract the routed wires for the timer: laypnr's -for_timing hands them over
# without a list of couplings, where OpenROAD would write and read a SPEF
proc eco_extract { } {
  log_cmd extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Read the repair options of the layout hooks (repair_timing -hold_missed_only)
if { [info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) != "" } {
  source $::env(LAYOUT_HOOKS)
}
puts "eco hooks: update_netlist takes the new netlist"
