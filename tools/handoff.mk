# Hand-off views

# Keep the including makefile's default goal
HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_CORNERS = $(foreach pair,$(TILE_CORNERS),$(word 1,$(subst :, ,$(pair))))
SIGNOFF_RUNS = build/signoff
HANDOFF_MODES = func shift

# Release 1.2 hands off the physical ECO's engine with release 1.0's tile.
# Its sign-off run writes the engine's SPEF.
HANDOFF_ENGINE_FINAL = build/pce_engine_1_2/final
HANDOFF_ENGINE_RESULTS = build/pce_engine_1_2/results/asap7/pce_engine/base
HANDOFF_ENGINE_SIGNOFF = $(SIGNOFF_RUNS)/pce_engine_1_2
HANDOFF_TILE_FINAL = $(TILE_FINAL)
HANDOFF_TILE_VIEWS = $(TILE_VIEWS_5_route)
HANDOFF_TILE_SIGNOFF = $(SIGNOFF_RUNS)/pce_tile

# Finished files
# The hand-off only collects. It starts no layout stage and no sign-off run,
# so a missing file fails the target. A file is copied again only when its
# content differs, which leaves the views of an unchanged layout in place.
.PHONY: handoff-collect
handoff-collect:

handoff-fetch = test -s $(1) || { echo "handoff: $(1) is missing or empty, so $(2) first"; exit 1; }; \
  mkdir -p $(@D); cmp -s $(1) $@ || { cp $(1) $@.new && mv $@.new $@ && echo "handoff: copied $(1)"; }

# $(1) level, $(2) hand-off file, $(3) source, $(4) what writes the source
define handoff-copy
$$(HANDOFF)/$(1)/$(2): handoff-collect
	@$$(call handoff-fetch,$(3),$(4))
endef

# Collect the files of a level
# $(1) level, $(2) final folder, $(3) layout target, $(4) folder of finished
# views, empty where the views are written here, $(5) sign-off run
define handoff-level
$(eval $(call handoff-copy,$(1),$(1).gds,$(2)/$(1).gds,run make $(3)))
$(eval $(call handoff-copy,$(1),$(1).v,$(2)/$(1).v,run make $(3)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff-copy,$(1),$(1)_$(corner).spef,$(5)/parasitics/$(corner).spef,run the sign-off of $(1))))
$(if $(4),\
  $(eval $(call handoff-copy,$(1),$(1).lef,$(4)/$(1).lef,write the routed views))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff-copy,$(1),$(1)_$(corner).lib,$(4)/$(1)_$(corner).lib,write the routed views))))
