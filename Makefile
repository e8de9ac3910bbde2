# Bluefin-PCE build

.DEFAULT_GOAL := help
SHELL := /bin/bash

# Python with the klayout module
PYTHON_EXE ?= python3

include tools/flow.mk
include tools/synth.mk
include tools/bench.mk
include tools/ci.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include tools/physical_eco.mk
include tools/gate_eco.mk
include tools/gate_eco_1_5.mk
include tools/release_1_6.mk
include tools/status_eco.mk

.PHONY: own-checks-1-5 gate-eco-frozen-1-5 gate-eco-readme-picture-1-5 $(OWN_CHECKS_1_5)
.PHONY: gate-eco-readme-picture release-1-6-readme-picture release-1-4-sources release-1-6-sources release-1-7-sources release-1-8-sources own-checks-1-4 gate-eco-frozen $(OWN_CHECKS_1_4) grade-sources grade-readme-picture integration-figures-1250 own-checks-1250 netlist-throughput-1250 $(OWN_CHECKS_1250) physical-eco-readme-picture physical-eco-frozen own-checks-1-2 hold-cells netlist-throughput-1-2 $(OWN_CHECKS_1_2)
.PHONY: eco-readme-picture eco-sources eco-frozen segment-windows netlist-throughput-eco own-checks-eco $(OWN_CHECKS_ECO)
.PHONY: help model cases check-floorplan ci readme-picture check-slvt check-channels check-m1-access own-checks signoff \
  scan-shift-tile scan-shift-engine idle-power netlist-throughput integration-figures flat-timing

help:
	@echo "make model            build the C model and check it on every case"
	@echo "make cases            write the test cases again"
	@echo "make bench            run every bench run in the two-state simulator"
	@echo "make bench-four-state run every bench run in the four-state simulator"
	@echo "make synth-tile       synthesize the tile (synth-engine: the engine)"
	@echo "make tile-place       lay out the tile through detailed placement"
	@echo "make engine-place     lay out the engine through detailed placement"
	@echo "make ci               the checks that run on every landing"
	@echo "make signoff          both levels to GDS, the sign-off runs and the own checks"
	@echo "make handoff          after make signoff: the hand-off views of both levels"
	@echo "make netlist-throughput  after make signoff: MACs a cycle on the final netlists"
	@echo "make integration-figures after make handoff: the integration guide's tables of release 1.5"
	@echo "make eco-sources      release 1.1's RTL and testbench, the patches of eco/ on a copy"
	@echo "make eco-sweep        every G from 16 to 64 by the chunk rule on release 1.1"
	@echo "make own-checks-eco   every own check on the ECO's database"
	@echo "make engine-eco       functional ECO of the release's routed engine to build/pce_engine_eco/final"
	@echo "make engine-physical-eco  physical ECO of release 1.1's engine to build/pce_engine_1_2/final"
	@echo "make own-checks-1-2   every own check on release 1.2's database"
	@echo "make engine-gate-eco  clock-gate ECO of release 1.2's engine to build/pce_engine_1_4/final"
	@echo "make own-checks-1-4   every own check on release 1.4's database"
	@echo "make engine-gate-eco-1-5  release 1.5's clock-gate ECO of release 1.2's engine to build/pce_engine_1_5/final"
	@echo "make own-checks-1-5   every own check on release 1.5's database"
	@echo "make bench-1-4        the 21 bench runs on release 1.4's RTL (bench-compare-1-4: against release 1.1)"
	@echo "make gate-check-probe-1-4  the register files' gate checks seen failing on their probes"
	@echo "make hold-cells       after make signoff: hold buffers by class in releases 1.0, 1.1 and 1.2"

# Reference model
model:
	$(MAKE) -C model check

cases:
	python3 tests/cases/gen_cases.py

# Picture of the README, scaled from the routed engine's
readme-picture: build/pictures/pce_engine_routed.png
	mkdir -p doc/images
	convert $< -resize 480x doc/images/pce_engine_routed.png

# Picture of release 1.1, with the cells that the ECO added in yellow
eco-readme-picture: build/pictures/pce_engine_eco.png
	python3 scripts/eco_overlay.py --def build/pce_engine_eco/final/pce_engine.def \
	  --changes build/pce_engine_eco/final/eco_changes.tsv --picture $< --out build/pictures/pce_engine_eco_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_eco_marked.png -resize 480x doc/images/pce_engine_eco_routed.png

# Picture of release 1.2, with the cells that the physical ECO added in yellow
physical-eco-readme-picture: build/pictures/pce_engine_1_2.png
	python3 scripts/eco_overlay.py --def build/pce_engine_1_2/final/pce_engine.def \
	  --changes build/pce_engine_1_2/final/eco_changes.tsv --picture $< --out build/pictures/pce_engine_1_2_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_1_2_marked.png -resize 480x doc/images/pce_engine_1_2_routed.png

# Picture of release 1.4, with the cells that the clock-gate ECO added in yellow
gate-eco-readme-picture: build/pictures/pce_engine_1_4.png
	python3 scripts/eco_overlay.py --def build/pce_engine_1_4/final/pce_engine.def \
	  --changes build/pce_engine_1_4/final/eco_changes.tsv --picture $< --out build/pictures/pce_engine_1_4_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_1_4_marked.png -resize 480x doc/images/pce_engine_1_4_routed.png

# Picture of release 1.5, with the cells that its clock-gate ECO added in yellow
gate-eco-readme-picture-1-5: build/pictures/pce_engine_1_5.png
	python3 scripts/eco_overlay.py --def build/pce_engine_1_5/final/pce_engine.def \
	  --changes build/pce_engine_1_5/final/eco_changes.tsv --picture $< --out build/pictures/pce_engine_1_5_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_1_5_marked.png -resize 480x doc/images/pce_engine_1_5_routed.png

# Pictures of releases 1.7 and 1.8, with the status ECO's cells marked
.PHONY: status-eco-readme-pictures
status-eco-readme-pictures: build/pictures/pce_engine_1_7.png build/pictures/pce_engine_1250_1_8.png
	python3 scripts/eco_overlay.py --def build/pce_engine_1_7/final/pce_engine.def \
	  --changes build/pce_engine_1_7/final/eco_changes.tsv --picture build/pictures/pce_engine_1_7.png \
	  --ring 40 --out build/pictures/pce_engine_1_7_marked.png
	python3 scripts/eco_overlay.py --def build/pce_engine_1250_1_8/final/pce_engine.def \
	  --changes build/pce_engine_1250_1_8/final/eco_changes.tsv --picture build/pictures/pce_engine_1250_1_8.png \
	  --ring 40 --out build/pictures/pce_engine_1250_1_8_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_1_7_marked.png -resize 480x doc/images/pce_engine_1_7_routed.png
	convert build/pictures/pce_engine_1250_1_8_marked.png -resize 480x doc/images/pce_engine_1250_1_8_routed.png

# Picture of the 1.25 GHz grade's routed engine
grade-readme-picture: build/pictures/pce_engine_1250_routed.png
	mkdir -p doc/images
	convert $< -resize 480x doc/images/pce_engine_1250_routed.png

# Picture of release 1.6, with the register files' gates and their branch
# buffers in yellow
release-1-6-readme-picture: build/pictures/pce_engine_1250_1_6_routed.png
	sed -n -E 's/^ *- (u_accum\.\S*g_macros\.\S*_gate\.u_icg|clkbuf_gate_[0-9]+) .*/added\t\1/p' \
	  build/pce_engine_1250_1_6/final/pce_engine.def > build/pictures/pce_engine_1250_1_6_gates.tsv
	python3 scripts/eco_overlay.py --def build/pce_engine_1250_1_6/final/pce_engine.def \
	  --changes build/pictures/pce_engine_1250_1_6_gates.tsv --picture $< --out build/pictures/pce_engine_1250_1_6_marked.png
	mkdir -p doc/images
	convert build/pictures/pce_engine_1250_1_6_marked.png -resize 480x doc/images/pce_engine_1250_1_6_routed.png

