# Layout flow

# Keep the including makefile's default goal
FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)

# Installed flow scripts, where the environment names none
export FLOW_HOME ?= /opt/orfs/flow

# Place and route runs through OpenROAD-flow-scripts on laypnr. The thread
# count is fixed so that a stage repeats exactly. The steps of a stage run one
# at a time even under make -j, because the flow's targets copy the database
# of the step before them.
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_THREADS = 4
ORFS_MAKE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(LAYOUT_THREADS)
FLOW_MAKE = $(ORFS_MAKE) OPENROAD_EXE=$(LAYOUT_EXE)

# laypnr draws no pictures, so OpenROAD draws them offscreen from the DEF.
PICTURE_EXE ?= openroad
PICTURE_MAKE = QT_QPA_PLATFORM=offscreen $(ORFS_MAKE) OPENROAD_EXE=$(PICTURE_EXE)
PICTURES = build/pictures

# Tile inputs
TILE_WORK = build/pce_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/pce_tile/base
TILE_CONFIG = flow/pce_tile/config.mk
TILE_CONFIG_FILES = $(TILE_CONFIG) flow/pce_tile/place.mk flow/pce_tile/cts.mk
TILE_NETLIST ?= build/synth/pce_tile/pce_tile.v
TILE_SDC ?= flow/sdc/pce_tile.sdc
TILE_ARGS = DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
  SYNTH_NETLIST_FILES=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/pce_tile/base
TILE_FINAL = $(TILE_WORK)/final
TILE_CORNERS = SS:slow FF:fast TT:typical

# The tree builder trades skew for slack unless it is bounded. The tile's
# port registers must stay within 5% of the period (44 ps) of the mean
# arrival at every corner, so the tree, routing reserve included, is held
# to 20 ps.
TILE_CTS_ARGS = -max_skew 20
TILE_ORFS = $(FLOW_MAKE) $(TILE_ARGS) CTS_ARGS='$(TILE_CTS_ARGS)'

# Engine inputs
# The engine is laid out against the views of the routed tile unless
# ENGINE_TILE_VIEW_SOURCE names another tile stage. It runs on eight threads.
ENGINE_WORK = build/pce_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/pce_engine/base
ENGINE_REPORTS = $(ENGINE_WORK)/reports/asap7/pce_engine/base
ENGINE_FINAL = $(ENGINE_WORK)/final
ENGINE_CONFIG = flow/pce_engine/config.mk
ENGINE_CONFIG_FILES = $(ENGINE_CONFIG)
ENGINE_NETLIST ?= build/synth/pce_engine/pce_engine.v
ENGINE_SDC ?= flow/sdc/pce_engine.sdc
ENGINE_THREADS = 8
TILE_VIEWS_3_place = $(TILE_WORK)/views
TILE_VIEWS_4_cts = $(TILE_WORK)/views_cts
TILE_VIEWS_5_route = $(TILE_WORK)/views_routed
TILE_VIEWS = $(TILE_VIEWS_$(TILE_VIEW_SOURCE))
TILE_LEF = $(TILE_VIEWS)/pce_tile.lef
ENGINE_TILE_VIEW_SOURCE ?= 5_route
ENGINE_TILE_VIEWS = $(TILE_VIEWS_$(ENGINE_TILE_VIEW_SOURCE))
ENGINE_ARGS = DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  SYNTH_NETLIST_FILES=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_SDC) TILE_VIEWS=$(ENGINE_TILE_VIEWS)

# The tree of the engine holds its port registers within 30 ps, the tighter
# of sign-off's two bounds, with the reserve for routing counted in. Large
# LVT buffers keep its latency down. They match the tile's own LVT tree, so
# the early tile clock pins stay right at every corner.
ENGINE_CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
ENGINE_CTS_ARGS = -max_skew 30 -root_buf BUFx24_ASAP7_75t_L -buf_list {$(ENGINE_CTS_BUFFERS)} -latency_as_skew