HANDOFF_FILES_$(1) = $(foreach name,$(1).gds $(1).v $(1).lef,$(HANDOFF)/$(1)/$(name)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
endef

$(eval $(call handoff-level,pce_tile,$(HANDOFF_TILE_FINAL),tile-final,$(HANDOFF_TILE_VIEWS),$(HANDOFF_TILE_SIGNOFF)))
$(eval $(call handoff-level,pce_engine,$(HANDOFF_ENGINE_FINAL),engine-physical-eco,,$(HANDOFF_ENGINE_SIGNOFF)))

# Engine views
# The LEF and each corner's Liberty are written from the final database
# whenever the GDS of the hand-off changes, one corner a session. The tile
# is timed by the Liberty of its own hand-off.
ENGINE_VIEW_DATABASE ?= $(HANDOFF_ENGINE_RESULTS)/6_final.odb
ENGINE_VIEW_SDC ?= flow/sdc/pce_engine_views.sdc
ENGINE_VIEW_ORFS = $(ENGINE_ORFS) NUM_CORES=$(LAYOUT_THREADS) WORK_HOME=$(HANDOFF_WORK)/pce_engine \
  TILE_VIEWS=$(HANDOFF)/pce_tile

$(HANDOFF)/pce_engine/pce_engine.lef: $(HANDOFF)/pce_engine/pce_engine.gds $(HANDOFF)/pce_tile/pce_tile.lef \
  $(call stamp,flow/scripts/engine_lef.tcl)
	rm -f $@
	$(ENGINE_VIEW_ORFS) run RUN_SCRIPT=flow/scripts/engine_lef.tcl RUN_LOG_NAME_STEM=view_lef \
	  VIEW_DATABASE=$(ENGINE_VIEW_DATABASE) VIEW_FILE=$@
	test -s $@

# $(1) view name, $(2) flow corner
define engine-view
$$(HANDOFF)/pce_engine/pce_engine_$(1).lib: $$(HANDOFF)/pce_engine/pce_engine.gds $$(HANDOFF)/pce_tile/pce_tile_$(1).lib \
  $$(HANDOFF)/pce_tile/pce_tile.lef $$(call stamp,flow/scripts/engine_views.tcl $$(ENGINE_VIEW_SDC) $$(ENGINE_SDC))
	rm -f $$@
	$$(ENGINE_VIEW_ORFS) run RUN_SCRIPT=flow/scripts/engine_views.tcl RUN_LOG_NAME_STEM=view_$(1) \
	  CORNERS=$(2) VIEW_DATABASE=$$(ENGINE_VIEW_DATABASE) VIEW_SDC_FILE=$$(ENGINE_VIEW_SDC) VIEW_FILE=$$@
	test -s $$@
endef

$(foreach pair,$(ENGINE_CORNERS),\
  $(eval $(call engine-view,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Stand-alone constraints
# The sign-off SDC counts its port budgets from the mean clock arrival at the
# registers, which the sign-off helper measures. A session for each level and
# corner measures that arrival on the final DEF with the hand-off's SPEF and
# writes the SDC of every mode with plain port delays. The engine's tiles are
# timed by the tile's hand-off Liberty.
HANDOFF_SDC_ORFS_pce_tile = $(TILE_ORFS) NUM_CORES=$(LAYOUT_THREADS) WORK_HOME=$(HANDOFF_WORK)/pce_tile
HANDOFF_SDC_ORFS_pce_engine = $(ENGINE_VIEW_ORFS)
HANDOFF_SDC_INPUTS_pce_engine = $(HANDOFF)/pce_tile/pce_tile_$(1).lib $(HANDOFF)/pce_tile/pce_tile.lef
handoff-sdc-files = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(2).sdc)

# $(1) level, $(2) final folder, $(3) sign-off SDC, $(4) view name, $(5) flow corner
define handoff-sdc
$$(call handoff-sdc-files,$(1),$(4)) &: $$(HANDOFF)/$(1)/$(1).gds $$(HANDOFF)/$(1)/$(1)_$(4).spef \
  $$(call HANDOFF_SDC_INPUTS_$(1),$(4)) $$(call stamp,flow/scripts/handoff_sdc.tcl $(3))
	@test -s $(2)/$(1).def || { echo "handoff: $(2)/$(1).def is missing or empty, so run make $(1:pce_%=%)-final first"; exit 1; }
	rm -f $$(call handoff-sdc-files,$(1),$(4))
	$$(HANDOFF_SDC_ORFS_$(1)) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(4) CORNERS=$(5) \
	  HANDOFF_CORNER=$(4) HANDOFF_MODES='$$(HANDOFF_MODES)' HANDOFF_DEF=$(2)/$(1).def \
	  HANDOFF_SPEF=$$(HANDOFF)/$(1)/$(1)_$(4).spef HANDOFF_SIGNOFF_SDC=$(3) HANDOFF_FOLDER=$$(HANDOFF)/$(1)
	$$(foreach file,$$(call handoff-sdc-files,$(1),$(4)),test -s $$(file) &&) true
endef

$(foreach pair,$(TILE_CORNERS),\
  $(eval $(call handoff-sdc,pce_tile,$(HANDOFF_TILE_FINAL),$(TILE_SDC),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach pair,$(ENGINE_CORNERS),\
  $(eval $(call handoff-sdc,pce_engine,$(HANDOFF_ENGINE_FINAL),$(ENGINE_SDC),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Port slack checks
# Each session times one design at one corner and mode and lists the worst
# setup and hold slack of every port bus. The final layout is timed with the
# generated SDC and with the sign-off SDC, and the engine's Liberty, as the
# one cell of a wrapper, against the flat engine under the generated SDC.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_CHECK_CORNERS = SS:slow FF:fast
HANDOFF_PORTS = $(call stamp,flow/scripts/handoff_ports.tcl $(LINK_HOOKS))
HANDOFF_FLAT_VIEWS = $(HANDOFF_WORK)/flat_views

# The sign-off SDC counts each budget from one register's derated arrival,
# where the plain delays count from the mean. The slacks may part by half the
# early-to-late spread of the tree, 30 ps for the engine's clk at SS, less any
# credit for the clock path that the register shares with the port path, and
# by the register's distance from the mean.
HANDOFF_SDC_TOLERANCE = 35

# A view is a table model of each pin's worst paths, which may part from the
# flat engine by 5% of the shortest port budget (400 ps). The view cannot
# carry the latency-free bound of the asynchronous resets, so rst_n and
# presetn are listed and not held to it.
HANDOFF_LIBERTY_TOLERANCE = 20
HANDOFF_LIBERTY_UNBOUND = rst_n presetn

# $(1) level, $(2) final folder, $(3) sign-off SDC, $(4) view name, $(5) flow corner, $(6) mode
define handoff-sdc-check
$$(HANDOFF_CHECK)/$(1)/layout_signoff_$(6)_$(4).tsv: $$(HANDOFF)/$(1)/$(1)_$(6)_$(4).sdc $$(HANDOFF_PORTS)
	$$(HANDOFF_SDC_ORFS_$(1)) run RUN_SCRIPT=flow/scripts/handoff_ports.tcl RUN_LOG_NAME_STEM=ports_signoff_$(6)_$(4) \
	  LINK_HOOKS=$$(LINK_HOOKS) CORNERS=$(5) PORTS_DESIGN=layout PORTS_MODE=$(6) PORTS_DEF=$(2)/$(1).def \
	  PORTS_SPEF=$$(HANDOFF)/$(1)/$(1)_$(4).spef PORTS_SDC=$(3) PORTS_REPORT=$$@

$$(HANDOFF_CHECK)/$(1)/layout_handoff_$(6)_$(4).tsv: $$(HANDOFF)/$(1)/$(1)_$(6)_$(4).sdc $$(HANDOFF_PORTS)
	$$(HANDOFF_SDC_ORFS_$(1)) run RUN_SCRIPT=flow/scripts/handoff_ports.tcl RUN_LOG_NAME_STEM=ports_handoff_$(6)_$(4) \
	  LINK_HOOKS=$$(LINK_HOOKS) CORNERS=$(5) PORTS_DESIGN=layout PORTS_MODE=$(6) PORTS_DEF=$(2)/$(1).def \
	  PORTS_SPEF=$$(HANDOFF)/$(1)/$(1)_$(4).spef PORTS_SDC=$$< PORTS_REPORT=$$@

HANDOFF_SDC_PAIRS_$(1) += --pair $(1)/$(6)/$(4) $$(HANDOFF_CHECK)/$(1)/layout_signoff_$(6)_$(4).tsv \
  $$(HANDOFF_CHECK)/$(1)/layout_handoff_$(6)_$(4).tsv
HANDOFF_SDC_REPORTS_$(1) += $$(HANDOFF_CHECK)/$(1)/layout_signoff_$(6)_$(4).tsv \
  $$(HANDOFF_CHECK)/$(1)/layout_handoff_$(6)_$(4).tsv
endef

# The flat engine reads no tile Liberty, so its tile views hold the LEF alone.
# $(1) view name, $(2) flow corner, $(3) mode
define handoff-liberty-check
$$(HANDOFF_CHECK)/pce_engine/flat_$(3)_$(1).tsv: $$(HANDOFF)/pce_engine/pce_engine_$(3)_$(1).sdc \
  $$(HANDOFF)/pce_engine/pce_engine.v $$(HANDOFF)/pce_tile/pce_tile.v $$(HANDOFF)/pce_tile/pce_tile_$(1).spef \
  $$(HANDOFF)/pce_tile/pce_tile.lef $$(HANDOFF_PORTS)
	mkdir -p $$(HANDOFF_FLAT_VIEWS)
	cp $$(HANDOFF)/pce_tile/pce_tile.lef $$(HANDOFF_FLAT_VIEWS)/pce_tile.lef
	$$(HANDOFF_SDC_ORFS_pce_engine) TILE_VIEWS=$$(HANDOFF_FLAT_VIEWS) run RUN_SCRIPT=flow/scripts/handoff_ports.tcl \
	  RUN_LOG_NAME_STEM=ports_flat_$(3)_$(1) LINK_HOOKS=$$(LINK_HOOKS) CORNERS=$(2) PORTS_DESIGN=flat PORTS_MODE=$(3) \
	  PORTS_NETLIST=$$(HANDOFF)/pce_engine/pce_engine.v PORTS_TILE_NETLIST=$$(HANDOFF)/pce_tile/pce_tile.v \
	  PORTS_SPEF=$$(HANDOFF)/pce_engine/pce_engine_$(1).spef PORTS_TILE_SPEF=$$(HANDOFF)/pce_tile/pce_tile_$(1).spef \
	  PORTS_SDC=$$< PORTS_REPORT=$$@

$$(HANDOFF_CHECK)/pce_engine/liberty_$(3)_$(1).tsv: $$(HANDOFF)/pce_engine/pce_engine_$(3)_$(1).sdc \
  $$(HANDOFF)/pce_engine/pce_engine_$(1).lib $$(HANDOFF_PORTS)
	$$(HANDOFF_SDC_ORFS_pce_engine) run RUN_SCRIPT=flow/scripts/handoff_ports.tcl RUN_LOG_NAME_STEM=ports_liberty_$(3)_$(1) \
	  LINK_HOOKS=$$(LINK_HOOKS) CORNERS=$(2) PORTS_DESIGN=liberty PORTS_MODE=$(3) \
	  PORTS_LIBERTY=$$(HANDOFF)/pce_engine/pce_engine_$(1).lib PORTS_SDC=$$< PORTS_REPORT=$$@

HANDOFF_LIBERTY_PAIRS += --pair pce_engine/$(3)/$(1) $$(HANDOFF_CHECK)/pce_engine/flat_$(3)_$(1).tsv \
  $$(HANDOFF_CHECK)/pce_engine/liberty_$(3)_$(1).tsv
HANDOFF_LIBERTY_REPORTS += $$(HANDOFF_CHECK)/pce_engine/flat_$(3)_$(1).tsv \
  $$(HANDOFF_CHECK)/pce_engine/liberty_$(3)_$(1).tsv
endef

$(foreach pair,$(HANDOFF_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff-sdc-check,pce_tile,$(HANDOFF_TILE_FINAL),$(TILE_SDC),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(mode)))\
  $(eval $(call handoff-sdc-check,pce_engine,$(HANDOFF_ENGINE_FINAL),$(ENGINE_SDC),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(mode)))\
  $(eval $(call handoff-liberty-check,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(mode)))))

# $(1) level
define handoff-sdc-compare
.PHONY: handoff-sdc-check-$(1)
handoff-sdc-check-$(1): $$(HANDOFF_SDC_REPORTS_$(1))
	python3 flow/scripts/handoff_compare.py $$(HANDOFF_SDC_PAIRS_$(1)) --reference signoff --candidate handoff \
	  --tolerance $$(HANDOFF_SDC_TOLERANCE) --out $$(HANDOFF_CHECK)/$(1)/sdc.tsv
endef

$(eval $(call handoff-sdc-compare,pce_tile))
$(eval $(call handoff-sdc-compare,pce_engine))

.PHONY: handoff-sdc-check handoff-liberty-check
handoff-sdc-check: handoff-sdc-check-pce_tile handoff-sdc-check-pce_engine

# The engine has one view a corner for both modes, written with test_mode and
# scan_en free, so each arc carries the worse of the two modes' paths. Each
# bus is judged in the mode whose flat path is worst for the view, and the
# other mode is listed. In shift mode test_mode holds the core reset off, so
# the reset synchronizer's path to drn_valid and dma_ready is not timed there.
handoff-liberty-check: $(HANDOFF_LIBERTY_REPORTS)
	python3 flow/scripts/handoff_compare.py $(HANDOFF_LIBERTY_PAIRS) --reference flat --candidate liberty --arcs \
	  --tolerance $(HANDOFF_LIBERTY_TOLERANCE) $(addprefix --unbound ,$(HANDOFF_LIBERTY_UNBOUND)) --allow-missing \
	  --merge-modes --out $(HANDOFF_CHECK)/pce_engine/liberty.tsv

# Check each level's folder
# The SPEF counts only if its sign-off run read the final layouts as they
# are now. No SDC of the folder may source a file or name an installed tool.
HANDOFF_TOOL_NAMES = gatesyn laypnr poppy eqcheck signoff openroad yosys
HANDOFF_CHECK_ARGS = --corners '$(HANDOFF_CORNERS)' --modes '$(HANDOFF_MODES)' \
  --finals $(HANDOFF_TILE_FINAL) $(HANDOFF_ENGINE_FINAL) --tool-names '$(HANDOFF_TOOL_NAMES)'

.PHONY: handoff handoff-tile handoff-engine
handoff: handoff-tile handoff-engine
	@echo "handoff: both levels of release 1.2 in $(HANDOFF)"
	$(MAKE) --no-print-directory handoff-1-4
	$(MAKE) --no-print-directory handoff-1-5

# The single SDC of earlier hand-offs sourced the sign-off helper, so it is
# removed before the folder is checked.
handoff-tile: $(HANDOFF_FILES_pce_tile) handoff-sdc-check-pce_tile
	rm -f $(HANDOFF)/pce_tile/pce_tile.sdc
	python3 flow/scripts/check_handoff.py --level pce_tile --folder $(HANDOFF)/pce_tile $(HANDOFF_CHECK_ARGS) \
	  --signoff $(HANDOFF_TILE_SIGNOFF)/report.json

handoff-engine: $(HANDOFF_FILES_pce_engine) handoff-sdc-check-pce_engine
	rm -f $(HANDOFF)/pce_engine/pce_engine.sdc
	python3 flow/scripts/check_handoff.py --level pce_engine --folder $(HANDOFF)/pce_engine $(HANDOFF_CHECK_ARGS) \
	  --signoff $(HANDOFF_ENGINE_SIGNOFF)/report.json

# Hand-off of the 1.25 GHz grade
# The same rules collect and check the grade's levels in a folder of their
# own, with the grade selected for every constraint that they read.
HANDOFF_1250 = build/handoff_1250
HANDOFF_1250_ARGS = HANDOFF=$(HANDOFF_1250) HANDOFF_WORK=build/handoff_work_1250 \
  HANDOFF_TILE_FINAL=$(TILE1250_FINAL) HANDOFF_TILE_VIEWS=$(TILE1250_VIEWS_5_route) \
  HANDOFF_TILE_SIGNOFF=$(SIGNOFF_RUNS)/pce_tile_1250 HANDOFF_ENGINE_FINAL=$(ENGINE1250_FINAL) \
  HANDOFF_ENGINE_RESULTS=$(ENGINE1250_RESULTS) HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1250

.PHONY: handoff-1250
handoff-1250:
	PCE_GRADE=1250 $(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1250_ARGS)
	@echo "handoff: both levels of the 1.25 GHz grade in $(HANDOFF_1250)"

# The grade's engine LEF alone, for the drop-in check
.PHONY: handoff-1250-lef
handoff-1250-lef:
	PCE_GRADE=1250 $(MAKE) --no-print-directory $(HANDOFF_1250)/pce_engine/pce_engine.lef $(HANDOFF_1250_ARGS)

# Hand-off of release 1.4
# The clock-gate ECO's engine with release 1.0's tile, in a folder of its own
HANDOFF_1_4 = build/handoff_1_4
HANDOFF_1_4_ARGS = HANDOFF=$(HANDOFF_1_4) HANDOFF_WORK=build/handoff_work_1_4 \
  HANDOFF_ENGINE_FINAL=build/pce_engine_1_4/final HANDOFF_ENGINE_RESULTS=build/pce_engine_1_4/results/asap7/pce_engine/base \
  HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1_4

.PHONY: handoff-1-4 handoff-1-4-lef
handoff-1-4:
	$(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1_4_ARGS)
	@echo "handoff: release 1.4's engine and its tile in $(HANDOFF_1_4)"

handoff-1-4-lef:
	$(MAKE) --no-print-directory $(HANDOFF_1_4)/pce_engine/pce_engine.lef $(HANDOFF_1_4_ARGS)

# Hand-off of release 1.5
# Its clock-gate ECO's engine with release 1.0's tile, in a folder of its own
HANDOFF_1_5 = build/handoff_1_5
HANDOFF_1_5_ARGS = HANDOFF=$(HANDOFF_1_5) HANDOFF_WORK=build/handoff_work_1_5 \
  HANDOFF_ENGINE_FINAL=build/pce_engine_1_5/final HANDOFF_ENGINE_RESULTS=build/pce_engine_1_5/results/asap7/pce_engine/base \
  HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1_5

.PHONY: handoff-1-5 handoff-1-5-lef
handoff-1-5:
	$(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1_5_ARGS)
	@echo "handoff: release 1.5's engine and its tile in $(HANDOFF_1_5)"

handoff-1-5-lef:
	$(MAKE) --no-print-directory $(HANDOFF_1_5)/pce_engine/pce_engine.lef $(HANDOFF_1_5_ARGS)

# Hand-off of release 1.6
# Its engine with the grade's tile, in a folder of its own, with the grade
# selected for every constraint that they read
HANDOFF_1_6 = build/handoff_1250_1_6
HANDOFF_1_6_ARGS = HANDOFF=$(HANDOFF_1_6) HANDOFF_WORK=build/handoff_work_1250_1_6 \
  HANDOFF_TILE_FINAL=$(TILE1250_FINAL) HANDOFF_TILE_VIEWS=$(TILE1250_VIEWS_5_route) \
  HANDOFF_TILE_SIGNOFF=$(SIGNOFF_RUNS)/pce_tile_1250 HANDOFF_ENGINE_FINAL=$(ENGINE16_FINAL) \
  HANDOFF_ENGINE_RESULTS=$(ENGINE16_RESULTS) HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1250_1_6

.PHONY: handoff-1250-1-6 handoff-1250-1-6-lef
handoff-1250-1-6:
	PCE_GRADE=1250 $(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1_6_ARGS)
	@echo "handoff: release 1.6's engine and the grade's tile in $(HANDOFF_1_6)"

handoff-1250-1-6-lef:
	PCE_GRADE=1250 $(MAKE) --no-print-directory $(HANDOFF_1_6)/pce_engine/pce_engine.lef $(HANDOFF_1_6_ARGS)

# Hand-off of releases 1.7 and 1.8
# Each status ECO's engine with its start's tile, in a folder of its own
HANDOFF_1_7 = build/handoff_1_7
HANDOFF_1_7_ARGS = HANDOFF=$(HANDOFF_1_7) HANDOFF_WORK=build/handoff_work_1_7 \
  HANDOFF_ENGINE_FINAL=$(STATUS17_FINAL) HANDOFF_ENGINE_RESULTS=$(STATUS17_RESULTS) \
  HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1_7

.PHONY: handoff-1-7 handoff-1-7-lef
handoff-1-7:
	$(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1_7_ARGS)
	@echo "handoff: release 1.7's engine and its tile in $(HANDOFF_1_7)"

handoff-1-7-lef:
	$(MAKE) --no-print-directory $(HANDOFF_1_7)/pce_engine/pce_engine.lef $(HANDOFF_1_7_ARGS)

HANDOFF_1_8 = build/handoff_1250_1_8
HANDOFF_1_8_ARGS = HANDOFF=$(HANDOFF_1_8) HANDOFF_WORK=build/handoff_work_1250_1_8 \
  HANDOFF_TILE_FINAL=$(TILE1250_FINAL) HANDOFF_TILE_VIEWS=$(TILE1250_VIEWS_5_route) \
  HANDOFF_TILE_SIGNOFF=$(SIGNOFF_RUNS)/pce_tile_1250 HANDOFF_ENGINE_FINAL=$(STATUS18_FINAL) \
  HANDOFF_ENGINE_RESULTS=$(STATUS18_RESULTS) HANDOFF_ENGINE_SIGNOFF=$(SIGNOFF_RUNS)/pce_engine_1250_1_8

.PHONY: handoff-1250-1-8 handoff-1250-1-8-lef
handoff-1250-1-8:
	PCE_GRADE=1250 $(MAKE) --no-print-directory handoff-tile handoff-engine $(HANDOFF_1_8_ARGS)
	@echo "handoff: release 1.8's engine and the grade's tile in $(HANDOFF_1_8)"

handoff-1250-1-8-lef:
	PCE_GRADE=1250 $(MAKE) --no-print-directory $(HANDOFF_1_8)/pce_engine/pce_engine.lef $(HANDOFF_1_8_ARGS)

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
