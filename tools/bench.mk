# Bench simulators

# Keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Four-state runs compile once into the cache and reuse it for every run.
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1 --cache build/tb/four-state
export BENCH_FOUR_STATE_SIM = $(FOUR_STATE_SIM)

.PHONY: bench bench-four-state print-four-state-sim reset-check reset-check-eco reset-check-1250 eco-sweep grade-sweep \
  grade-checks grade-checks-probe grade-bench-compare

bench:
	tb/run_bench.sh

bench-four-state:
	tb/run_bench.sh --four-state

# Check from an unknown start that no control output stays unknown after reset
RESET_CHECK_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine.json"))["files"]))') \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv tb/pce_reset_x_tb.sv
reset-check:
	mkdir -p build/reset_check
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/reset_check/cache --top pce_reset_x_tb \
	  $(RESET_CHECK_FILES) > build/reset_check/run.log 2>&1; status=$$?; cat build/reset_check/run.log; \
	  test $$status -eq 0 && tail -1 build/reset_check/run.log | grep -qx "BENCH PASS"

# The same check on release 1.1's patched copy
RESET_CHECK_ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_eco.json"))["files"]))') \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv build/eco/src/tb/pce_reset_x_tb.sv
reset-check-eco: build/eco/src/applied
	mkdir -p build/reset_check/eco
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/reset_check/eco/cache --top pce_reset_x_tb \
	  $(RESET_CHECK_ECO_FILES) > build/reset_check/eco/run.log 2>&1; status=$$?; cat build/reset_check/eco/run.log; \
	  test $$status -eq 0 && tail -1 build/reset_check/eco/run.log | grep -qx "BENCH PASS"

# The same check on the 1.25 GHz grade's patched copy
RESET_CHECK_GRADE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_1250.json"))["files"]))') \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv build/grade/src/tb/pce_reset_x_tb.sv
reset-check-1250: build/grade/src/applied
	mkdir -p build/reset_check/1250
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/reset_check/1250/cache --top pce_reset_x_tb \
	  $(RESET_CHECK_GRADE_FILES) > build/reset_check/1250/run.log 2>&1; status=$$?; cat build/reset_check/1250/run.log; \
	  test $$status -eq 0 && tail -1 build/reset_check/1250/run.log | grep -qx "BENCH PASS"

# Sweep every G from 16 to 64 by the chunk rule on release 1.1, outside the bench
ECO_BENCH_FILES = $(RESET_CHECK_ECO_FILES:build/eco/src/tb/pce_reset_x_tb.sv=) build/eco/src/tb/pce_tb_pkg.sv \
  build/eco/src/tb/pce_engine_tb.sv
ECO_SWEEP_N ?= 3,15,64
eco-sweep: build/eco/src/applied
	mkdir -p build/eco/sweep
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/eco/sweep/cache --top pce_engine_tb $(ECO_BENCH_FILES) \
	  +test=sweep +sweep_n=$(ECO_SWEEP_N) +period_ns=0.889 > build/eco/sweep/run.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|sweep)" build/eco/sweep/run.log; tail -1 build/eco/sweep/run.log; \
	  test $$status -eq 0 && tail -1 build/eco/sweep/run.log | grep -qx "BENCH PASS"

# The same sweep on the 1.25 GHz grade's patched copy
GRADE_BENCH_FILES = $(RESET_CHECK_GRADE_FILES:build/grade/src/tb/pce_reset_x_tb.sv=) build/grade/src/tb/pce_tb_pkg.sv \
  build/grade/src/tb/pce_engine_tb.sv
grade-sweep: build/grade/src/applied
	mkdir -p build/grade/sweep
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/grade/sweep/cache --top pce_engine_tb $(GRADE_BENCH_FILES) \
	  +test=sweep +sweep_n=$(ECO_SWEEP_N) +period_ns=0.8 > build/grade/sweep/run.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|sweep)" build/grade/sweep/run.log; tail -1 build/grade/sweep/run.log; \
	  test $$status -eq 0 && tail -1 build/grade/sweep/run.log | grep -qx "BENCH PASS"

# The grade's own checks (tests/grade_1250), bound into the design: the
# test-mode and reset runs of pce_grade_tb, the locked engine bench's
# stall_points run and the tile bench's random run.
GRADE_CHECKS_OUT = build/grade/checks
GRADE_CHECKS_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_1250.json"))["files"]))')
GRADE_CHECKS_TILE = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_tile_1250.json"))["files"]))')
GRADE_CHECKS_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
GRADE_CHECKS_RUNS = pce_grade_tb:reset_gates pce_grade_tb:test_mode pce_engine_tb:stall_points pce_tile_tb:random

# $(1) top, $(2) folder of the RTL
grade_checks_files = $(if $(filter pce_tile_tb,$(1)),\
  $(subst build/grade/src/rtl/,$(2)/,$(GRADE_CHECKS_TILE)) tb/cells/ICGx1_ASAP7_75t_L.sv \
    tests/grade_1250/pce_grade_checks.sv build/grade/src/tb/pce_tile_tb.sv,\
  $(subst build/grade/src/rtl/,$(2)/,$(GRADE_CHECKS_DESIGN)) $(GRADE_CHECKS_MODELS) \
    tests/grade_1250/pce_grade_checks.sv tests/grade_1250/pce_grade_engine_checks.sv \
    $(if $(filter pce_grade_tb,$(1)),tests/grade_1250/pce_grade_tb.sv,build/grade/src/tb/pce_tb_pkg.sv build/grade/src/tb/pce_engine_tb.sv))