# Repair options that are laypnr's own, read by the engine's clock tree and
# global route hooks
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Linking from Liberty alone with laypnr's link_design -no_black_boxes, read
# by the hand-off's port checks and the flat timing
LINK_HOOKS = tools/link_hooks.tcl
ENGINE_ORFS = $(FLOW_MAKE) $(ENGINE_ARGS) NUM_CORES=$(ENGINE_THREADS) CTS_ARGS='$(ENGINE_CTS_ARGS)'
ENGINE_CORNERS = $(TILE_CORNERS)

# Levels of the 1.25 GHz grade
# The grade's tile and engine run on their own settings, which read the
# 1.125 GHz grade's, in work folders of their own. The constraint files are
# the same, with the grade selected by PCE_GRADE in the settings.
TILE1250_WORK = build/pce_tile_1250
TILE1250_RESULTS = $(TILE1250_WORK)/results/asap7/pce_tile/base
TILE1250_REPORTS = $(TILE1250_WORK)/reports/asap7/pce_tile/base
TILE1250_FINAL = $(TILE1250_WORK)/final
TILE1250_CONFIG = flow/pce_tile_1250/config.mk
TILE1250_CONFIG_FILES = $(TILE1250_CONFIG) $(TILE_CONFIG_FILES)
TILE1250_NETLIST ?= build/synth/pce_tile_1250/pce_tile.v
TILE1250_SDC = $(TILE_SDC)
TILE1250_ARGS = DESIGN_CONFIG=$(TILE1250_CONFIG) WORK_HOME=$(TILE1250_WORK) \
  SYNTH_NETLIST_FILES=$(TILE1250_NETLIST) SDC_FILE=$(TILE1250_SDC)
TILE1250_ORFS = $(FLOW_MAKE) $(TILE1250_ARGS) CTS_ARGS='$(TILE_CTS_ARGS)'
TILE1250_CORNERS = $(TILE_CORNERS)
TILE1250_VIEWS_3_place = $(TILE1250_WORK)/views
TILE1250_VIEWS_4_cts = $(TILE1250_WORK)/views_cts
TILE1250_VIEWS_5_route = $(TILE1250_WORK)/views_routed

ENGINE1250_WORK = build/pce_engine_1250
ENGINE1250_RESULTS = $(ENGINE1250_WORK)/results/asap7/pce_engine/base
ENGINE1250_REPORTS = $(ENGINE1250_WORK)/reports/asap7/pce_engine/base
ENGINE1250_FINAL = $(ENGINE1250_WORK)/final
ENGINE1250_CONFIG = flow/pce_engine_1250/config.mk
ENGINE1250_CONFIG_FILES = $(ENGINE1250_CONFIG) $(ENGINE_CONFIG_FILES)
ENGINE1250_NETLIST ?= build/synth/pce_engine_1250/pce_engine.v
ENGINE1250_SDC = flow/sdc/pce_engine_1250_layout.sdc
ENGINE1250_TILE_VIEWS = $(TILE1250_VIEWS_5_route)
ENGINE1250_TILE_GDS = $(TILE1250_FINAL)/pce_tile.gds
ENGINE1250_ARGS = DESIGN_CONFIG=$(ENGINE1250_CONFIG) WORK_HOME=$(ENGINE1250_WORK) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  SYNTH_NETLIST_FILES=$(ENGINE1250_NETLIST) SDC_FILE=$(ENGINE1250_SDC) TILE_VIEWS=$(ENGINE1250_TILE_VIEWS)
ENGINE1250_ORFS = $(FLOW_MAKE) $(ENGINE1250_ARGS) NUM_CORES=$(ENGINE_THREADS) CTS_ARGS='$(ENGINE_CTS_ARGS)'
ENGINE1250_CORNERS = $(TILE_CORNERS)

