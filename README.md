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

![Routed engine of release 1.5](doc/images/pce_engine_1_5_routed.png)

Release 1.5's routed engine: tiles pink, macros green, the clock-gate ECO's cells yellow.

## Current releases

Release 1.5 is the 1.125 GHz product (`pce_engine_1_5`). It keeps release
1.4's RTL (`eco/release_1_4/`), which gates the clocks of the twelve
accumulator register files, and rebuilds those gates' clock branches as an
ECO of release 1.2's routed engine: each gate stands within 10 um of its
pin behind release 1.2's leaf buffer, and no clock net that clocks a
register gains or loses a load (run record Clock-gate ECO of release 1.5).
It closes release 1.4's port skew and clock-pin misses. Release 1.3 is the
1.25 GHz grade, `pce_engine_1250` with eight `pce_tile_1250` tiles, with
release 1.1's function and four timing patches of its own in
`eco/grade_1250/`.

The figures come from one uninterrupted `make signoff` of commit `42573f7`
in a fresh clone with an empty build folder, which rebuilt and signed off
all eight levels in 2 h 56 min with every final DEF byte-equal to the
earlier builds' (run record Sign-off of release 1.5 from a clean checkout).
The last column names the step that gave the figure.

| target | 1.5 requires | 1.5 at 1.125 GHz | 1.4 at 1.125 GHz | 1.3 requires | 1.3 at 1.25 GHz | run |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 31 checks, also with `--release` | PASS, 31 checks | SIGNOFF PASS, tile and engine | PASS, 28 and 30 checks, also with `--release` | `signoff run` |
| port skew at the registers, SS, TT, FF | at most 11.9 ps each | 10.9, 11.6, 11.9 ps | 23.0, 17.1, 14.4 ps | at most 40 ps at SS | 14.4 ps at SS | engine sign-off `clocks` |
| slew at the 24 register file clock pins and the gates' clock pins, SS, TT, FF | at most 60 ps | 35.3 ps and 19.5 ps | 63.0 ps and 107.0 ps | none | none | `make check-macro-clocks-1-5` (and its probe on 1.4) |
| write port hold at FF, read cone setup at SS | no worse than 1.2's +7.7, +36.7 ps | +10.3 ps, +38.1 ps | +10.6 ps, +37.1 ps | none | none | `make check-macro-ends-1-5`, `make gate-eco-ends` |
| engine setup at SS, hold at FF | at least 0, hold at least +5 ps | +28.8 ps, +8.1 ps | +33.7 ps, +2.8 ps | at least 0 | +9.9 ps, +6.4 ps | engine sign-off |
| idle power at TT, standard cells and memories | at most 8 mW | 5.09 mW (cells 3.03, memories 2.06) | 4.84 mW | none | 92.2 mW | `make idle-power-1-5`, `-1-4`, `-1250` |
| idle standard-cell power against the workload's | at most 15% | 4.67% | 4.31% | at most 15% | 10.07% | the same |
| power at TT on the workload | at most 190.5 mW | 186.6 mW | 186.3 mW | none | 213.2 mW | engine sign-off |
| flat timing, setup at SS and hold at FF | at least 0 | +24.8 ps, +6.20 ps | +30.5 ps, +2.79 ps | at least 0 | +12.14 ps, +6.50 ps | `make flat-timing-1-5`, `-1-4`, `-1250` |
| clock slew at TT | at most 60 ps | 45.4 ps | 45.4 ps | at most 60 ps | 34.4 ps | engine sign-off `clocks` |
| static IR drop of the engine | at most 2.4% | 1.82% | 1.82% | at most 2.4% | 2.05% | engine sign-off, at the assumed bumps |
| engine outline and pins | release 1.2's, 226.152 x 246.78 um | equal to release 1.2's | equal | release 1.2's LEF and straps | equal to release 1.2's | engine sign-off, `make check-lef-dropin-1-5`, `-1250` |
| MACs a cycle at G = 16, 64 and 33 | 128 | 128.0 at each | 128.0 at each | 128 | 128.0 at each | bench, `make netlist-throughput-1-5`, `-1250` |
| latency, index-buffer read to accumulator write | 7 cycles | 7 (release 1.4's RTL) | 7 | at most 10 cycles | 7 | specification, Pipeline; `make bench-compare-1-4` |

Only a `signoff run` that ends with SIGNOFF PASS signs a level off. The
release note (`doc/release.rst`) gives every release's history.

## What is closed and what is open

Closed: releases 1.0 to 1.3; release 1.4's RTL patch and sign-off; release
1.5's clock-gate ECO, its sign-off (SIGNOFF PASS), every own check of
release 1.5, its hand-off views (`make handoff-1-5`, 15 files) with the LEF
drop-in check against release 1.2, and the integration guide's figures.

Open, each a row of `signoff/pending`, which the sign-off command does not
judge:

- `changed_net_wires_1_5`: the router routes every net that release 1.5's
  ECO changes again, and three clock nets it does not change, where the
  ECO asks to keep their wires; the sinks below them are read instead
  (all within 2 ps of release 1.2's).
- `port_skew_1_4` and `macro_clock_window_1_4`: release 1.4's listed
  misses, which release 1.5 closes; `make check-macro-clocks-1-4` still
  fails on release 1.4, so `make signoff` exits 2, as its clean run of
  release 1.4 showed.
- `port_skew_1_2` (11.9 ps at FF against 10 ps), `bump_pattern` (an assumed
  bump pattern) and `placed_cells` (132,945 placed against about 210,000).
- Mutant survivors within the bars: the same two in the draws of releases
  1.4 and 1.5 (the tile root gate's and the issue gate's reset terms, in
  RTL that neither changes), and release 1.3's five, which its own checks
  catch.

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
command's source checks on releases 1.0 to 1.5, the grade's and release
1.4's own source checks and probes, the tile's flow through global
placement with its equivalence proof, and `signoff run --early` at both
levels of both grades.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model`, `make bench`, `make bench-four-state` | the C model checked on every case, and every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine`, `make tile-final`, `make engine-final` | synthesis and layout to GDS of release 1.0's levels |
| `make signoff` | releases 1.0 to 1.5 and the grade from the checkout to GDS, their sign-off runs and every own check |
| `make eco-sources`, `make engine-eco`, `make engine-physical-eco` | release 1.1's patched RTL and its ECO, and release 1.2's physical ECO |
| `make grade-sources`, `make synth-engine-1250`, `make engine-1250-final`, `make own-checks-1250` | the 1.25 GHz grade's RTL, synthesis, layout and own checks |
| `make release-1-4-sources`, `make synth-engine-1-4`, `make engine-gate-eco`, `make own-checks-1-4` | release 1.4's patched RTL, the synthesis of its engine, its clock-gate ECO and its own checks |
| `make engine-gate-eco-1-5`, `make own-checks-1-5` | release 1.5's clock-gate ECO and its own checks |
| `make handoff`, `make handoff-1-5`, `make handoff-1250`, `make integration-figures` | after `make signoff`, the hand-off views of releases 1.2, 1.4 and 1.5 and of the grade, then the integration guide's tables of release 1.5 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the testbenches, the macro models and the clock-gate model |
| `eco/` | release 1.1's patches over the locked RTL and testbench, the grade's timing patches (`eco/grade_1250/`) and release 1.4's (`eco/release_1_4/`) |
| `model/` | the C reference model |
| `tests/` | generated test cases, the grade's own bench and release 1.4's register file bench |
| `flow/`, `scripts/` | constraints, layout settings and scripts, and the own checks and figure generators |
| `tools/` | everything that names the flow tools |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | specification, interface, design review, integration guide, release note |
| `runs/` | the table of runs and a record of each run that decided something |
