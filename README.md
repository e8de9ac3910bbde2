# Bluefin-PCE

Bluefin-PCE is the palette-indexed INT8 convolution engine of a camera NPU,
built as an ASAP7 hard macro for 1.125 GHz (889 ps) at the slow corner.
Eight hardened compute tiles (`pce_tile`) sit in two rows around a spine that
holds the feeders, sixteen SRAM macros, the accumulator, the drain and the
APB registers (`pce_engine`). Each tile multiplies its pixel's activations
by the 16 codebook entries of every lane into a product table, and the
broadcast 4-bit indices select products into partial sums: 128 MACs a cycle
in all.

![Routed engine](doc/images/pce_engine_routed.png)

The picture is the routed engine of release 1.0 (tiles pink, macros green,
the spine's wiring over the macro row), drawn by `make engine-picture` and
scaled by `make readme-picture`.

## Status

Release 1.0 is the layout of commit `3738125`. One `make signoff` from a
clean checkout of that commit, with an empty build folder, rebuilt both
levels and gave **SIGNOFF PASS** for the tile (27 checks) and for the
engine (29 checks), and every own check passed (run record Sign-off from a
clean checkout). The release runs of the sign-off command (`--release`) gave
SIGNOFF PASS at both levels as well (release note Bluefin-PCE release 1.0, in `doc/`). The RTL is frozen at
`0e13f46`. Every figure below comes from that clean run unless its row names
another run.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 27 checks | clean `make signoff` |
| engine sign-off | SIGNOFF PASS | **PASS**, 29 checks | clean `make signoff` |
| release runs (`--release`) | SIGNOFF PASS | **PASS** at both levels | run record Sign-off from a clean checkout |
| tile setup at SS, hold at FF | >= 0 | +67.0 ps, +9.8 ps | tile sign-off |
| engine setup at SS, hold at FF | >= 0 | +28.2 ps, +6.0 ps (tiles by their views) | engine sign-off |
| flat timing across the hierarchy | >= 0 at SS and FF | setup +24.2 ps at SS, hold +5.97 ps at FF | `make flat-timing` |
| clock slew at TT | <= 60 ps | tile 24.5 ps, engine 30.3 ps | sign-off runs |
| static IR drop | tile 0.5%, engine 2.4% | tile 0.24%, engine 1.86% (at the assumed bumps) | sign-off runs |
| DRC | no judged marker | none at either level; no router M1 beside a V0 | sign-off `drc`, `make check-m1-access` |
| sustained MACs a cycle (G = 16, N = 64) | 128 (32 a lane) | 128.0, also on the final netlists | bench `workload`, `make netlist-throughput` |
| MACs a cycle at G = 64 (four chunks of 16) | 128 | 128.0 | bench `g64` |
| MACs a cycle at G = 33 (chunks of 17 and 16, N = 15) | 128 | **124.2, missed** | bench `unequal` |
| idle power ratio at TT | at most 15% | 8.39% (5.39 of 64.25 mW) | `make idle-power` |
| power at TT on the workload | none | 189.8 mW, 163.8 of it tiles and memories | engine sign-off |
| LANES | 3 to 4 | 4 | run record First synthesis and the lane count |
| cells, synthesis | tile 24,000 planned; engine 18,000 | 8,443; 27,458 | sign-off `size` |
| placed cells | about 210,000 | **131,836**: engine 48,876 (2,263 of them hold buffers), tile 10,370 | sign-off runs |
| tile outline | 2:3 at 58%, routing on M1 to M5 | 45.95 x 68.85 um core, 60.0% placed, signals on M2 to M5 | tile sign-off |
| engine outline | at most 56,900 um2 | 226.15 x 246.78 um, 55,810 um2 | engine sign-off |
| channels between tiles | at most 10 um | 9.724 um | `make check-channels` |
| SLVT share of the final netlists | at most 32% | tile 2.2%, engine 9.9% | `make check-slvt` |
| scan chains | full scan | 2 a tile, 17 in the engine, all shifted | `make scan-shift-tile`, `scan-shift-engine` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs |
| mutants caught | 85% and 70% | tile 29/30, 19/20; engine 28/30, 19/20 | sign-off runs |
| rebuild repeatability | equal results | equal DEFs and netlists of both levels in two builds | run record Rebuild repeatability |

## What is closed and what is open

Closed: the specification, the interface, the integration guide with its
generated figures, the design review, the C model and its cases, the whole
RTL at full size (frozen), the engine testbench (twelve runs) and the tile
testbench (three runs), constraints by mode, synthesis, both levels from
RTL to GDS with scan, clock gating and clock trees, the SIGNOFF PASS of both
levels from a clean checkout, the hand-off views with stand-alone SDCs
(`make handoff`), and the own checks: the four-state reset check, the scan
shift simulation, the SLVT share, the channel widths, router M1 beside the
cells' V0 cuts, the idle power ratio and flat timing across the hierarchy.
The DRC marker of the earlier engine layouts (V0.M1.AUX.3) is fixed at its
cause (run record DRC marker V0.M1.AUX.3 and signal routing from M2), and
the engine's hold buffers fell from 7,665 to 2,263 (run record Engine hold
buffers and worst paths).

Open, each in `signoff/pending` under a project key, none of which the
sign-off command judges:

- layers whose groups have no split into equal chunks miss 128 MACs a
  cycle, worst at G = 33 with N = 15 (124.2); a fix needs the loader and
  the issue changed (design review T3),
- the IR drop rests on an assumed bump pattern, not the NPU's drawing,
- 131,836 placed cells against the specification's estimate of about 210,000,
- in shift mode, with `test_mode` and `scan_en` held at 1, flat timing puts
  `drn_valid` 25.1 ps (SS) and 28.2 ps (FF) later than the engine's Liberty
  views, which are written from the layout-mode constraints, so `make
  handoff-liberty-check` fails there; in func mode every port agrees within
  13.9 ps, and the cause is not traced.

Also listed as weaknesses: five mutants (engine 13, 28 and 95, tile 10 and
91) survive and are argued unobservable at the ports in the testbench guide;
the loader's hold on a released bank is unreachable in the design as built
(review S2); the memory views are typical only, so memory power, IR drop and
memory paths are estimates; the DMA input ports still take 1,118 hold
buffers, because their minimum delay is 0 at the mean clock arrival.

## Use

You need the tools of this machine's image: the sign-off command `signoff`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Yosys, KLayout, Python 3, a C compiler, and the four installed tools that
the flow tools guide in `tools/` lists with the step that each one runs. `FLOW_HOME`
names the flow scripts (`/opt/orfs/flow` where it is unset), and
`PYTHON_EXE` a Python with the `klayout` module (`python3` where it is
unset). `.ci/run` installs what is missing and runs the test command with
an empty home folder.

The test command is `make ci` (about 13 minutes). It runs the C model's check, the sign-off
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both levels, the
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
| `make signoff` | both levels to GDS, the sign-off runs and every own check (about 52 minutes) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make netlist-throughput` | after `make signoff`: MACs a cycle on the final netlists |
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
| `model/` | the C reference model |
| `tests/cases/` | generated test cases (`gen_cases.py`) and one bad DEF |
| `flow/` | constraints, layout settings and scripts |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configuration, pending items, design descriptions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
