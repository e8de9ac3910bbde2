# Engine status ECO of releases 1.7 and 1.8

STATUS_ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

# Release 1.7 starts from release 1.5's final engine, release 1.8 from
# release 1.6's, each on its release's settings and eight threads
STATUS17_WORK = build/pce_engine_1_7
STATUS17_START = $(GATE15_RESULTS)/6_final
STATUS17_FROZEN_START = $(GATE15_FINAL)/pce_engine.def
STATUS17_CONFIG_FILES = $(ENGINE_CONFIG_FILES) $(ECO_SETTINGS)
STATUS17_SDC = $(ENGINE_SDC)
STATUS17_CORNERS = $(ENGINE_CORNERS)
STATUS17_TILE_GDS = $(TILE_FINAL)/pce_tile.gds
STATUS17_NETLIST = $(SYNTH_DIR)/pce_engine_1_7/pce_engine.v
STATUS17_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(STATUS17_WORK) FLOW_VARIANT=base \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(STATUS17_NETLIST) SDC_FILE=$(ENGINE_SDC) \
  TILE_VIEWS=$(ENGINE_TILE_VIEWS)
STATUS17_TARGET = engine-status-eco-1-7

STATUS18_WORK = build/pce_engine_1250_1_8
STATUS18_START = $(ENGINE16_RESULTS)/6_final
STATUS18_FROZEN_START = $(ENGINE16_FINAL)/pce_engine.def
STATUS18_CONFIG_FILES = $(ENGINE16_CONFIG_FILES) $(ECO_SETTINGS)
STATUS18_SDC = $(ENGINE16_SDC)
STATUS18_CORNERS = $(ENGINE16_CORNERS)
STATUS18_TILE_GDS = $(ENGINE16_TILE_GDS)
STATUS18_NETLIST = $(SYNTH_DIR)/pce_engine_1250_1_8/pce_engine.v
STATUS18_ARGS = DESIGN_CONFIG=$(ENGINE16_CONFIG) WORK_HOME=$(STATUS18_WORK) FLOW_VARIANT=base \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SYNTH_NETLIST_FILES=$(STATUS18_NETLIST) SDC_FILE=$(ENGINE16_SDC) \
  TILE_VIEWS=$(ENGINE16_TILE_VIEWS)
STATUS18_TARGET = engine-status-eco-1-8

STATUS_ECO_SCRIPTS = flow/scripts/engine_eco.tcl $(ECO_SCRIPTS)

# $(1) level
define status-eco
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/pce_engine/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/pce_engine/base
$(1)_FINAL = $$($(1)_WORK)/final
$(1)_ORFS = $$(FLOW_MAKE) $$($(1)_ARGS) NUM_CORES=$$(ENGINE_THREADS)

# Copy the start
$$($(1)_RESULTS)/eco_start.odb: $$(call stamp,$$($(1)_START).odb)
	mkdir -p $$(@D)
	cp $$($(1)_START).sdc $$($(1)_RESULTS)/eco_start.sdc
	cp $$($(1)_START).odb $$@.new
	mv $$@.new $$@

# Write the start's netlist with the status change made in it
$$($(1)_RESULTS)/eco_target.v: $$(call stamp,$$($(1)_RESULTS)/eco_start.odb flow/scripts/engine_status_target.tcl \
  flow/scripts/engine_eco_chains.tcl)
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/engine_status_target.tcl RUN_LOG_NAME_STEM=5_eco_target \
	  ECO_START_ODB=$$($(1)_RESULTS)/eco_start.odb ECO_TARGET=$$@
	test -s $$@

