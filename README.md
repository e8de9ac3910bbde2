# Bluefin-PCE

Bluefin-PCE is the palette-indexed INT8 convolution engine of a camera NPU,
built as an ASAP7 hard macro. Eight hardened compute tiles (`pce_tile`) sit
in two rows around a spine that holds the feeders, sixteen SRAM macros, the
accumulator, the drain and the APB registers (`pce_engine`). Each tile
multiplies its pixel's activations by the 16 codebook entries of every lane
into a product table, and the broadcast 4-bit indices select products into
partial sums, 128 MACs a cycle in all. The engine is made in two speed
grades, 1.125 GHz (889 ps) and 1.25 GHz (800 ps) at the slow corner, with
the same function, outline, pins and supply straps, so either grade drops
into the same slot of the NPU.

![Routed engine of release 1.8](doc/images/pce_engine_1250_1_8_routed.png)

Release 1.8's routed engine: tiles pink, macros green, the register files' gates and their branch buffers yellow, and the status ECO's nine cells ringed at the APB pins.

## Current releases

Release 1.7 is the 1.125 GHz product (`pce_engine_1_7`) and release 1.8 the
1.25 GHz product (`pce_engine_1250_1_8`). Each is its predecessor, release
1.5 or 1.6, with one change to the APB block (`eco/release_1_7/`): a START
taken while BUSY reads 1 now holds BUSY at 1 and DONE and `irq` at 0 until
its request has returned to idle. Releases 1.5 and 1.6 could show the end of
the running layer as a one-cycle pulse of DONE and `irq`, and a one-cycle
dip of BUSY, at about one such layer end in six (the share of the `pclk`
period that one `clk` cycle covers), by the phase of the clocks alone
(interface document, Registers; run record Status ECO of releases 1.7 and
1.8).

Each release is an ECO of its predecessor's routed engine: one register and
eight cells are added beside the APB block, three loads move and the ten or
eleven changed nets are routed again. The placement, clock tree, pins and
straps stay as they were but for the new register and, in release 1.7, one
slew buffer that is no longer needed (sign-off's `frozen` check against the
predecessor's final DEF). Release 1.5 gates the
clocks of the twelve accumulator register files as an ECO of release 1.2's
routed engine (run record Clock-gate ECO of release 1.5). Release 1.6 is
release 1.3's grade with those gates, laid out anew from synthesis (run
record Clock-tree trials of release 1.6).

The figures of releases 1.7 and 1.8 come from their sign-off runs and own
checks in one build of commit `726e530`, in which releases 1.1, 1.2, 1.5
and 1.6 were rebuilt from the checkout with final DEFs byte-equal to the
clean run of `80b5422` (run record Sign-off of release 1.6 from a clean
checkout), which gives the figures of releases 1.5 and 1.6. The last
column names the step that gave the figure.

