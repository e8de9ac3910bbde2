# Bench simulators

# Keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Four-state runs compile once into the cache and reuse it for every run.
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1 --cache build/tb/four-state
export BENCH_FOUR_STATE_SIM = $(FOUR_STATE_SIM)

.PHONY: bench bench-four-state print-four-state-sim reset-check reset-check-eco reset-check-1250 eco-sweep grade-sweep \
  grade-checks grade-checks-probe grade-bench-compare bench-1-4 sweep-1-4 bench-compare-1-4 gate-check-probe-1-4 \
  reset-check-1-4 regfile-bench-1-4 regfile-bench-probe-1-4
.PHONY: reset-check-1-6 bench-1-6 bench-1250-1-6 regfile-bench-1250-1-6 grade-checks-1-6 gate-bench-1-6 gate-bench-probe-1-6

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

# The same check on release 1.6's patched copy
RESET_CHECK_1_6_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_1250_1_6.json"))["files"]))') \
  tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv build/release_1_6/src/tb/pce_reset_x_tb.sv
reset-check-1-6: build/release_1_6/src/applied
	mkdir -p build/reset_check/1_6
	poppy sim --timescale 1ns/1ps --threads 1 --cache build/reset_check/1_6/cache --top pce_reset_x_tb \
	  $(RESET_CHECK_1_6_FILES) > build/reset_check/1_6/run.log 2>&1; status=$$?; cat build/reset_check/1_6/run.log; \
	  test $$status -eq 0 && tail -1 build/reset_check/1_6/run.log | grep -qx "BENCH PASS"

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

# $(1) top, $(2) folder of the RTL, $(3) folder of the locked benches (the grade's if empty)
grade_checks_files = $(if $(filter pce_tile_tb,$(1)),\
  $(subst build/grade/src/rtl/,$(2)/,$(GRADE_CHECKS_TILE)) tb/cells/ICGx1_ASAP7_75t_L.sv \
    tests/grade_1250/pce_grade_checks.sv $(or $(3),build/grade/src/tb)/pce_tile_tb.sv,\
  $(subst build/grade/src/rtl/,$(2)/,$(GRADE_CHECKS_DESIGN)) $(GRADE_CHECKS_MODELS) \
    tests/grade_1250/pce_grade_checks.sv tests/grade_1250/pce_grade_engine_checks.sv \
    $(if $(filter pce_grade_tb,$(1)),tests/grade_1250/pce_grade_tb.sv,\
      $(or $(3),build/grade/src/tb)/pce_tb_pkg.sv $(or $(3),build/grade/src/tb)/pce_engine_tb.sv))

# $(1) top, $(2) test, $(3) output folder, $(4) folder of the RTL, $(5) folder of the
# locked benches (the grade's if empty); true only for BENCH PASS
define grade-checks-run
poppy sim --timescale 1ns/1ps --threads 1 --cache $(3)/cache_$(1) --top $(1) $(call grade_checks_files,$(1),$(4),$(5)) \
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

# Release 1.4's bench runs
# The locked bench's twelve runs and release 1.1's nine directed runs at the
# design's period. Give RELEASE_1_4_RTL_DIR to run them on another copy of
# release 1.4's RTL, and RELEASE_1_4_RUNS_DIR to keep its logs apart.
RELEASE_1_4_RTL_DIR ?= build/release_1_4/src/rtl
RELEASE_1_4_RUNS_DIR ?= build/release_1_4
RELEASE_1_4_PERIOD = 0.889
RELEASE_1_4_BENCH_RUNS = workload:1 g64:1 layers:1 random:1 random:2 stall_points:1 core_reset:1 apb_reset:1 \
  reset_cross:1 unequal:1 idle:1 apb_errors:1 handover_stall:1 handover_gaps:1 handover_gaps:2 segment_ends:1 \
  back_to_back:1 padded:1 shallow:1 handover_reset:1 review:1
RELEASE_1_4_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_1_4.json"))["files"]))')
RELEASE_1_4_BENCH = build/release_1_4/src/tb/pce_tb_pkg.sv build/release_1_4/src/tb/pce_engine_tb.sv

# $(1) folder of the RTL
release_1_4_files = $(subst build/release_1_4/src/rtl/,$(1)/,$(RELEASE_1_4_DESIGN_FILES)) $(GRADE_CHECKS_MODELS)

