# Bluefin-PCE

Bluefin-PCE is the palette-indexed INT8 convolution engine of a camera NPU,
built as an ASAP7 hard macro in two speed grades: 1.125 GHz (889 ps) and
1.25 GHz (800 ps) at the slow corner. Eight hardened compute tiles
(`pce_tile`) sit in two rows around a spine that holds the feeders, sixteen
SRAM macros, the accumulator, the drain and the APB registers
(`pce_engine`). Each tile multiplies its pixel's activations by the 16
codebook entries of every lane into a product table, and the broadcast
4-bit indices select products into partial sums: 128 MACs a cycle in all.
The 1.25 GHz grade has the same function, outline, pins and supply straps,
so it drops into the same slot of the NPU.

![Routed engine of the 1.25 GHz grade](doc/images/pce_engine_1250_routed.png)

The picture is the routed engine of the 1.25 GHz grade (tiles pink, macros
green, the spine's wiring over the macro row), drawn by `make
engine-1250-picture` and scaled by `make grade-readme-picture`. Release
1.2's picture, with the cells of its physical ECO marked, is
`doc/images/pce_engine_1_2_routed.png`.

## Status

### Release 1.3: the 1.25 GHz grade

Release 1.3 is the 1.25 GHz grade, `pce_engine_1250` with eight
`pce_tile_1250` tiles, laid out from synthesis at 800 ps with release 1.1's
function (specification, The 1.25 GHz grade). It has four timing patches of
its own in `eco/grade_1250/`, which choose late link inputs last, clone the
drain's port gate for each 8 flops and the holding buffers' entry gates for
each 32, and copy two select registers (run record Timing patches of the
1.25 GHz grade). The outline, pins, layers, rectangles and M8/M9 straps are
release 1.2's. Its layout is that of commit `91f3e75`. One uninterrupted
`make signoff` of commit `6ca50fd`, in a fresh clone with an empty build
folder, rebuilt it and every earlier release byte for byte and gave SIGNOFF
PASS for all six levels with every own check passing, in 2 h 39 min (run
record Sign-off of release 1.3 from a clean checkout). The figures come
from that run's sign-off reports and own checks, which equal the first
clean build's, unless the row names another run.

| target | required | 1.125 GHz (release 1.2) | 1.25 GHz (release 1.3) | run |
|---|---|---|---|---|
| sign-off, tile and engine | SIGNOFF PASS | PASS, 28 and 31 checks | **PASS**, 28 and 30 checks; `--release` PASS, 28 and 30 | clean `make signoff` of `6ca50fd` |
| setup at SS, hold at FF, tile | >= 0 | +67.0 ps, +9.8 ps | +22.7 ps, +9.9 ps | tile sign-off |
| setup at SS, hold at FF, engine | >= 0 | +29.7 ps, +6.8 ps | +9.9 ps, +6.4 ps (tiles by their views) | engine sign-off |
| flat timing across the hierarchy | >= 0 | +24.3 ps, +5.85 ps | +12.14 ps at SS, +6.50 ps at FF | `make flat-timing-1250` |
| port skew at the registers (SS) | at most 40 ps | 11.0 ps (11.9 at FF) | 14.4 ps (13.0 at FF) | engine sign-off |
| clock insertion at SS, engine and tile | none | 406 ps, 232 ps | 435 ps, 237 ps | sign-off `clocks` |
| clock slew at TT | at most 60 ps | 45.4 ps | 34.4 ps | engine sign-off |
| static IR drop, engine | at most 2.4% | 1.86% | 2.05% (at the assumed bumps) | engine sign-off |
| power at TT on the workload | none | 190.1 mW | 213.2 mW | engine sign-off |
| idle power ratio at TT | at most 15% | 8.42% | 10.07% | `make idle-power-1250` |
| SLVT share, tile and engine | at most 32% | 2.2%, 9.8% | 6.0%, 16.8% | `make check-slvt-1250` |
| utilization of the tile | 58% at synthesis, 60% final in release 1.0 | 60% | 60% | layout |
| engine outline | 226.152 x 246.78 um | as required | as required, LEF and straps equal to release 1.2's | `make check-lef-dropin-1250` |
| channels between tiles | at most 10 um | 9.724 um | 9.724 um | `make check-channels-1250` |
| MACs a cycle, G = 16, 64 and 33 | 128 | 128.0 | 128.0 at each, also on the final netlists | bench, `make netlist-throughput-1250` |
| latency, index-buffer read to accumulator write | at most 10 cycles | 7 | 7 | specification |
| scan shift through every chain | passes | 2,523 cycles | 2,484 cycles, every chain passes | `make scan-shift-1250` |

Open in release 1.3: the sign-off's mutant runs still count five survivors
at the grade's levels (engine 13, 30 and 98, tile 10 and 91, within the
bars), all in RTL that the grade did not change. The grade's own checks in
`tests/grade_1250` catch each of them: checks of the specification's reset,
stall and test-mode rules, bound into the RTL, with a short bench for the
reset and test-mode states (`make grade-checks`, `make grade-checks-probe`;
run record Checks of the 1.25 GHz grade). They cannot enter the sign-off's
mutant runs, which simulate a flattened model in which the modules they bind
to do not exist, so the sign-off's figures are unchanged. Branch coverage is
99.7% because the drain's held-port alternative of the read select
(`pce_drain.sv` line 252 of the grade's copy) cannot take its pop branch.
The grade's hand-off views (`make handoff-1250`, PASS, 15 files of the
engine), integration figures (`doc/integration_figures_1250.rst`), netlist
throughput and release runs come from the same clean build, run after its
`make signoff`.

### Release 1.2

Release 1.2 is the layout of commit `bf2bfec`: release 1.0's tile and a
physical ECO of release 1.1's engine, which changes no function. It rebuilds
the clock trees of the two gates that release 1.1 added, replaces the hold
buffers of the DMA input pins by delay cells that every load of a bit shares,
and stitches release 1.1's flops into the scan chains as whole runs of their
gated net (run record Physical ECO of release 1.2). The RTL and testbench of
release 1.1, with the patches in `eco/`, are locked. `make signoff` from a
clean checkout with an empty build folder rebuilt and signed off the tile,
release 1.0's engine, release 1.1 and release 1.2, and every own check passed
on both ECO databases; release 1.2's stage then ran again in the same build
with its DMA delays aimed higher, and passed sign-off and its own checks
again (run record Sign-off of release 1.2 from a clean checkout). The release
runs (`--release`) gave SIGNOFF PASS for the tile (28 checks) and release 1.2 (31 checks). Releases 1.0 (commit `3738125`) and
1.1 (commit `cc22411`) still rebuild: the tile's and both engines' final
DEFs of this build are byte-equal to those of release 1.1's clean build
(release note Bluefin-PCE releases, in `doc/`). Every figure below comes from that clean build unless
its row names another run.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | clean `make signoff` |
| release 1.0 engine sign-off | SIGNOFF PASS | **PASS**, 30 checks | clean `make signoff` |
| release 1.1 engine sign-off | SIGNOFF PASS | **PASS**, 31 checks | clean `make signoff` |
| release 1.2 engine sign-off | SIGNOFF PASS | **PASS**, 31 checks, and 30 with `--record` after the DMA margin | clean build |
| release runs (`--release`) | SIGNOFF PASS | **PASS** for the tile (28) and release 1.2 (31) | clean build |
| tile setup at SS, hold at FF | >= 0 | +67.0 ps, +9.8 ps | tile sign-off |
| engine setup at SS, hold at FF | release 1.1's +25.0 and +4.2 ps or more | +29.7 ps, +6.8 ps (tiles by their views) | release 1.2 sign-off |
| flat timing across the hierarchy | setup at least +22.6 ps, hold at least +5.0 ps | setup +24.3 ps at SS, hold +5.85 ps at FF | `make flat-timing-1-2` |
| port skew at the registers | at most 10 ps | **11.9 ps** at FF, 11.0 ps at SS (release 1.1: 32.5 ps), a miss | release 1.2 sign-off |
| new gates' sinks against their kin's at SS | within 5 ps | +0.4 and -3.6 ps | the ECO's layout session |
| clock slew at TT | <= 60 ps | tile 24.5 ps, engine 45.4 ps | sign-off runs |
| static IR drop | tile 0.5%, engine 2.4% | tile 0.24%, engine 1.86% (at the assumed bumps) | sign-off runs |
| DRC | no judged marker | none at either level; no router M1 beside a V0 | sign-off `drc`, `make check-m1-access-1-2` |
| longest core scan chain | at most 2% above the mean (2,182.8) | 2,223 (+1.8%), full shift 2,523 cycles (release 1.1: 2,406 and 2,706) | `make scan-shift-1-2` |
| hold buffers | DMA class at most half of release 1.1's 1,365; scan links at most 1,162 | DMA 443, scan links 961, all 1,948 (release 1.1: 3,063) | `make hold-cells` |
| sustained MACs a cycle (G = 16, N = 64) | 128 (32 a lane) | 128.0, also on the final netlists | bench `workload`, `make netlist-throughput-1-2` |
| MACs a cycle at G = 64 and at G = 33 (chunks of 17 and 16, N = 15) | 128 | 128.0 and 128.0, also on the final netlists | bench `g64`, `unequal` |
| idle power ratio at TT | at most 15% | 8.42% | `make idle-power-1-2` |
| power at TT on the workload | none | 190.1 mW, 163.8 of it tiles and memories | release 1.2 sign-off |
| LANES | 3 to 4 | 4 | run record First synthesis and the lane count |
| cells, synthesis | tile 24,000 planned; engine 18,000 | 8,443; 28,469 | sign-off `size` |
| placed cells | about 210,000 (the specification's estimate) | **132,596**: engine 49,646, tile 10,370 | sign-off runs |
| ECO: cells added, removed, resized, moved; nets rerouted | recorded | 478, 1,563, 0, 2; 4,180 | release 1.2 sign-off `frozen` |
| engine outline | at most 56,900 um2 | 226.15 x 246.78 um, 55,810 um2, as release 1.0 | sign-off runs |
| channels between tiles | at most 10 um | 9.724 um | `make check-channels-1-2` |
| SLVT share of the final netlists | at most 32% | tile 2.2%, engine 9.8% | `make check-slvt-1-2` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs |
| mutants caught | 85% and 70% | tile 29/30, 19/20; engine 28/30, 19/20 | sign-off runs |
| rebuild repeatability | equal results | release 1.1's DEF and release 1.2's DEF byte-equal between the working and the clean build | run record Sign-off of release 1.2 from a clean checkout |

## What is closed and what is open

Closed: the specification, the interface, the integration guide, the design
review with the review of release 1.1's change (rows U1 to U8), the C model
and its cases, the RTL of release 1.0 and the patches of release 1.1 (both
locked), the engine testbench (twelve runs, nine directed runs of release
1.1 and the sweep) and the tile testbench (three runs), constraints by mode,
synthesis, both levels from RTL to GDS with scan, clock gating and clock
trees, the functional ECO of release 1.1 and the physical ECO of release 1.2
on the routed engine, the sign-off of the tile, release 1.0's engine,
release 1.1 and release 1.2, the hand-off views of release 1.2 with
stand-alone SDCs (`make handoff`) and the integration figures generated
from them, and the own checks on both ECO databases: the four-state reset
check, the scan shift simulation, the SLVT share, the channel widths, router
M1 beside the cells' V0 cuts, the idle power ratio and flat timing across
the hierarchy. Release 1.2 closes release 1.1's long scan chains, the late
clocks of its new gates, its DMA hold buffers and its thin flat hold (run
record Physical ECO of release 1.2). Release 1.3 closes the 1.25 GHz grade:
its specification section, the review of its plan (rows G1 to G5), the work
list of release 1.2's ends, four timing patches with their proofs, both
levels from synthesis at 800 ps, their sign-off, every own check on the
grade's databases and the LEF drop-in check against release 1.2.

Open, each in `signoff/pending` under a project key, none of which the
sign-off command judges:

- release 1.2's port skew is 11.9 ps at FF against the 10 ps asked of it,
  because the flops of the two rebuilt trees lie farther apart than their
  kin's and their arrivals spread over 13 ps,
- the IR drop rests on an assumed bump pattern, not the NPU's drawing,
- 132,596 placed cells against the specification's estimate of about
  210,000, because the tile synthesized to a third of its estimate.

Also listed as weaknesses: five mutants survive (engine 13, 28 and 95,
which release 1.1's draw numbers 13, 28 and 99, and tile 10 and 91) and are
argued unobservable at the ports in the testbench guide; chunkings outside
the chunk rule can lose cycles (review U4 and U5); the loader's hold on a
released bank is not reached by any run (review S2); the memory views are
typical only, so memory power, IR drop and memory paths are estimates; the
DMA input ports still take a delay at each pin, because their minimum delay
is 0 at the mean clock arrival; the new gates' offsets against their kin are
read in the layout session with the constraints' mean-arrival helper, not by
the sign-off command, which reports port skew only; release 1.1's flops went as
runs to the nearest chains with room, between the runs whose mean row band
brackets theirs, but the chains were not restitched as a whole and the
lengths of the new links were not measured; release 1.2's stage ran again
after the clean `make signoff`, in the same build, rather than in a second
clean run; the equivalence
checker of the tools guide did not decide the whole engine within 30
minutes, so the proof of the ECO netlists against the patched RTL is the
sign-off command's `rtl` and `equiv` checks.

## Use

You need the tools of this machine's image: the sign-off command `signoff`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Yosys, KLayout, Python 3, a C compiler, and the four installed tools that
the flow tools guide in `tools/` lists with the step that each one runs. `FLOW_HOME`
names the flow scripts (`/opt/orfs/flow` where it is unset), and
`PYTHON_EXE` a Python with the `klayout` module (`python3` where it is
unset). `.ci/run` installs what is missing and runs the test command with
an empty home folder.

The test command is `make ci` (about 10 minutes). It runs the C model's check, the segment
window check, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
at both levels, its `lock`, `design` and `bench` checks on release 1.1's patched copy and on
the 1.25 GHz grade's, its `lock` and `design` checks on release 1.2's configuration and on the
grade's tile, the
tile's flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, macros, supplies), the floorplan
and scan check of the placed tile, the equivalence proof of the placed
tile's netlist against the RTL, and `signoff run --early` at both levels of both grades (the
grade's tile on its global placement, the grade's engine on its netlist), and the
grade's bound checks, their mutant probes and the comparison of the grade's bench logs with
release 1.1's.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model` | builds the C model and checks it on every case |
| `make bench`, `make bench-four-state` | every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine` | synthesis of a level |
| `make tile-final`, `make engine-final` | layout of a level to GDS |
| `make signoff` | both levels of release 1.0, the ECO of release 1.1, the physical ECO of release 1.2 and both levels of the 1.25 GHz grade to GDS, their sign-off runs and every own check |
| `make grade-sources` | the 1.25 GHz grade's RTL: the patches of `eco/grade_1250/` on a copy of release 1.1's in `build/grade/src` |
| `make grade-equivalence`, `make grade-sweep` | each module that the grade's patches change proved equal to release 1.1's; the chunk-rule sweep on the grade |
| `make synth-tile-1250`, `make synth-engine-1250`, `make tile-1250-final`, `make engine-1250-final` | synthesis and layout of the grade's levels |
| `make own-checks-1250`, `make check-lef-dropin-1250` | every own check on the grade's databases; the grade's engine LEF and straps against release 1.2's |
| `make grade-checks`, `make grade-checks-probe`, `make grade-bench-compare` | the grade's checks bound into the RTL; the same seen failing on the five mutant copies; the 21 bench runs of the grade and release 1.1 with equal logs |
| `make handoff-1250`, `make integration-figures-1250`, `make netlist-throughput-1250` | the grade's hand-off views, integration figures and MACs a cycle on its final netlists |
| `make eco-sources` | release 1.1's RTL and testbench: the patches of `eco/` on a copy in `build/eco/src` |
| `make synth-engine-eco`, `make engine-eco` | synthesis of release 1.1's engine and its ECO on release 1.0's routed engine |
| `make eco-sweep` | every G from 16 to 64 by the chunk rule at N = 3, 15 and 64 on release 1.1 |
| `make segment-windows` | the segment windows of every layer shape |
| `make engine-physical-eco` | release 1.2's physical ECO on release 1.1's routed engine |
| `make own-checks-1-2`, `make hold-cells` | every own check on release 1.2's database; hold buffers by class in releases 1.0 to 1.2 |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.2's engine and the tile |
| `make netlist-throughput`, `make netlist-throughput-eco`, `make netlist-throughput-1-2` | after `make signoff`: MACs a cycle on the final netlists of releases 1.0, 1.1 and 1.2 |
| `make integration-figures` | after `make handoff`: the generated tables of the integration guide, from release 1.2 |
| `make handoff-liberty-check` | after `make handoff`: the engine's Liberty against flat timing |
| `make pictures` | pictures of the placed and routed levels |

Give the layout targets `-o build/synth/pce_tile/pce_tile.v -o
build/synth/pce_engine/pce_engine.v` to keep a netlist that is already
built. Make `build/` a link to a folder outside the checkout if you want the
results to outlive it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the testbenches, the macro models and the clock-gate model |
| `eco/` | the patches of release 1.1 over the locked RTL and testbench (locked too), and in `eco/grade_1250/` the 1.25 GHz grade's timing patches |
| `model/` | the C reference model |
| `tests/cases/` | generated test cases (`gen_cases.py`) and one bad DEF |
| `tests/grade_1250/` | the 1.25 GHz grade's own bench: checks bound into the RTL, a short bench, and the mutant copies that they catch |
| `flow/` | constraints, layout settings and scripts |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configuration, pending items, design descriptions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
