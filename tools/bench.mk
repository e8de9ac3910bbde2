# Bench simulators

# Keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Four-state runs compile once into the cache and reuse it for every run.
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1 --cache build/tb/four-state
export BENCH_FOUR_STATE_SIM = $(FOUR_STATE_SIM)

.PHONY: bench bench-four-state print-four-state-sim reset-check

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

print-four-state-sim:
	@echo $(FOUR_STATE_SIM)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
