# Clock wire estimate

# Price clock wires as the M4 and M5 routes that they get. The platform's
# single clock value (51 ohm/um) is nearly three times M5's resistance and
# would make the tree and the repair behind it build against wires that are
# too slow.
set_wire_rc -clock -layers {M4 M5}
puts "cts wire rc: clock wires estimated on M4 and M5"