# Floorplan and scan targets of the tile after global placement
check-floorplan: $(CI_DIR)/pce_tile/pce_tile.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/pce_tile/pce_tile.def --config flow/pce_tile/config.mk

# Segment windows of the buffers for every layer shape
segment-windows:
	python3 scripts/segment_windows.py

# Checks of every landing
# The source checks of both levels and the tile's flow run side by side.
ci: model segment-windows
	$(MAKE) -j 5 --output-sync=target ci-bench-pce_engine ci-bench-pce_tile ci-bench-eco ci-bench-1250 ci-grade-checks \
	  ci-bench-1-4 ci-bench-1-5 ci-bench-1-6 ci-checks-1-4 bench-1-6 ci-bench-1-7 ci-bench-1-8 status-probe-1-7 \
	  status-probe-1-8 ci-layout
	@echo "ci: every check passed"

.PHONY: ci-layout
ci-layout:
	$(MAKE) check-floorplan
	$(MAKE) $(CI_DIR)/pce_tile/equivalence.pass
	$(MAKE) ci-early-tile
	$(MAKE) tile-views
	$(MAKE) ci-early-engine
	$(MAKE) ci-early-1250
	$(MAKE) ci-early-1-6
	$(MAKE) ci-early-1-8

# Own checks of the final layouts
check-slvt:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v build/pce_engine/final/pce_engine.v

check-channels:
	python3 scripts/check_channels.py --def build/pce_engine/final/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

# Router M1 beside a cell pin's V0, over the whole of both final GDS files
check-m1-access:
	$(PYTHON_EXE) scripts/check_m1_access.py build/pce_tile/final/pce_tile.gds --layouts pce_tile
	$(PYTHON_EXE) scripts/check_m1_access.py build/pce_engine/final/pce_engine.gds --layouts pce_engine pce_tile

# Shift a pattern through every chain of the final netlists
scan-shift-tile: $(SCAN_CELL_MODELS)
	python3 scripts/scan_shift.py --level pce_tile --netlist $(TILE_FINAL)/pce_tile.v

