# Synthesis and equivalence

# Keep the including makefile's default goal
SYNTH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Synthesis runs the level script; the thread count is pinned inside it.
SYNTH_EXE ?= gatesyn
SYNTH_DIR = build/synth
TILE_RTL = rtl/pce_pkg.sv rtl/pce_clock_gate.sv rtl/pce_tile.sv
ENGINE_RTL = $(wildcard rtl/*.sv)

# The engine is synthesized against the placed tile's slow view, so that the
# netlist does not depend on which tile stage happened to be built last.
ENGINE_TILE_LIB = $(TILE_VIEWS)/pce_tile_SS.lib

# Synthesize a level
# $(1) level, $(2) further inputs, $(3) environment
define synth-level
$(SYNTH_DIR)/$(1)/$(1).v: $$(call stamp,designs/$(1).json flow/sdc/$(1).sdc tools/synth.tcl $(2))
	mkdir -p $(SYNTH_DIR)/$(1)
	@echo "synth: $(1), log in $(SYNTH_DIR)/$(1)/synth.log"
	$(3) $(SYNTH_EXE) tools/synth.tcl $(1) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	grep "^synth:" $(SYNTH_DIR)/$(1)/synth.log | tail -3
endef

$(eval $(call synth-level,pce_tile,$(TILE_RTL),))
$(eval $(call synth-level,pce_engine,$(ENGINE_RTL) $(ENGINE_TILE_LIB),TILE_LIB=$(ENGINE_TILE_LIB)))

# Synthesize release 1.1, the patched copy of the engine, against the same tile view
ECO_SYNTH_RULE = 1
ECO_DESIGN = designs/pce_engine_eco.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
$(ECO_RTL): build/eco/src/applied
	@test -f $@

$(SYNTH_DIR)/pce_engine_eco/pce_engine.v: $(call stamp,$(ECO_DESIGN) flow/sdc/pce_engine.sdc tools/synth.tcl $(ECO_RTL) $(ENGINE_TILE_LIB))
	mkdir -p $(SYNTH_DIR)/pce_engine_eco
	@echo "synth: pce_engine of release 1.1, log in $(SYNTH_DIR)/pce_engine_eco/synth.log"
	TILE_LIB=$(ENGINE_TILE_LIB) $(SYNTH_EXE) tools/synth.tcl pce_engine $(ECO_DESIGN) $(SYNTH_DIR)/pce_engine_eco \
	  > $(SYNTH_DIR)/pce_engine_eco/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/pce_engine_eco/synth.log; exit 1; }
	grep "^synth:" $(SYNTH_DIR)/pce_engine_eco/synth.log | tail -3

# Synthesize release 1.4, the copy with the register files' clock gates, against the same tile view
RELEASE_1_4_DESIGN = designs/pce_engine_1_4.json
RELEASE_1_4_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_4_DESIGN)"))["files"]))')
$(RELEASE_1_4_RTL): build/release_1_4/src/applied
	@test -f $@

$(SYNTH_DIR)/pce_engine_1_4/pce_engine.v: $(call stamp,$(RELEASE_1_4_DESIGN) flow/sdc/pce_engine.sdc tools/synth.tcl $(RELEASE_1_4_RTL) $(ENGINE_TILE_LIB))
	mkdir -p $(SYNTH_DIR)/pce_engine_1_4
	@echo "synth: pce_engine of release 1.4, log in $(SYNTH_DIR)/pce_engine_1_4/synth.log"
	TILE_LIB=$(ENGINE_TILE_LIB) $(SYNTH_EXE) tools/synth.tcl pce_engine $(RELEASE_1_4_DESIGN) $(SYNTH_DIR)/pce_engine_1_4 \
	  > $(SYNTH_DIR)/pce_engine_1_4/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/pce_engine_1_4/synth.log; exit 1; }
	grep "^synth:" $(SYNTH_DIR)/pce_engine_1_4/synth.log | tail -3

# Synthesize the 1.25 GHz grade from its patched copy, the engine against the
# grade's placed tile
GRADE_TILE_DESIGN = designs/pce_tile_1250.json
GRADE_ENGINE_DESIGN = designs/pce_engine_1250.json
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_ENGINE_DESIGN)"))["files"]))')
GRADE_ENGINE_TILE_LIB = $(TILE1250_VIEWS_3_place)/pce_tile_SS.lib
$(GRADE_RTL): build/grade/src/applied
	@test -f $@

# $(1) level, $(2) design file, $(3) further inputs, $(4) environment
define synth-grade
$(SYNTH_DIR)/$(1)_1250/$(1).v: $$(call stamp,$(2) flow/sdc/$(1).sdc tools/synth.tcl $(3))
	mkdir -p $(SYNTH_DIR)/$(1)_1250
	@echo "synth: $(1) of the 1.25 GHz grade, log in $(SYNTH_DIR)/$(1)_1250/synth.log"
	PCE_GRADE=1250 $(4) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(SYNTH_DIR)/$(1)_1250 \
	  > $(SYNTH_DIR)/$(1)_1250/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$(1)_1250/synth.log; exit 1; }
	grep "^synth:" $(SYNTH_DIR)/$(1)_1250/synth.log | tail -3
endef

$(eval $(call synth-grade,pce_tile,$(GRADE_TILE_DESIGN),build/grade/src/rtl/pce_pkg.sv build/grade/src/rtl/pce_clock_gate.sv build/grade/src/rtl/pce_tile.sv,))
$(eval $(call synth-grade,pce_engine,$(GRADE_ENGINE_DESIGN),$(GRADE_RTL) $(GRADE_ENGINE_TILE_LIB),TILE_LIB=$(GRADE_ENGINE_TILE_LIB)))

# Synthesize release 1.6, the grade's sources with release 1.4's register
# file gates, on the grade's settings and against the grade's placed tile
RELEASE_1_6_DESIGN = designs/pce_engine_1250_1_6.json
RELEASE_1_6_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_6_DESIGN)"))["files"]))')
RELEASE_1_6_NETLIST = $(SYNTH_DIR)/pce_engine_1250_1_6/pce_engine.v
$(RELEASE_1_6_RTL): build/release_1_6/src/applied
	@test -f $@

$(RELEASE_1_6_NETLIST): $(call stamp,$(RELEASE_1_6_DESIGN) flow/sdc/pce_engine.sdc flow/sdc/pce_grade_1250.sdc tools/synth.tcl \
  $(RELEASE_1_6_RTL) $(GRADE_ENGINE_TILE_LIB))
	mkdir -p $(@D)
	@echo "synth: pce_engine of release 1.6, log in $(@D)/synth.log"
	PCE_GRADE=1250 TILE_LIB=$(GRADE_ENGINE_TILE_LIB) $(SYNTH_EXE) tools/synth.tcl pce_engine $(RELEASE_1_6_DESIGN) $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep "^synth:" $(@D)/synth.log | tail -3

# Synthesize releases 1.7 and 1.8, release 1.4's and release 1.6's sources
# with the status change, each on its release's settings. The layout takes
# the change as an ECO; sign-off reads these netlists.
RELEASE_1_7_DESIGN = designs/pce_engine_1_7.json
RELEASE_1_7_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_7_DESIGN)"))["files"]))')
RELEASE_1_7_NETLIST = $(SYNTH_DIR)/pce_engine_1_7/pce_engine.v
$(RELEASE_1_7_RTL): build/release_1_7/src/applied
	@test -f $@

$(RELEASE_1_7_NETLIST): $(call stamp,$(RELEASE_1_7_DESIGN) flow/sdc/pce_engine.sdc tools/synth.tcl $(RELEASE_1_7_RTL) $(ENGINE_TILE_LIB))
	mkdir -p $(@D)
	@echo "synth: pce_engine of release 1.7, log in $(@D)/synth.log"
	TILE_LIB=$(ENGINE_TILE_LIB) $(SYNTH_EXE) tools/synth.tcl pce_engine $(RELEASE_1_7_DESIGN) $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep "^synth:" $(@D)/synth.log | tail -3

RELEASE_1_8_DESIGN = designs/pce_engine_1250_1_8.json
RELEASE_1_8_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_8_DESIGN)"))["files"]))')
RELEASE_1_8_NETLIST = $(SYNTH_DIR)/pce_engine_1250_1_8/pce_engine.v
$(RELEASE_1_8_RTL): build/release_1_8/src/applied
	@test -f $@

$(RELEASE_1_8_NETLIST): $(call stamp,$(RELEASE_1_8_DESIGN) flow/sdc/pce_engine.sdc flow/sdc/pce_grade_1250.sdc tools/synth.tcl \
  $(RELEASE_1_8_RTL) $(GRADE_ENGINE_TILE_LIB))
	mkdir -p $(@D)
	@echo "synth: pce_engine of release 1.8, log in $(@D)/synth.log"
	PCE_GRADE=1250 TILE_LIB=$(GRADE_ENGINE_TILE_LIB) $(SYNTH_EXE) tools/synth.tcl pce_engine $(RELEASE_1_8_DESIGN) $(@D) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep "^synth:" $(@D)/synth.log | tail -3

.PHONY: synth-engine-1-7 synth-engine-1250-1-8
synth-engine-1-7: $(RELEASE_1_7_NETLIST)
synth-engine-1250-1-8: $(RELEASE_1_8_NETLIST)

# Prove each module that the grade's patches change equal to release 1.1's
# The drain's cloned port gates are paired with release 1.1's gate, and its
# copies of the read-back flag are compared once the registers have settled.
GRADE_EQUIVALENCE = $(SYNTH_DIR)/grade_equivalence
GRADE_EQCHECK = python3 tools/grade_eqcheck.py --golden build/eco/src --candidate build/grade/src

.PHONY: grade-equivalence
grade-equivalence: build/grade/src/applied
	$(GRADE_EQCHECK) pce_drain --work $(GRADE_EQUIVALENCE)/pce_drain --cloned-gates --copied-registers
	$(GRADE_EQCHECK) pce_loader --work $(GRADE_EQUIVALENCE)/pce_loader --cloned-gates
	$(GRADE_EQCHECK) pce_issue --work $(GRADE_EQUIVALENCE)/pce_issue
	$(GRADE_EQCHECK) pce_pass_count --work $(GRADE_EQUIVALENCE)/pce_pass_count --drop-output chunk_left

# Prove a netlist equal to the RTL
$(SYNTH_DIR)/pce_tile/equivalence.pass: $(SYNTH_DIR)/pce_tile/pce_tile.v tools/eqcheck_job.py
	rm -f $@
	python3 tools/eqcheck_job.py pce_tile
	touch $@

.PHONY: synth-tile synth-engine synth-engine-eco synth-engine-1-4 synth-engine-1250-1-6 eqcheck-tile synth-tile-1250 synth-engine-1250
synth-engine-eco: $(SYNTH_DIR)/pce_engine_eco/pce_engine.v
synth-engine-1-4: $(SYNTH_DIR)/pce_engine_1_4/pce_engine.v
synth-tile: $(SYNTH_DIR)/pce_tile/pce_tile.v
synth-engine: $(SYNTH_DIR)/pce_engine/pce_engine.v
eqcheck-tile: $(SYNTH_DIR)/pce_tile/equivalence.pass
synth-tile-1250: $(SYNTH_DIR)/pce_tile_1250/pce_tile.v
synth-engine-1250: $(SYNTH_DIR)/pce_engine_1250/pce_engine.v
synth-engine-1250-1-6: $(RELEASE_1_6_NETLIST)

.DEFAULT_GOAL := $(SYNTH_SAVED_GOAL)
