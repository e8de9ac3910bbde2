# Functional ECO commands of laypnr
#
# flow/scripts/engine_eco.tcl keeps to OpenROAD commands and calls these
# procedures for the steps that only laypnr has. OpenROAD has no command that
# makes a routed database take on a new netlist, so a run without this file
# stops at that step.
#
# update_netlist compares the inputs of every register, block and output port
# of the layout with those of the new netlist (by a solver, so that gates
# need not match by name), keeps every cell that still serves, removes the
# ones that serve no more and adds the gates of the new netlist that it
# needs, placed near their drivers and loads but not legally. It pairs
# registers by name, connects a new flop's clock to the leaf net of its gate
# that lies nearest and its scan enable to a nearby leaf of the scan enable
# tree, because both nets are equal to those of the new netlist. It removes
# the detailed wires of the nets it changes. It leaves the fillers in place,
# but inside a follow_edits session it takes out those that are not fixed
# (ECO-0031); the flow removes them before and fills again after routing.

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

# The repair options of the layout hooks (repair_timing -hold_missed_only)
if { [info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) != "" } {
  source $::env(LAYOUT_HOOKS)
}
puts "eco hooks: update_netlist takes the new netlist"
