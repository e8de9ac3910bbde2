# Engine physical ECO settings

# Trees of the functional ECO's clock gates, built as their kin's: a root
# beside the gate and leaves of about 32 flops. Each buffer starts at the
# widest of its sizes, which come first. The gates take their clock
# through a buffer of their own on a net above the kin's branch, and the
# buffer, root and leaf sizes are then chosen among these on the routed wires.
PHYSICAL_ECO_ROOT_BUFFER = BUFx24_ASAP7_75t_L
PHYSICAL_ECO_LEAF_BUFFER = BUFx16f_ASAP7_75t_L
PHYSICAL_ECO_LEAF_SINKS = 32
PHYSICAL_ECO_TAP_NET = clknet_6_4_0_clk
PHYSICAL_ECO_REROUTE_NETS = clknet_0__15473_ clknet_0__15476_
PHYSICAL_ECO_TAP_SIZES = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
PHYSICAL_ECO_ROOT_SIZES = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
PHYSICAL_ECO_LEAF_SIZES = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# After repair the roots and the leaves whose sinks stray by more than the
# tolerance in ps from the kin's mean are sized again, in up to three
# routed passes.
PHYSICAL_ECO_TREE_PASSES = 3
PHYSICAL_ECO_TREE_TOLERANCE = 1

# Delay cells at the DMA input pins, each with a lower bound of its delay at
# FF in ps, for a single load
PHYSICAL_ECO_DELAY_STEPS = HB1xp67_ASAP7_75t_L 9 HB2xp67_ASAP7_75t_L 14 HB3xp67_ASAP7_75t_L 20 HB4xp67_ASAP7_75t_L 27

# Hold slack in ps that the DMA pins' delay cells aim for in the session
PHYSICAL_ECO_DMA_HOLD_MARGIN = 16

# Scan chains
# The tile's chains 0 and 1 hold 1,289 and 1,290 flops. No core chain may
# end more than 2% above the mean, and each stops 3 flops short of that.
PHYSICAL_ECO_TILE_CHAIN_FLOPS = 1289 1290
PHYSICAL_ECO_CHAIN_SPREAD = 2
PHYSICAL_ECO_CHAIN_RESERVE = 3

# Repair
# Ends below the floors in ps are opened to repair besides the changed nets.
# The session reads setup about 4 ps worse than sign-off.
PHYSICAL_ECO_REPAIR_ROUNDS = 3
PHYSICAL_ECO_SETUP_MARGIN = 20
PHYSICAL_ECO_SETUP_FLOOR = 21
PHYSICAL_ECO_HOLD_FLOOR = 6
