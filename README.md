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
first full sign-off run failed on routing, DRC and static drop, and on
configuration items that are now mended. The figures come from the runs
named in the last column, recorded in `runs/`; the tile's pass is from the
configuration at commit `4fa5f1c`, the engine's figures from its first
sign-off at commit `7ff4001`.

| target | required | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 27 checks | `runs/tile_signoff_pass.rst` |
| engine sign-off | SIGNOFF PASS | FAIL: routing (20 markers), drc (1), ir | `runs/engine_first_signoff.rst` |
| tile setup at SS, hold at FF | >= 0 | +53.3 ps, +9.3 ps | tile sign-off |
| engine setup at SS, hold at FF | >= 0 | +20.9 ps, +7.9 ps | engine sign-off |
| placed WNS at SS, tile and engine | >= -44 ps | -0.9 ps, -35.8 ps | `runs/placement_first.rst` |
| clock slew at TT | <= 60 ps | tile 22.7 ps, engine 28.9 ps | sign-off runs |
| static IR drop | tile 0.5%, engine 2.4% | tile 0.27%, engine 7.07% | sign-off runs |
| sustained MACs a cycle (G = 16, N = 64) | 128 (32 a lane) | 128.0 | bench `test=workload` |
| MACs a cycle at G = 64 (four chunks of 16) | 128 | 128.0 | bench `test=g64` |
| LANES | 3 to 4 | 4 | `runs/synthesis_first.rst` |
| cells, synthesis | tile 24,000 planned; engine 18,000 | 8,443; 27,443 | `runs/synthesis_first.rst` |
| placed cells | about 210,000 planned | tile 10,257; engine top 56,001 | sign-off runs |
| tile outline | 2:3 at 58% | 45.95 x 68.85 um core, 59.7% routed | tile sign-off |
| channels between tiles | at most 10 um | 9.72 um | engine floorplan |
| SLVT share | at most 32% | 3.0% tile, 2.4% engine (synthesis) | synthesis |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs |
| mutants caught | 85% and 70% | tile 29/30, 19/20; engine 27/30, 19/20 | sign-off runs |
| idle power ratio at TT | at most 15% | not measured | open |

The engine holds 56,001 placed cells and each tile 10,257, about 138,000
in all, against the plan's 210,000: the tile came out at a third of its
estimate, and the specification's Sizes section gives the counts.

## What is closed and what is open

Closed: the specification, the interface and the integration notes
(`doc/`), the design review (`doc/design_review.rst`), the C model and its
cases, the whole RTL at full size, the engine testbench (eleven runs) and
the tile testbench (three runs), constraints by mode, synthesis, the tile
from RTL to GDS with SIGNOFF PASS, and the engine from RTL to GDS with
timing, clocks, equivalence, LVS, power and gate-level runs passing.

Open, each with its figure in `signoff/pending`:

- the engine's routing markers and DRC marker at the accumulator macros'
  pin edges, and its static drop along the macro row,
- the project's own scripts: flat timing across the hierarchy, the scan
  shift simulation through every chain, the four-state reset simulation,
  the idle power ratio, the SLVT share of the final netlists,
- the hand-off views of the engine (LEF, Liberty, netlist, SPEF),
- layers whose groups do not split into equal chunks lose a few cycles a
  block (specification, Throughput),
- the RTL is not frozen yet.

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
