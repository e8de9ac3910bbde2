# Own checks

# Keep the including makefile's default goal
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

# Cell models without delays, written from the slow Liberty of both flavours.
# The kit's clock gates get no model here, so theirs stay in tb/cells.
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS = $(foreach vt,LVT SLVT, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_CELL_MODELS = build/scan_sim/cells.v
export SCAN_CELL_MODELS

$(SCAN_CELL_MODELS): $(CHECK_LIBS)
	mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(CHECK_LIBS)) -o $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# The scan shift runs in Verilator unless it is given --four-state.
SCAN_FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1
export SCAN_FOUR_STATE_SIM

.PHONY: scan-cell-models
scan-cell-models: $(SCAN_CELL_MODELS)

# Idle power: cell models for the gate-level bench
IDLE_POWER_CELL_MODELS = build/idle_power/cells.v
export IDLE_POWER_CELL_MODELS

$(IDLE_POWER_CELL_MODELS): $(CHECK_LIBS)
	mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(CHECK_LIBS)) -o $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

.PHONY: idle-power-models
idle-power-models: $(IDLE_POWER_CELL_MODELS)

# Idle power: bench runs and power, as templates that scripts/idle_power.py fills in.
# The netlists run in two states from a random start, because most data registers have no reset
# and a four-state run leaves them unknown through the idle window.
# A window run writes SAIF from its start and stops at its end (times in ps), and that stop exits 1.
IDLE_POWER_SIM = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 -nospecify \
  --two-state=random:1 --two-state-module {dut_module} --cache {cache} -f {files} --top {top} {plusargs}
IDLE_POWER_SIM_WINDOW = --activity {saif} --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}
IDLE_POWER_SIM_WINDOW_EXIT = 0 1
IDLE_POWER_TIMER = laypnr -threads 4 -exit {script}
export IDLE_POWER_SIM IDLE_POWER_SIM_WINDOW IDLE_POWER_SIM_WINDOW_EXIT IDLE_POWER_TIMER

# Netlist throughput: bench runs on the final netlists, as a template that
# scripts/netlist_throughput.py fills in. The runs start in two states from a
# random state, as the idle power runs do, because most data registers have no reset.
NETLIST_THROUGHPUT_CELL_MODELS = $(IDLE_POWER_CELL_MODELS)
NETLIST_THROUGHPUT_THREADS ?= 2
NETLIST_THROUGHPUT_SIM = poppy sim --timescale 1ns/1ps --threads $(NETLIST_THROUGHPUT_THREADS) \
  --build-threads $(NETLIST_THROUGHPUT_THREADS) --seed {seed} -nospecify --two-state=random:{seed} \
  --two-state-module {dut_module} --cache {cache} -f {files} --top {top} {plusargs}
export NETLIST_THROUGHPUT_CELL_MODELS NETLIST_THROUGHPUT_SIM

.PHONY: netlist-throughput-models
netlist-throughput-models: $(NETLIST_THROUGHPUT_CELL_MODELS)

# Flat timing of the engine runs in laypnr, which links a netlist from
# Liberty alone and joins each tile's parasitics to the top's at the tile's
# pins. sta runs the same script 25 times slower and drops part of the wire
# capacitance of nets that cross a tile's edge. Both link through LINK_HOOKS.
FLAT_TIMING_EXE = laypnr
export FLAT_TIMING_EXE LINK_HOOKS

.DEFAULT_GOAL := $(CHECKS_SAVED_GOAL)
