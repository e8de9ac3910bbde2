# Engine pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the tile rows
set spine_bottom ""
set spine_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pce_tile" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set edge [expr { [$box yMax] / double($dbu) }]
    if { $spine_bottom == "" || $edge > $spine_bottom } {
      set spine_bottom $edge
    }
  } else {
    set edge [expr { [$box yMin] / double($dbu) }]
    if { $spine_top == "" || $edge < $spine_top } {
      set spine_top $edge
    }
  }
}
if { $spine_bottom == "" || $spine_top == "" } {
  utl::error FLW 931 "engine pins: the tile rows are not placed"
}

# Sort the ports by end
# Drain pins go on the right end of the spine and all others on its left end.
set left_pins {}
set right_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match drn_* [$bterm getName]] } {
    lappend right_pins [$bterm getName]
  } else {
    lappend left_pins [$bterm getName]
  }
}

set region "[format %.3f $spine_bottom]-[format %.3f $spine_top]"
set_io_pin_constraint -pin_names $left_pins -region left:$region
set_io_pin_constraint -pin_names $right_pins -region right:$region
puts "engine pins: [llength $left_pins] on the left and [llength $right_pins] on the right, y $region um"