# $(1) top, $(2) test, $(3) output folder, $(4) folder of the RTL; true only for BENCH PASS
define grade-checks-run
poppy sim --timescale 1ns/1ps --threads 1 --cache $(3)/cache_$(1) --top $(1) $(call grade_checks_files,$(1),$(4)) \
  +test=$(2) +seed=1 +period_ns=0.8 > $(3)/$(1)_$(2).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && tail -1 $(3)/$(1)_$(2).log | grep -qx "BENCH PASS"; then echo "$(1) $(2): BENCH PASS"; \
  else echo "$(1) $(2): FAIL, $$(grep -m1 -E "ERROR|Error|FAIL" $(3)/$(1)_$(2).log | cut -c1-200)"; false; fi
endef

grade-checks: build/grade/src/applied
	mkdir -p $(GRADE_CHECKS_OUT)
	fail=0; \
	$(foreach run,$(GRADE_CHECKS_RUNS),{ $(call grade-checks-run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(GRADE_CHECKS_OUT),build/grade/src/rtl); } || fail=1; ) \
	test $$fail -eq 0

# See each check fail: every probe in tests/grade_1250/probes is applied to
# a copy of the grade's RTL, and the run named beside it must fail on it.
GRADE_PROBES = 13:pce_grade_tb:test_mode 30:pce_grade_tb:reset_gates 98:pce_grade_tb:reset_gates \
  10:pce_engine_tb:stall_points 10:pce_tile_tb:random 91:pce_grade_tb:reset_gates 91:pce_tile_tb:random

# $(1) number, $(2) top, $(3) test
define grade-probe
d=build/grade/probes/mutant_$(1); rm -rf $$d/rtl; mkdir -p $$d; cp -r build/grade/src/rtl $$d/rtl; \
( cd $$d && patch -s -p1 < $(CURDIR)/tests/grade_1250/probes/mutant_$(1).patch ) || fail=1; \
if verdict=$$( $(call grade-checks-run,$(2),$(3),build/grade/probes/mutant_$(1),build/grade/probes/mutant_$(1)/rtl) ); then \
  echo "mutant $(1): NOT CAUGHT, $$verdict"; fail=1; \
else echo "mutant $(1): caught, $$verdict"; fi;
endef

grade-checks-probe: build/grade/src/applied
	fail=0; \
	$(foreach probe,$(GRADE_PROBES),$(call grade-probe,$(word 1,$(subst :, ,$(probe))),$(word 2,$(subst :, ,$(probe))),$(word 3,$(subst :, ,$(probe))))) \
	test $$fail -eq 0

# The locked bench's twelve runs and release 1.1's nine directed runs on the
# grade's sources and on release 1.1's: every run passes on both, and each
# pair of logs is equal line for line.
GRADE_COMPARE_RUNS = workload:1 g64:1 layers:1 random:1 random:2 stall_points:1 core_reset:1 apb_reset:1 \
  reset_cross:1 unequal:1 idle:1 apb_errors:1 handover_stall:1 handover_gaps:1 handover_gaps:2 segment_ends:1 \
  back_to_back:1 padded:1 shallow:1 handover_reset:1 review:1
GRADE_COMPARE_PERIOD = 0.8
grade-bench-compare: build/grade/src/applied build/eco/src/applied
	mkdir -p build/grade/compare/grade build/grade/compare/release_1_1
	fail=0; \
	for run in $(GRADE_COMPARE_RUNS); do test=$${run%%:*}; seed=$${run#*:}; \
	  poppy sim --timescale 1ns/1ps --threads 1 --cache build/grade/compare/grade/cache --top pce_engine_tb $(GRADE_BENCH_FILES) \
	    +test=$$test +seed=$$seed +period_ns=$(GRADE_COMPARE_PERIOD) > build/grade/compare/grade/$$test.$$seed.log 2>&1 || fail=1; \
	  poppy sim --timescale 1ns/1ps --threads 1 --cache build/grade/compare/release_1_1/cache --top pce_engine_tb $(ECO_BENCH_FILES) \
	    +test=$$test +seed=$$seed +period_ns=$(GRADE_COMPARE_PERIOD) > build/grade/compare/release_1_1/$$test.$$seed.log 2>&1 || fail=1; \
	  for side in grade release_1_1; do tail -1 build/grade/compare/$$side/$$test.$$seed.log | grep -qx "BENCH PASS" || \
	    { echo "$$test seed $$seed: no BENCH PASS on $$side"; fail=1; }; done; \
	  if cmp -s build/grade/compare/grade/$$test.$$seed.log build/grade/compare/release_1_1/$$test.$$seed.log; then \
	    echo "$$test seed $$seed: logs equal, $$(wc -l < build/grade/compare/grade/$$test.$$seed.log) lines"; \
	  else echo "$$test seed $$seed: logs differ"; fail=1; fi; \
	done; test $$fail -eq 0

print-four-state-sim:
	@echo $(FOUR_STATE_SIM)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
