# Planned clocks of release 1.6's register file gates

# Each gate's clock pin is planned ahead of its register file pin by the
# gate's own delay, the largest at SS and the smallest at FF of trial 1's
# routed gates (34.5 to 38.8 ps and 17.7 to 21.3 ps), rounded outward
GATE_PLANNED_DELAY_SS = 40
GATE_PLANNED_DELAY_FF = 17