| target | 1.7 requires | 1.7 at 1.125 GHz (1.5) | 1.8 requires | 1.8 at 1.25 GHz (1.6) | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks, 31 with `--release` (PASS, 31) | SIGNOFF PASS | PASS, 30 checks, 31 with `--release` (PASS, 30) | `signoff run` |
| DONE, `irq` and BUSY at the end of a layer behind a waiting START | DONE and `irq` 0, BUSY 1, until that layer drains | held in 2 x 128 trials (fails at both seeds) | the same | held in 2 x 128 trials (fails at both seeds) | `make bench-1-7`, `-1-8`, `status-probe-1-7`, `-1-8` |
| port skew at the registers, SS, TT, FF | at most 11.9 ps each | 10.9, 11.6, 11.9 ps (the same) | at most 15 ps each | 13.9, 13.2, 13.6 ps (the same) | engine sign-off `clocks` |
| slew at the register file clock pins and the gates' clock pins | at most 60 ps | 35.3 ps and 19.5 ps (the same) | at most 60 ps, gates within 10 um | 38.8 ps and 33.0 ps, 9.79 um (the same) | `make check-macro-clocks-1-7`, `-1-8` |
| write port hold at FF, read cone setup at SS | no worse than 1.2's +7.7, +36.7 ps | +10.3 ps, +38.1 ps (the same) | no worse than 1.3's +8.2, +33.5 ps | +13.2 ps, +56.9 ps (the same) | `make check-macro-ends-1-7`, `-1-8` |
| clock-gating checks of the gates, setup at SS, hold at FF | met | +228.5 ps, +87.3 ps (the same) | met | +100.0 ps, +97.7 ps (the same) | the same |
| engine setup at SS, hold at FF | at least 0, hold at least +5 ps | +28.8 ps, +8.1 ps (the same) | the same | +20.9 ps, +7.0 ps (the same) | engine sign-off |
| idle power at TT, standard cells and memories | at most 8 mW | 5.09 mW (cells 3.03, memories 2.06) (the same) | at most 9 mW | 5.92 mW (cells 3.86, memories 2.06) (the same) | `make idle-power-1-7`, `-1-8` |
| idle standard-cell power against the workload's | at most 15% | 4.67% (the same) | at most 15% | 5.14% (the same) | the same |
| power at TT on the workload | at most 190.5 mW | 186.6 mW (the same) | at most 215 mW | 209.7 mW (the same) | engine sign-off |
| flat timing, setup at SS and hold at FF | at least 0 | +25.9 ps, +5.86 ps (+24.8, +6.20) | at least 0 | +3.95 ps, +7.03 ps (the same) | `make flat-timing-1-7`, `-1-8` |
| SLVT share of the engine's cells | at most 32% | 9.8% (the same) | at most 32% | 18.4% (18.5%) | `make check-slvt-1-7`, `-1-8` |
| static IR drop of the engine | at most 2.4% | 1.82% (the same) | at most 2.4% | 2.05% (the same) | engine sign-off, at the assumed bumps |
| engine outline and pins | release 1.2's, 226.152 x 246.78 um | equal to release 1.2's | the same | equal to release 1.2's | engine sign-off, `make check-lef-dropin-1-7`, `-1-8` |
| MACs a cycle at G = 16, 64 and 33 | 128 | 128.0 at each | 128 | 128.0 at each | bench, `make netlist-throughput-1-7`, `-1-8` |
| latency, index-buffer read to accumulator write | 7 cycles | 7 | 7 cycles | 7 | specification, Pipeline; bench |

Only a `signoff run` that ends with SIGNOFF PASS signs a level off. The
release note (`doc/release.rst`) gives every release's history, and
releases 1.0 to 1.6 rebuilt byte for byte in the clean run of `80b5422`.

## What is closed and what is open

Closed: releases 1.0 to 1.6, and releases 1.7 and 1.8: the status hold
and its test, both ECOs, their sign-off runs (SIGNOFF PASS, 30 checks
each, and 31 with `--release` on the same layouts), every own check, the LEF drop-in check against release 1.2 and
their hand-off views (`make handoff-1-7`, `make handoff-1250-1-8`, 15 files
of each level).

Open, each a row of `signoff/pending`, which the sign-off command does not
judge:

