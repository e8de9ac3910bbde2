# Bluefin-PCE engine layout constraints of the 1.25 GHz grade

# Read the engine constraints
source flow/sdc/pce_engine.sdc

# Pad the DMA inputs' hold for flat timing
# Flat timing counts the tiles' registers into the mean clock arrival, which
# in this grade lies about 15 ps before the top's own mean, so the DMA
# inputs' zero minimum delay, which lands on the holding buffers' flops, is
# met in the layout with that much in hand. drn_ready reaches its flops
# through logic and is left, because hold buffers on its late select cost
# setup. The sign-off modes read the engine constraints alone.
if {$mode eq "layout"} {
  set_input_delay {*}$core_outside -min -15 $dma_inputs
}
