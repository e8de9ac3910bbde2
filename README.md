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

![Routed engine of release 1.4](doc/images/pce_engine_1_4_routed.png)

Release 1.4's routed engine: tiles pink, macros green, the clock-gate ECO's cells yellow.

## Current releases

Release 1.4 is the 1.125 GHz product, an ECO of release 1.2's routed engine
(`pce_engine_1_4`) that gates the clocks of the twelve accumulator register
files, which took `clk` in every cycle and drew most of the idle power. Its
RTL patch is in `eco/release_1_4/`, and its layout is the clock-gate ECO of
the run record Clock-gate ECO of release 1.4. Release 1.3 is the 1.25 GHz
grade, `pce_engine_1250` with eight `pce_tile_1250` tiles, laid out from
synthesis at 800 ps with release 1.1's function and four timing patches of
its own in `eco/grade_1250/`.

The figures of releases 1.4 and 1.3 come from one uninterrupted `make
signoff` of commit `d7aabf4` in a fresh clone with an empty build folder,
which rebuilt all seven levels (run record Sign-off of release 1.4 from a
clean checkout), and those of release 1.2 from the same run where the
release's own runs give them. The last column names the step that gave the
figure.

| target | 1.4 requires | 1.4 at 1.125 GHz | 1.2 at 1.125 GHz | 1.3 requires | 1.3 at 1.25 GHz | run |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | SIGNOFF PASS, tile and engine | PASS, 28 and 30 checks, also with `--release` | `signoff run` |
| idle power at TT over the idle check's window, standard cells and memories | at most 8 mW | 4.84 mW (cells 2.78, memories 2.06) | 81.6 mW (cells 5.43, memories 76.2) | none | 92.2 mW (cells 7.45, memories 84.7) | `make idle-power-1-4`, `make idle-power-1-2`, `make idle-power-1250` |
| idle standard-cell power against the workload's | at most 15% | 4.31% | 8.42% | at most 15% | 10.07% | the same |
| power at TT on the workload | at most 190.5 mW | 186.3 mW | 190.1 mW | none | 213.2 mW | engine sign-off |
| flat timing, setup at SS and hold at FF | at least 0 | +30.5 ps, +2.79 ps | +24.3 ps, +5.85 ps | at least 0 | +12.14 ps, +6.50 ps | `make flat-timing-1-4`, `-1-2`, `-1250` |
| engine setup at SS, hold at FF | at least 0 | +33.7 ps, +2.8 ps | +29.7 ps, +6.8 ps | at least 0 | +9.9 ps, +6.4 ps | engine sign-off |
| port skew at the registers | no worse than 11.9 ps at FF | **14.4 ps at FF (23.0 at SS), missed** | 11.9 ps at FF (11.0 at SS) | at most 40 ps at SS | 14.4 ps at SS (13.0 at FF) | engine sign-off `clocks` |
| clock slew at TT | at most 60 ps | 45.4 ps | 45.4 ps | at most 60 ps | 34.4 ps | engine sign-off `clocks` |
| slew at the 24 register file clock pins, SS, TT and FF | at most 60 ps | **63.0 ps at one pin at SS, missed** | 30.1 ps | none | none | `make check-macro-clocks-1-4` |
| register file clock edges against release 1.2, SS and FF | late edge no later, early edge at most 5 ps earlier | **-24.9 to +14.9 ps, missed** | (reference) | none | none | `make check-macro-clocks-1-4` |
| static IR drop of the engine | at most 2.4% | 1.82% | 1.86% | at most 2.4% | 2.05% | engine sign-off, at the assumed bumps |
| engine outline and pins | release 1.2's, 226.152 x 246.78 um | equal to release 1.2's | 226.152 x 246.78 um | release 1.2's LEF and straps | equal to release 1.2's | engine sign-off, `make check-lef-dropin-1-4`, `-1250` |
| MACs a cycle at G = 16, 64 and 33 | 128 | 128.0 at each | 128.0 at each | 128 | 128.0 at each | bench, `make netlist-throughput-1-4`, `-1-2`, `-1250` |
| latency, index-buffer read to accumulator write | 7 cycles | 7 (bench logs equal to release 1.1's) | 7 | at most 10 cycles | 7 | specification, Pipeline; `make bench-compare-1-4` |

Only a `signoff run` that ends with SIGNOFF PASS signs a level off. The
release note (`doc/release.rst`) gives every release's history.

## What is closed and what is open

Closed: releases 1.0 to 1.3, and release 1.4's RTL patch, its register
file bench, its clock-gate ECO and its sign-off (SIGNOFF PASS), its idle
power of 4.84 mW against the 8 mW asked, its hand-off views with the LEF
drop-in check against release 1.2, and every own check of release 1.2 on
its database but the macro clock window.

Open, each a row of `signoff/pending`, which the sign-off command does not
judge:

- `port_skew_1_4`: release 1.4's port skew is 14.4 ps at FF against release
  1.2's 11.9 ps, because gates that tap above their leaves load branch nets
  that also clock port registers.
- `macro_clock_window_1_4`: `make check-macro-clocks-1-4` fails, with the
  register files' clock edges -24.9 to +14.9 ps from release 1.2's and one
  pin's slew at 63.0 ps; `make signoff` exits 1 on it.
- `port_skew_1_2` (11.9 ps at FF against 10 ps), `bump_pattern` (an assumed
  bump pattern) and `placed_cells` (132,733 placed against about 210,000).
- Mutant survivors within the bars: two in release 1.4's draw, in logic it
  does not change, and release 1.3's five, which its own checks catch.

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
command's source checks on releases 1.0 to 1.4, the grade's and release
1.4's own source checks and probes, the tile's flow through global
placement with its equivalence proof, and `signoff run --early` at both
levels of both grades.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model`, `make bench`, `make bench-four-state` | the C model checked on every case, and every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine`, `make tile-final`, `make engine-final` | synthesis and layout to GDS of release 1.0's levels |
| `make signoff` | releases 1.0 to 1.4 from the checkout to GDS, their sign-off runs and every own check |
| `make eco-sources`, `make engine-eco`, `make engine-physical-eco` | release 1.1's patched RTL and its ECO, and release 1.2's physical ECO |
| `make grade-sources`, `make synth-engine-1250`, `make engine-1250-final`, `make own-checks-1250` | the 1.25 GHz grade's RTL, synthesis, layout and own checks |
| `make grade-equivalence`, `make grade-checks` | the grade's patched modules proved equal to release 1.1's, and its checks bound into the RTL |
| `make release-1-4-sources`, `make synth-engine-1-4`, `make engine-gate-eco`, `make own-checks-1-4` | release 1.4's patched RTL, the synthesis of its engine, its clock-gate ECO and its own checks |
| `make handoff`, `make handoff-1-4`, `make handoff-1250`, `make integration-figures`, `make integration-figures-1250` | after `make signoff`, the hand-off views of releases 1.2 and 1.4 and of the grade, then the integration guide's tables of release 1.4 and of the grade |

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