# $(1) sources, $(2) folder of the logs, $(3) period (release 1.4's if empty); true
# only if every run ends in BENCH PASS
define bench-runs-1-4
mkdir -p $(2); fail=0; \
for run in $(RELEASE_1_4_BENCH_RUNS); do test=$${run%%:*}; seed=$${run#*:}; log=$(2)/$$test.$$seed.log; \
  poppy sim --timescale 1ns/1ps --threads 1 --cache $(2)/cache --top pce_engine_tb $(1) \
    +test=$$test +seed=$$seed +period_ns=$(or $(3),$(RELEASE_1_4_PERIOD)) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then echo "$$test seed $$seed: BENCH PASS"; \
  else echo "$$test seed $$seed: FAIL, $$(grep -m1 -E "ERROR|Error|FAIL" $$log | cut -c1-160)"; fail=1; fi; \
done; test $$fail -eq 0
endef

bench-1-4: build/release_1_4/src/applied
	@echo "bench of release 1.4 on $(RELEASE_1_4_RTL_DIR)"
	@$(call bench-runs-1-4,$(call release_1_4_files,$(RELEASE_1_4_RTL_DIR)) $(RELEASE_1_4_BENCH),$(RELEASE_1_4_RUNS_DIR)/bench)

# Sweep every G from 16 to 64 by the chunk rule on release 1.4
sweep-1-4: build/release_1_4/src/applied
	mkdir -p $(RELEASE_1_4_RUNS_DIR)/sweep
	poppy sim --timescale 1ns/1ps --threads 1 --cache $(RELEASE_1_4_RUNS_DIR)/sweep/cache --top pce_engine_tb \
	  $(call release_1_4_files,$(RELEASE_1_4_RTL_DIR)) $(RELEASE_1_4_BENCH) \
	  +test=sweep +sweep_n=$(ECO_SWEEP_N) +period_ns=$(RELEASE_1_4_PERIOD) > $(RELEASE_1_4_RUNS_DIR)/sweep/run.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|sweep)" $(RELEASE_1_4_RUNS_DIR)/sweep/run.log; tail -1 $(RELEASE_1_4_RUNS_DIR)/sweep/run.log; \
	  test $$status -eq 0 && tail -1 $(RELEASE_1_4_RUNS_DIR)/sweep/run.log | grep -qx "BENCH PASS"

