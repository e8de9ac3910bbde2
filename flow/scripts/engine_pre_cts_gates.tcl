# Engine clock tree set-up with the register files' gates

# The memories' latencies of the grade
source [file join [file dirname [info script]] engine_pre_cts.tcl]

# Pins that need a latency of their own, as pairs of a register file pin and
# its latency in ps
if { [info exists ::env(GATE_PIN_LATENCIES)] } {
  foreach {pin latency} $::env(GATE_PIN_LATENCIES) {
    set found [get_pins -quiet $pin]
    if { [llength $found] != 1 } {
      utl::error FLW 989 "engine pre cts: no pin $pin"
    }
    set_clock_latency $latency $found
    puts "engine pre cts: $pin at $latency ps"
  }
}
