# Bluefin-PCE build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/flow.mk
include tools/synth.mk
include tools/bench.mk
include tools/ci.mk

.PHONY: help model cases check-floorplan ci readme-picture

help:
	@echo "make model            build the C model and check it on every case"
	@echo "make cases            write the test cases again"
	@echo "make bench            run every bench run in the two-state simulator"
	@echo "make bench-four-state run every bench run in the four-state simulator"
	@echo "make synth-tile       synthesize the tile (synth-engine: the engine)"
	@echo "make tile-place       lay out the tile through detailed placement"
	@echo "make engine-place     lay out the engine through detailed placement"
	@echo "make ci               the checks that run on every landing"

# Reference model
model:
	$(MAKE) -C model check

cases:
	python3 tests/cases/gen_cases.py

# Picture of the README, scaled from the routed engine's
readme-picture: build/pictures/pce_engine_routed.png
	mkdir -p doc/images
	convert $< -resize 480x doc/images/pce_engine_routed.png

# Floorplan and scan targets of the tile after global placement
check-floorplan: $(CI_DIR)/pce_tile/pce_tile.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/pce_tile/pce_tile.def --config flow/pce_tile/config.mk

# Checks of every landing
# The source checks of both levels and the tile's flow run side by side.
ci: model
	$(MAKE) -j 3 --output-sync=target ci-bench-pce_engine ci-bench-pce_tile ci-layout
	@echo "ci: every check passed"

.PHONY: ci-layout
ci-layout:
	$(MAKE) check-floorplan
	$(MAKE) $(CI_DIR)/pce_tile/equivalence.pass
	$(MAKE) ci-early-tile
	$(MAKE) tile-views
	$(MAKE) ci-early-engine