scan-shift-engine: $(SCAN_CELL_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(ENGINE_FINAL)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v

# Standard-cell power idle against the workload at TT, from the sign-off runs
idle-power: $(IDLE_POWER_CELL_MODELS)
	python3 scripts/idle_power.py

# Sustained MACs a cycle of the throughput tests on the final netlists, without delays
NETLIST_THROUGHPUT_WORK ?= build/netlist_throughput
NETLIST_THROUGHPUT_TESTS ?=
netlist-throughput: $(NETLIST_THROUGHPUT_CELL_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(ENGINE_FINAL) --tile-final $(TILE_FINAL) \
	  --work $(NETLIST_THROUGHPUT_WORK) $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# The same on release 1.1's final netlist
netlist-throughput-eco: $(NETLIST_THROUGHPUT_CELL_MODELS)
	python3 scripts/netlist_throughput.py --engine-final build/pce_engine_eco/final --tile-final $(TILE_FINAL) \
	  --design designs/pce_engine_eco.json \
	  --work build/netlist_throughput_eco $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# Tables of doc/integration_figures.rst, after make handoff and make idle-power-1-4
# The figures are those of release 1.4's engine with release 1.0's tile.
INTEGRATION_IDLE_POWER ?= build/idle_power/1_5
integration-figures:
	python3 scripts/integration_figures.py --engine-final build/pce_engine_1_5/final --tile-final $(TILE_FINAL) \
	  --tile-views $(TILE_VIEWS_5_route) --engine-lef $(HANDOFF_1_5)/pce_engine/pce_engine.lef \
	  --engine-signoff $(SIGNOFF_RUNS)/pce_engine_1_5 --tile-signoff $(SIGNOFF_RUNS)/pce_tile \
	  --engine-limits signoff/pce_engine_1_5.limits.toml --idle-power $(INTEGRATION_IDLE_POWER)

# The same tables of the 1.25 GHz grade's product, release 1.6, after make
# handoff-1250-1-6 and make idle-power-1-6
integration-figures-1250:
	PCE_GRADE=1250 python3 scripts/integration_figures.py --engine-final build/pce_engine_1250_1_6/final \
	  --tile-final build/pce_tile_1250/final --tile-views build/pce_tile_1250/views_routed \
	  --engine-lef $(HANDOFF_1_6)/pce_engine/pce_engine.lef --engine-signoff $(SIGNOFF_RUNS)/pce_engine_1250_1_6 \
	  --tile-signoff $(SIGNOFF_RUNS)/pce_tile_1250 --idle-power build/idle_power/1_6 \
	  --engine-limits signoff/pce_engine_1250_1_6.limits.toml --make-target integration-figures-1250 \
	  -o doc/integration_figures_1250.rst

# Flat timing across the hierarchy at SS and FF in both modes
flat-timing:
	python3 scripts/flat_timing.py

OWN_CHECKS = reset-check check-slvt check-channels check-m1-access scan-shift-tile scan-shift-engine idle-power flat-timing

# Own checks of release 1.1, on the ECO's final engine with release 1.0's tile
ECO_FINAL_DIR = build/pce_engine_eco/final
ECO_SIGNOFF = build/signoff/pce_engine_eco

check-slvt-eco:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v $(ECO_FINAL_DIR)/pce_engine.v

check-channels-eco:
	python3 scripts/check_channels.py --def $(ECO_FINAL_DIR)/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

check-m1-access-eco:
	$(PYTHON_EXE) scripts/check_m1_access.py $(ECO_FINAL_DIR)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-eco: $(SCAN_CELL_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(ECO_FINAL_DIR)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_eco

idle-power-eco: $(IDLE_POWER_CELL_MODELS)
	python3 scripts/idle_power.py --design designs/pce_engine_eco.json --signoff $(ECO_SIGNOFF) \
	  --work build/idle_power/eco

flat-timing-eco:
	python3 scripts/flat_timing.py --engine $(ECO_SIGNOFF) --out build/flat_timing/eco

OWN_CHECKS_ECO = reset-check-eco check-slvt-eco check-channels-eco check-m1-access-eco scan-shift-eco \
  idle-power-eco flat-timing-eco

own-checks-eco:
	@failed=""; for check in $(OWN_CHECKS_ECO); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO: FAIL:$$failed"; exit 1; fi; echo "own checks of the ECO: PASS"

# Own checks of release 1.2, on the physical ECO's final engine with release 1.0's tile
# The four-state reset check runs on the RTL, which release 1.2 shares with 1.1.
PHYSICAL_FINAL_DIR = build/pce_engine_1_2/final
PHYSICAL_SIGNOFF = build/signoff/pce_engine_1_2

check-slvt-1-2:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v $(PHYSICAL_FINAL_DIR)/pce_engine.v

check-channels-1-2:
	python3 scripts/check_channels.py --def $(PHYSICAL_FINAL_DIR)/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

check-m1-access-1-2:
	$(PYTHON_EXE) scripts/check_m1_access.py $(PHYSICAL_FINAL_DIR)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-2: $(SCAN_CELL_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(PHYSICAL_FINAL_DIR)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1_2

idle-power-1-2: $(IDLE_POWER_CELL_MODELS)
	python3 scripts/idle_power.py --design designs/pce_engine_eco.json --signoff $(PHYSICAL_SIGNOFF) \
	  --work build/idle_power/1_2

flat-timing-1-2:
	python3 scripts/flat_timing.py --engine $(PHYSICAL_SIGNOFF) --out build/flat_timing/1_2 --paths 20

netlist-throughput-1-2: $(NETLIST_THROUGHPUT_CELL_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(PHYSICAL_FINAL_DIR) --tile-final $(TILE_FINAL) \
	  --design designs/pce_engine_eco.json \
	  --work build/netlist_throughput_1_2 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# Own checks of release 1.4, on the clock-gate ECO's final engine with release 1.0's tile
# Its gates are other sizes of the kit's clock gate, whose models are copies
# of the testbench's model under their own names.
GATE_FINAL_DIR = build/pce_engine_1_4/final
GATE_SIGNOFF = build/signoff/pce_engine_1_4
ICG_MODELS = build/cell_models/ICGx8DC_ASAP7_75t_L.sv
$(ICG_MODELS): scripts/icg_models.py tb/cells/ICGx1_ASAP7_75t_L.sv
	python3 scripts/icg_models.py --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

check-slvt-1-4:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v $(GATE_FINAL_DIR)/pce_engine.v

check-channels-1-4:
	python3 scripts/check_channels.py --def $(GATE_FINAL_DIR)/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

check-m1-access-1-4:
	$(PYTHON_EXE) scripts/check_m1_access.py $(GATE_FINAL_DIR)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-4: $(SCAN_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(GATE_FINAL_DIR)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1_4

idle-power-1-4: $(IDLE_POWER_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/idle_power.py --design designs/pce_engine_1_4.json --signoff $(GATE_SIGNOFF) \
	  --work build/idle_power/1_4 --max-total-mw 8

flat-timing-1-4:
	python3 scripts/flat_timing.py --engine $(GATE_SIGNOFF) --out build/flat_timing/1_4 --paths 20

netlist-throughput-1-4: $(NETLIST_THROUGHPUT_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(GATE_FINAL_DIR) --tile-final $(TILE_FINAL) \
	  --design designs/pce_engine_1_4.json \
	  --work build/netlist_throughput_1_4 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# Release 1.4's engine must keep release 1.2's slot: outline, pins and supply straps
check-lef-dropin-1-4:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1-4-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1_4)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(GATE_FINAL_DIR)/pce_engine.def

# Clock arrival and slew at the register files' clock pins of release 1.4, against release 1.2
check-macro-clocks-1-4:
	python3 scripts/macro_clocks.py --before $(PHYSICAL_SIGNOFF) --after $(GATE_SIGNOFF) --out build/macro_clocks/1_4

# Power of the gates, their enables and the cells that the ECO removed, at the workload
gate-power-1-4:
	python3 scripts/gate_power.py --before $(PHYSICAL_SIGNOFF)/power/instances.tsv \
	  --after $(GATE_SIGNOFF)/power/instances.tsv --changes $(GATE_FINAL_DIR)/eco_changes.tsv

hold-cells-1-4:
	mkdir -p build/hold_cells
	python3 scripts/hold_cells.py --netlist $(GATE_FINAL_DIR)/pce_engine.v --liberty $(HOLD_LIBERTY) \
	  --power $(GATE_SIGNOFF)/power/instances.tsv --baseline $(PHYSICAL_FINAL_DIR)/pce_engine.v \
	  --out build/hold_cells/release_1_4.json

OWN_CHECKS_1_4 = check-slvt-1-4 check-channels-1-4 check-m1-access-1-4 scan-shift-1-4 \
  idle-power-1-4 flat-timing-1-4 check-macro-clocks-1-4 gate-power-1-4 hold-cells-1-4 netlist-throughput-1-4 check-lef-dropin-1-4 \
  $(RELEASE_1_4_SOURCE_CHECKS)

own-checks-1-4:
	@failed=""; for check in $(OWN_CHECKS_1_4); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.4: FAIL:$$failed"; exit 1; fi; \
	echo "own checks of release 1.4: PASS"

# The clock-gate ECO's [frozen] table, for the sign-off of release 1.4
GATE_FROZEN_TABLE = signoff/pce_engine_1_4.frozen.toml
$(GATE_FROZEN_TABLE): build/pce_engine_1_4/final/eco_frozen.toml
	cp $< $@

gate-eco-frozen: $(GATE_FROZEN_TABLE)

# Own checks of release 1.5, on its clock-gate ECO's final engine with release
# 1.0's tile. Release 1.5 keeps release 1.4's RTL, whose source checks run
# with release 1.4's own checks.
GATE15_FINAL_DIR = build/pce_engine_1_5/final
GATE15_SIGNOFF = build/signoff/pce_engine_1_5

check-slvt-1-5:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v $(GATE15_FINAL_DIR)/pce_engine.v

check-channels-1-5:
	python3 scripts/check_channels.py --def $(GATE15_FINAL_DIR)/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

check-m1-access-1-5:
	$(PYTHON_EXE) scripts/check_m1_access.py $(GATE15_FINAL_DIR)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-5: $(SCAN_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(GATE15_FINAL_DIR)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1_5

idle-power-1-5: $(IDLE_POWER_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/idle_power.py --design designs/pce_engine_1_4.json --signoff $(GATE15_SIGNOFF) \
	  --work build/idle_power/1_5 --max-total-mw 8

flat-timing-1-5:
	python3 scripts/flat_timing.py --engine $(GATE15_SIGNOFF) --out build/flat_timing/1_5 --paths 20

netlist-throughput-1-5: $(NETLIST_THROUGHPUT_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(GATE15_FINAL_DIR) --tile-final $(TILE_FINAL) \
	  --design designs/pce_engine_1_4.json \
	  --work build/netlist_throughput_1_5 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# Release 1.5's engine must keep release 1.2's slot: outline, pins and supply straps
check-lef-dropin-1-5:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1-5-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1_5)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(GATE15_FINAL_DIR)/pce_engine.def

# Slews at the register files' clock pins and the gates' clock pins at SS, TT
# and FF, bounded; every sink below every clock net that the ECO changed or
# rerouted, and the pins' edges against releases 1.2 and 1.4, as figures
check-macro-clocks-1-5:
	python3 scripts/macro_clocks.py --before $(PHYSICAL_SIGNOFF) --after $(GATE15_SIGNOFF) \
	  --compare $(GATE_SIGNOFF) --changed-nets $(GATE15_FINAL_DIR)/eco_changes.tsv --out build/macro_clocks/1_5

# The same check on release 1.4's database, which it fails on a pin slew of 63 ps
check-macro-clocks-probe-1-5:
	! python3 scripts/macro_clocks.py --before $(PHYSICAL_SIGNOFF) --after $(GATE_SIGNOFF) \
	  --changed-nets $(GATE_FINAL_DIR)/eco_changes.tsv --out build/macro_clocks/probe_1_5

# Write port hold at FF and read cone setup at SS no worse than release 1.2's,
# and the gates' clock-gating checks met
check-macro-ends-1-5: $(GATE_FINAL)/macro_ends_1_2.tsv $(GATE15_FINAL)/macro_ends_1_5.tsv
	python3 scripts/macro_ends_check.py --reference $(GATE_FINAL)/macro_ends_1_2.tsv \
	  --candidate $(GATE15_FINAL)/macro_ends_1_5.tsv

# The same check seen failing: release 1.2's ends against release 1.4's, which
# are better and have gates
check-macro-ends-probe-1-5: $(GATE_FINAL)/macro_ends_1_2.tsv $(GATE_FINAL)/macro_ends_1_4.tsv
	! python3 scripts/macro_ends_check.py --reference $(GATE_FINAL)/macro_ends_1_4.tsv \
	  --candidate $(GATE_FINAL)/macro_ends_1_2.tsv

# Power of the gates, their enables and the cells that the ECO removed, at the
# workload, beside release 1.4's
gate-power-1-5:
	python3 scripts/gate_power.py --before $(PHYSICAL_SIGNOFF)/power/instances.tsv \
	  --after $(GATE15_SIGNOFF)/power/instances.tsv --changes $(GATE15_FINAL_DIR)/eco_changes.tsv
	python3 scripts/gate_power.py --before $(PHYSICAL_SIGNOFF)/power/instances.tsv \
	  --after $(GATE_SIGNOFF)/power/instances.tsv --changes $(GATE_FINAL_DIR)/eco_changes.tsv

hold-cells-1-5:
	mkdir -p build/hold_cells
	python3 scripts/hold_cells.py --netlist $(GATE15_FINAL_DIR)/pce_engine.v --liberty $(HOLD_LIBERTY) \
	  --power $(GATE15_SIGNOFF)/power/instances.tsv --baseline $(PHYSICAL_FINAL_DIR)/pce_engine.v \
	  --out build/hold_cells/release_1_5.json

# The checks that read release 1.4's database or sign-off run go after it
OWN_CHECKS_1_5_ALONE = check-slvt-1-5 check-channels-1-5 check-m1-access-1-5 scan-shift-1-5 \
  idle-power-1-5 flat-timing-1-5 check-macro-ends-1-5 hold-cells-1-5 netlist-throughput-1-5 check-lef-dropin-1-5
OWN_CHECKS_1_5_BESIDE_1_4 = check-macro-clocks-1-5 check-macro-clocks-probe-1-5 check-macro-ends-probe-1-5 \
  gate-power-1-5
OWN_CHECKS_1_5 = $(OWN_CHECKS_1_5_ALONE) $(OWN_CHECKS_1_5_BESIDE_1_4)

# $(1) the checks, $(2) their name in the verdict
define run-own-checks
	@failed=""; for check in $(1); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL:$$failed"; exit 1; fi; \
	echo "$(2): PASS"
endef

.PHONY: own-checks-1-5-alone own-checks-1-5-beside-1-4
own-checks-1-5:
	$(call run-own-checks,$(OWN_CHECKS_1_5),own checks of release 1.5)
own-checks-1-5-alone:
	$(call run-own-checks,$(OWN_CHECKS_1_5_ALONE),own checks of release 1.5 on its own)
own-checks-1-5-beside-1-4:
	$(call run-own-checks,$(OWN_CHECKS_1_5_BESIDE_1_4),own checks of release 1.5 beside release 1.4)

# Release 1.5's clock-gate ECO's [frozen] table, for its sign-off
GATE15_FROZEN_TABLE = signoff/pce_engine_1_5.frozen.toml
$(GATE15_FROZEN_TABLE): build/pce_engine_1_5/final/eco_frozen.toml
	cp $< $@

gate-eco-frozen-1-5: $(GATE15_FROZEN_TABLE)

# Own checks of releases 1.7 and 1.8, on each status ECO's final engine with
# its start's tile. The ECO changes the APB block's status alone, so the
# register files' clocks and ends are those of releases 1.5 and 1.6.
STATUS17_SIGNOFF = build/signoff/pce_engine_1_7
STATUS18_SIGNOFF = build/signoff/pce_engine_1250_1_8

check-slvt-1-7:
	python3 scripts/check_slvt.py build/pce_tile/final/pce_tile.v $(STATUS17_FINAL)/pce_engine.v

check-channels-1-7:
	python3 scripts/check_channels.py --def $(STATUS17_FINAL)/pce_engine.def \
	  --lef build/pce_tile/views_routed/pce_tile.lef

check-m1-access-1-7:
	$(PYTHON_EXE) scripts/check_m1_access.py $(STATUS17_FINAL)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-7: $(SCAN_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(STATUS17_FINAL)/pce_engine.v \
	  --tile-netlist $(TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1_7

idle-power-1-7: $(IDLE_POWER_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/idle_power.py --design designs/pce_engine_1_7.json --signoff $(STATUS17_SIGNOFF) \
	  --work build/idle_power/1_7 --max-total-mw 8

flat-timing-1-7:
	python3 scripts/flat_timing.py --engine $(STATUS17_SIGNOFF) --out build/flat_timing/1_7 --paths 20

netlist-throughput-1-7: $(NETLIST_THROUGHPUT_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(STATUS17_FINAL) --tile-final $(TILE_FINAL) \
	  --design designs/pce_engine_1_7.json \
	  --work build/netlist_throughput_1_7 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

check-lef-dropin-1-7:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1-7-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1_7)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(STATUS17_FINAL)/pce_engine.def

check-slvt-1-8:
	python3 scripts/check_slvt.py $(GRADE_TILE_FINAL)/pce_tile.v $(STATUS18_FINAL)/pce_engine.v

check-channels-1-8:
	python3 scripts/check_channels.py --def $(STATUS18_FINAL)/pce_engine.def \
	  --lef build/pce_tile_1250/views_routed/pce_tile.lef

check-m1-access-1-8:
	$(PYTHON_EXE) scripts/check_m1_access.py $(STATUS18_FINAL)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-8: $(SCAN_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(STATUS18_FINAL)/pce_engine.v \
	  --tile-netlist $(GRADE_TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1250_1_8

idle-power-1-8: $(IDLE_POWER_CELL_MODELS) $(ICG_MODELS)
	$(GRADE_ENV) python3 scripts/idle_power.py --design designs/pce_engine_1250_1_8.json --signoff $(STATUS18_SIGNOFF) \
	  --tile-signoff $(GRADE_TILE_SIGNOFF) --work build/idle_power/1_8 --max-total-mw 9

flat-timing-1-8:
	$(GRADE_ENV) python3 scripts/flat_timing.py --engine $(STATUS18_SIGNOFF) --tile $(GRADE_TILE_SIGNOFF) \
	  --out build/flat_timing/1_8 --paths 20

netlist-throughput-1-8: $(NETLIST_THROUGHPUT_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(STATUS18_FINAL) --tile-final $(GRADE_TILE_FINAL) \
	  --design designs/pce_engine_1250_1_8.json \
	  --work build/netlist_throughput_1_8 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

check-lef-dropin-1-8:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1250-1-8-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1_8)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(STATUS18_FINAL)/pce_engine.def

# The register files' clock pins and gates and their ends, bounded as in
# releases 1.5 and 1.6, against the same references
# Release 1.7 keeps release 1.5's changed clock nets, so release 1.5's table names them
check-macro-clocks-1-7:
	python3 scripts/macro_clocks.py --before $(PHYSICAL_SIGNOFF) --after $(STATUS17_SIGNOFF) \
	  --changed-nets $(GATE15_FINAL_DIR)/eco_changes.tsv --out build/macro_clocks/1_7

check-macro-ends-1-7: $(GATE_FINAL)/macro_ends_1_2.tsv $(STATUS17_FINAL)/macro_ends_1_7.tsv
	python3 scripts/macro_ends_check.py --reference $(GATE_FINAL)/macro_ends_1_2.tsv \
	  --candidate $(STATUS17_FINAL)/macro_ends_1_7.tsv

check-macro-clocks-1-8:
	$(GRADE_ENV) python3 scripts/macro_clocks.py --rebuilt --before $(GRADE_ENGINE_SIGNOFF) --after $(STATUS18_SIGNOFF) \
	  --tile $(GRADE_TILE_SIGNOFF) --def $(STATUS18_FINAL)/pce_engine.def --lef $(REGFILE_LEF) $(GATE_CELL_LEF) \
	  --out build/macro_clocks/1_8

check-macro-ends-1-8: $(RELEASE16_ENDS_1_3) $(STATUS18_FINAL)/macro_ends_1_8.tsv
	python3 scripts/macro_ends_check.py --reference $(RELEASE16_ENDS_1_3) --candidate $(STATUS18_FINAL)/macro_ends_1_8.tsv

# The check that reads release 1.2's sign-off run goes after it
OWN_CHECKS_1_7_ALONE = check-slvt-1-7 check-channels-1-7 check-m1-access-1-7 scan-shift-1-7 idle-power-1-7 \
  flat-timing-1-7 netlist-throughput-1-7 check-lef-dropin-1-7 check-macro-ends-1-7 bench-1-7 status-probe-1-7
OWN_CHECKS_1_7_BESIDE_1_2 = check-macro-clocks-1-7
OWN_CHECKS_1_7 = $(OWN_CHECKS_1_7_ALONE) $(OWN_CHECKS_1_7_BESIDE_1_2)
OWN_CHECKS_1_8 = check-slvt-1-8 check-channels-1-8 check-m1-access-1-8 scan-shift-1-8 idle-power-1-8 \
  flat-timing-1-8 netlist-throughput-1-8 check-lef-dropin-1-8 check-macro-clocks-1-8 check-macro-ends-1-8 \
  bench-1-8 status-probe-1-8
.PHONY: own-checks-1-7 own-checks-1-7-alone own-checks-1-7-beside-1-2 own-checks-1-8 $(OWN_CHECKS_1_7) $(OWN_CHECKS_1_8)
own-checks-1-7:
	$(call run-own-checks,$(OWN_CHECKS_1_7),own checks of release 1.7)
own-checks-1-7-alone:
	$(call run-own-checks,$(OWN_CHECKS_1_7_ALONE),own checks of release 1.7 on its own)
own-checks-1-7-beside-1-2:
	$(call run-own-checks,$(OWN_CHECKS_1_7_BESIDE_1_2),own checks of release 1.7 beside release 1.2)
own-checks-1-8:
	$(call run-own-checks,$(OWN_CHECKS_1_8),own checks of release 1.8)

OWN_CHECKS_1_2 = reset-check-eco check-slvt-1-2 check-channels-1-2 check-m1-access-1-2 scan-shift-1-2 \
  idle-power-1-2 flat-timing-1-2

own-checks-1-2:
	@failed=""; for check in $(OWN_CHECKS_1_2); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.2: FAIL:$$failed"; exit 1; fi; \
	echo "own checks of release 1.2: PASS"

# Own checks of the 1.25 GHz grade, on its final engine with its own tile
# Each runs with the grade selected, so that every constraint read is the
# grade's.
GRADE_TILE_FINAL = build/pce_tile_1250/final
GRADE_ENGINE_FINAL = build/pce_engine_1250/final
GRADE_TILE_SIGNOFF = build/signoff/pce_tile_1250
GRADE_ENGINE_SIGNOFF = build/signoff/pce_engine_1250
GRADE_ENV = PCE_GRADE=1250
check-slvt-1250:
	python3 scripts/check_slvt.py $(GRADE_TILE_FINAL)/pce_tile.v $(GRADE_ENGINE_FINAL)/pce_engine.v

check-channels-1250:
	python3 scripts/check_channels.py --def $(GRADE_ENGINE_FINAL)/pce_engine.def \
	  --lef build/pce_tile_1250/views_routed/pce_tile.lef

check-m1-access-1250:
	$(PYTHON_EXE) scripts/check_m1_access.py $(GRADE_TILE_FINAL)/pce_tile.gds --layouts pce_tile
	$(PYTHON_EXE) scripts/check_m1_access.py $(GRADE_ENGINE_FINAL)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1250: $(SCAN_CELL_MODELS)
	python3 scripts/scan_shift.py --level pce_tile --netlist $(GRADE_TILE_FINAL)/pce_tile.v \
	  --work build/scan_sim/pce_tile_1250
	python3 scripts/scan_shift.py --level pce_engine --netlist $(GRADE_ENGINE_FINAL)/pce_engine.v \
	  --tile-netlist $(GRADE_TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1250

idle-power-1250: $(IDLE_POWER_CELL_MODELS)
	$(GRADE_ENV) python3 scripts/idle_power.py --design designs/pce_engine_1250.json --signoff $(GRADE_ENGINE_SIGNOFF) \
	  --tile-signoff $(GRADE_TILE_SIGNOFF) --work build/idle_power/1250

flat-timing-1250:
	$(GRADE_ENV) python3 scripts/flat_timing.py --engine $(GRADE_ENGINE_SIGNOFF) --tile $(GRADE_TILE_SIGNOFF) \
	  --out build/flat_timing/1250 --paths 20

# The grade's engine must drop into release 1.2's slot: outline, pins and supply straps
check-lef-dropin-1250:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1250-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1250)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(GRADE_ENGINE_FINAL)/pce_engine.def

netlist-throughput-1250: $(NETLIST_THROUGHPUT_CELL_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(GRADE_ENGINE_FINAL) --tile-final $(GRADE_TILE_FINAL) \
	  --design designs/pce_engine_1250.json \
	  --work build/netlist_throughput_1250 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

OWN_CHECKS_1250 = reset-check-1250 check-slvt-1250 check-channels-1250 check-m1-access-1250 scan-shift-1250 \
  idle-power-1250 flat-timing-1250 check-lef-dropin-1250 $(GRADE_SOURCE_CHECKS)

# The grade's own bench with its checks bound in, the checks seen failing on
# the five mutant copies, and the bench logs against release 1.1's
GRADE_SOURCE_CHECKS = grade-checks grade-checks-probe grade-bench-compare
.PHONY: ci-grade-checks
ci-grade-checks:
	@failed=""; for check in $(GRADE_SOURCE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "grade source checks: FAIL:$$failed"; exit 1; fi

own-checks-1250:
	@failed=""; for check in $(OWN_CHECKS_1250); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the 1.25 GHz grade: FAIL:$$failed"; exit 1; fi; \
	echo "own checks of the 1.25 GHz grade: PASS"

# Own checks of release 1.6, on its final engine with the grade's tile
# Each runs with the grade selected.
RELEASE16_FINAL = build/pce_engine_1250_1_6/final
RELEASE16_SIGNOFF = build/signoff/pce_engine_1250_1_6
REGFILE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GATE_CELL_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
check-slvt-1-6:
	python3 scripts/check_slvt.py $(GRADE_TILE_FINAL)/pce_tile.v $(RELEASE16_FINAL)/pce_engine.v

check-channels-1-6:
	python3 scripts/check_channels.py --def $(RELEASE16_FINAL)/pce_engine.def \
	  --lef build/pce_tile_1250/views_routed/pce_tile.lef

check-m1-access-1-6:
	$(PYTHON_EXE) scripts/check_m1_access.py $(RELEASE16_FINAL)/pce_engine.gds --layouts pce_engine pce_tile

scan-shift-1-6: $(SCAN_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/scan_shift.py --level pce_engine --netlist $(RELEASE16_FINAL)/pce_engine.v \
	  --tile-netlist $(GRADE_TILE_FINAL)/pce_tile.v --work build/scan_sim/pce_engine_1250_1_6

idle-power-1-6: $(IDLE_POWER_CELL_MODELS) $(ICG_MODELS)
	$(GRADE_ENV) python3 scripts/idle_power.py --design designs/pce_engine_1250_1_6.json --signoff $(RELEASE16_SIGNOFF) \
	  --tile-signoff $(GRADE_TILE_SIGNOFF) --work build/idle_power/1_6 --max-total-mw 9

flat-timing-1-6:
	$(GRADE_ENV) python3 scripts/flat_timing.py --engine $(RELEASE16_SIGNOFF) --tile $(GRADE_TILE_SIGNOFF) \
	  --out build/flat_timing/1_6 --paths 20

netlist-throughput-1-6: $(NETLIST_THROUGHPUT_CELL_MODELS) $(ICG_MODELS)
	python3 scripts/netlist_throughput.py --engine-final $(RELEASE16_FINAL) --tile-final $(GRADE_TILE_FINAL) \
	  --design designs/pce_engine_1250_1_6.json \
	  --work build/netlist_throughput_1_6 $(if $(NETLIST_THROUGHPUT_TESTS),--tests $(NETLIST_THROUGHPUT_TESTS))

# Release 1.6's engine must drop into release 1.2's slot: outline, pins and supply straps
check-lef-dropin-1-6:
	$(MAKE) --no-print-directory $(HANDOFF)/pce_engine/pce_engine.lef
	$(MAKE) --no-print-directory handoff-1250-1-6-lef
	python3 scripts/check_lef_dropin.py --reference $(HANDOFF)/pce_engine/pce_engine.lef \
	  --candidate $(HANDOFF_1_6)/pce_engine/pce_engine.lef \
	  --reference-def $(PHYSICAL_FINAL_DIR)/pce_engine.def --candidate-def $(RELEASE16_FINAL)/pce_engine.def

# Slews at the register files' clock pins and the gates' clock pins at SS, TT
# and FF, each gate alone on its pin within 10 um, and no gate on a clock net
# that clocks a port register; the pins' edges against release 1.3 as figures
check-macro-clocks-1-6:
	$(GRADE_ENV) python3 scripts/macro_clocks.py --rebuilt --before $(GRADE_ENGINE_SIGNOFF) --after $(RELEASE16_SIGNOFF) \
	  --tile $(GRADE_TILE_SIGNOFF) --def $(RELEASE16_FINAL)/pce_engine.def --lef $(REGFILE_LEF) $(GATE_CELL_LEF) \
	  --out build/macro_clocks/1_6

# The same check on release 1.4's database, whose gates hang on port
# registers' nets with a pin slew of 63 ps
check-macro-clocks-probe-1-6:
	! python3 scripts/macro_clocks.py --rebuilt --before $(PHYSICAL_SIGNOFF) --after $(GATE_SIGNOFF) \
	  --def $(GATE_FINAL_DIR)/pce_engine.def --lef $(REGFILE_LEF) $(GATE_CELL_LEF) --out build/macro_clocks/probe_1_6

# Write port hold at FF and read cone setup at SS no worse than release 1.3's,
# and the gates' clock-gating checks met
check-macro-ends-1-6: $(RELEASE16_ENDS_1_3) $(RELEASE16_ENDS_1_6)
	python3 scripts/macro_ends_check.py --reference $(RELEASE16_ENDS_1_3) --candidate $(RELEASE16_ENDS_1_6)

# The same check seen failing: release 1.3's ends against release 1.6's,
# whose write port hold is better and which have gates
check-macro-ends-probe-1-6: $(RELEASE16_ENDS_1_3) $(RELEASE16_ENDS_1_6)
	! python3 scripts/macro_ends_check.py --reference $(RELEASE16_ENDS_1_6) --candidate $(RELEASE16_ENDS_1_3)

# Power of the gates at the workload, and the register files' beside release 1.3's
gate-power-1-6:
	python3 scripts/gate_power.py --before $(GRADE_ENGINE_SIGNOFF)/power/instances.tsv \
	  --after $(RELEASE16_SIGNOFF)/power/instances.tsv --changes ""

# The probe that reads release 1.4's sign-off run goes after it
OWN_CHECKS_1_6_ALONE = check-slvt-1-6 check-channels-1-6 check-m1-access-1-6 scan-shift-1-6 idle-power-1-6 \
  flat-timing-1-6 netlist-throughput-1-6 check-lef-dropin-1-6 check-macro-clocks-1-6 check-macro-ends-1-6 \
  check-macro-ends-probe-1-6 gate-power-1-6 gating-planned-1-6 gating-planned-probe-1-6 bench-1-6
OWN_CHECKS_1_6_BESIDE_1_4 = check-macro-clocks-probe-1-6
OWN_CHECKS_1_6 = $(OWN_CHECKS_1_6_ALONE) $(OWN_CHECKS_1_6_BESIDE_1_4)
.PHONY: own-checks-1-6 own-checks-1-6-alone own-checks-1-6-beside-1-4 $(OWN_CHECKS_1_6)
own-checks-1-6:
	$(call run-own-checks,$(OWN_CHECKS_1_6),own checks of release 1.6)
own-checks-1-6-alone:
	$(call run-own-checks,$(OWN_CHECKS_1_6_ALONE),own checks of release 1.6 on its own)
own-checks-1-6-beside-1-4:
	$(call run-own-checks,$(OWN_CHECKS_1_6_BESIDE_1_4),own checks of release 1.6 beside release 1.4)

# Release 1.4's source checks: the bench logs against release 1.1's, the
# chunk-rule sweep, the gate checks seen failing on their probes, the reset
# check and the register file bench with its probe
RELEASE_1_4_SOURCE_CHECKS = bench-compare-1-4 sweep-1-4 gate-check-probe-1-4 reset-check-1-4 regfile-bench-1-4 \
  regfile-bench-probe-1-4
.PHONY: ci-checks-1-4
ci-checks-1-4: build/release_1_4/src/applied build/eco/src/applied
	@failed=""; for check in $(RELEASE_1_4_SOURCE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "release 1.4 source checks: FAIL:$$failed"; exit 1; fi

# Hold buffers by class, area and power at TT, from the sign-off runs
HOLD_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
  $(HOLD_LIBRARY)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(HOLD_LIBRARY)/fakeram_256x64.lib $(HOLD_LIBRARY)/fakeregfile_128x64.lib $(TILE_VIEWS_5_route)/pce_tile_TT.lib
hold-cells:
	mkdir -p build/hold_cells
	python3 scripts/hold_cells.py --netlist build/pce_engine/final/pce_engine.v --liberty $(HOLD_LIBERTY) \
	  --power $(SIGNOFF_RUNS)/pce_engine/power/instances.tsv --out build/hold_cells/release_1_0.json
	python3 scripts/hold_cells.py --netlist $(ECO_FINAL_DIR)/pce_engine.v --liberty $(HOLD_LIBERTY) \
	  --power $(ECO_SIGNOFF)/power/instances.tsv --baseline build/pce_engine/final/pce_engine.v \
	  --out build/hold_cells/release_1_1.json
	python3 scripts/hold_cells.py --netlist $(PHYSICAL_FINAL_DIR)/pce_engine.v --liberty $(HOLD_LIBERTY) \
	  --power $(PHYSICAL_SIGNOFF)/power/instances.tsv --baseline $(ECO_FINAL_DIR)/pce_engine.v \
	  --out build/hold_cells/release_1_2.json

# Run every own check and fail at the end if any failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; echo "own checks: PASS"

# Release 1.1 sources
# The patches in eco/ are applied in order to a copy of the locked RTL and
# testbench, which stay as released so that the release rebuilds.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE = $(sort $(shell find rtl tb -type f))

$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_BASE))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "eco: applying $$file"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# Sources of the 1.25 GHz grade
# The grade's own timing patches are applied in order to a copy of release
# 1.1's patched sources. The list of patches counts too, so that a removed
# patch makes the copy again.
GRADE_SRC = build/grade/src
GRADE_PATCHES = $(sort $(wildcard eco/grade_1250/*.patch))

$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(call stamp,$(GRADE_PATCHES) $(ECO_PATCHES) $(ECO_BASE)) \
  $(call value-stamp,GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	for file in $(GRADE_PATCHES); do \
	  echo "grade: applying $$file"; \
	  patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

grade-sources: $(GRADE_SRC)/applied

# Sources of release 1.4
# Release 1.4's patches are applied in order to a copy of release 1.1's
# patched sources, which stay as they are.
RELEASE_1_4_SRC = build/release_1_4/src
RELEASE_1_4_PATCHES = $(sort $(wildcard eco/release_1_4/*.patch))

$(RELEASE_1_4_SRC)/applied: $(ECO_SRC)/applied $(call stamp,$(RELEASE_1_4_PATCHES) $(ECO_PATCHES) $(ECO_BASE)) \
  $(call value-stamp,RELEASE_1_4_PATCHES)
	rm -rf $(RELEASE_1_4_SRC)
	mkdir -p $(RELEASE_1_4_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(RELEASE_1_4_SRC)/
	for file in $(RELEASE_1_4_PATCHES); do \
	  echo "release 1.4: applying $$file"; \
	  patch -d $(RELEASE_1_4_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

release-1-4-sources: $(RELEASE_1_4_SRC)/applied

# Sources of release 1.6
# Release 1.4's patches are applied in order to a copy of the 1.25 GHz
# grade's patched sources, and then release 1.6's own timing patches
# (eco/release_1_6/), if any. The grade's and release 1.4's copies stay as
# they are.
RELEASE_1_6_SRC = build/release_1_6/src
RELEASE_1_6_PATCHES = $(sort $(wildcard eco/release_1_6/*.patch))

$(RELEASE_1_6_SRC)/applied: $(GRADE_SRC)/applied \
  $(call stamp,$(RELEASE_1_6_PATCHES) $(RELEASE_1_4_PATCHES) $(GRADE_PATCHES) $(ECO_PATCHES) $(ECO_BASE)) \
  $(call value-stamp,RELEASE_1_6_PATCHES) $(call value-stamp,RELEASE_1_4_PATCHES) $(call value-stamp,GRADE_PATCHES)
	rm -rf $(RELEASE_1_6_SRC)
	mkdir -p $(RELEASE_1_6_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(RELEASE_1_6_SRC)/
	for file in $(RELEASE_1_4_PATCHES) $(RELEASE_1_6_PATCHES); do \
	  echo "release 1.6: applying $$file"; \
	  patch -d $(RELEASE_1_6_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

release-1-6-sources: $(RELEASE_1_6_SRC)/applied

# Sources of releases 1.7 and 1.8
# Release 1.7's patches (eco/release_1_7/) are applied in order to a copy of
# release 1.4's sources for release 1.7, the 1.125 GHz product, and to a copy
# of release 1.6's for release 1.8, the 1.25 GHz product. The copies that
# they start from stay as they are.
RELEASE_1_7_SRC = build/release_1_7/src
RELEASE_1_8_SRC = build/release_1_8/src
RELEASE_1_7_PATCHES = $(sort $(wildcard eco/release_1_7/*.patch))

$(RELEASE_1_7_SRC)/applied: $(RELEASE_1_4_SRC)/applied \
  $(call stamp,$(RELEASE_1_7_PATCHES) $(RELEASE_1_4_PATCHES) $(ECO_PATCHES) $(ECO_BASE)) \
  $(call value-stamp,RELEASE_1_7_PATCHES) $(call value-stamp,RELEASE_1_4_PATCHES)
	rm -rf $(RELEASE_1_7_SRC)
	mkdir -p $(RELEASE_1_7_SRC)
	cp -r $(RELEASE_1_4_SRC)/rtl $(RELEASE_1_4_SRC)/tb $(RELEASE_1_7_SRC)/
	for file in $(RELEASE_1_7_PATCHES); do \
	  echo "release 1.7: applying $$file"; \
	  patch -d $(RELEASE_1_7_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

$(RELEASE_1_8_SRC)/applied: $(RELEASE_1_6_SRC)/applied \
  $(call stamp,$(RELEASE_1_7_PATCHES) $(RELEASE_1_6_PATCHES) $(RELEASE_1_4_PATCHES) $(GRADE_PATCHES) $(ECO_PATCHES) $(ECO_BASE)) \
  $(call value-stamp,RELEASE_1_7_PATCHES) $(call value-stamp,RELEASE_1_6_PATCHES) $(call value-stamp,RELEASE_1_4_PATCHES) \
  $(call value-stamp,GRADE_PATCHES)
	rm -rf $(RELEASE_1_8_SRC)
	mkdir -p $(RELEASE_1_8_SRC)
	cp -r $(RELEASE_1_6_SRC)/rtl $(RELEASE_1_6_SRC)/tb $(RELEASE_1_8_SRC)/
	for file in $(RELEASE_1_7_PATCHES); do \
	  echo "release 1.8: applying $$file"; \
	  patch -d $(RELEASE_1_8_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

release-1-7-sources: $(RELEASE_1_7_SRC)/applied
release-1-8-sources: $(RELEASE_1_8_SRC)/applied

# The ECO's [frozen] table, with the cells that it changed, for its sign-off
ECO_FROZEN_TABLE = signoff/pce_engine_eco.frozen.toml
$(ECO_FROZEN_TABLE): build/pce_engine_eco/final/eco_frozen.toml
	cp $< $@

eco-frozen: $(ECO_FROZEN_TABLE)

# The physical ECO's [frozen] table, for the sign-off of release 1.2
PHYSICAL_FROZEN_TABLE = signoff/pce_engine_1_2.frozen.toml
$(PHYSICAL_FROZEN_TABLE): build/pce_engine_1_2/final/eco_frozen.toml
	cp $< $@

physical-eco-frozen: $(PHYSICAL_FROZEN_TABLE)

# Build both levels of release 1.0, the ECO of release 1.1, the physical ECO
# of release 1.2, the clock-gate ECOs of releases 1.4 and 1.5, both levels of
# the 1.25 GHz grade and release 1.6's engine from the checkout, and sign all
# nine off
SIGNOFF_STATUS = build/signoff/status
signoff:
	$(MAKE) tile-final
	$(SIGNOFF_EXE) run signoff/pce_tile.toml -j 8; tile=$$?; \
	$(MAKE) engine-final engine-sources && $(SIGNOFF_EXE) run signoff/pce_engine.toml -j 8; engine=$$?; \
	$(MAKE) own-checks; own=$$?; \
	$(MAKE) eco-sources engine-eco eco-frozen && $(SIGNOFF_EXE) run signoff/pce_engine_eco.toml -j 8; eco=$$?; \
	$(MAKE) own-checks-eco; own_eco=$$?; \
	$(MAKE) engine-physical-eco physical-eco-frozen $(HANDOFF)/pce_engine/pce_engine.lef $(ICG_MODELS) \
	  release-1-4-sources $(GATE_NETLIST) $(GATE_FINAL)/macro_ends_1_2.tsv; physical_layout=$$?; \
	rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); \
	$(MAKE) -j 3 --output-sync=target signoff-releases-1-2-1-4 signoff-releases-1-5-1-6 signoff-grade-1250; \
	. $(SIGNOFF_STATUS)/releases.sh; . $(SIGNOFF_STATUS)/release_1_5.sh; . $(SIGNOFF_STATUS)/release_1_6.sh; \
	. $(SIGNOFF_STATUS)/grade.sh; . $(SIGNOFF_STATUS)/release_1_7.sh; . $(SIGNOFF_STATUS)/release_1_8.sh; \
	echo "signoff: tile $$tile, engine $$engine, own checks $$own, eco $$eco, own checks of the eco $$own_eco,\
	  release 1.2 layout $$physical_layout, release 1.2 $$physical, own checks of release 1.2 $$own_physical,\
	  release 1.4 $$gate, own checks of release 1.4 $$own_gate, release 1.5 $$gate15,\
	  own checks of release 1.5 $$own_gate15 and $$own_gate15_beside, 1.25 GHz tile $$tile_grade,\
	  1.25 GHz engine $$engine_grade, own checks of the 1.25 GHz grade $$own_grade,\
	  release 1.6 $$gate16, own checks of release 1.6 $$own_gate16 and $$own_gate16_beside,\
	  release 1.7 $$status17, own checks of release 1.7 $$own_status17 and $$own_status17_beside,\
	  release 1.8 $$status18, own checks of release 1.8 $$own_status18 (0 is a pass)"; \
	test $$tile -eq 0 -a $$engine -eq 0 -a $$own -eq 0 -a $$eco -eq 0 -a $$own_eco -eq 0 -a $$physical_layout -eq 0 \
	  -a $$physical -eq 0 -a $$own_physical -eq 0 -a $$gate -eq 0 -a $$own_gate -eq 0 \
	  -a $$gate15 -eq 0 -a $$own_gate15 -eq 0 -a $$own_gate15_beside -eq 0 \
	  -a $$tile_grade -eq 0 -a $$engine_grade -eq 0 -a $$own_grade -eq 0 \
	  -a $$gate16 -eq 0 -a $$own_gate16 -eq 0 -a $$own_gate16_beside -eq 0 \
	  -a $$status17 -eq 0 -a $$own_status17 -eq 0 -a $$own_status17_beside -eq 0 \
	  -a $$status18 -eq 0 -a $$own_status18 -eq 0

# Once release 1.2 is laid out, releases 1.2 and 1.4, releases 1.5 and 1.6,
# and the 1.25 GHz grade are signed off in three chains side by side, five
# threads each. Each chain writes its verdicts for the signoff target, and a chain
# that ends early leaves them unset, which fails.
SIGNOFF_SIDE_JOBS = 5
.PHONY: signoff-releases-1-2-1-4 signoff-release-1-5 signoff-releases-1-5-1-6 signoff-release-1-6 signoff-grade-1250
signoff-releases-1-2-1-4:
	$(SIGNOFF_EXE) run signoff/pce_engine_1_2.toml -j $(SIGNOFF_SIDE_JOBS); physical=$$?; \
	$(MAKE) own-checks-1-2; own_physical=$$?; \
	$(MAKE) release-1-4-sources engine-gate-eco gate-eco-frozen && $(SIGNOFF_EXE) run signoff/pce_engine_1_4.toml -j $(SIGNOFF_SIDE_JOBS); gate=$$?; \
	$(MAKE) own-checks-1-4; own_gate=$$?; \
	for wait in $$(seq 360); do [ -e $(SIGNOFF_STATUS)/release_1_5.sh ] && break; sleep 30; done; \
	$(MAKE) own-checks-1-5-beside-1-4; own_gate15_beside=$$?; \
	$(MAKE) own-checks-1-6-beside-1-4; own_gate16_beside=$$?; \
	for wait in $$(seq 360); do [ -e $(SIGNOFF_STATUS)/release_1_7.sh ] && break; sleep 30; done; \
	$(MAKE) own-checks-1-7-beside-1-2; own_status17_beside=$$?; \
	echo "physical=$$physical own_physical=$$own_physical gate=$$gate own_gate=$$own_gate" \
	  "own_gate15_beside=$$own_gate15_beside own_gate16_beside=$$own_gate16_beside" \
	  "own_status17_beside=$$own_status17_beside" > $(SIGNOFF_STATUS)/releases.sh

signoff-release-1-5:
	$(MAKE) release-1-4-sources engine-gate-eco-1-5 gate-eco-frozen-1-5 && $(SIGNOFF_EXE) run signoff/pce_engine_1_5.toml -j $(SIGNOFF_SIDE_JOBS); gate15=$$?; \
	$(MAKE) own-checks-1-5-alone; own_gate15=$$?; \
	echo "gate15=$$gate15 own_gate15=$$own_gate15" > $(SIGNOFF_STATUS)/release_1_5.sh.$$$$; \
	mv $(SIGNOFF_STATUS)/release_1_5.sh.$$$$ $(SIGNOFF_STATUS)/release_1_5.sh

# Releases 1.7, 1.6 and 1.8 follow release 1.5 in its chain, each ECO after
# its start. Release 1.6's layout waits until the grade's chain has laid out
# the grade's tile and engine, which it reads, and its own checks until the
# grade is signed off.
signoff-releases-1-5-1-6:
	$(MAKE) signoff-release-1-5; \
	$(MAKE) signoff-release-1-7; \
	for wait in $$(seq 360); do [ -e $(SIGNOFF_STATUS)/grade_layout ] && break; sleep 30; done; \
	$(MAKE) signoff-release-1-6; \
	$(MAKE) signoff-release-1-8

.PHONY: signoff-release-1-7 signoff-release-1-8
signoff-release-1-7:
	$(MAKE) release-1-7-sources $(RELEASE_1_7_NETLIST) engine-status-eco-1-7 status-eco-frozen-1-7 && \
	  $(SIGNOFF_EXE) run signoff/pce_engine_1_7.toml -j $(SIGNOFF_SIDE_JOBS); status17=$$?; \
	$(MAKE) own-checks-1-7-alone; own_status17=$$?; \
	echo "status17=$$status17 own_status17=$$own_status17" > $(SIGNOFF_STATUS)/release_1_7.sh.$$$$; \
	mv $(SIGNOFF_STATUS)/release_1_7.sh.$$$$ $(SIGNOFF_STATUS)/release_1_7.sh

signoff-release-1-8:
	$(MAKE) release-1-8-sources $(RELEASE_1_8_NETLIST) engine-status-eco-1-8 status-eco-frozen-1-8 && \
	  $(SIGNOFF_EXE) run signoff/pce_engine_1250_1_8.toml -j $(SIGNOFF_SIDE_JOBS); status18=$$?; \
	$(MAKE) own-checks-1-8; own_status18=$$?; \
	echo "status18=$$status18 own_status18=$$own_status18" > $(SIGNOFF_STATUS)/release_1_8.sh.$$$$; \
	mv $(SIGNOFF_STATUS)/release_1_8.sh.$$$$ $(SIGNOFF_STATUS)/release_1_8.sh

signoff-release-1-6:
	$(MAKE) release-1-6-sources engine-1250-1-6-final engine-1250-1-6-sources && \
	  $(SIGNOFF_EXE) run signoff/pce_engine_1250_1_6.toml -j $(SIGNOFF_SIDE_JOBS); gate16=$$?; \
	for wait in $$(seq 360); do [ -e $(SIGNOFF_STATUS)/grade.sh ] && break; sleep 30; done; \
	$(MAKE) own-checks-1-6-alone; own_gate16=$$?; \
	echo "gate16=$$gate16 own_gate16=$$own_gate16" > $(SIGNOFF_STATUS)/release_1_6.sh.$$$$; \
	mv $(SIGNOFF_STATUS)/release_1_6.sh.$$$$ $(SIGNOFF_STATUS)/release_1_6.sh

signoff-grade-1250:
	$(MAKE) tile-1250-final && $(SIGNOFF_EXE) run signoff/pce_tile_1250.toml -j $(SIGNOFF_SIDE_JOBS); tile_grade=$$?; \
	$(MAKE) engine-1250-final engine-1250-sources; touch $(SIGNOFF_STATUS)/grade_layout; \
	$(SIGNOFF_EXE) run signoff/pce_engine_1250.toml -j $(SIGNOFF_SIDE_JOBS); engine_grade=$$?; \
	$(MAKE) own-checks-1250; own_grade=$$?; \
	echo "tile_grade=$$tile_grade engine_grade=$$engine_grade own_grade=$$own_grade" > $(SIGNOFF_STATUS)/grade.sh.$$$$; \
	mv $(SIGNOFF_STATUS)/grade.sh.$$$$ $(SIGNOFF_STATUS)/grade.sh
