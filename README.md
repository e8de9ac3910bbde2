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

The picture is the routed engine (tiles pink, macros green, the spine's
wiring over the macro row), drawn by `make pictures` and scaled by
`make readme-picture`.

## Status

The tile is signed off (SIGNOFF PASS). The engine is **not signed off**: its
third full sign-off run (the second repeated with `--record`) passes 28
checks; `drc` (one marker inside a standard cell) stays open in
`signoff/pending`, and its figures are recorded in `runs/signoff.csv`. The figures come from the
runs named in the last column, recorded in `runs/`: the tile's pass from the
configuration at commit `4fa5f1c` (repeated at `0e13f46`), the engine's from
the configuration at commit `8160f13`. The RTL is frozen at `0e13f46`.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 27 checks | `runs/tile_signoff_pass.rst` |
| engine sign-off | SIGNOFF PASS | 28 checks pass, drc open (1 marker); not signed off | `runs/engine_second_signoff.rst` |
| tile setup at SS, hold at FF | >= 0 | +53.3 ps, +9.3 ps | tile sign-off |
| engine setup at SS, hold at FF | >= 0 | +16.6 ps, +7.5 ps (tile by its views) | engine sign-off |
| placed WNS at SS, tile and engine | >= -44 ps | -0.9 ps, -35.8 ps | `runs/placement_first.rst` |
| clock slew at TT | <= 60 ps | tile 22.7 ps, engine 28.7 ps | sign-off runs |
| static IR drop | tile 0.5%, engine 2.4% | tile 0.27%, engine 1.83% (at the bumps) | sign-off runs |
| sustained MACs a cycle (G = 16, N = 64) | 128 (32 a lane) | 128.0 | bench `test=workload` |
| MACs a cycle at G = 64 (four chunks of 16) | 128 | 128.0 | bench `test=g64` |
| idle power ratio at TT | at most 15% | 8.0% (5.33 of 66.41 mW) | `runs/idle_power.rst` |
| LANES | 3 to 4 | 4 | `runs/synthesis_first.rst` |
| cells, synthesis | tile 24,000 planned; engine 18,000 | 8,443; 27,440 | `runs/synthesis_first.rst` |
| placed cells | about 210,000 planned | tile 10,257; engine top 54,256 | sign-off runs |
| tile outline | 2:3 at 58% | 45.95 x 68.85 um core, 59.7% routed | tile sign-off |
| channels between tiles | at most 10 um | 9.72 um | `make check-channels` |
| SLVT share of the final netlists | at most 32% | tile 3.9%, engine 9.6% | `make check-slvt` |
| scan chains | 2 a tile, 17 in the engine | shift through all, lengths as traced | `runs/scan_shift.rst` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs |
| mutants caught | 85% and 70% | tile 29/30, 19/20; engine 27/30, 19/20 | sign-off runs |
| flat timing across the hierarchy | >= 0 at SS and FF | setup +13.9 ps at SS, hold +7.5 ps at FF; tile clocks +0.2 / -6.2 ps against the top | `runs/flat_timing.rst` |

The engine holds 54,256 placed cells and each tile 10,257, about 136,000
in all, against the plan's 210,000: the tile came out at a third of its
estimate, and the specification's Sizes section gives the counts.

## What is closed and what is open

Closed: the specification, the interface and the integration notes
(`doc/`), the design review (`doc/design_review.rst`), the C model and its
cases, the whole RTL at full size (frozen), the engine testbench (eleven
runs) and the tile testbench (three runs), constraints by mode, synthesis,
both levels from RTL to GDS with scan, clock gating and clock trees, the
tile's SIGNOFF PASS, the engine's sign-off with every check but two passing,
the hand-off views (`make handoff`), and the own checks: the four-state
reset check, the scan shift simulation, the SLVT share, the channel widths,
the idle power ratio and flat timing across the hierarchy.

Open, each in `signoff/pending`:

- one DRC marker of rule V0.M1.AUX.3 inside a standard cell of the engine,
  cause not found; the deck ran on 115 of the 575 windows,
- layers whose groups do not split into equal chunks lose a few cycles a
  block (specification, Throughput), and the bump pattern used for the
  feed points is an assumption of `flow/scripts/bump_sources.py`, not the
  NPU's drawing.

## Use

You need the tools of this machine's image: the sign-off command `signoff`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Yosys, KLayout, Python 3, a C compiler, and the four installed tools that
`tools/README.rst` lists with the step that each one runs.

The test command is `make ci`. It runs the C model's check, the sign-off
command's `lock`, `design`, `bench` and `mutants` checks at both levels, the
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
| `make signoff` | both levels to GDS, the sign-off runs and every own check |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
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
