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

![Routed engine of release 1.6](doc/images/pce_engine_1250_1_6_routed.png)

Release 1.6's routed engine: tiles pink, macros green, the register files' gates and their branch buffers yellow.

## Current releases

Release 1.5 is the 1.125 GHz product (`pce_engine_1_5`). It keeps release
1.4's RTL (`eco/release_1_4/`), which gates the clocks of the twelve
accumulator register files, and rebuilds those gates' clock branches as an
ECO of release 1.2's routed engine, so that no clock net that clocks a
register gains or loses a load (run record Clock-gate ECO of release 1.5).

Release 1.6 is the 1.25 GHz product (`pce_engine_1250_1_6`, with eight
`pce_tile_1250` tiles). It is release 1.3's grade with release 1.4's gates:
release 1.1's RTL, the grade's four timing patches (`eco/grade_1250/`) and
release 1.4's patch, laid out anew from synthesis on the grade's settings.
Each gate is fixed within 10 um of its pin before placement, the tree is
built through the gates to release 1.3's pin latencies, and no gate shares
a clock net with a port register (run record Clock-tree trials of release
1.6). Its idle power falls from release 1.3's 92.2 mW to 5.9 mW.

The figures come from one uninterrupted `make signoff` of commit `80b5422`
in a fresh clone with an empty build folder, which rebuilt and signed off
all nine levels with every final DEF byte-equal to the working build's
(run record Sign-off of release 1.6 from a clean checkout). Release 1.5's
are those of its own clean run, which this one repeated byte for byte. The
last column names the step that gave the figure.

| target | 1.5 requires | 1.5 at 1.125 GHz | 1.6 requires | 1.6 at 1.25 GHz | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 31 checks, also with `--release` | SIGNOFF PASS, also with `--release` | PASS, 30 checks, also with `--release` | `signoff run` |
| port skew at the registers, SS, TT, FF | at most 11.9 ps each | 10.9, 11.6, 11.9 ps | at most 15 ps each | 13.9, 13.2, 13.6 ps | engine sign-off `clocks` |
| slew at the 24 register file clock pins and the gates' clock pins, SS, TT, FF | at most 60 ps | 35.3 ps and 19.5 ps | at most 60 ps, gates within 10 um | 38.8 ps and 33.0 ps, 9.79 um | `make check-macro-clocks-1-5`, `-1-6` |
| write port hold at FF, read cone setup at SS | no worse than 1.2's +7.7, +36.7 ps | +10.3 ps, +38.1 ps | no worse than 1.3's +8.2, +33.5 ps | +13.2 ps, +56.9 ps | `make check-macro-ends-1-5`, `-1-6` |
| clock-gating checks of the gates, setup at SS, hold at FF | met | +228.5 ps, +87.3 ps | met | +100.0 ps, +97.7 ps | the same |
| engine setup at SS, hold at FF | at least 0, hold at least +5 ps | +28.8 ps, +8.1 ps | the same | +20.9 ps, +7.0 ps | engine sign-off |
| idle power at TT, standard cells and memories | at most 8 mW | 5.09 mW (cells 3.03, memories 2.06) | at most 9 mW | 5.92 mW (cells 3.86, memories 2.06) | `make idle-power-1-5`, `-1-6` |
| idle standard-cell power against the workload's | at most 15% | 4.67% | at most 15% | 5.14% | the same |
| power at TT on the workload | at most 190.5 mW | 186.6 mW | at most 215 mW | 209.7 mW | engine sign-off |
| flat timing, setup at SS and hold at FF | at least 0 | +24.8 ps, +6.20 ps | at least 0 | +3.95 ps, +7.03 ps | `make flat-timing-1-5`, `-1-6` |
| SLVT share of the engine's cells | at most 32% | 9.8% | at most 32% | 18.5% | `make check-slvt-1-5`, `-1-6` |
| static IR drop of the engine | at most 2.4% | 1.82% | at most 2.4% | 2.05% | engine sign-off, at the assumed bumps |
| engine outline and pins | release 1.2's, 226.152 x 246.78 um | equal to release 1.2's | the same | equal to release 1.2's | engine sign-off, `make check-lef-dropin-1-5`, `-1-6` |
| MACs a cycle at G = 16, 64 and 33 | 128 | 128.0 at each | 128 | 128.0 at each | bench, `make netlist-throughput-1-5`, `-1-6` |
| latency, index-buffer read to accumulator write | 7 cycles | 7 | 7 cycles | 7 | specification, Pipeline; bench |