# The same 21 runs on release 1.4 and on release 1.1: every run passes on
# both, and each pair of logs is equal line for line.
bench-compare-1-4: build/release_1_4/src/applied build/eco/src/applied
	@echo "bench of release 1.4 on $(RELEASE_1_4_RTL_DIR)"
	@fail=0; \
	( $(call bench-runs-1-4,$(call release_1_4_files,$(RELEASE_1_4_RTL_DIR)) $(RELEASE_1_4_BENCH),$(RELEASE_1_4_RUNS_DIR)/compare/release_1_4) ) || fail=1; \
	echo "bench of release 1.1"; \
	( $(call bench-runs-1-4,$(ECO_BENCH_FILES),$(RELEASE_1_4_RUNS_DIR)/compare/release_1_1) ) || fail=1; \
	echo "logs of release 1.4 against release 1.1"; \
	for run in $(RELEASE_1_4_BENCH_RUNS); do test=$${run%%:*}; seed=$${run#*:}; \
	  new=$(RELEASE_1_4_RUNS_DIR)/compare/release_1_4/$$test.$$seed.log; old=$(RELEASE_1_4_RUNS_DIR)/compare/release_1_1/$$test.$$seed.log; \
	  if cmp -s $$new $$old; then echo "$$test seed $$seed: logs equal, $$(wc -l < $$new) lines"; \
	  else echo "$$test seed $$seed: logs differ, first at line $$(cmp $$new $$old 2>&1 | grep -o 'line [0-9]*' | cut -d' ' -f2)"; \
	    diff $$old $$new | grep '^[<>]' | head -4 | cut -c1-150 | sed 's/^</  release 1.1:/; s/^>/  release 1.4:/'; fail=1; fi; \
	done; test $$fail -eq 0

# See the wrapper's gate check fail: every probe in tests/release_1_4/probes
# is applied to a copy of release 1.4's RTL, and the bench must fail on it
# with the check's message for the port named beside it.
RELEASE_1_4_PROBES = read_gate_without_drain:read write_gate_late:write

# $(1) probe, $(2) port
define release-1-4-probe
d=build/release_1_4/probes/$(1); rm -rf $$d; mkdir -p $$d; cp -r build/release_1_4/src/rtl $$d/rtl; \
message="pce_sram_1r1w: $(2) with the $(2) clock gated off"; \
if ! ( cd $$d && patch -s -p1 < $(CURDIR)/tests/release_1_4/probes/$(1).patch ); then \
  echo "probe $(1): FAIL, the patch does not apply"; fail=1; \
elif ( $(call bench-runs-1-4,$(call release_1_4_files,$$d/rtl) $(RELEASE_1_4_BENCH),$$d/bench) ) > $$d/bench.txt; then \
  echo "probe $(1): NOT CAUGHT, every run passed"; fail=1; \
else failed=$$(grep -c ": FAIL" $$d/bench.txt); flagged=$$(grep -lF "$$message" $$d/bench/*.log | wc -l); \
  if [ $$flagged -gt 0 ]; then echo "probe $(1): caught, $$failed of $(words $(RELEASE_1_4_BENCH_RUNS)) runs fail, $$flagged with '$$message'"; \
  else echo "probe $(1): NOT CAUGHT by the wrapper's check, $$failed of $(words $(RELEASE_1_4_BENCH_RUNS)) runs fail without '$$message'"; fail=1; fi; \
fi;
endef

gate-check-probe-1-4: build/release_1_4/src/applied
	@fail=0; \
	$(foreach probe,$(RELEASE_1_4_PROBES),$(call release-1-4-probe,$(word 1,$(subst :, ,$(probe))),$(word 2,$(subst :, ,$(probe))))) \
	test $$fail -eq 0

# Release 1.4's register file bench (tests/release_1_4), and the same seen
# failing on each probe named for it
REGFILE_BENCH_FILES = build/release_1_4/src/tb/pce_tb_pkg.sv tests/release_1_4/pce_regfile_tb.sv
REGFILE_BENCH_RUNS = write_in_test_mode:1
REGFILE_PROBES = mutant_12

# $(1) folder of the RTL, $(2) folder of the logs, $(3) sources and $(4) period (release
# 1.4's if empty); true only if every run ends in BENCH PASS
define regfile-bench
mkdir -p $(2); fail=0; \
for run in $(REGFILE_BENCH_RUNS); do test=$${run%%:*}; seed=$${run#*:}; log=$(2)/$$test.$$seed.log; \
  poppy sim --timescale 1ns/1ps --threads 1 --cache $(2)/cache --top pce_regfile_tb \
    $(or $(3),$(call release_1_4_files,$(1)) $(REGFILE_BENCH_FILES)) +test=$$test +seed=$$seed \
    +period_ns=$(or $(4),$(RELEASE_1_4_PERIOD)) > $$log 2>&1; status=$$?; grep -E "window|fell after" $$log | sed 's/^/  /'; \
  if [ $$status -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then echo "$$test seed $$seed: BENCH PASS"; \
  else echo "$$test seed $$seed: FAIL, $$(grep -m1 -E "ERROR|Error|FAIL" $$log | cut -c1-160)"; fail=1; fi; \
done; test $$fail -eq 0
endef

regfile-bench-1-4: build/release_1_4/src/applied
	@$(call regfile-bench,$(RELEASE_1_4_RTL_DIR),$(RELEASE_1_4_RUNS_DIR)/regfile)

regfile-bench-probe-1-4: build/release_1_4/src/applied
	@fail=0; for probe in $(REGFILE_PROBES); do d=build/release_1_4/probes/$$probe; rm -rf $$d; mkdir -p $$d; \
	  cp -r build/release_1_4/src/rtl $$d/rtl; \
	  if ! ( cd $$d && patch -s -p1 < $(CURDIR)/tests/release_1_4/probes/$$probe.patch ); then \
	    echo "probe $$probe: FAIL, the patch does not apply"; fail=1; \
	  elif verdict=$$( $(call regfile-bench,$$d/rtl,$$d/regfile) ); then \
	    echo "probe $$probe: NOT CAUGHT, $$(echo "$$verdict" | tail -1)"; fail=1; \
	  else echo "probe $$probe: caught, $$(echo "$$verdict" | grep ': FAIL' | head -1)"; fi; \
	done; test $$fail -eq 0

# The reset check from an unknown start on release 1.4
RESET_CHECK_1_4_FILES = $(call release_1_4_files,$(RELEASE_1_4_RTL_DIR)) build/release_1_4/src/tb/pce_reset_x_tb.sv
reset-check-1-4: build/release_1_4/src/applied
	mkdir -p $(RELEASE_1_4_RUNS_DIR)/reset_check
	poppy sim --timescale 1ns/1ps --threads 1 --cache $(RELEASE_1_4_RUNS_DIR)/reset_check/cache --top pce_reset_x_tb \
	  $(RESET_CHECK_1_4_FILES) > $(RELEASE_1_4_RUNS_DIR)/reset_check/run.log 2>&1; status=$$?; \
	  cat $(RELEASE_1_4_RUNS_DIR)/reset_check/run.log; \
	  test $$status -eq 0 && tail -1 $(RELEASE_1_4_RUNS_DIR)/reset_check/run.log | grep -qx "BENCH PASS"

# Release 1.6's bench runs
# The grade's RTL with release 1.4's register file gates, at the grade's
# period. Give RELEASE_1_6_RTL_DIR to run them on another copy of release
# 1.6's RTL, and RELEASE_1_6_RUNS_DIR to keep its logs apart.
RELEASE_1_6_RTL_DIR ?= build/release_1_6/src/rtl
RELEASE_1_6_RUNS_DIR ?= build/release_1_6
RELEASE_1_6_PERIOD = 0.8
RELEASE_1_6_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pce_engine_1250_1_6.json"))["files"]))')
RELEASE_1_6_TB = build/release_1_6/src/tb
RELEASE_1_6_BENCH = $(RELEASE_1_6_TB)/pce_tb_pkg.sv $(RELEASE_1_6_TB)/pce_engine_tb.sv

# $(1) folder of the RTL
release_1_6_files = $(subst build/release_1_6/src/rtl/,$(1)/,$(RELEASE_1_6_DESIGN_FILES)) $(GRADE_CHECKS_MODELS)

# The locked bench's twelve runs and release 1.1's nine directed runs
bench-1250-1-6: build/release_1_6/src/applied
	@echo "bench of release 1.6 on $(RELEASE_1_6_RTL_DIR)"
	@$(call bench-runs-1-4,$(call release_1_6_files,$(RELEASE_1_6_RTL_DIR)) $(RELEASE_1_6_BENCH),$(RELEASE_1_6_RUNS_DIR)/bench,$(RELEASE_1_6_PERIOD))

# Release 1.4's register file bench, with its own window offsets
regfile-bench-1250-1-6: build/release_1_6/src/applied
	@$(call regfile-bench,,$(RELEASE_1_6_RUNS_DIR)/regfile,$(call release_1_6_files,$(RELEASE_1_6_RTL_DIR)) \
	  $(RELEASE_1_6_TB)/pce_tb_pkg.sv tests/release_1_4/pce_regfile_tb.sv,$(RELEASE_1_6_PERIOD))

# The grade's bound checks, with release 1.6's copies of the locked benches
grade-checks-1-6: build/release_1_6/src/applied
	@mkdir -p $(RELEASE_1_6_RUNS_DIR)/grade_checks
	@fail=0; \
	$(foreach run,$(GRADE_CHECKS_RUNS),{ $(call grade-checks-run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(RELEASE_1_6_RUNS_DIR)/grade_checks,$(RELEASE_1_6_RTL_DIR),$(RELEASE_1_6_TB)); } || fail=1; ) \
	test $$fail -eq 0

# Release 1.6's gate bench (tests/release_1_6)
GATE_BENCH_FILES = $(RELEASE_1_6_TB)/pce_tb_pkg.sv tests/release_1_6/pce_gate_tb.sv
GATE_BENCH_RUNS = pass_ends:1 layer_ends:1 readback_g10:1 readback_g64:1

# $(1) folder of the RTL, $(2) folder of the logs. A run passes only if it
# ends in BENCH PASS and the wrapper's check stays silent, because the bench
# itself cannot see that check.
define gate-bench
mkdir -p $(2); fail=0; \
for run in $(GATE_BENCH_RUNS); do test=$${run%%:*}; seed=$${run#*:}; log=$(2)/$$test.$$seed.log; \
  poppy sim --timescale 1ns/1ps --threads 1 --cache $(2)/cache --top pce_gate_tb \
    $(call release_1_6_files,$(1)) $(GATE_BENCH_FILES) +test=$$test +seed=$$seed +period_ns=$(RELEASE_1_6_PERIOD) \
    > $$log 2>&1; status=$$?; flagged=$$(grep -c "pce_sram_1r1w:" $$log); \
  if [ $$status -eq 0 ] && [ $$flagged -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then \
    echo "$$test seed $$seed: BENCH PASS, $$(grep -c ' drained: ' $$log) layers drained"; \
  else echo "$$test seed $$seed: FAIL, $$flagged gate messages, $$(grep -m1 -E "ERROR|Error|FAIL" $$log | cut -c1-160)"; fail=1; fi; \
done; test $$fail -eq 0
endef

gate-bench-1-6: build/release_1_6/src/applied
	@echo "gate bench of release 1.6 on $(RELEASE_1_6_RTL_DIR)"
	@$(call gate-bench,$(RELEASE_1_6_RTL_DIR),$(RELEASE_1_6_RUNS_DIR)/gate)

# See each gate bench run fail: every probe in tests/release_1_6/probes is
# applied to a copy of release 1.6's RTL, and each run named beside it must
# log the wrapper's message for the port named.
GATE_PROBES = write_gate_early:write:pass_ends+layer_ends read_gate_without_drain:read:readback_g10+readback_g64 \
  write_gate_early_mid_unit:write:pass_ends

# $(1) probe, $(2) port, $(3) runs that must catch it, joined by +
define gate-probe
d=build/release_1_6/probes/$(1); rm -rf $$d; mkdir -p $$d; cp -r build/release_1_6/src/rtl $$d/rtl; \
message="pce_sram_1r1w: $(2) with the $(2) clock gated off"; \
if ! ( cd $$d && patch -s -p1 < $(CURDIR)/tests/release_1_6/probes/$(1).patch ); then \
  echo "probe $(1): FAIL, the patch does not apply"; fail=1; \
else ( $(call gate-bench,$$d/rtl,$$d/bench) ) > $$d/bench.txt; \
  for test in $(subst +, ,$(3)); do log=$$d/bench/$$test.1.log; \
    if grep -qF "$$message" $$log; then echo "probe $(1): caught by $$test, $$(grep -cF "$$message" $$log) times '$$message'"; \
    else echo "probe $(1): NOT CAUGHT by $$test, $$(grep "^$$test " $$d/bench.txt)"; fail=1; fi; \
  done; \
  echo "probe $(1): $$(grep -lF "$$message" $$d/bench/*.log | wc -l) of $(words $(GATE_BENCH_RUNS)) runs log '$$message'"; \
fi;
endef

gate-bench-probe-1-6: build/release_1_6/src/applied
	@fail=0; \
	$(foreach probe,$(GATE_PROBES),$(call gate-probe,$(word 1,$(subst :, ,$(probe))),$(word 2,$(subst :, ,$(probe))),$(word 3,$(subst :, ,$(probe))))) \
	test $$fail -eq 0

# All of release 1.6's bench checks; every target runs, and any failure fails the whole
RELEASE_1_6_CHECKS = reset-check-1-6 bench-1250-1-6 regfile-bench-1250-1-6 grade-checks-1-6 gate-bench-1-6 gate-bench-probe-1-6
bench-1-6: build/release_1_6/src/applied
	@fail=0; \
	for target in $(RELEASE_1_6_CHECKS); do start=$$(date +%s); echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then verdict=pass; else verdict=FAIL; fail=1; fi; \
	  echo "== $$target: $$verdict, $$(( $$(date +%s) - start )) s"; \
	done; test $$fail -eq 0

# Releases 1.7 and 1.8: the locked bench's twelve runs, release 1.1's nine
# directed runs and the status hand-over test, each on its product's RTL and
# period. The probe runs the hand-over test on the RTL before the status
# change, where it must fail at every seed.
STATUS_BENCH_RUNS = $(RELEASE_1_4_BENCH_RUNS) status_handover:1 status_handover:2
STATUS_PROBE_RUNS = status_handover:1 status_handover:2
RELEASE_1_7_RTL_DIR ?= build/release_1_7/src/rtl
RELEASE_1_8_RTL_DIR ?= build/release_1_8/src/rtl
RELEASE_1_7_BENCH = build/release_1_7/src/tb/pce_tb_pkg.sv build/release_1_7/src/tb/pce_engine_tb.sv
RELEASE_1_8_BENCH = build/release_1_8/src/tb/pce_tb_pkg.sv build/release_1_8/src/tb/pce_engine_tb.sv

# $(1) sources, $(2) folder of the logs, $(3) period, $(4) runs; true only if
# every run ends in BENCH PASS
define status-bench-runs
mkdir -p $(strip $(2)); fail=0; \
for run in $(4); do test=$${run%%:*}; seed=$${run#*:}; log=$(strip $(2))/$$test.$$seed.log; \
  poppy sim --timescale 1ns/1ps --threads 1 --cache $(strip $(2))/cache --top pce_engine_tb $(1) \
    +test=$$test +seed=$$seed +period_ns=$(strip $(3)) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS"; then echo "$$test seed $$seed: BENCH PASS"; \
  else echo "$$test seed $$seed: FAIL, $$(grep -m1 -E "ERROR|Error|FAIL" $$log | cut -c1-160)"; fail=1; fi; \
done; test $$fail -eq 0
endef

# $(1) sources, $(2) folder of the logs, $(3) period; true only if every
# probe run fails on a check of the hand-over test. The simulator exits 0
# when the bench reports a failed check, so the log decides.
define status-probe-runs
mkdir -p $(strip $(2)); fail=0; \
for run in $(STATUS_PROBE_RUNS); do test=$${run%%:*}; seed=$${run#*:}; log=$(strip $(2))/$$test.$$seed.log; \
  poppy sim --timescale 1ns/1ps --threads 1 --cache $(strip $(2))/cache --top pce_engine_tb $(1) \
    +test=$$test +seed=$$seed +period_ns=$(strip $(3)) > $$log 2>&1; status=$$?; \
  if grep -q "^BENCH FAIL" $$log && grep -qE "ERROR: status_handover .*(DONE|irq|BUSY)" $$log \
    && ! tail -1 $$log | grep -qx "BENCH PASS"; then \
    echo "probe $$test seed $$seed: caught, $$(grep -c "ERROR: status_handover" $$log) failed checks, first: $$(grep -m1 "ERROR: status_handover" $$log | cut -c1-200)"; \
  else echo "probe $$test seed $$seed: NOT CAUGHT, exit $$status, $$(tail -1 $$log | cut -c1-80)"; fail=1; fi; \
done; test $$fail -eq 0
endef

.PHONY: bench-1-7 bench-1-8 status-probe-1-7 status-probe-1-8
bench-1-7: build/release_1_7/src/applied
	@echo "bench of release 1.7 on $(RELEASE_1_7_RTL_DIR)"
	@$(call status-bench-runs,$(call release_1_4_files,$(RELEASE_1_7_RTL_DIR)) \
	  $(RELEASE_1_7_BENCH),build/release_1_7/bench,$(RELEASE_1_4_PERIOD),$(STATUS_BENCH_RUNS))

bench-1-8: build/release_1_8/src/applied
	@echo "bench of release 1.8 on $(RELEASE_1_8_RTL_DIR)"
	@$(call status-bench-runs,$(call release_1_6_files,$(RELEASE_1_8_RTL_DIR)) $(RELEASE_1_8_BENCH),build/release_1_8/bench,\
	  $(RELEASE_1_6_PERIOD),$(STATUS_BENCH_RUNS))

status-probe-1-7: build/release_1_7/src/applied build/release_1_4/src/applied
	@echo "status hand-over test of release 1.7 on release 1.5's RTL"
	@$(call status-probe-runs,$(call release_1_4_files,build/release_1_4/src/rtl) $(RELEASE_1_7_BENCH),\
	  build/release_1_7/status_probe,$(RELEASE_1_4_PERIOD))

status-probe-1-8: build/release_1_8/src/applied build/release_1_6/src/applied
	@echo "status hand-over test of release 1.8 on release 1.6's RTL"
	@$(call status-probe-runs,$(call release_1_6_files,build/release_1_6/src/rtl) $(RELEASE_1_8_BENCH),\
	  build/release_1_8/status_probe,$(RELEASE_1_6_PERIOD))

print-four-state-sim:
	@echo $(FOUR_STATE_SIM)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
