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

# Find the drain pin on the core's right edge
set pin_name $::env(PORT_REGION_PIN)
set bterm [$block findBTerm $pin_name]
if { $bterm == "NULL" } {
  utl::error FLW 977 "engine port region: the engine has no pin $pin_name"
}
set bpins [$bterm getBPins]
if { [llength $bpins] != 1 } {
  utl::error FLW 978 "engine port region: pin $pin_name has [llength $bpins] placed shapes, not one"
}
set pin [[lindex $bpins 0] getBBox]
set core [$block getCoreArea]
if { [$pin xMin] < [$core xMax] } {
  utl::error FLW 979 "engine port region: pin $pin_name is not beside the core's right edge"
}

# Run the box in from the core edge
# The core edge and, below, the macro top are rounded up to whole microns,
# the grid on which the region was first drawn, so the placement repeats.
# The right edge may then lie a few nm past the core, which keeps the last
# site of every row inside the box.
set right [expr { ([$core xMax] + $dbu - 1) / $dbu * $dbu }]
set left [expr { $right - round($::env(PORT_REGION_DEPTH) * $dbu) }]

# Stand the box on the macro row beneath the pin
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set row_top ""
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] > [$pin yMin] } {
    continue
  }
  if { $row_top == "" || [$box yMax] > $row_top } {
    set row_top [$box yMax]
    set row_macro [$inst getName]
  }
}
if { $row_top == "" } {
  utl::error FLW 980 "engine port region: no macro lies below pin $pin_name within\
    $::env(PORT_REGION_DEPTH) um of the core edge"
}
set bottom [expr { ($row_top + $dbu - 1) / $dbu * $dbu }]
set top [expr { $bottom + round($::env(PORT_REGION_HEIGHT) * $dbu) }]

# Check that the box reaches the pin and clears every macro
set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
if { $pin_y < $bottom || $pin_y > $top } {
  utl::error FLW 985 "engine port region: pin $pin_name lies outside the box's height"
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax] } {
    utl::error FLW 986 "engine port region: the box overlaps [$inst getName]"
  }
}
puts [format "engine port region: box %.3f %.3f %.3f %.3f um beside %s, above %s" \
  [expr { $left / double($dbu) }] [expr { $bottom / double($dbu) }] \
  [expr { $right / double($dbu) }] [expr { $top / double($dbu) }] $pin_name $row_macro]

# Keep them in the spine's end beside the drain pins
# The output budget leaves a port register about 330 ps to the pin at
# 800 ps, where its data input has a whole period, so the register must sit
# at the pins and not beside its sources along the spine.
set region [odb::dbRegion_create $block drain_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region drain_port]
foreach inst $port_registers {
  $group addInst $inst
}
puts "engine port region: [llength $port_registers] instances in the box"
