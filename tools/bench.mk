# Bench simulators

# Keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# Four-state runs compile once into the cache and reuse it for every run.
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --threads 1 --cache build/tb/four-state
export BENCH_FOUR_STATE_SIM = $(FOUR_STATE_SIM)

.PHONY: bench bench-four-state print-four-state-sim

bench:
	tb/run_bench.sh

bench-four-state:
	tb/run_bench.sh --four-state

print-four-state-sim:
	@echo $(FOUR_STATE_SIM)

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