# Release 1.6, the grade's engine with release 1.4's register file gates,
# laid out from its own synthesis on the grade's settings and tiles
ENGINE16_WORK = build/pce_engine_1250_1_6
ENGINE16_RESULTS = $(ENGINE16_WORK)/results/asap7/pce_engine/base
ENGINE16_REPORTS = $(ENGINE16_WORK)/reports/asap7/pce_engine/base
ENGINE16_FINAL = $(ENGINE16_WORK)/final
ENGINE16_CONFIG = flow/pce_engine_1250_1_6/config.mk
ENGINE16_CONFIG_FILES = $(ENGINE16_CONFIG) $(ENGINE1250_CONFIG_FILES)
ENGINE16_NETLIST = build/synth/pce_engine_1250_1_6/pce_engine.v
ENGINE16_SDC = $(ENGINE1250_SDC)
ENGINE16_TILE_VIEWS = $(ENGINE1250_TILE_VIEWS)
ENGINE16_TILE_GDS = $(ENGINE1250_TILE_GDS)
ENGINE16_ARGS = DESIGN_CONFIG=$(ENGINE16_CONFIG) WORK_HOME=$(ENGINE16_WORK) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  SYNTH_NETLIST_FILES=$(ENGINE16_NETLIST) SDC_FILE=$(ENGINE16_SDC) TILE_VIEWS=$(ENGINE16_TILE_VIEWS)
ENGINE16_ORFS = $(FLOW_MAKE) $(ENGINE16_ARGS) NUM_CORES=$(ENGINE_THREADS) CTS_ARGS='$(ENGINE_CTS_ARGS)'
ENGINE16_CORNERS = $(TILE_CORNERS)

# Content stamps
# Stages depend on the stamps of their inputs, not on the inputs themselves.
# A stamp is rewritten only when the checksum of its file changes, so files
# that are merely newer (a fresh checkout, an identical rebuild) redo nothing.
STAMPS = build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sum,$(1))

# Each make writes its sum to a file of its own, so that two makes that run
# side by side never move a half-written sum into place.
$(STAMPS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; \
	  else mv $@.$$$$.new $@; echo "stamp: $< changed"; fi

# Keep a setting in a file that changes only with the setting
value-stamp = $(shell mkdir -p $(STAMPS)/values && file=$(STAMPS)/values/$(1) && \
  { echo '$($(1))' | cmp -s - $$file || echo '$($(1))' > $$file; } && echo $$file)

# Import a netlist
# $(1) level, $(2) further inputs
define layout-import
$$($(1)_RESULTS)/1_synth.odb: $$(call stamp,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG) $(2))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
endef

# Each stage reads the database of the one before it and is redone only when
# that database, its settings, its constraints or its scripts change. The
# constraints count apart from the database, which does not hold them. Every stage depends on
# all of its level's settings, because a setting of a later stage leaves the
# earlier databases unchanged.
# $(1) level, $(2) stage, $(3) previous stage, $(4) further inputs, $(5) flow steps
define layout-stage
$$($(1)_RESULTS)/$(2).odb: $$(call stamp,$$($(1)_RESULTS)/$(3).odb $$($(1)_CONFIG_FILES) $$($(1)_SDC) $(4))
	$$($(1)_ORFS) $(5)
endef

# Draw a DEF
# $(1) level, $(2) picture name, $(3) DEF
define layout-picture
$$(PICTURES)/$(2).png: $$(call stamp,$(3) flow/scripts/save_picture.tcl)
	rm -f $$@
	$$(PICTURE_MAKE) $$($(1)_ARGS) run RUN_SCRIPT=flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=picture_$(2) \
	  PICTURE_DEF=$(3) PICTURE_STEM=$$(PICTURES)/$(2)
	test -s $$@
endef