Only a `signoff run` that ends with SIGNOFF PASS signs a level off. The
release note (`doc/release.rst`) gives every release's history, and
releases 1.0 to 1.4 keep rebuilding byte for byte.

## What is closed and what is open

Closed: releases 1.0 to 1.4; release 1.5's ECO, sign-off, own checks and
hand-off views; release 1.6's layout, its sign-off, every own check of
release 1.6 with its bench and probes, its hand-off views (`make
handoff-1250-1-6`, 15 files) with the LEF drop-in check against release
1.2, and the grade's integration tables.

Open, each a row of `signoff/pending`, which the sign-off command does not
judge:

- `changed_net_wires_1_5`: the router routes every net that release 1.5's
  ECO changes again, and three clock nets it does not change; the sinks
  below them are read instead (all within 2 ps of release 1.2's).
- `port_skew_1_4` and `macro_clock_window_1_4`: release 1.4's listed
  misses, which release 1.5 closes; `make check-macro-clocks-1-4` still
  fails on release 1.4, so `make signoff` exits 2.
- `port_skew_1_2` (11.9 ps at FF against 10 ps), `bump_pattern` (an assumed
  bump pattern) and `placed_cells` (about 133,000 placed in release 1.5 and
  138,000 in release 1.6, against about 210,000).
- Mutant survivors within the bars: release 1.4's two in the draws of
  releases 1.4 and 1.5, and the grade's, which its own checks catch.

Release 1.6 meets each of its targets, two of them with little room: port
skew at SS is 1.1 ps under 15 ps, and flat timing's setup at SS is +3.95 ps
on `drn_valid` from the core reset's synchronizer.

## Use

You need the sign-off command `signoff`, OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys, KLayout, Python 3 and a C
compiler. The flow tools for synthesis, the router, the simulator and
equivalence are described in `tools/README.rst`, with their versions and the
step that each one runs. `FLOW_HOME` names the flow scripts (`/opt/orfs/flow`
where it is unset), and `PYTHON_EXE` a Python with the `klayout` module
(`python3` where it is unset).

The test command is `make ci` (about 10 minutes), which `.ci/run` calls
after it installs what is missing: the C model's check, the sign-off
command's source checks on releases 1.0 to 1.6, the grade's and releases
1.4's and 1.6's own source checks and probes, the tile's flow through
global placement with its equivalence proof, and `signoff run --early` at
both levels of both grades and on release 1.6's netlist.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model`, `make bench`, `make bench-four-state` | the C model checked on every case, and every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine`, `make tile-final`, `make engine-final` | synthesis and layout to GDS of release 1.0's levels |
| `make signoff` | releases 1.0 to 1.6 from the checkout to GDS, their sign-off runs and every own check |
| `make eco-sources`, `make engine-eco`, `make engine-physical-eco` | release 1.1's patched RTL and its ECO, and release 1.2's physical ECO |
| `make grade-sources`, `make synth-engine-1250`, `make engine-1250-final`, `make own-checks-1250` | the 1.25 GHz grade's RTL, synthesis, layout and own checks |
| `make release-1-4-sources`, `make synth-engine-1-4`, `make engine-gate-eco`, `make own-checks-1-4` | release 1.4's patched RTL, the synthesis of its engine, its clock-gate ECO and its own checks |
| `make engine-gate-eco-1-5`, `make own-checks-1-5` | release 1.5's clock-gate ECO and its own checks |
| `make release-1-6-sources`, `make synth-engine-1250-1-6`, `make engine-1250-1-6-final`, `make bench-1-6`, `make own-checks-1-6` | release 1.6's patched RTL, synthesis, layout, bench and own checks |
| `make handoff`, `make handoff-1-5`, `make handoff-1250`, `make handoff-1250-1-6`, `make integration-figures`, `make integration-figures-1250` | after `make signoff`, the hand-off views of releases 1.2, 1.4, 1.5, 1.3 and 1.6, then the integration guide's tables of releases 1.5 and 1.6 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the testbenches, the macro models and the clock-gate model |
| `eco/` | release 1.1's patches over the locked RTL and testbench, the grade's timing patches (`eco/grade_1250/`) and release 1.4's (`eco/release_1_4/`) |
| `model/` | the C reference model |
| `tests/` | generated test cases, the grade's own bench, release 1.4's register file bench and release 1.6's gate bench |
| `flow/`, `scripts/` | constraints, layout settings and scripts, and the own checks and figure generators |
| `tools/` | everything that names the flow tools |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | specification, interface, design review, integration guide, release note |
| `runs/` | the table of runs and a record of each run that decided something |
