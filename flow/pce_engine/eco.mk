# Engine ECO settings

# The tree of a clock gate that the ECO adds: the engine's clock buffers,
# and leaves of about the size of those of the start's gates
ECO_CTS_ROOT = BUFx24_ASAP7_75t_L
ECO_CTS_BUFFERS = $(ENGINE_CTS_BUFFERS)
ECO_CTS_CLUSTER = 32

# Repair of the changed nets: rounds at most, and the setup slack aimed at
ECO_REPAIR_ROUNDS = 3
ECO_SETUP_MARGIN = 20
