# Engine clock-gate ECO settings of release 1.5

# Register files whose clock pins get the gates
GATE15_ECO_MACRO = fakeregfile_128x64

# Gate sizes and flavours, widest first, so that no later swap moves a placed
# gate. Smaller gates give a clock pin 76 to 101 ps of slew at SS.
GATE15_ECO_SIZES = ICGx8DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_L

# Each gate goes into the nearest free gap of the rows within this radius in
# um of its pin, or where it pushes at most this width in um of plain logic
# cells aside
GATE15_ECO_SLOT_RADIUS = 10
GATE15_ECO_DISPLACE_WIDTH = 4
# A cell pushed aside needs this much setup and hold slack in ps
GATE15_ECO_DISPLACE_SETUP = 80
GATE15_ECO_DISPLACE_HOLD = 20

# Slew bound in the session at a register file clock pin and at a gate's clock
# pin, in ps, below the 60 ps limit, and the leaf buffer of the same input
# load that drives a gate's clock pin where its own leaf cannot meet it
GATE15_ECO_SLEW = 50
GATE15_ECO_LEAF_STRONG = BUFx24_ASAP7_75t_L
# Stronger leaves of the same input load tried for a pin still short of its
# goal on a net that clocks register files only
GATE15_ECO_LEAF_SIZES = BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Nets above a leaf's input that its branch may tap, the radius in um around
# the leaf of the nets beside its chain that it may tap, and the routed rounds
# that try assignments of taps
GATE15_ECO_TAP_LEVELS = 5
GATE15_ECO_TAP_RADIUS = 80
GATE15_ECO_TAP_ROUNDS = 6
# Predicted time in ps that a tap loses for each um by which its net's driver
# lies farther from the leaf than the leaf's own input net's driver, the
# taps a pin's search tries, and the time in ps a pin may come earlier than
# it needs before that counts against an assignment
GATE15_ECO_TAP_WIRE_PS = 0.8
GATE15_ECO_TAP_OPTIONS = 5
GATE15_ECO_EARLY_ALLOWANCE = 10

# Each branch aims its register file's ends this far in ps above release
# 1.2's worst write port hold at FF and read cone setup at SS
GATE15_ECO_END_MARGIN = 2

# Enables, as in release 1.4
GATE15_ECO_READ_REGISTERS = u_feed.u_issue.tag_valid u_drain.active u_drain.reading u_drain.drn_valid \
  u_drain.count[0] u_drain.count[1] u_drain.count[2] u_drain.count[3]
GATE15_ECO_INVERTER = INVx2_ASAP7_75t_L
GATE15_ECO_AND = AND4x1_ASAP7_75t_L
GATE15_ECO_NAND = NAND2x1_ASAP7_75t_L

# Repair of the changed nets, aiming 20 ps above 0 in the session
GATE15_ECO_REPAIR_ROUNDS = 3
GATE15_ECO_SETUP_MARGIN = 20

# Ends still under the hold target in ps get a delay cell, because sign-off
# reads hold up to a picosecond worse than the session
GATE15_ECO_HOLD_TARGET = 2
GATE15_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_L
