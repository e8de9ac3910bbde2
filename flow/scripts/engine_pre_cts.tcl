# Engine clock tree set-up

source [file join [file dirname [info script]] cts_wire_rc.tcl]

# Clock the memories early
# Every input pin of the register files and buffer SRAMs needs 50 ps of hold
# at each corner, against data that comes from registers one or two cells
# away, while their write side has hundreds of picoseconds of setup in hand
# and their read data leaves earlier. The tree builds these latencies as
# skew and then removes them, so sign-off times only the built tree.
set accumulators [get_cells -filter "ref_name == fakeregfile_128x64"]
set buffers [get_cells -filter "ref_name == fakeram_256x64"]
set_clock_latency $::env(ACCUMULATOR_WCLK_LATENCY) [get_pins -of_objects $accumulators -filter "name == wclk"]
set_clock_latency $::env(ACCUMULATOR_RCLK_LATENCY) [get_pins -of_objects $accumulators -filter "name == rclk"]
set_clock_latency $::env(BUFFER_CLK_LATENCY) [get_pins -of_objects $buffers -filter "name == clk"]
puts "engine pre cts: [llength $accumulators] register files at $::env(ACCUMULATOR_WCLK_LATENCY) ps (wclk)\
  and $::env(ACCUMULATOR_RCLK_LATENCY) ps (rclk), [llength $buffers] buffers at $::env(BUFFER_CLK_LATENCY) ps"

# Take the repair options of the layout tool
if { [info exists ::env(LAYOUT_HOOKS)] } {
  source $::env(LAYOUT_HOOKS)
}
