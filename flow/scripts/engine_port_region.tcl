# Drain port registers beside their pins

# Split the scan enable as every engine does
source flow/scripts/engine_scan_branch.tcl

# Place the pins as in the released engine
source flow/scripts/engine_pins_copy.tcl

# Gather the port registers and their gates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_registers {}
foreach inst [$block getInsts] {
  foreach pattern $::env(PORT_REGION_INSTANCES) {
    if { [string match $pattern [$inst getName]] } {
      lappend port_registers $inst
      break
    }
  }
}
if { [llength $port_registers] == 0 } {
  utl::error FLW 971 "engine port region: no instance matches $::env(PORT_REGION_INSTANCES)"
}

# Keep them in the spine's end beside the drain pins
# The output budget leaves a port register about 330 ps to the pin at
# 800 ps, where its data input has a whole period, so the register must sit
# at the pins and not beside its sources along the spine.
set region [odb::dbRegion_create $block drain_port]
$region setRegionType INCLUSIVE
foreach {left bottom right top} $::env(PORT_REGION_BOXES) {
  odb::dbBox_create $region [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}
set group [odb::dbGroup_create $region drain_port]
foreach inst $port_registers {
  $group addInst $inst
}
puts "engine port region: [llength $port_registers] instances in [expr { [llength $::env(PORT_REGION_BOXES)] / 4 }] boxes"
