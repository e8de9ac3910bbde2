# Bluefin-PCE engine layout constraints of the 1.25 GHz grade

# Read the engine constraints
source flow/sdc/pce_engine.sdc

# Pad the link inputs' hold for flat timing
# Flat timing counts the tiles' registers into the mean clock arrival, which
# in this grade lies about 15 ps before the top's own mean, so the links'
# zero minimum delay is met in the layout with that much in hand. The
# sign-off modes read the engine constraints alone.
if {$mode eq "layout"} {
  set_input_delay {*}$core_outside -min -15 [concat $dma_inputs $drain_inputs]
}
