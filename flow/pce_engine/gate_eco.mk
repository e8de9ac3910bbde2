# Engine clock-gate ECO settings

# Register files whose clock pins get the gates
GATE_ECO_MACRO = fakeregfile_128x64

# Gate sizes and flavours, widest first, so that no later swap moves a placed
# gate. The SLVT gates make up part of a gate's delay over the leaf buffer's.
GATE_ECO_SIZES = $(foreach size,ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx5 ICGx4 ICGx3,\
  $(size)_ASAP7_75t_SL $(size)_ASAP7_75t_L)

# Each gate goes into the nearest free gap of the rows, within the radius in
# um of its leaf's place
GATE_ECO_SLOT_RADIUS = 10

# Arrival window at each macro clock pin against release 1.2, in ps: no later,
# and at most this much earlier
GATE_ECO_WINDOW_LATE = 0
GATE_ECO_WINDOW_EARLY = 5

# Slew bound at a macro clock pin in the session, in ps, below the 60 ps limit,
# and the clock buffer that a gate drives its pin through where it cannot meet it
GATE_ECO_SLEW = 50
GATE_ECO_BUFFER = BUFx24_ASAP7_75t_L

# Levels of each gate's branch above its leaf's input that are tried as taps,
# one routed pass a level
GATE_ECO_TAP_LEVELS = 3

# Enables
# The read gates open on tag_valid or a busy drain, whose registers are listed
# here in the order the two four-input ANDs take them.
GATE_ECO_READ_REGISTERS = u_feed.u_issue.tag_valid u_drain.active u_drain.reading u_drain.drn_valid \
  u_drain.count[0] u_drain.count[1] u_drain.count[2] u_drain.count[3]
GATE_ECO_INVERTER = INVx2_ASAP7_75t_L
GATE_ECO_AND = AND4x1_ASAP7_75t_L
GATE_ECO_NAND = NAND2x1_ASAP7_75t_L

# Repair of the changed nets, aiming 20 ps above 0 in the session
GATE_ECO_REPAIR_ROUNDS = 3
GATE_ECO_SETUP_MARGIN = 20

# Ends still under the hold target in ps get a delay cell, because sign-off
# reads hold up to a picosecond worse than the session
GATE_ECO_HOLD_TARGET = 2
GATE_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_L
