# Engine clock-gate ECO of release 1.5, each gate on a clock branch of its own

GATE15_SAVED_GOAL := $(.DEFAULT_GOAL)

include flow/pce_engine/gate_eco_1_5.mk

GATE15_WORK ?= build/pce_engine_1_5
GATE15_RESULTS = $(GATE15_WORK)/results/asap7/pce_engine/base
GATE15_REPORTS = $(GATE15_WORK)/reports/asap7/pce_engine/base
GATE15_FINAL = $(GATE15_WORK)/final
GATE15_NETLIST = $(GATE_NETLIST)
GATE15_SDC = $(ENGINE_SDC)
GATE15_CONFIG_FILES = $(ENGINE_CONFIG_FILES) flow/pce_engine/gate_eco_1_5.mk
GATE15_CORNERS = $(ENGINE_CORNERS)
GATE15_SCRIPTS = flow/scripts/engine_gate_eco_1_5.tcl flow/scripts/engine_eco_procs.tcl

# Start from release 1.2's final engine, on the engine's settings and eight
# threads, with release 1.4's netlist, whose RTL release 1.5 keeps
GATE15_START = $(PHYSICAL_RESULTS)/6_final
GATE15_FROZEN_START = $(PHYSICAL_FINAL)/pce_engine.def
GATE15_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(GATE15_WORK) FLOW_VARIANT=base \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(GATE15_NETLIST) SDC_FILE=$(ENGINE_SDC) \
  TILE_VIEWS=$(ENGINE_TILE_VIEWS)
GATE15_ORFS = $(FLOW_MAKE) $(GATE15_ARGS) NUM_CORES=$(ENGINE_THREADS)

# Copy the start
$(GATE15_RESULTS)/eco_start.odb: $(call stamp,$(GATE15_START).odb)
	mkdir -p $(@D)
	cp $(GATE15_START).sdc $(GATE15_RESULTS)/eco_start.sdc
	cp $(GATE15_START).odb $@.new
	mv $@.new $@

