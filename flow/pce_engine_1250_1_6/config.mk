# Engine layout settings of release 1.6
# Release 1.6 is the 1.25 GHz grade's engine with release 1.4's register file
# gates, laid out from synthesis on the grade's settings, which it reads.

include flow/pce_engine_1250/config.mk

# Register file gates
# After the tap cells, before any global placement, each of the 24 gates is
# found from its register file's clock pin, given the size below and fixed at
# the free place in the rows nearest the pin, within the radius in um. Its
# gated net stays without a buffer.
export POST_TAPCELL_TCL = flow/scripts/engine_gate_place.tcl
export GATE_PLACE_MACRO = fakeregfile_128x64
export GATE_PLACE_CELL = ICGx8DC_ASAP7_75t_L
export GATE_PLACE_RADIUS = 10

# Clock tree
# The tree builder balances each branch through its gate, so the register
# files' pins keep their latencies and each gate's clock pin comes earlier by
# the gate's delay. The hook reports every gate's leaf and what else it
# clocks.
export PRE_CTS_TCL = flow/scripts/engine_pre_cts_gates.tcl
export POST_CTS_TCL = flow/scripts/engine_cts_budgets_gates.tcl
