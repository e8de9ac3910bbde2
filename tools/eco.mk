# Engine functional ECO

# Keep the including makefile's default goal
ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

# Name the ECO's work folder, inputs, hooks and scripts
ECO_WORK ?= build/pce_engine_eco
ECO_VARIANT = base
ECO_RESULTS = $(ECO_WORK)/results/asap7/pce_engine/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/asap7/pce_engine/$(ECO_VARIANT)
ECO_FINAL = $(ECO_WORK)/final
ECO_NETLIST ?= $(SYNTH_DIR)/pce_engine_eco/pce_engine.v
ECO_SDC = $(ENGINE_SDC)
ECO_SETTINGS = flow/pce_engine/eco.mk
ECO_CONFIG_FILES = $(ENGINE_CONFIG_FILES) $(ECO_SETTINGS)
ECO_CORNERS = $(ENGINE_CORNERS)
ECO_HOOKS = tools/eco_hooks.tcl
ECO_SCRIPTS = flow/scripts/engine_eco_chains.tcl flow/scripts/engine_eco_procs.tcl

# Run on the engine's settings and eight threads, in a work folder of its own
# The sign-off's [frozen] check compares with the release's final DEF.
ECO_START = $(ENGINE_RESULTS)/6_final
ECO_FROZEN_START = $(ENGINE_FINAL)/pce_engine.def
ECO_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(ECO_NETLIST) SDC_FILE=$(ENGINE_SDC) \
  TILE_VIEWS=$(ENGINE_TILE_VIEWS)
ECO_ORFS = $(FLOW_MAKE) $(ECO_ARGS) NUM_CORES=$(ENGINE_THREADS)

# Read the ECO's tree and repair settings, which its stages depend on as on
# the engine's own
include $(ECO_SETTINGS)

# Stop where the patched netlist is missing
# The synthesis rule of synth.mk replaces this one; define ECO_SYNTH_RULE
# where it stands if that file is included ahead of this one.
ifndef ECO_SYNTH_RULE
$(SYNTH_DIR)/pce_engine_eco/pce_engine.v:
	@echo "engine eco: $@ is missing: synthesize the patched RTL there, or give ECO_NETLIST=FILE"
	@exit 1
endif

# Keep the new netlist, which only a stamp names, after a run given -o for it
.NOTINTERMEDIATE: $(ECO_NETLIST)

# Copy the start, its .sdc with its .odb, as the release's own final rules do
# The release's databases are built by their own rules and only read here.
$(ECO_RESULTS)/eco_start.odb: $(call stamp,$(ECO_START).odb)
	mkdir -p $(@D)
	cp $(ECO_START).sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_START).odb $@.new
	mv $@.new $@

# Trace the start's scan chains
$(ECO_RESULTS)/eco_scan.tcl: $(call stamp,$(ECO_RESULTS)/eco_start.odb flow/scripts/engine_eco_scan.tcl $(ECO_SCRIPTS))
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/engine_eco_scan.tcl RUN_LOG_NAME_STEM=5_eco_scan \
	  ECO_START_ODB=$(ECO_RESULTS)/eco_start.odb ECO_SCAN_INFO=$@
	test -s $@

# Put the new netlist on scan flops in the start's chains
$(ECO_RESULTS)/eco_target.v: $(call stamp,$(ECO_NETLIST) $(ECO_RESULTS)/eco_scan.tcl \
  flow/scripts/engine_eco_target.tcl $(ECO_SCRIPTS))
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/engine_eco_target.tcl RUN_LOG_NAME_STEM=5_eco_target \
	  ECO_NETLIST=$(ECO_NETLIST) ECO_SCAN_INFO=$(ECO_RESULTS)/eco_scan.tcl ECO_TARGET=$@
	test -s $@

# Run the ECO on the routed start
$(ECO_RESULTS)/5_route.odb: $(call stamp,$(ECO_RESULTS)/eco_start.odb $(ECO_RESULTS)/eco_target.v \
  flow/scripts/engine_eco.tcl $(ECO_SCRIPTS) $(ECO_HOOKS) $(LAYOUT_HOOKS) $(ECO_CONFIG_FILES))
	rm -f $@ $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_report.txt
	mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/engine_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(ECO_RESULTS)/eco_start.odb ECO_START_SDC=$(ECO_RESULTS)/eco_start.sdc \
	  ECO_TARGET=$(ECO_RESULTS)/eco_target.v ECO_HOOKS=$(ECO_HOOKS) \
	  ECO_REPORT=$(ECO_RESULTS)/eco_report.txt ECO_CHANGES=$(ECO_RESULTS)/eco_changes.tsv \
	  ECO_FROZEN=$(ECO_RESULTS)/eco_frozen.toml ECO_FROZEN_START=$(ECO_FROZEN_START) \
	  ECO_CTS_ROOT=$(ECO_CTS_ROOT) ECO_CTS_BUFFERS='$(ECO_CTS_BUFFERS)' ECO_CTS_CLUSTER=$(ECO_CTS_CLUSTER) \
	  ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	test -s $@ && test -s $(ECO_RESULTS)/5_route.sdc && test -s $(ECO_RESULTS)/eco_report.txt
	cat $(ECO_RESULTS)/eco_report.txt

# Run the flow's final stage, as the release's engine does
$(eval $(call layout-stage,ECO,6_final,5_route,$(TILE_FINAL)/pce_tile.gds flow/scripts/engine_final_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Write the final DEF, netlist and GDS, and time each corner in both modes
$(eval $(call layout-final,ECO,pce_engine))
$(eval $(call layout-final-timings,ECO))

# Copy the ECO's report, its changes and its draft of the [frozen] table
ECO_NOTES = $(ECO_FINAL)/eco_report.txt $(ECO_FINAL)/eco_changes.tsv $(ECO_FINAL)/eco_frozen.toml
$(ECO_NOTES): $(ECO_FINAL)/%: $(ECO_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/$* $@

.PHONY: engine-eco engine-eco-timing
engine-eco: $(ECO_FINAL)/pce_engine.def $(ECO_FINAL)/pce_engine.gds $(ECO_NOTES) engine-eco-timing
	@cat $(ECO_FINAL)/eco_report.txt
engine-eco-timing: $(ECO_FINAL_TIMING)

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