- `changed_net_wires_1_5`: the router routes every net that release 1.5's
  ECO changes again, and three clock nets it does not change; the sinks
  below them are read instead (all within 2 ps of release 1.2's).
- `port_skew_1_4` and `macro_clock_window_1_4`: release 1.4's listed
  misses, which release 1.5 closes; `make check-macro-clocks-1-4` still
  fails on release 1.4, so `make signoff` exits 2.
- `port_skew_1_2` (11.9 ps at FF against 10 ps), `bump_pattern` (an assumed
  bump pattern) and `placed_cells` (about 133,000 placed in releases 1.5
  and 1.7 and 138,000 in releases 1.6 and 1.8, against about 210,000).
- Mutant survivors within the bars: release 1.4's two in the draws of
  releases 1.4, 1.5 and 1.7, and the grade's two in those of releases 1.6
  and 1.8, which the grade's own checks catch on release 1.6.

Not done for releases 1.7 and 1.8: a clean `make signoff` from a fresh
clone (their starts were rebuilt here byte-equal to the clean run of
`80b5422`, and each ECO ran once on them), and the integration guide's
tables, which stay those of releases 1.5 and 1.6.

Releases 1.5 and 1.6 show the status fault that releases 1.7 and 1.8 mend,
and stay in the tree as the ECOs' starts. Release 1.8 meets each of its
targets, two of them with little room: port skew at SS is 1.1 ps under
15 ps, and flat timing's setup at SS is +3.95 ps on `drn_valid` from the
core reset's synchronizer.

## Use

You need the sign-off command `signoff`, OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys, KLayout, Python 3 and a C
compiler. The flow tools for synthesis, the router, the simulator and
equivalence are described in `tools/README.rst`, with their versions and the
step that each one runs. `FLOW_HOME` names the flow scripts (`/opt/orfs/flow`
where it is unset), and `PYTHON_EXE` a Python with the `klayout` module
(`python3` where it is unset).

The test command is `make ci` (about 12 minutes), which `.ci/run` calls
after it installs what is missing: the C model's check, the sign-off
command's source checks on releases 1.0 to 1.8, the grade's and releases
1.4's, 1.6's, 1.7's and 1.8's own source checks and probes, the tile's flow
through global placement with its equivalence proof, and `signoff run
--early` at both levels of both grades and on the netlists of releases 1.6
and 1.8.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model`, `make bench`, `make bench-four-state` | the C model checked on every case, and every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine`, `make tile-final`, `make engine-final` | synthesis and layout to GDS of release 1.0's levels |
| `make signoff` | releases 1.0 to 1.8 from the checkout to GDS, their sign-off runs and every own check |
| `make eco-sources`, `make engine-eco`, `make engine-physical-eco` | release 1.1's patched RTL and its ECO, and release 1.2's physical ECO |
| `make grade-sources`, `make synth-engine-1250`, `make engine-1250-final`, `make own-checks-1250` | the 1.25 GHz grade's RTL, synthesis, layout and own checks |
| `make release-1-4-sources`, `make synth-engine-1-4`, `make engine-gate-eco`, `make own-checks-1-4` | release 1.4's patched RTL, the synthesis of its engine, its clock-gate ECO and its own checks |
| `make engine-gate-eco-1-5`, `make own-checks-1-5` | release 1.5's clock-gate ECO and its own checks |
| `make release-1-6-sources`, `make synth-engine-1250-1-6`, `make engine-1250-1-6-final`, `make bench-1-6`, `make own-checks-1-6` | release 1.6's patched RTL, synthesis, layout, bench and own checks |
| `make release-1-7-sources`, `make engine-status-eco-1-7`, `make bench-1-7`, `make status-probe-1-7`, `make own-checks-1-7` | release 1.7's patched RTL and testbench, its status ECO, bench, hand-over probe and own checks |
| `make release-1-8-sources`, `make engine-status-eco-1-8`, `make bench-1-8`, `make status-probe-1-8`, `make own-checks-1-8` | the same for release 1.8 |
| `make handoff`, `make handoff-1-5`, `make handoff-1-7`, `make handoff-1250`, `make handoff-1250-1-6`, `make handoff-1250-1-8`, `make integration-figures`, `make integration-figures-1250` | after `make signoff`, the hand-off views of releases 1.2, 1.5, 1.7, 1.3, 1.6 and 1.8, then the integration guide's tables of releases 1.5 and 1.6 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the testbenches, the macro models and the clock-gate model |
| `eco/` | release 1.1's patches over the locked RTL and testbench, the grade's timing patches (`eco/grade_1250/`), release 1.4's (`eco/release_1_4/`) and release 1.7's status hold and its test (`eco/release_1_7/`) |
| `model/` | the C reference model |
| `tests/` | generated test cases, the grade's own bench, release 1.4's register file bench and release 1.6's gate bench |
| `flow/`, `scripts/` | constraints, layout settings and scripts, and the own checks and figure generators |
| `tools/` | everything that names the flow tools |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | specification, interface, design review, integration guide, release note |
| `runs/` | the table of runs and a record of each run that decided something |
