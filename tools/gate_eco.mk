# Engine clock-gate ECO

GATE_SAVED_GOAL := $(.DEFAULT_GOAL)

include flow/pce_engine/gate_eco.mk

GATE_WORK ?= build/pce_engine_1_4
GATE_RESULTS = $(GATE_WORK)/results/asap7/pce_engine/base
GATE_REPORTS = $(GATE_WORK)/reports/asap7/pce_engine/base
GATE_FINAL = $(GATE_WORK)/final
GATE_NETLIST = $(SYNTH_DIR)/pce_engine_1_4/pce_engine.v
GATE_SDC = $(ENGINE_SDC)
GATE_CONFIG_FILES = $(ENGINE_CONFIG_FILES) flow/pce_engine/gate_eco.mk
GATE_CORNERS = $(ENGINE_CORNERS)
GATE_SCRIPTS = flow/scripts/engine_gate_eco.tcl flow/scripts/engine_eco_procs.tcl

# Start from release 1.2's final engine, on the engine's settings and eight threads
GATE_START = $(PHYSICAL_RESULTS)/6_final
GATE_FROZEN_START = $(PHYSICAL_FINAL)/pce_engine.def
GATE_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(GATE_WORK) FLOW_VARIANT=base \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(GATE_NETLIST) SDC_FILE=$(ENGINE_SDC) \
  TILE_VIEWS=$(ENGINE_TILE_VIEWS)
GATE_ORFS = $(FLOW_MAKE) $(GATE_ARGS) NUM_CORES=$(ENGINE_THREADS)

# Copy the start
$(GATE_RESULTS)/eco_start.odb: $(call stamp,$(GATE_START).odb)
	mkdir -p $(@D)
	cp $(GATE_START).sdc $(GATE_RESULTS)/eco_start.sdc
	cp $(GATE_START).odb $@.new
	mv $@.new $@

# The ECO on the routed start
$(GATE_RESULTS)/5_route.odb: $(call stamp,$(GATE_RESULTS)/eco_start.odb $(GATE_NETLIST) $(GATE_FROZEN_START) \
  $(GATE_SCRIPTS) $(ECO_HOOKS) $(LAYOUT_HOOKS) $(GATE_CONFIG_FILES))
	rm -f $@ $(GATE_RESULTS)/5_route.sdc $(GATE_RESULTS)/eco_report.txt
	mkdir -p $(GATE_REPORTS)
	$(GATE_ORFS) run RUN_SCRIPT=flow/scripts/engine_gate_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(GATE_RESULTS)/eco_start.odb ECO_HOOKS=$(ECO_HOOKS) \
	  ECO_REPORT=$(GATE_RESULTS)/eco_report.txt ECO_CHANGES=$(GATE_RESULTS)/eco_changes.tsv \
	  ECO_GATES=$(GATE_RESULTS)/eco_gates.tsv \
	  ECO_FROZEN=$(GATE_RESULTS)/eco_frozen.toml ECO_FROZEN_START=$(GATE_FROZEN_START) \
	  ECO_MACRO=$(GATE_ECO_MACRO) ECO_GATE_SIZES='$(GATE_ECO_SIZES)' \
	  ECO_WINDOW_LATE=$(GATE_ECO_WINDOW_LATE) ECO_WINDOW_EARLY=$(GATE_ECO_WINDOW_EARLY) \
	  ECO_GATE_SLEW=$(GATE_ECO_SLEW) ECO_SLOT_RADIUS=$(GATE_ECO_SLOT_RADIUS) ECO_GATE_BUFFER=$(GATE_ECO_BUFFER) ECO_TAP_LEVELS=$(GATE_ECO_TAP_LEVELS) \
	  ECO_READ_REGISTERS='$(GATE_ECO_READ_REGISTERS)' ECO_INVERTER=$(GATE_ECO_INVERTER) \
	  ECO_AND=$(GATE_ECO_AND) ECO_NAND=$(GATE_ECO_NAND) \
	  ECO_REPAIR_ROUNDS=$(GATE_ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(GATE_ECO_SETUP_MARGIN) \
	  ECO_HOLD_TARGET=$(GATE_ECO_HOLD_TARGET) ECO_HOLD_CELL=$(GATE_ECO_HOLD_CELL)
	test -s $@ && test -s $(GATE_RESULTS)/5_route.sdc && test -s $(GATE_RESULTS)/eco_report.txt
	cat $(GATE_RESULTS)/eco_report.txt

# The flow's final stage, as the release's engine runs it
$(eval $(call layout-stage,GATE,6_final,5_route,$(TILE_FINAL)/pce_tile.gds flow/scripts/engine_final_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Final DEF, netlist and GDS, and each corner's timing in both modes
$(eval $(call layout-final,GATE,pce_engine))
$(eval $(call layout-final-timings,GATE))

# The ECO's reports and its draft of the [frozen] table
GATE_NOTES = $(GATE_FINAL)/eco_report.txt $(GATE_FINAL)/eco_changes.tsv $(GATE_FINAL)/eco_gates.tsv \
  $(GATE_FINAL)/eco_frozen.toml
$(GATE_NOTES): $(GATE_FINAL)/%: $(GATE_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(GATE_RESULTS)/$* $@

# Worst paths at the register files' ends, in release 1.2 and 1.4, read on
# the final databases in the router's timer
GATE_ENDS = $(GATE_FINAL)/macro_ends_1_2.tsv $(GATE_FINAL)/macro_ends_1_4.tsv
$(GATE_FINAL)/macro_ends_1_2.tsv: $(call stamp,$(PHYSICAL_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(GATE_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_2 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(PHYSICAL_RESULTS)/6_final.odb ENDS_REPORT=$@

$(GATE_FINAL)/macro_ends_1_4.tsv: $(call stamp,$(GATE_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(GATE_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_4 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(GATE_RESULTS)/6_final.odb ENDS_REPORT=$@

.PHONY: gate-eco-ends
gate-eco-ends: $(GATE_ENDS)
	@cat $(GATE_ENDS)

.PHONY: engine-gate-eco engine-gate-eco-timing
engine-gate-eco: $(GATE_FINAL)/pce_engine.def $(GATE_FINAL)/pce_engine.gds $(GATE_NOTES) engine-gate-eco-timing
	@cat $(GATE_FINAL)/eco_report.txt
engine-gate-eco-timing: $(GATE_FINAL_TIMING)

.DEFAULT_GOAL := $(GATE_SAVED_GOAL)
