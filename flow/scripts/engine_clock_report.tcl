# Engine clock arrival report

# Read the arrival at a pin, midway between early and late
proc clock_pin_arrival { pin corner } {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

proc summary { values } {
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [format "mean %.1f min %.1f max %.1f" $mean [lindex $values 0] [lindex $values end]]
}

# Report registers, tiles and memories at each corner
set registers [::clock_arrival::sinks clk]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == pce_tile"] -filter "name == clk"]
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
dict for {corner pins} $registers {
  set register_mean [::clock_arrival::mean $pins]
  puts "engine clock: $corner registers [llength [dict keys $pins]], [summary [dict values $pins]] ps"
  foreach {label group} [list tiles $tile_pins memories $memory_pins] {
    set times {}
    foreach pin $group {
      set time [clock_pin_arrival $pin $corner]
      if { $time != "" } {
        lappend times $time
      }
    }
    if { [llength $times] > 0 } {
      puts "engine clock: $corner $label [llength $times], [summary $times] ps,\
        [format %.1f [expr { $register_mean - [lindex [lsort -real $times] 0] }]] ps before the registers at most"
    }
  }
}

# Count the memory clock pins that share a leaf with registers
set shared 0
foreach pin $memory_pins {
  set net [get_nets -of_objects $pin]
  set register_loads [get_pins -of_objects $net -filter "direction == input && name == CLK"]
  if { [llength $register_loads] > 0 } {
    incr shared
  }
}
puts "engine clock: [llength $memory_pins] memory clock pins, $shared on leaves that also clock registers"