# Run the functional ECO on the routed start
$$($(1)_RESULTS)/5_route.odb: $$(call stamp,$$($(1)_RESULTS)/eco_start.odb $$($(1)_RESULTS)/eco_target.v \
  $$(STATUS_ECO_SCRIPTS) $$(ECO_HOOKS) $$(LAYOUT_HOOKS) $$($(1)_CONFIG_FILES) $$($(1)_FROZEN_START))
	rm -f $$@ $$($(1)_RESULTS)/5_route.sdc $$($(1)_RESULTS)/eco_report.txt
	mkdir -p $$($(1)_REPORTS)
	$$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/engine_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$$($(1)_RESULTS)/eco_start.odb ECO_START_SDC=$$($(1)_RESULTS)/eco_start.sdc \
	  ECO_TARGET=$$($(1)_RESULTS)/eco_target.v ECO_HOOKS=$$(ECO_HOOKS) \
	  ECO_REPORT=$$($(1)_RESULTS)/eco_report.txt ECO_CHANGES=$$($(1)_RESULTS)/eco_changes.tsv \
	  ECO_FROZEN=$$($(1)_RESULTS)/eco_frozen.toml ECO_FROZEN_START=$$($(1)_FROZEN_START) \
	  ECO_CTS_ROOT=$$(ECO_CTS_ROOT) ECO_CTS_BUFFERS='$$(ECO_CTS_BUFFERS)' ECO_CTS_CLUSTER=$$(ECO_CTS_CLUSTER) \
	  ECO_REPAIR_ROUNDS=$$(ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN)
	test -s $$@ && test -s $$($(1)_RESULTS)/5_route.sdc && test -s $$($(1)_RESULTS)/eco_report.txt
	cat $$($(1)_RESULTS)/eco_report.txt

# The flow's final stage, as the start's own runs it
$$(eval $$(call layout-stage,$(1),6_final,5_route,$$($(1)_TILE_GDS) flow/scripts/engine_final_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
$$(eval $$(call layout-final,$(1),pce_engine))
$$(eval $$(call layout-final-timings,$(1)))

# The ECO's report, its changes and its draft of the [frozen] table
$(1)_NOTES = $$($(1)_FINAL)/eco_report.txt $$($(1)_FINAL)/eco_changes.tsv $$($(1)_FINAL)/eco_frozen.toml
$$($(1)_NOTES): $$($(1)_FINAL)/%: $$($(1)_RESULTS)/5_route.odb
	mkdir -p $$(@D)
	sed 's/(make engine-eco)/(make $$($(1)_TARGET))/' $$($(1)_RESULTS)/$$* > $$@

.PHONY: $$($(1)_TARGET) $$($(1)_TARGET)-timing
$$($(1)_TARGET): $$($(1)_FINAL)/pce_engine.def $$($(1)_FINAL)/pce_engine.gds $$($(1)_NOTES) $$($(1)_TARGET)-timing
$$($(1)_TARGET)-timing: $$($(1)_FINAL_TIMING)
endef

$(foreach level,STATUS17 STATUS18,$(eval $(call status-eco,$(level))))

# Worst paths at the register files' ends on each final database, read as
# those of its start
$(STATUS17_FINAL)/macro_ends_1_7.tsv: $(call stamp,$(STATUS17_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(STATUS17_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_7 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(STATUS17_RESULTS)/6_final.odb ENDS_REPORT=$@
$(STATUS18_FINAL)/macro_ends_1_8.tsv: $(call stamp,$(STATUS18_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(STATUS18_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_8 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(STATUS18_RESULTS)/6_final.odb ENDS_REPORT=$@

# Pictures of each final engine, drawn as its start's are
$(PICTURES)/pce_engine_1_7.png: $(call stamp,$(STATUS17_FINAL)/pce_engine.def flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_1_7 \
	  PICTURE_DEF=$(STATUS17_FINAL)/pce_engine.def PICTURE_CHANGES=$(STATUS17_FINAL)/eco_changes.tsv \
	  PICTURE_STEM=$(PICTURES)/pce_engine_1_7
	test -s $@
$(PICTURES)/pce_engine_1250_1_8.png: $(call stamp,$(STATUS18_FINAL)/pce_engine.def flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE16_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_1_8 \
	  PICTURE_DEF=$(STATUS18_FINAL)/pce_engine.def PICTURE_CHANGES=$(STATUS18_FINAL)/eco_changes.tsv \
	  PICTURE_STEM=$(PICTURES)/pce_engine_1250_1_8
	test -s $@

# Each level's [frozen] table, for its sign-off
signoff/pce_engine_1_7.frozen.toml: $(STATUS17_FINAL)/eco_frozen.toml
	cp $< $@
signoff/pce_engine_1250_1_8.frozen.toml: $(STATUS18_FINAL)/eco_frozen.toml
	cp $< $@

.PHONY: status-eco-frozen-1-7 status-eco-frozen-1-8
status-eco-frozen-1-7: signoff/pce_engine_1_7.frozen.toml
status-eco-frozen-1-8: signoff/pce_engine_1250_1_8.frozen.toml

.DEFAULT_GOAL := $(STATUS_ECO_SAVED_GOAL)
