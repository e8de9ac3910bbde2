# Checks of a landing

# Keep the including makefile's default goal
CI_SAVED_GOAL := $(.DEFAULT_GOAL)

SIGNOFF_EXE ?= signoff
SIGNOFF_CORES ?= 5
CI_DIR = build/ci

# Export the tile after global placement and check it
$(CI_DIR)/pce_tile/pce_tile.def: $(call stamp,$(TILE_RESULTS)/3_3_place_gp.odb flow/scripts/gp_checks.tcl $(TILE_SDC))
	rm -f $@
	mkdir -p $(CI_DIR)/pce_tile
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/gp_checks.tcl RUN_LOG_NAME_STEM=3_3_gp_checks \
	  CHECK_DIR=$(abspath $(CI_DIR)/pce_tile) CHECK_SDC=$(abspath $(TILE_SDC))
	test -s $@

# Prove the placed tile equal to its RTL
$(CI_DIR)/pce_tile/equivalence.pass: $(CI_DIR)/pce_tile/pce_tile.def tools/eqcheck_job.py
	rm -f $@
	python3 tools/eqcheck_job.py pce_tile --netlist $(CI_DIR)/pce_tile/pce_tile.v --stitched \
	  --work $(CI_DIR)/pce_tile/eqcheck
	touch $@

# Sign-off checks of the sources at one level
# $(1) level
define ci-source-checks
.PHONY: ci-bench-$(1)
ci-bench-$(1):
	$(SIGNOFF_EXE) run signoff/$(1).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_$(1)
endef
$(eval $(call ci-source-checks,pce_tile))
$(eval $(call ci-source-checks,pce_engine))

# Source checks of release 1.1 on the patched copy, and the configuration of
# release 1.2, which shares its sources
.PHONY: ci-bench-eco
ci-bench-eco: build/eco/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_eco
	$(SIGNOFF_EXE) run signoff/pce_engine_1_2.toml --only lock,design -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_design_1_2

# Source checks of the 1.25 GHz grade on its patched copy
.PHONY: ci-bench-1250
ci-bench-1250: build/grade/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1250.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1250
	$(SIGNOFF_EXE) run signoff/pce_tile_1250.toml --only lock,design -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_design_tile_1250

# Source checks of release 1.4 on its patched copy
.PHONY: ci-bench-1-4
ci-bench-1-4: build/release_1_4/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1_4.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1_4

# Source checks of release 1.5, which keeps release 1.4's patched copy
.PHONY: ci-bench-1-5
ci-bench-1-5: build/release_1_4/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1_5.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1_5

# Source checks of release 1.6 on its patched copy
.PHONY: ci-bench-1-6
ci-bench-1-6: build/release_1_6/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1250_1_6.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1_6

# Source checks of releases 1.7 and 1.8 on their patched copies
.PHONY: ci-bench-1-7 ci-bench-1-8
ci-bench-1-7: build/release_1_7/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1_7.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1_7
ci-bench-1-8: build/release_1_8/src/applied
	$(SIGNOFF_EXE) run signoff/pce_engine_1250_1_8.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_bench_1_8

# Export the grade's tile after global placement
$(CI_DIR)/pce_tile_1250/pce_tile.def: $(call stamp,$(TILE1250_RESULTS)/3_3_place_gp.odb flow/scripts/gp_checks.tcl $(TILE_SDC))
	rm -f $@
	mkdir -p $(CI_DIR)/pce_tile_1250
	$(TILE1250_ORFS) run RUN_SCRIPT=flow/scripts/gp_checks.tcl RUN_LOG_NAME_STEM=3_3_gp_checks \
	  CHECK_DIR=$(abspath $(CI_DIR)/pce_tile_1250) CHECK_SDC=$(abspath $(TILE_SDC))
	test -s $@

# Early constraint checks of the grade
.PHONY: ci-early-1250
ci-early-1250: $(CI_DIR)/pce_tile_1250/pce_tile.def $(SYNTH_DIR)/pce_engine_1250/pce_engine.v
	$(SIGNOFF_EXE) run signoff/pce_tile_1250.toml --early $(CI_DIR)/pce_tile_1250/pce_tile.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_pce_tile_1250
	$(SIGNOFF_EXE) run signoff/pce_engine_1250.toml --early $(SYNTH_DIR)/pce_engine_1250/pce_engine.v \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_early_pce_engine_1250

# Early constraint checks of release 1.6 on its synthesized netlist
.PHONY: ci-early-1-6
ci-early-1-6: $(RELEASE_1_6_NETLIST)
	$(SIGNOFF_EXE) run signoff/pce_engine_1250_1_6.toml --early $(RELEASE_1_6_NETLIST) -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_pce_engine_1250_1_6

# Early constraint checks of release 1.8 on its synthesized netlist
.PHONY: ci-early-1-8
ci-early-1-8: $(RELEASE_1_8_NETLIST)
	$(SIGNOFF_EXE) run signoff/pce_engine_1250_1_8.toml --early $(RELEASE_1_8_NETLIST) -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_pce_engine_1250_1_8

# Early constraint checks: the tile on its placement, the engine on its netlist
.PHONY: ci-early-tile ci-early-engine
ci-early-tile: $(CI_DIR)/pce_tile/pce_tile.def
	$(SIGNOFF_EXE) run signoff/pce_tile.toml --early $(CI_DIR)/pce_tile/pce_tile.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_pce_tile
ci-early-engine: $(SYNTH_DIR)/pce_engine/pce_engine.v
	$(SIGNOFF_EXE) run signoff/pce_engine.toml --early $(SYNTH_DIR)/pce_engine/pce_engine.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_early_pce_engine

.DEFAULT_GOAL := $(CI_SAVED_GOAL)
