# Bench simulators

# Keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Four-state runs compile once into the cache and reuse it for every run.
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1 --cache build/tb/four-state
export BENCH_FOUR_STATE_SIM = $(FOUR_STATE_SIM)

.PHONY: bench bench-four-state print-four-state-sim reset-check reset-check-eco reset-check-1250 eco-sweep grade-sweep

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

print-four-state-sim:
	@echo $(FOUR_STATE_SIM)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