# The ECO on the routed start
$(GATE15_RESULTS)/5_route.odb: $(call stamp,$(GATE15_RESULTS)/eco_start.odb $(GATE15_NETLIST) $(GATE15_FROZEN_START) \
  $(GATE15_SCRIPTS) $(ECO_HOOKS) $(LAYOUT_HOOKS) $(GATE15_CONFIG_FILES))
	rm -f $@ $(GATE15_RESULTS)/5_route.sdc $(GATE15_RESULTS)/eco_report.txt
	mkdir -p $(GATE15_REPORTS)
	$(GATE15_ORFS) run RUN_SCRIPT=flow/scripts/engine_gate_eco_1_5.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(GATE15_RESULTS)/eco_start.odb ECO_HOOKS=$(ECO_HOOKS) \
	  ECO_REPORT=$(GATE15_RESULTS)/eco_report.txt ECO_CHANGES=$(GATE15_RESULTS)/eco_changes.tsv \
	  ECO_GATES=$(GATE15_RESULTS)/eco_gates.tsv ECO_ENDS=$(GATE15_RESULTS)/eco_ends.tsv ECO_REPAIR_CELLS=$(GATE15_RESULTS)/eco_repair_cells.tsv \
	  ECO_FROZEN=$(GATE15_RESULTS)/eco_frozen.toml ECO_FROZEN_START=$(GATE15_FROZEN_START) \
	  ECO_MACRO=$(GATE15_ECO_MACRO) ECO_GATE_SIZES='$(GATE15_ECO_SIZES)' \
	  ECO_SLOT_RADIUS=$(GATE15_ECO_SLOT_RADIUS) ECO_DISPLACE_WIDTH=$(GATE15_ECO_DISPLACE_WIDTH) ECO_DISPLACE_SETUP=$(GATE15_ECO_DISPLACE_SETUP) ECO_DISPLACE_HOLD=$(GATE15_ECO_DISPLACE_HOLD) ECO_GATE_SLEW=$(GATE15_ECO_SLEW) \
	  ECO_LEAF_STRONG=$(GATE15_ECO_LEAF_STRONG) ECO_LEAF_SIZES='$(GATE15_ECO_LEAF_SIZES)' ECO_TAP_LEVELS=$(GATE15_ECO_TAP_LEVELS) \
	  ECO_TAP_ROUNDS=$(GATE15_ECO_TAP_ROUNDS) ECO_TAP_RADIUS=$(GATE15_ECO_TAP_RADIUS) ECO_TAP_WIRE_PS=$(GATE15_ECO_TAP_WIRE_PS) ECO_TAP_OPTIONS=$(GATE15_ECO_TAP_OPTIONS) ECO_EARLY_ALLOWANCE=$(GATE15_ECO_EARLY_ALLOWANCE) ECO_END_MARGIN=$(GATE15_ECO_END_MARGIN) \
	  ECO_READ_REGISTERS='$(GATE15_ECO_READ_REGISTERS)' ECO_INVERTER=$(GATE15_ECO_INVERTER) \
	  ECO_AND=$(GATE15_ECO_AND) ECO_NAND=$(GATE15_ECO_NAND) \
	  ECO_REPAIR_ROUNDS=$(GATE15_ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(GATE15_ECO_SETUP_MARGIN) \
	  ECO_HOLD_TARGET=$(GATE15_ECO_HOLD_TARGET) ECO_HOLD_CELL=$(GATE15_ECO_HOLD_CELL)
	test -s $@ && test -s $(GATE15_RESULTS)/5_route.sdc && test -s $(GATE15_RESULTS)/eco_report.txt
	cat $(GATE15_RESULTS)/eco_report.txt

# The flow's final stage, as the release's engine runs it
$(eval $(call layout-stage,GATE15,6_final,5_route,$(TILE_FINAL)/pce_tile.gds flow/scripts/engine_final_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Final DEF, netlist and GDS, and each corner's timing in both modes
$(eval $(call layout-final,GATE15,pce_engine))
$(eval $(call layout-final-timings,GATE15))

# The ECO's reports and its draft of the [frozen] table
GATE15_NOTES = $(GATE15_FINAL)/eco_report.txt $(GATE15_FINAL)/eco_changes.tsv $(GATE15_FINAL)/eco_gates.tsv \
  $(GATE15_FINAL)/eco_ends.tsv $(GATE15_FINAL)/eco_repair_cells.tsv $(GATE15_FINAL)/eco_frozen.toml
$(GATE15_NOTES): $(GATE15_FINAL)/%: $(GATE15_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(GATE15_RESULTS)/$* $@

# Worst paths at the register files' ends on release 1.5's final database,
# read as release 1.4's are
$(GATE15_FINAL)/macro_ends_1_5.tsv: $(call stamp,$(GATE15_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(GATE15_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_5 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(GATE15_RESULTS)/6_final.odb ENDS_REPORT=$@

# Picture of release 1.5's engine, with the cells that the ECO changed lit
GATE15_PICTURE_DEF = $(GATE15_FINAL)/pce_engine.def
GATE15_PICTURE_CHANGES = $(GATE15_FINAL)/eco_changes.tsv
$(PICTURES)/pce_engine_1_5.png: $(call stamp,$(GATE15_PICTURE_DEF) $(GATE15_PICTURE_CHANGES) \
  flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_1_5 \
	  PICTURE_DEF=$(GATE15_PICTURE_DEF) PICTURE_CHANGES=$(GATE15_PICTURE_CHANGES) \
	  PICTURE_STEM=$(PICTURES)/pce_engine_1_5
	test -s $@

.PHONY: engine-gate-eco-1-5 engine-gate-eco-1-5-timing gate-eco-ends-1-5
gate-eco-ends-1-5: $(GATE_FINAL)/macro_ends_1_2.tsv $(GATE15_FINAL)/macro_ends_1_5.tsv
	@cat $^
engine-gate-eco-1-5: $(GATE15_FINAL)/pce_engine.def $(GATE15_FINAL)/pce_engine.gds $(GATE15_NOTES) engine-gate-eco-1-5-timing
	@cat $(GATE15_FINAL)/eco_report.txt
engine-gate-eco-1-5-timing: $(GATE15_FINAL_TIMING)

.DEFAULT_GOAL := $(GATE15_SAVED_GOAL)
