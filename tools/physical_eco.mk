# Engine physical ECO

PHYSICAL_SAVED_GOAL := $(.DEFAULT_GOAL)

include flow/pce_engine/physical_eco.mk

PHYSICAL_WORK ?= build/pce_engine_1_2
PHYSICAL_RESULTS = $(PHYSICAL_WORK)/results/asap7/pce_engine/base
PHYSICAL_REPORTS = $(PHYSICAL_WORK)/reports/asap7/pce_engine/base
PHYSICAL_FINAL = $(PHYSICAL_WORK)/final
PHYSICAL_SDC = $(ENGINE_SDC)
PHYSICAL_CONFIG_FILES = $(ENGINE_CONFIG_FILES) flow/pce_engine/physical_eco.mk
PHYSICAL_CORNERS = $(ENGINE_CORNERS)
PHYSICAL_SCRIPTS = flow/scripts/engine_physical_eco.tcl flow/scripts/engine_eco_procs.tcl \
  flow/scripts/engine_eco_chains.tcl

# Start from release 1.1's final engine, on the engine's settings and eight threads
PHYSICAL_START = $(ECO_RESULTS)/6_final
PHYSICAL_START_CHANGES = $(ECO_FINAL)/eco_changes.tsv
PHYSICAL_FROZEN_START = $(ECO_FINAL)/pce_engine.def
PHYSICAL_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(PHYSICAL_WORK) FLOW_VARIANT=base \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(ECO_NETLIST) SDC_FILE=$(ENGINE_SDC) \
  TILE_VIEWS=$(ENGINE_TILE_VIEWS)
PHYSICAL_ORFS = $(FLOW_MAKE) $(PHYSICAL_ARGS) NUM_CORES=$(ENGINE_THREADS)

# Copy the start
$(PHYSICAL_RESULTS)/eco_start.odb: $(call stamp,$(PHYSICAL_START).odb)
	mkdir -p $(@D)
	cp $(PHYSICAL_START).sdc $(PHYSICAL_RESULTS)/eco_start.sdc
	cp $(PHYSICAL_START).odb $@.new
	mv $@.new $@

# The ECO on the routed start
$(PHYSICAL_RESULTS)/5_route.odb: $(call stamp,$(PHYSICAL_RESULTS)/eco_start.odb $(PHYSICAL_START_CHANGES) \
  $(PHYSICAL_FROZEN_START) $(PHYSICAL_SCRIPTS) $(ECO_HOOKS) $(LAYOUT_HOOKS) $(PHYSICAL_CONFIG_FILES))
	rm -f $@ $(PHYSICAL_RESULTS)/5_route.sdc $(PHYSICAL_RESULTS)/eco_report.txt
	mkdir -p $(PHYSICAL_REPORTS)
	$(PHYSICAL_ORFS) run RUN_SCRIPT=flow/scripts/engine_physical_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(PHYSICAL_RESULTS)/eco_start.odb ECO_START_CHANGES=$(PHYSICAL_START_CHANGES) ECO_HOOKS=$(ECO_HOOKS) \
	  ECO_REPORT=$(PHYSICAL_RESULTS)/eco_report.txt ECO_CHANGES=$(PHYSICAL_RESULTS)/eco_changes.tsv \
	  ECO_FROZEN=$(PHYSICAL_RESULTS)/eco_frozen.toml ECO_FROZEN_START=$(PHYSICAL_FROZEN_START) \
	  ECO_ROOT_BUFFER=$(PHYSICAL_ECO_ROOT_BUFFER) ECO_ROOT_SIZES='$(PHYSICAL_ECO_ROOT_SIZES)' \
	  ECO_LEAF_BUFFER=$(PHYSICAL_ECO_LEAF_BUFFER) ECO_LEAF_SINKS=$(PHYSICAL_ECO_LEAF_SINKS) \
	  ECO_TAP_NET=$(PHYSICAL_ECO_TAP_NET) ECO_REROUTE_NETS='$(PHYSICAL_ECO_REROUTE_NETS)' ECO_TAP_SIZES='$(PHYSICAL_ECO_TAP_SIZES)' ECO_LEAF_SIZES='$(PHYSICAL_ECO_LEAF_SIZES)' \
	  ECO_TREE_PASSES=$(PHYSICAL_ECO_TREE_PASSES) ECO_TREE_TOLERANCE=$(PHYSICAL_ECO_TREE_TOLERANCE) \
	  ECO_DELAY_STEPS='$(PHYSICAL_ECO_DELAY_STEPS)' ECO_DMA_HOLD_MARGIN=$(PHYSICAL_ECO_DMA_HOLD_MARGIN) ECO_TILE_CHAIN_FLOPS='$(PHYSICAL_ECO_TILE_CHAIN_FLOPS)' \
	  ECO_CHAIN_SPREAD=$(PHYSICAL_ECO_CHAIN_SPREAD) ECO_CHAIN_RESERVE=$(PHYSICAL_ECO_CHAIN_RESERVE) \
	  ECO_REPAIR_ROUNDS=$(PHYSICAL_ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(PHYSICAL_ECO_SETUP_MARGIN) \
	  ECO_SETUP_FLOOR=$(PHYSICAL_ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(PHYSICAL_ECO_HOLD_FLOOR)
	test -s $@ && test -s $(PHYSICAL_RESULTS)/5_route.sdc && test -s $(PHYSICAL_RESULTS)/eco_report.txt
	cat $(PHYSICAL_RESULTS)/eco_report.txt

# The flow's final stage, as the release's engine runs it
$(eval $(call layout-stage,PHYSICAL,6_final,5_route,$(TILE_FINAL)/pce_tile.gds flow/scripts/engine_final_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Final DEF, netlist and GDS, and each corner's timing in both modes
$(eval $(call layout-final,PHYSICAL,pce_engine))
$(eval $(call layout-final-timings,PHYSICAL))

# The ECO's report and its draft of the [frozen] table
PHYSICAL_NOTES = $(PHYSICAL_FINAL)/eco_report.txt $(PHYSICAL_FINAL)/eco_changes.tsv $(PHYSICAL_FINAL)/eco_frozen.toml
$(PHYSICAL_NOTES): $(PHYSICAL_FINAL)/%: $(PHYSICAL_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(PHYSICAL_RESULTS)/$* $@

.PHONY: engine-physical-eco engine-physical-eco-timing
engine-physical-eco: $(PHYSICAL_FINAL)/pce_engine.def $(PHYSICAL_FINAL)/pce_engine.gds $(PHYSICAL_NOTES) \
  engine-physical-eco-timing
	@cat $(PHYSICAL_FINAL)/eco_report.txt
engine-physical-eco-timing: $(PHYSICAL_FINAL_TIMING)

.DEFAULT_GOAL := $(PHYSICAL_SAVED_GOAL)