# Tile stages
# $(1) level
define tile-stages
$$(eval $$(call layout-import,$(1),))
$$(eval $$(call layout-stage,$(1),2_1_floorplan,1_synth,flow/scripts/scan_swap.tcl,do-2_1_floorplan))
$$(eval $$(call layout-stage,$(1),2_2_floorplan_macro,2_1_floorplan,,do-2_2_floorplan_macro))
$$(eval $$(call layout-stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro,,do-2_3_floorplan_tapcell))
$$(eval $$(call layout-stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/scripts/tile_pdn.tcl flow/scripts/tile_pins.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$$(eval $$(call layout-stage,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/pce_tile/place.mk,do-3_1_place_gp_skip_io))
$$(eval $$(call layout-stage,$(1),3_2_place_iop,3_1_place_gp_skip_io,,do-3_2_place_iop))
$$(eval $$(call layout-stage,$(1),3_3_place_gp,3_2_place_iop,flow/scripts/scan_stitch.tcl,do-3_3_place_gp))
$$(eval $$(call layout-stage,$(1),3_4_place_resized,3_3_place_gp,,do-3_4_place_resized))
$$(eval $$(call layout-stage,$(1),3_5_place_dp,3_4_place_resized,,do-3_5_place_dp do-3_place do-3_place.sdc))
$$(eval $$(call layout-stage,$(1),4_1_cts,3_5_place_dp,flow/pce_tile/cts.mk flow/scripts/cts_budgets.tcl flow/scripts/cts_wire_rc.tcl $(call value-stamp,TILE_CTS_ARGS),do-4_1_cts do-4_cts))
$$(eval $$(call layout-stage,$(1),5_1_grt,4_1_cts,,do-5_1_grt))
$$(eval $$(call layout-stage,$(1),5_2_route,5_1_grt,,do-5_2_route))
$$(eval $$(call layout-stage,$(1),5_3_fillcell,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$$(eval $$(call layout-stage,$(1),6_final,5_3_fillcell,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
endef

$(foreach level,TILE TILE1250,$(eval $(call tile-stages,$(level))))

# Write the hand-off files of a final level
# The GDS is streamed by the final stage from the same database.
# $(1) level, $(2) design name
define layout-final
$$($(1)_FINAL)/$(2).def: $$(call stamp,$$($(1)_RESULTS)/6_final.odb flow/scripts/tile_final.tcl)
	rm -f $$@ $$($(1)_FINAL)/$(2).v
	$$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/tile_final.tcl RUN_LOG_NAME_STEM=6_3_final FINAL_DIR=$$($(1)_FINAL)
	test -s $$@ && test -s $$($(1)_FINAL)/$(2).v

$$($(1)_FINAL)/$(2).gds: $$(call stamp,$$($(1)_RESULTS)/6_final.odb)
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.gds $$@
	test -s $$@
endef

# Time a final level one corner and mode a session
# $(1) level, $(2) view name, $(3) flow corner, $(4) mode
define layout-final-timing
$$($(1)_REPORTS)/6_timing_$(2)_$(4).rpt: $$(call stamp,$$($(1)_RESULTS)/6_final.odb flow/scripts/tile_final_timing.tcl $$($(1)_SDC))
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/tile_final_timing.tcl RUN_LOG_NAME_STEM=6_4_timing_$(2)_$(4) \
	  CORNERS=$(3) REPORT_MODE=$(4) REPORT_SDC_FILE=$$($(1)_SDC) REPORT_FILE=$$@
	test -s $$@
endef

# $(1) level
define layout-final-timings
$(1)_FINAL_TIMING =
$$(foreach mode,$$(FINAL_MODES),$$(foreach pair,$$($(1)_CORNERS),\
  $$(eval $$(call layout-final-timing,$(1),$$(word 1,$$(subst :, ,$$(pair))),$$(word 2,$$(subst :, ,$$(pair))),$$(mode)))\
  $$(eval $(1)_FINAL_TIMING += $$($(1)_REPORTS)/6_timing_$$(word 1,$$(subst :, ,$$(pair)))_$$(mode).rpt)))
endef
FINAL_MODES = func shift

$(foreach level,TILE TILE1250,$(eval $(call layout-final,$(level),pce_tile))$(eval $(call layout-final-timings,$(level))))

# Write the placed DEF and the timing at placement
# $(1) level
define layout-placed
$$($(1)_WORK)/placed.def: $$(call stamp,$$($(1)_RESULTS)/3_5_place_dp.odb flow/scripts/place_report.tcl)
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	test -s $$@
endef

$(foreach level,TILE TILE1250,$(eval $(call layout-placed,$(level))))

# Tile views
# Each tile stage writes its views into a folder of its own, so the routed
# views never replace the placed ones under a running engine. tile-views
# writes those of TILE_VIEW_SOURCE, and the engine asks for those of
# ENGINE_TILE_VIEW_SOURCE. Each corner's Liberty is written in a session of
# its own.
TILE_VIEW_SOURCE ?= 3_place
TILE_VIEW_SDC = flow/sdc/pce_tile_views.sdc
TILE_STAGE_3_place = 3_5_place_dp
TILE_STAGE_4_cts = 4_1_cts
TILE_STAGE_5_route = 5_3_fillcell
TILE_VIEW_CORNERS = $(TILE_CORNERS)
TILE_VIEW_SOURCES = 3_place 4_cts 5_route

# The routed tile's LEF is written from the final database.
TILE_LEF_SOURCE_3_place = 3_place
TILE_LEF_SOURCE_4_cts = 4_cts
TILE_LEF_SOURCE_5_route = 6_final
TILE_STAGE_6_final = 6_final

# $(1) level, $(2) view source
define tile-lef
$$($(1)_VIEWS_$(2))/pce_tile.lef: $$(call stamp,$$($(1)_RESULTS)/$$(TILE_STAGE_$$(TILE_LEF_SOURCE_$(2))).odb flow/scripts/tile_lef.tcl)
	rm -f $$@
	$$($(1)_ORFS) run ABSTRACT_SOURCE=$$(TILE_LEF_SOURCE_$(2)) RUN_SCRIPT=flow/scripts/tile_lef.tcl \
	  RUN_LOG_NAME_STEM=view_lef VIEW_FILE=$$@
	test -s $$@
endef

# $(1) level, $(2) view source, $(3) view name, $(4) flow corner
define tile-view
$$($(1)_VIEWS_$(2))/pce_tile_$(3).lib: $$(call stamp,$$($(1)_RESULTS)/$$(TILE_STAGE_$(2)).odb) \
  $$(call stamp,flow/scripts/tile_views.tcl $$(TILE_VIEW_SDC) $$($(1)_SDC))
	rm -f $$@
	$$($(1)_ORFS) run ABSTRACT_SOURCE=$(2) RUN_SCRIPT=flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=view_$(3) \
	  CORNERS=$(4) VIEW_SDC_FILE=$$(TILE_VIEW_SDC) VIEW_FILE=$$@
	test -s $$@
endef

$(foreach level,TILE TILE1250,$(foreach source,$(TILE_VIEW_SOURCES),\
  $(eval $(call tile-lef,$(level),$(source)))\
  $(eval $(level)_VIEW_LIBS_$(source) = $(foreach pair,$(TILE_VIEW_CORNERS),$($(level)_VIEWS_$(source))/pce_tile_$(word 1,$(subst :, ,$(pair))).lib))\
  $(foreach pair,$(TILE_VIEW_CORNERS),\
    $(eval $(call tile-view,$(level),$(source),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))))
TILE_VIEW_LIBS = $(TILE_VIEW_LIBS_$(TILE_VIEW_SOURCE))

# Engine stages
ENGINE_TILE_INPUTS = $(ENGINE_TILE_VIEWS)/pce_tile.lef $(TILE_VIEW_LIBS_$(ENGINE_TILE_VIEW_SOURCE))
ENGINE_TILE_GDS = $(TILE_FINAL)/pce_tile.gds
ENGINE1250_PLACE_SCRIPTS = flow/scripts/engine_port_region.tcl flow/scripts/engine_port_region_end.tcl \
  flow/scripts/engine_pins_copy.tcl flow/scripts/engine_port_buffers.tcl build/pce_engine_1_2/final/pce_engine.def
ENGINE1250_TILE_INPUTS = $(ENGINE1250_TILE_VIEWS)/pce_tile.lef $(TILE1250_VIEW_LIBS_5_route)
ENGINE16_PLACE_SCRIPTS = $(ENGINE1250_PLACE_SCRIPTS)
ENGINE16_TILE_INPUTS = $(ENGINE1250_TILE_INPUTS)
ENGINE16_TAPCELL_SCRIPTS = flow/scripts/engine_gate_place.tcl
ENGINE16_CTS_SCRIPTS = flow/scripts/engine_pre_cts_gates.tcl flow/scripts/engine_cts_budgets_gates.tcl
ENGINE_CTS_SCRIPTS = flow/scripts/engine_cts_budgets.tcl flow/scripts/engine_clock_report.tcl flow/scripts/engine_pre_cts.tcl $(LAYOUT_HOOKS) \
  flow/scripts/cts_budgets.tcl flow/scripts/cts_wire_rc.tcl

# $(1) level
define engine-stages
$$(eval $$(call layout-import,$(1),$$($(1)_TILE_INPUTS)))
$$(eval $$(call layout-stage,$(1),2_1_floorplan,1_synth,flow/scripts/scan_swap.tcl flow/scripts/engine_outline.py,do-2_1_floorplan))
$$(eval $$(call layout-stage,$(1),2_2_floorplan_macro,2_1_floorplan,flow/scripts/engine_floorplan.tcl,do-2_2_floorplan_macro))
$$(eval $$(call layout-stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro,$$($(1)_TAPCELL_SCRIPTS),do-2_3_floorplan_tapcell))
$$(eval $$(call layout-stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/scripts/engine_pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$$(eval $$(call layout-stage,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn,,do-3_1_place_gp_skip_io))
$$(eval $$(call layout-stage,$(1),3_2_place_iop,3_1_place_gp_skip_io,flow/scripts/engine_pins.tcl,do-3_2_place_iop))
$$(eval $$(call layout-stage,$(1),3_3_place_gp,3_2_place_iop,flow/scripts/engine_scan_branch.tcl flow/scripts/engine_scan_stitch.tcl $$($(1)_PLACE_SCRIPTS),do-3_3_place_gp))
$$(eval $$(call layout-stage,$(1),3_4_place_resized,3_3_place_gp,,do-3_4_place_resized))
$$(eval $$(call layout-stage,$(1),3_5_place_dp,3_4_place_resized,,do-3_5_place_dp do-3_place do-3_place.sdc))
$$(eval $$(call layout-stage,$(1),4_1_cts,3_5_place_dp,$$(ENGINE_CTS_SCRIPTS) $$($(1)_CTS_SCRIPTS) $$(call value-stamp,ENGINE_CTS_ARGS),do-4_1_cts do-4_cts))
$$(eval $$(call layout-stage,$(1),5_1_grt,4_1_cts,$$(LAYOUT_HOOKS),do-5_1_grt))
$$(eval $$(call layout-stage,$(1),5_2_route,5_1_grt,,do-5_2_route))
$$(eval $$(call layout-stage,$(1),5_3_fillcell,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$$(eval $$(call layout-stage,$(1),6_final,5_3_fillcell,$$($(1)_TILE_GDS) flow/scripts/engine_final_rc.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
$$(eval $$(call layout-final,$(1),pce_engine))
$$(eval $$(call layout-final-timings,$(1)))
$$(eval $$(call layout-placed,$(1)))
endef

$(foreach level,ENGINE ENGINE1250 ENGINE16,$(eval $(call engine-stages,$(level))))

# Feed points of the engine's supply at the bumps, read from the final DEF
ENGINE_SOURCES = signoff/pce_engine.power.toml
$(ENGINE_SOURCES): $(call stamp,$(ENGINE_FINAL)/pce_engine.def flow/scripts/bump_sources.py)
	python3 flow/scripts/bump_sources.py $(ENGINE_FINAL)/pce_engine.def -o $@
	test -s $@

# The same for the 1.25 GHz grade
ENGINE1250_SOURCES = signoff/pce_engine_1250.power.toml
$(ENGINE1250_SOURCES): $(call stamp,$(ENGINE1250_FINAL)/pce_engine.def flow/scripts/bump_sources.py)
	python3 flow/scripts/bump_sources.py $(ENGINE1250_FINAL)/pce_engine.def -o $@
	test -s $@

# The same for release 1.6
ENGINE16_SOURCES = signoff/pce_engine_1250_1_6.power.toml
$(ENGINE16_SOURCES): $(call stamp,$(ENGINE16_FINAL)/pce_engine.def flow/scripts/bump_sources.py)
	python3 flow/scripts/bump_sources.py $(ENGINE16_FINAL)/pce_engine.def -o $@
	test -s $@

# Pictures of the placed levels and the routed engine
$(eval $(call layout-picture,TILE,pce_tile_placed,$(TILE_WORK)/placed.def))
$(eval $(call layout-picture,ENGINE,pce_engine_placed,$(ENGINE_WORK)/placed.def))
$(eval $(call layout-picture,ENGINE,pce_engine_routed,$(ENGINE_FINAL)/pce_engine.def))
$(eval $(call layout-picture,ENGINE1250,pce_engine_1250_routed,$(ENGINE1250_FINAL)/pce_engine.def))
$(eval $(call layout-picture,ENGINE16,pce_engine_1250_1_6_routed,$(ENGINE16_FINAL)/pce_engine.def))

# Picture of release 1.1's engine, with the cells that the ECO added lit
ECO_PICTURE_DEF = build/pce_engine_eco/final/pce_engine.def
ECO_PICTURE_CHANGES = build/pce_engine_eco/final/eco_changes.tsv
$(PICTURES)/pce_engine_eco.png: $(call stamp,$(ECO_PICTURE_DEF) $(ECO_PICTURE_CHANGES) flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_eco \
	  PICTURE_DEF=$(ECO_PICTURE_DEF) PICTURE_CHANGES=$(ECO_PICTURE_CHANGES) PICTURE_STEM=$(PICTURES)/pce_engine_eco
	test -s $@

# Picture of release 1.2's engine, with the cells that the physical ECO added lit
PHYSICAL_PICTURE_DEF = build/pce_engine_1_2/final/pce_engine.def
PHYSICAL_PICTURE_CHANGES = build/pce_engine_1_2/final/eco_changes.tsv
$(PICTURES)/pce_engine_1_2.png: $(call stamp,$(PHYSICAL_PICTURE_DEF) $(PHYSICAL_PICTURE_CHANGES) \
  flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_1_2 \
	  PICTURE_DEF=$(PHYSICAL_PICTURE_DEF) PICTURE_CHANGES=$(PHYSICAL_PICTURE_CHANGES) \
	  PICTURE_STEM=$(PICTURES)/pce_engine_1_2
	test -s $@

# Picture of release 1.4's engine, with the cells that the clock-gate ECO added lit
GATE_PICTURE_DEF = build/pce_engine_1_4/final/pce_engine.def
GATE_PICTURE_CHANGES = build/pce_engine_1_4/final/eco_changes.tsv
$(PICTURES)/pce_engine_1_4.png: $(call stamp,$(GATE_PICTURE_DEF) $(GATE_PICTURE_CHANGES) \
  flow/scripts/save_eco_picture.tcl)
	rm -f $@
	$(PICTURE_MAKE) $(ENGINE_ARGS) run RUN_SCRIPT=flow/scripts/save_eco_picture.tcl RUN_LOG_NAME_STEM=picture_1_4 \
	  PICTURE_DEF=$(GATE_PICTURE_DEF) PICTURE_CHANGES=$(GATE_PICTURE_CHANGES) \
	  PICTURE_STEM=$(PICTURES)/pce_engine_1_4
	test -s $@

.PHONY: tile-floorplan tile-place-gp tile-place tile-cts tile-route tile-final tile-timing tile-lef tile-views
tile-floorplan: $(TILE_RESULTS)/2_4_floorplan_pdn.odb
tile-place-gp: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_WORK)/placed.def
tile-cts: $(TILE_RESULTS)/4_1_cts.odb
tile-route: $(TILE_RESULTS)/5_3_fillcell.odb
tile-final: $(TILE_FINAL)/pce_tile.def $(TILE_FINAL)/pce_tile.gds tile-timing
tile-timing: $(TILE_FINAL_TIMING)
tile-lef: $(TILE_LEF)
tile-views: $(TILE_LEF) $(TILE_VIEW_LIBS)

.PHONY: engine-floorplan engine-pins engine-place-gp engine-place engine-cts engine-route engine-final engine-timing \
  engine-sources
engine-floorplan: $(ENGINE_RESULTS)/2_4_floorplan_pdn.odb
engine-pins: $(ENGINE_RESULTS)/3_2_place_iop.odb
engine-place-gp: $(ENGINE_RESULTS)/3_3_place_gp.odb
engine-place: $(ENGINE_WORK)/placed.def
engine-cts: $(ENGINE_RESULTS)/4_1_cts.odb
engine-route: $(ENGINE_RESULTS)/5_3_fillcell.odb
engine-final: $(ENGINE_FINAL)/pce_engine.def $(ENGINE_FINAL)/pce_engine.gds engine-timing
engine-timing: $(ENGINE_FINAL_TIMING)
engine-sources: $(ENGINE_SOURCES)

.PHONY: tile-1250-place tile-1250-final tile-1250-timing tile-1250-views engine-1250-place engine-1250-cts \
  engine-1250-route engine-1250-final engine-1250-timing engine-1250-sources
tile-1250-place: $(TILE1250_WORK)/placed.def
tile-1250-final: $(TILE1250_FINAL)/pce_tile.def $(TILE1250_FINAL)/pce_tile.gds tile-1250-timing
tile-1250-timing: $(TILE1250_FINAL_TIMING)
tile-1250-views: $(TILE1250_VIEWS_5_route)/pce_tile.lef $(TILE1250_VIEW_LIBS_5_route)
engine-1250-place: $(ENGINE1250_WORK)/placed.def
engine-1250-cts: $(ENGINE1250_RESULTS)/4_1_cts.odb
engine-1250-route: $(ENGINE1250_RESULTS)/5_3_fillcell.odb
engine-1250-final: $(ENGINE1250_FINAL)/pce_engine.def $(ENGINE1250_FINAL)/pce_engine.gds engine-1250-timing
engine-1250-timing: $(ENGINE1250_FINAL_TIMING)
engine-1250-sources: $(ENGINE1250_SOURCES)

.PHONY: engine-1250-1-6-floorplan engine-1250-1-6-place engine-1250-1-6-cts engine-1250-1-6-grt engine-1250-1-6-route \
  engine-1250-1-6-final engine-1250-1-6-timing engine-1250-1-6-sources
engine-1250-1-6-floorplan: $(ENGINE16_RESULTS)/2_4_floorplan_pdn.odb
engine-1250-1-6-place: $(ENGINE16_WORK)/placed.def
engine-1250-1-6-cts: $(ENGINE16_RESULTS)/4_1_cts.odb
engine-1250-1-6-grt: $(ENGINE16_RESULTS)/5_1_grt.odb
engine-1250-1-6-route: $(ENGINE16_RESULTS)/5_3_fillcell.odb
engine-1250-1-6-final: $(ENGINE16_FINAL)/pce_engine.def $(ENGINE16_FINAL)/pce_engine.gds engine-1250-1-6-timing
engine-1250-1-6-timing: $(ENGINE16_FINAL_TIMING)
engine-1250-1-6-sources: $(ENGINE16_SOURCES)

.PHONY: pictures engine-picture engine-1250-picture eco-picture physical-eco-picture
eco-picture: $(PICTURES)/pce_engine_eco.png
physical-eco-picture: $(PICTURES)/pce_engine_1_2.png
pictures: $(PICTURES)/pce_tile_placed.png $(PICTURES)/pce_engine_placed.png
engine-picture: $(PICTURES)/pce_engine_routed.png
engine-1250-picture: $(PICTURES)/pce_engine_1250_routed.png

.DEFAULT_GOAL := $(FLOW_SAVED_GOAL)
