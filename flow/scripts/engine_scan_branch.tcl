# Scan enable branches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the loads of the scan enable port
set port [$block findBTerm scan_en]
if { $port == "NULL" } {
  utl::error FLW 961 "engine scan branch: the design has no scan_en port"
}
set apb_registers [lmap cell [all_registers -clock pclk -cells] { get_full_name $cell }]
set tile_pins {}
set apb_pins {}
set other_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] == "pce_tile" } {
    lappend tile_pins $pin
  } elseif { [lsearch -exact $apb_registers [get_full_name $cell]] >= 0 } {
    lappend apb_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if { [llength $tile_pins] != 8 } {
  utl::error FLW 962 "engine scan branch: scan_en reaches [llength $tile_pins] tile pins, not 8"
}

# Split the net at the port
# The tiles take scan_en about 250 ps before their clock pins at the slow
# corner, and the APB registers are bounded by the crossing limit counted
# from the input delay's reference latency. The other 13,000 scan flops have
# several hundred picoseconds to spare. On one shared net the repair hangs
# the tight pins behind the flops' buffer tree, so the port drives three
# buffers and nothing else. The buffers and the port net are kept, so that
# the split survives repair.
set box [$port getBBox]
set x [expr { [[$block getCoreArea] xMin] / double($dbu) + 1.0 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
set branches {}
foreach {name pins} [list scan_en_tiles $tile_pins scan_en_apb $apb_pins scan_en_flops $other_pins] {
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name]
  lappend branches $buffer
  puts "engine scan branch: [get_full_name $buffer] drives [llength $pins] pins"
}
set_dont_touch $branches
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
