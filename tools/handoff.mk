# Hand-off views

# Keep the including makefile's default goal
HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_CORNERS = $(foreach pair,$(TILE_CORNERS),$(word 1,$(subst :, ,$(pair))))
SIGNOFF_RUNS = build/signoff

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
# $(1) level, $(2) final folder, $(3) SDC, $(4) layout target, $(5) folder of
# finished views, empty where the views are written here
define handoff-level
$(eval $(call handoff-copy,$(1),$(1).gds,$(2)/$(1).gds,run make $(4)))
$(eval $(call handoff-copy,$(1),$(1).v,$(2)/$(1).v,run make $(4)))
$(eval $(call handoff-copy,$(1),$(1).sdc,$(3),check it out again))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff-copy,$(1),$(1)_$(corner).spef,$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef,run the sign-off of $(1))))
$(if $(5),\
  $(eval $(call handoff-copy,$(1),$(1).lef,$(5)/$(1).lef,write the routed views))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff-copy,$(1),$(1)_$(corner).lib,$(5)/$(1)_$(corner).lib,write the routed views))))
HANDOFF_FILES_$(1) = $(foreach name,$(1).gds $(1).v $(1).sdc $(1).lef,$(HANDOFF)/$(1)/$(name)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)
endef

$(eval $(call handoff-level,pce_tile,$(TILE_FINAL),$(TILE_SDC),tile-final,$(TILE_VIEWS_5_route)))
$(eval $(call handoff-level,pce_engine,$(ENGINE_FINAL),$(ENGINE_SDC),engine-final,))

# Engine views
# The LEF and each corner's Liberty are written from the final database
# whenever the GDS of the hand-off changes, one corner a session. The tile
# is timed by the Liberty of its own hand-off.
ENGINE_VIEW_DATABASE ?= $(ENGINE_RESULTS)/6_final.odb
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

# Check each level's folder
# The SPEF counts only if its sign-off run read the final layouts as they
# are now.
.PHONY: handoff handoff-tile handoff-engine
handoff: handoff-tile handoff-engine
	@echo "handoff: both levels in $(HANDOFF)"

handoff-tile: $(HANDOFF_FILES_pce_tile)
	python3 flow/scripts/check_handoff.py --level pce_tile --folder $(HANDOFF)/pce_tile \
	  --corners '$(HANDOFF_CORNERS)' --signoff $(SIGNOFF_RUNS)/pce_tile/report.json

handoff-engine: $(HANDOFF_FILES_pce_engine)
	python3 flow/scripts/check_handoff.py --level pce_engine --folder $(HANDOFF)/pce_engine \
	  --corners '$(HANDOFF_CORNERS)' --signoff $(SIGNOFF_RUNS)/pce_engine/report.json

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
