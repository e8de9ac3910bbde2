# Bluefin-PCE

Bluefin-PCE is the palette-indexed INT8 convolution engine of a camera NPU,
built as an ASAP7 hard macro for 1.125 GHz (889 ps) at the slow corner.
Eight hardened compute tiles (`pce_tile`) sit in two rows around a spine that
holds the feeders, sixteen SRAM macros, the accumulator, the drain and the
APB registers (`pce_engine`). Each tile multiplies its pixel's activations
by the 16 codebook entries of every lane into a product table, and the
broadcast 4-bit indices select products into partial sums: 128 MACs a cycle
in all.

![Routed engine of release 1.1](doc/images/pce_engine_eco_routed.png)

The picture is the routed engine of release 1.1 (tiles pink, macros green,
the spine's wiring over the macro row), with the 2,467 cells that the ECO
added in yellow at the left end of the upper spine, drawn by `make
eco-picture` and marked and scaled by `make eco-readme-picture`.

## Status

Release 1.1 is the layout of commit `cc22411`: release 1.0's tile and a
functional ECO of its engine, which segments the buffers by index words so
that every layer of 64 or more output channels sustains 128 MACs a cycle
(specification, Buffers and segments). The RTL and testbench of release 1.0
stay locked, and the change is the patches in `eco/`, applied by
`make eco-sources` to a copy in `build/eco/src`. `make signoff` from a clean checkout
with an empty build folder rebuilt release 1.0's tile and engine and release
1.1's ECO, and gave **SIGNOFF PASS** for the tile (27 checks), release 1.0's
engine (29 checks) and the ECO (30 checks), with every own check passing on
both engines (run record Sign-off of release 1.1 from a clean checkout,
which also says why its ECO sign-off ran twice). The release runs
(`--release`) gave SIGNOFF PASS for the tile and the ECO. Release 1.0
remains the layout of commit `3738125`, which `make` still rebuilds exactly
(release note Bluefin-PCE releases, in `doc/`). Every figure below comes
from that clean run and its follow-on targets unless its row names another
run.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 27 checks | clean `make signoff` |
| release 1.0 engine sign-off | SIGNOFF PASS | **PASS**, 29 checks | clean `make signoff` |
| release 1.1 engine (ECO) sign-off | SIGNOFF PASS | **PASS**, 30 checks | clean `make signoff` |
| release runs (`--release`) | SIGNOFF PASS | **PASS** for the tile (27) and the ECO (30) | release note |
| tile setup at SS, hold at FF | >= 0 | +67.0 ps, +9.8 ps | tile sign-off |
| engine setup at SS, hold at FF | >= 0 | +25.0 ps, +4.2 ps (tiles by their views) | ECO sign-off |
| flat timing across the hierarchy | >= 0 at SS and FF | setup +22.6 ps at SS, hold +1.37 ps at FF | `make flat-timing-eco` |
| clock slew at TT | <= 60 ps | tile 24.5 ps, engine 35.1 ps | sign-off runs |
| static IR drop | tile 0.5%, engine 2.4% | tile 0.24%, engine 1.86% (at the assumed bumps) | sign-off runs |
| DRC | no judged marker | none at either level; no router M1 beside a V0 | sign-off `drc`, `make check-m1-access-eco` |
| sustained MACs a cycle (G = 16, N = 64) | 128 (32 a lane) | 128.0, also on the final netlists | bench `workload`, `make netlist-throughput-eco` |
| MACs a cycle at G = 64 (four chunks of 16) | 128 | 128.0 | bench `g64` |
| MACs a cycle at G = 33 (chunks of 17 and 16, N = 15) | 128 | 128.0 (release 1.0: 124.2) | bench `unequal` |
| MACs a cycle, every G from 16 to 64 by the chunk rule at N = 3, 15 and 64 | 128 | 128.000 in all 147 layers (release 1.0: 32 under) | `make eco-sweep` |
| idle power ratio at TT | at most 15% | 8.38% | `make idle-power-eco` |
| power at TT on the workload | none | 190.3 mW, 163.8 of it tiles and memories | ECO sign-off |
| LANES | 3 to 4 | 4 | run record First synthesis and the lane count |
| cells, synthesis | tile 24,000 planned; engine 18,000 | 8,443; 28,469 | sign-off `size` |
| placed cells | about 210,000 (the specification's estimate) | **133,691**: engine 50,731, tile 10,370 | sign-off runs |
| ECO: cells added, removed, resized, moved; nets rerouted | recorded | 2,467, 612, 11, 11; 6,059 | ECO sign-off `frozen` |
| tile outline | 2:3 at 58%, routing on M1 to M5 | 45.95 x 68.85 um core, 60.0% placed, signals on M2 to M5 | tile sign-off |
| engine outline | at most 56,900 um2 | 226.15 x 246.78 um, 55,810 um2, as release 1.0 | ECO sign-off |
| channels between tiles | at most 10 um | 9.724 um | `make check-channels-eco` |
| SLVT share of the final netlists | at most 32% | tile 2.2%, engine 9.6% | `make check-slvt-eco` |
| scan chains | full scan | 2 a tile, 17 in the engine, all shifted | `make scan-shift-tile`, `scan-shift-eco` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs |
| mutants caught | 85% and 70% | tile 29/30, 19/20; engine 28/30, 19/20 | sign-off runs |
| rebuild repeatability | equal results | the ECO's DEF and netlist byte-equal in two builds | run record Sign-off of release 1.1 from a clean checkout |

## What is closed and what is open

Closed: the specification, the interface, the integration guide, the design
review with the review of release 1.1's change (rows U1 to U8), the C model
and its cases, the RTL of release 1.0 (locked) and the patches of release
1.1, the engine testbench (twelve runs, nine directed runs of release 1.1
and the sweep) and the tile testbench (three runs), constraints by mode,
synthesis, both levels from RTL to GDS with scan, clock gating and clock
trees, the functional ECO of the engine on its routed database, the
sign-off of the tile, release 1.0's engine and the ECO, the hand-off views
of release 1.1 with stand-alone SDCs (`make handoff`), and the own checks on
the ECO's database: the four-state reset check, the scan shift simulation,
the SLVT share, the channel widths, router M1 beside the cells' V0 cuts, the
idle power ratio and flat timing across the hierarchy. The unequal-chunk
loss of release 1.0 (review T3) is closed by release 1.1 (run record Buffer
segmentation of release 1.1), and the shift-mode difference of the engine's
Liberty views is traced to the func-only reset path that they carry (run
record Engine Liberty views in shift mode).

Open, each in `signoff/pending` under a project key, none of which the
sign-off command judges:

- the IR drop rests on an assumed bump pattern, not the NPU's drawing,
- 133,691 placed cells against the specification's estimate of about
  210,000, because the tile synthesized to a third of its estimate.

Also listed as weaknesses: five mutants survive (engine 13, 28 and 95,
which release 1.1's draw numbers 13, 28 and 99, and tile 10 and 91) and are
argued unobservable at the ports in the testbench guide; chunkings outside the chunk rule can
lose cycles (review U4 and U5); the loader's hold on a released bank is not
reached by any run (review S2); the memory views are typical only, so
memory power, IR drop and memory paths are estimates; the DMA input ports
take hold buffers, because their minimum delay is 0 at the mean clock
arrival, and the ECO added 721 more on the paths into the new holding
buffer entries; hold at FF is thin in flat timing (+1.37 ps); the ECO's new
flops went to the nearest scan links, so chain 1 holds 2,407 flops against
about 2,150 for the others; the two new clock gates' trees are balanced
within themselves only; the equivalence checker of the tools guide did not
decide the whole engine within 30 minutes, so the proof of the ECO's
netlist against the patched RTL is the sign-off command's `rtl` and `equiv`
checks; the integration guide's generated figures are those of release
1.0.

## Use

You need the tools of this machine's image: the sign-off command `signoff`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Yosys, KLayout, Python 3, a C compiler, and the four installed tools that
the flow tools guide in `tools/` lists with the step that each one runs. `FLOW_HOME`
names the flow scripts (`/opt/orfs/flow` where it is unset), and
`PYTHON_EXE` a Python with the `klayout` module (`python3` where it is
unset). `.ci/run` installs what is missing and runs the test command with
an empty home folder.

The test command is `make ci` (about 20 minutes). It runs the C model's check, the segment
window check, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
at both levels and its `lock`, `design` and `bench` checks on release 1.1's patched copy, the
tile's flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, macros, supplies), the floorplan
and scan check of the placed tile, the equivalence proof of the placed
tile's netlist against the RTL, and `signoff run --early` at both levels.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model` | builds the C model and checks it on every case |
| `make bench`, `make bench-four-state` | every testbench run in the two-state or four-state simulator |
| `make synth-tile`, `make synth-engine` | synthesis of a level |
| `make tile-final`, `make engine-final` | layout of a level to GDS |
| `make signoff` | both levels of release 1.0 and the ECO of release 1.1 to GDS, their sign-off runs and every own check (about 80 minutes) |
| `make eco-sources` | release 1.1's RTL and testbench: the patches of `eco/` on a copy in `build/eco/src` |
| `make synth-engine-eco`, `make engine-eco` | synthesis of release 1.1's engine and its ECO on release 1.0's routed engine |
| `make eco-sweep` | every G from 16 to 64 by the chunk rule at N = 3, 15 and 64 on release 1.1 |
| `make segment-windows` | the segment windows of every layer shape |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.1's engine and the tile |
| `make netlist-throughput`, `make netlist-throughput-eco` | after `make signoff`: MACs a cycle on the final netlists of release 1.0 and 1.1 |
| `make integration-figures` | after `make handoff`: the generated tables of the integration guide |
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
| `eco/` | the patches of release 1.1 over the locked RTL and testbench |
| `model/` | the C reference model |
| `tests/cases/` | generated test cases (`gen_cases.py`) and one bad DEF |
| `flow/` | constraints, layout settings and scripts |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configuration, pending items, design descriptions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
