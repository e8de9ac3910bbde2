# Checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures 0
set out $::env(CHECK_DIR)
file mkdir $out

# Write the placed DEF and netlist
write_def $out/$::env(DESIGN_NAME).def
write_verilog $out/$::env(DESIGN_NAME).v
puts "gp checks: wrote $out/$::env(DESIGN_NAME).def and .v"

# Read the constraints again and catch names that match nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set text [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
if {[llength $unmatched] > 0} {
  puts "gp checks: FAIL, constraints that match nothing:"
  foreach line $unmatched { puts "  $line" }
  incr failures
} else {
  puts "gp checks: every constraint matches"
}

# Check for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  puts "gp checks: FAIL, the timing setup is not clean:"
  puts $text
  incr failures
} else {
  puts "gp checks: no unconstrained endpoint, unclocked register or loop"
}

# Check that every macro lies inside the core and on its own
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  incr macros
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gp checks: FAIL, macro [$inst getName] is outside the core or not fixed"
    incr failures
  }
}
puts "gp checks: $macros macros checked"

# Check that every supply pin is on a supply net and the grid is whole
# Cells are legalized in this session alone, because the rails reach them only
# once they sit in rows; the saved database keeps the global placement.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gp checks: FAIL, $net grid: $message"
    incr failures
  } else {
    puts "gp checks: $net grid connected"
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "gp checks: FAIL, supply pin [$inst getName]/[$mterm getName] is unconnected"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "gp checks: FAIL, $failures checks failed"
  exit 1
}
puts "gp checks: PASS"
