# Engine repair behind the clock tree, with the register files' gates

# The tree builder leaves a latency standing on a register file pin behind a
# gate, where the timer would then take it as ideal. The tree is built, so
# every memory pin's latency is taken off before the constraints are read
# again and timing is repaired.
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
unset_clock_latency $memory_pins
puts "engine cts budgets: latencies taken off [llength $memory_pins] memory clock pins"

source [file join [file dirname [info script]] engine_cts_budgets.tcl]
