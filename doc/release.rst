Bluefin-PCE releases
====================

Releases 1.7 and 1.8
--------------------

Releases 1.7 and 1.8 are releases 1.5 (1.125 GHz) and 1.6 (1.25 GHz) with
one change to the APB block (``eco/release_1_7/``).  When a layer ended
with a START waiting, the core showed busy 0 and done 1 for a single
``clk`` cycle before it accepted the waiting request, and the
synchronizers into ``pclk`` passed that on or not by the phase of the
clocks alone: ``irq`` and STATUS.DONE could pulse for one ``pclk`` cycle,
and BUSY dip, while the waiting layer had only just begun.  A START taken
while BUSY reads 1 now holds BUSY at 1 and DONE and ``irq`` at 0 until its
request has returned to idle (Bluefin-PCE specification, Clocks, resets and
modes; interface document, Registers).  Each release is an ECO of its
predecessor's routed engine, which adds one register and eight cells
beside the APB block and moves three loads (run record Status ECO of
releases 1.7 and 1.8).  Releases 1.0 to 1.6 and their scripts do not
change.

Verdicts
~~~~~~~~

``pce_engine_1_7`` and ``pce_engine_1250_1_8`` each gave SIGNOFF PASS with
30 checks in their first sign-off, which wrote their records
(``--record``), in a build of commit ``726e530`` in which releases 1.1,
1.2, 1.5 and 1.6 were rebuilt with final DEFs byte-equal to the clean run
of ``80b5422``, and 31 each with ``--release`` on the same layouts, their
records compared.  ``pce_tile`` (28) and ``pce_tile_1250`` (28) passed again
in the same build.  Every own check of both releases passed.

Deliverables: ``make handoff-1-7`` and ``make handoff-1250-1-8`` (PASS, 15
files of each level).

Targets and results
~~~~~~~~~~~~~~~~~~~

Each release beside its predecessor.  The figures not of the sign-off come
from ``make bench-1-7``, ``bench-1-8``, ``status-probe-1-7`` and
``status-probe-1-8`` (the status at a hand-over), ``make
check-macro-clocks-1-7`` and ``-1-8``, ``make check-macro-ends-1-7`` and
``-1-8``, ``make idle-power-1-7`` and ``-1-8``,
``make flat-timing-1-7`` and ``-1-8``, ``make check-slvt-1-7`` and ``-1-8``
and ``make netlist-throughput-1-7`` and ``-1-8``.

=======================================  ===============  ===============  ===============  ===============
target                                   1.7              1.5              1.8              1.6
=======================================  ===============  ===============  ===============  ===============
sign-off                                 PASS, 30         PASS, 31         PASS, 30         PASS, 30
DONE, ``irq`` and BUSY behind a START    held, 2 x 128    fail, both       held, 2 x 128    fail, both
                                         trials           seeds            trials           seeds
port skew at SS, TT, FF (ps)             10.9, 11.6,      10.9, 11.6,      13.9, 13.2,      13.9, 13.2,
                                         11.9             11.9             13.6             13.6
slew at the register file clock pins     35.3 ps          35.3 ps          38.8 ps          38.8 ps
slew at the gates' clock pins            19.5 ps          19.5 ps          33.0 ps          33.0 ps
write port hold at FF                    +10.3 ps         +10.3 ps         +13.2 ps         +13.2 ps
read cone setup at SS                    +38.1 ps         +38.1 ps         +56.9 ps         +56.9 ps
gates' clock-gating setup / hold         +228.5 / +87.3   +228.5 / +87.3   +100.0 / +97.7   +100.0 / +97.7
setup at SS, hold at FF, engine          +28.8 / +8.1     +28.8 / +8.1     +20.9 / +7.0     +20.9 / +7.0
idle power at TT                         5.09 mW          5.09 mW          5.92 mW          5.92 mW
power at TT on the workload              186.6 mW         186.6 mW         209.7 mW         209.7 mW
flat timing, setup at SS / hold at FF    +25.9 / +5.86    +24.8 / +6.20    +3.95 / +7.03    +3.95 / +7.03
SLVT share of the engine's cells         9.8%             9.8%             18.4%            18.5%
static IR drop of the engine             1.82%            1.82%            2.05%            2.05%
MACs a cycle, G = 16, 64 and 33          128.0            128.0            128.0            128.0
latency, index read to acc. write        7                7                7                7
=======================================  ===============  ===============  ===============  ===============

Every bound is the predecessor's, whose locked limits each release's
sign-off includes.

Open
~~~~

* No clean ``make signoff`` of releases 1.7 and 1.8 from a fresh clone.
* The integration guide's tables were not made again and stay those of
  releases 1.5 and 1.6.
* Flat timing of release 1.7 reads 1 ps more setup and 0.34 ps less hold
  than release 1.5's clean run, on the drain port's paths, which the ECO
  does not touch.  Release 1.5 was not timed flat again in this build, so
  the cause is not known.
* The sign-off's draws leave the survivors of releases 1.5 and 1.6 (28 and
  99, and 30 and 98, within the bars).
* The open items of releases 1.5 and 1.6 below.

Release 1.6
-----------

Release 1.6 is the 1.25 GHz product, the grade of release 1.3 with release
1.4's register file gates, which stop the register files' clocks when they
are not accessed.  Its RTL is release 1.1's with the grade's four timing
patches and release 1.4's patch, applied in that order, and it has no
timing patch of its own.  Its engine is laid out anew from its own
synthesis on the grade's settings, with the grade's eight ``pce_tile_1250``
tiles, release 1.2's outline, pins, layers and straps, and the gates fixed
beside their pins before placement (Bluefin-PCE specification, Release
1.6; run record Clock-tree trials of release 1.6).  Releases 1.0 to 1.5
and their scripts do not change.

Verdicts
~~~~~~~~

``pce_engine_1250_1_6`` gave SIGNOFF PASS with 29 checks in its first
sign-off, which wrote its record (``--record``), and 30 with ``--release``
on the same layout, its record compared.  One uninterrupted ``make
signoff`` of commit ``80b5422`` in a fresh clone with an empty build folder
rebuilt and signed off all nine levels in 3 h 29 min (run record Sign-off
of release 1.6 from a clean checkout), with every final DEF byte-equal to
the working build's.  ``pce_engine_1250_1_6`` gave SIGNOFF PASS with 30
checks there, and ``pce_tile_1250`` still passes with 28.  Every own check
of release 1.6 passed; release 1.4's macro clock window stays a listed
miss, so ``make signoff`` exited 2.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.6 beside release 1.3.  The figures not of the sign-off come from
``make ends-1-3`` and ``make ends-1-6`` (the ends), ``make
check-macro-clocks-1-6``, ``make idle-power-1-6``, ``make flat-timing-1-6``,
``make check-slvt-1-6`` and ``make netlist-throughput-1-6``.

=======================================  =====================  ===============  ===============
target                                   required of 1.6        1.6              1.3
=======================================  =====================  ===============  ===============
sign-off                                 SIGNOFF PASS           PASS, 29         PASS, 30
write port hold at FF                    no worse than 1.3's    +13.2 ps         +8.2 ps
read cone setup at SS                    no worse than 1.3's    +56.9 ps         +33.5 ps
gates' clock-gating setup / hold         met at SS / FF         +100.0 / +97.7   none
slew at the 24 register file clock pins  at most 60 ps          38.8 ps at SS    not bounded
slew at the gates' clock pins            at most 60 ps          33.0 ps at SS    none
gate distance to its pin                 at most 10 um          9.79 um          none
setup at SS, engine                      >= 0                   +20.9 ps         +9.9 ps
hold at FF, engine                       at least +5 ps         +7.0 ps          +6.4 ps
port skew at SS, TT, FF                  at most 15 ps each     13.9, 13.2,      14.4 at SS,
                                                                13.6 ps          13.0 at FF
idle power at TT, cells and memories     at most 9 mW           5.92 mW          92.2 mW
idle power ratio at TT                   at most 15%            5.14%            10.07%
power at TT on the workload              at most 215 mW         209.7 mW         213.2 mW
flat timing, setup at SS / hold at FF    >= 0                   +3.95 / +7.03    +12.14 / +6.50
SLVT share of the engine's cells         at most 32%            18.5%            16.8%
static IR drop of the engine             at most 2.4%           2.05%            2.05%
engine outline and pins                  release 1.2's          as required      as required
MACs a cycle, G = 16, 64 and 33          128                    128.0            128.0
latency, index read to acc. write        7 cycles               7                7
=======================================  =====================  ===============  ===============

The gates draw 0.489 mW on the workload, and the twelve register files
79.2 mW against release 1.3's 83.3 mW (``make gate-power-1-6``).  The
pins' edges came 2.7 to 30.3 ps earlier than release 1.3's at every
corner, as figures.

Open
~~~~

* Flat timing's setup at SS is +3.95 ps, on ``drn_valid`` from the core
  reset's synchronizer, against release 1.3's +12.14 ps.  It meets its
  bound of 0.
* Port skew at SS is 13.9 ps, 1.1 ps under its bound.
* The sign-off's draw leaves two mutant survivors (30 and 98, the tile root
  gate's and the issue gate's reset terms), which the grade's bound checks
  catch (``make grade-checks-1-6``).
* Bump pattern and placed cells, as for release 1.1 below.

Deliverables
~~~~~~~~~~~~

``make handoff-1250-1-6`` (PASS, 15 files of each level), the LEF drop-in
check against release 1.2 (``make check-lef-dropin-1-6``) and the grade's
integration tables (Bluefin-PCE integration guide, Measured figures of the
1.25 GHz grade) are of release 1.6, made in the working build on the
layout that the clean run rebuilt byte for byte.

Release 1.5
-----------

Release 1.5 is the 1.125 GHz product that closes release 1.4's two listed
misses, port skew and the register files' clock pins, with release 1.4's
RTL, netlist and function.  It rebuilds only the register files' clock
gates, again as an ECO of release 1.2's routed engine with release 1.0's
tile: each gate stands within 10 um of its pin on a branch of its own
behind release 1.2's leaf buffer, and a branch that needs an earlier clock
takes its leaf's input from a net that clocks register files only, so no
net that clocks a register gains or loses a load (Bluefin-PCE
specification, Register file gates; run record Clock-gate ECO of release
1.5).  The outline, pins, layers, straps, tiles and function are release
1.2's.  Releases 1.0 to 1.4 keep rebuilding byte for byte, and the 1.25 GHz
grade is left as released.

Verdicts
~~~~~~~~

One uninterrupted ``make signoff`` of commit ``42573f7`` in a fresh clone
with an empty build folder rebuilt and signed off all eight levels in
2 h 56 min (run record Sign-off of release 1.5 from a clean checkout), with
every final DEF byte-equal to the earlier builds'.  ``pce_engine_1_5`` gave
SIGNOFF PASS with 31 checks, its record compared with the row that its
first sign-off in the working build wrote (run record Clock-gate ECO of
release 1.5), and also 31 under ``--release`` on the same layout.  Every
own check of release 1.5 passed; release 1.4's macro clock window stays a
listed miss, so ``make signoff`` exited 2.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.5 beside releases 1.4 and 1.2.  The figures not of the sign-off
come from ``make check-macro-clocks-1-5``, ``make check-macro-ends-1-5`` and
``make gate-eco-ends``, ``make idle-power-1-5``, ``make flat-timing-1-5``
and ``make netlist-throughput-1-5``.

=======================================  =====================  ===============  ===============  ===============
target                                   required of 1.5        1.5              1.4              1.2
=======================================  =====================  ===============  ===============  ===============
sign-off                                 SIGNOFF PASS           PASS, 30         PASS, 31         PASS, 31
port skew at SS, TT, FF                  at most 11.9 ps each   10.9, 11.6,      23.0, 17.1,      11.0, 11.6,
                                                                11.9 ps          14.4 ps          11.9 ps
slew at the 24 register file clock pins  at most 60 ps          35.3 ps at SS    63.0 ps at SS    30.1 ps at SS
slew at the gates' clock pins            at most 60 ps          19.5 ps at SS    107.0 ps at SS   none
write port hold at FF                    no worse than 1.2's    +10.3 ps         +10.6 ps         +7.7 ps
read cone setup at SS                    no worse than 1.2's    +38.1 ps         +37.1 ps         +36.7 ps
gates' clock-gating setup / hold         met                    +228.5 / +87.3   +164.5 / +103.9  none
hold at FF, engine                       at least +5 ps         +8.1 ps          +2.8 ps          +6.8 ps
setup at SS, engine                      >= 0                   +28.8 ps         +33.7 ps         +29.7 ps
idle power at TT, cells and memories     at most 8 mW           5.09 mW          4.84 mW          81.6 mW
idle power ratio at TT                   at most 15%            4.67%            4.31%            8.42%
power at TT on the workload              at most 190.5 mW       186.6 mW         186.3 mW         190.1 mW
flat timing, setup at SS / hold at FF    >= 0                   +24.8 / +6.20    +30.5 / +2.79    +24.3 / +5.85
static IR drop of the engine             at most 2.4%           1.82%            1.82%            1.86%
clock slew at TT                         at most 60 ps          45.4 ps          45.4 ps          45.4 ps
engine outline (um)                      226.152 x 246.78       as required      as required      as required
MACs a cycle, G = 16, 64 and 33          128                    128.0            128.0            128.0
latency, index read to acc. write        7 cycles               7                7                7
=======================================  =====================  ===============  ===============  ===============

The gates draw 0.452 mW on the workload, and the 312 repair cells
0.282 mW; 187 of those delay the data of the write ports whose clock no
free tap could bring early enough (``eco_repair_cells.tsv``).  The sinks
below every changed clock net moved by +0.13 to +0.87 ps against release
1.2, and the pins' edges by -39.2 to +32.5 ps, as figures.

Open
~~~~

* The router routed every net that the ECO changed again, and three clock
  nets that it did not change, where the ECO asked to keep their wires
  (``changed_net_wires_1_5``).
* Release 1.4's two listed misses stay with release 1.4
  (``port_skew_1_4``, ``macro_clock_window_1_4``).
* The sign-off's draw leaves release 1.4's two mutant survivors (28 and
  99, within the bars), since release 1.5 has its RTL.
* Bump pattern and placed cells, as for release 1.1 below.

Deliverables
~~~~~~~~~~~~

``make handoff-1-5`` (PASS, 15 files of the engine), the LEF drop-in check
against release 1.2 and the integration guide's figures (Bluefin-PCE
integration guide, Measured figures) are of release 1.5.

Release 1.4
-----------

Release 1.4 is the 1.125 GHz product that stops the accumulator register
files' clocks when they are not accessed, an ECO of release 1.2's routed
engine with release 1.0's tile.  Its patch (``eco/release_1_4/``) clocks
each register file wrapper's ``rclk`` and ``wclk`` through a gate behind the
clock-gate wrapper (Bluefin-PCE specification, Register file gates), and its
clock-gate ECO replaces each macro pin's leaf buffer with the pin's gate
(run record Clock-gate ECO of release 1.4).  The outline, pins, layers,
rectangles, M8 and M9 straps, tiles and function are release 1.2's, and the
bench logs are equal to release 1.1's (run record Checks of release 1.4's
sources).  The 1.25 GHz grade is left as released.

Verdicts
~~~~~~~~

One uninterrupted ``make signoff`` of commit ``d7aabf4`` in a fresh clone
with an empty build folder rebuilt and signed off all seven levels (run
record Sign-off of release 1.4 from a clean checkout), in 2 h 28 min, with
every final DEF byte-equal to the earlier builds'.  ``pce_engine_1_4`` gave
SIGNOFF PASS with 31 checks, its record compared (its first sign-off in the
working build, which wrote the record, counted 30).  Every own check of
release 1.2 ran on its database and passed, with the idle check's new bound
of 8 mW in total, except the macro clock window of P1 and P2 (``make
check-macro-clocks-1-4``), which is a listed miss, so ``make signoff``
exited 2.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.4 beside release 1.2 and the 1.25 GHz grade.  The own checks give
the figures that are not the sign-off's: ``make idle-power-1-4``, ``make
flat-timing-1-4``, ``make check-macro-clocks-1-4``, ``make gate-power-1-4``,
``make netlist-throughput-1-4`` and ``make check-lef-dropin-1-4``.

=======================================  =====================  ===============  ===============  ===============
target                                   required of 1.4        1.4              1.2              1.3 (1.25 GHz)
=======================================  =====================  ===============  ===============  ===============
sign-off                                 SIGNOFF PASS           PASS, 31         PASS, 31         PASS, 28 and 30
idle power at TT, cells and memories     at most 8 mW           4.84 mW          81.6 mW          92.2 mW
idle power of standard cells             none                   2.78 mW          5.43 mW          7.45 mW
idle power ratio at TT                   at most 15%            4.31%            8.42%            10.07%
power at TT on the workload              at most 190.5 mW       186.3 mW         190.1 mW         213.2 mW
setup at SS, engine                      >= 0                   +33.7 ps         +29.7 ps         +9.9 ps
hold at FF, engine                       >= 0                   +2.8 ps          +6.8 ps          +6.4 ps
flat timing, setup at SS                 >= 0                   +30.5 ps         +24.3 ps         +12.14 ps
flat timing, hold at FF                  >= 0                   +2.79 ps         +5.85 ps         +6.50 ps
port skew at FF (at SS)                  at most 11.9 ps at FF  14.4 (23.0) ps   11.9 (11.0) ps   13.0 (14.4) ps
clock slew at TT                         at most 60 ps          45.4 ps          45.4 ps          34.4 ps
slew at the register files' clock pins   at most 60 ps          63.0 ps at SS    30.1 ps at SS    none
register file clock edges against 1.2    no later, at most      -24.9 to         (reference)      none
                                         5 ps earlier           +14.9 ps
static IR drop of the engine             at most 2.4%           1.82%            1.86%            2.05%
cells of the engine, synthesis           at most 36,000         28,252           28,469           29,458
engine outline (um)                      226.152 x 246.78       as required      as required      as required
MACs a cycle, G = 16, 64 and 33          128                    128.0            128.0            128.0
latency, index read to acc. write        7 cycles               7                7                7
=======================================  =====================  ===============  ===============  ===============

The gates themselves draw 0.437 mW on the workload and their enables
0.011 uW, and the removed leaf buffers drew 0.546 mW in release 1.2
(``make gate-power-1-4``).

Listed misses
~~~~~~~~~~~~~

* Port skew at FF is 14.4 ps against release 1.2's 11.9 ps
  (``port_skew_1_4``).  A gate that takes its clock above its leaf adds its
  pin and a wire to a branch net that also clocks port registers.
* The macro clock window of P1 and P2 is missed
  (``macro_clock_window_1_4``): 38 violations, edges from -24.9 to +14.9 ps
  against release 1.2's, and one pin's slew of 63.0 ps at SS.  Sixteen
  trials of gate place, tap and size are in the run record Clock-gate ECO of
  release 1.4.  The sign-off's timing, slew and clock checks pass on the
  same layout.
* Two mutants of the sign-off's draw survive (the tile root gate's
  ``rst | idx_valid`` stuck at 0 and the issue gate's ``rst`` stuck at 0),
  both in RTL that release 1.4 does not change and within the bars.
* Bump pattern and placed cells, as for release 1.1 below.

Deliverables
~~~~~~~~~~~~

Release 1.4's hand-off views (``make handoff-1-4``, PASS with 15 files of
the engine), its release run (``--release``, SIGNOFF PASS with 31 checks),
the LEF drop-in check against release 1.2 and the integration guide's
figures (Bluefin-PCE integration guide, Measured figures), made in
the build of the uninterrupted run after its ``make signoff``.

Release 1.3
-----------

Release 1.3 is the engine's 1.25 GHz grade, closed at 800 ps at SS with
release 1.1's function, for the same slot of the NPU as release 1.2 (Bluefin-PCE
specification, The 1.25 GHz grade).  Both levels are new implementations
from synthesis: the tile from release 1.1's tile RTL, which needs no patch
at 800 ps, and the engine from release 1.1's RTL with four timing patches
of its own (run records Work list of the 1.25 GHz grade and Timing patches
of the 1.25 GHz grade).  The patches, in ``eco/grade_1250/``, choose late
link inputs last, clone the drain's port gate for each 8 flops and the
holding buffers' entry gates for each 32, and copy two select registers.
The outline, pins, layers, pin rectangles and M8/M9 straps are release
1.2's.  Release 1.3 is the layout of commit ``91f3e75``.

The release closes the grade's section of the specification, the review of
its plan (design review rows G1 to G5), the work list of release 1.2's
ends, the four patches with their module proofs, both levels from synthesis
at 800 ps, their sign-off, every own check on the grade's databases and the
LEF drop-in check against release 1.2.

Verdicts
~~~~~~~~

One uninterrupted ``make signoff`` of commit ``6ca50fd`` in a fresh clone
with an empty build folder rebuilt all six levels in 2 h 39 min, with every
final DEF byte-equal to the first clean build's, and signed each off (run
record Sign-off of release 1.3 from a clean checkout, The uninterrupted
run).  Every figure of its six sign-off reports equals the first clean
build's but the simulator's wall time.

======================  ============================  ============================
configuration           ``signoff run``               ``signoff run --release``
======================  ============================  ============================
``pce_tile_1250``       SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
``pce_engine_1250``     SIGNOFF PASS, 30 checks       SIGNOFF PASS, 30 checks
======================  ============================  ============================

In the same run the tile and the engines of releases 1.0, 1.1 and 1.2 gave
SIGNOFF PASS with 28, 30, 31 and 31 checks.  Every own check ran on the
grade's databases in the same build and passed: the four-state reset check,
the SLVT share, the channel widths, router M1 beside the cells' V0 cuts, the
scan shift through every chain of both levels, the idle power ratio, flat
timing across the hierarchy, the LEF drop-in check against release 1.2, and
the grade's bound checks with their mutant probes and the comparison of its
bench logs with release 1.1's.  The release runs (``--release``) of both
grade levels ran after it in the same build.  The first clean build's
engine run, which wrote the record (``--record``), counted 29 checks.

Targets and results
~~~~~~~~~~~~~~~~~~~

Both grades side by side, each from its own clean build (release 1.2's from
the clean build of commit ``5c5ca14``, release 1.3's from the clean build of
run record Sign-off of release 1.3 from a clean checkout).  The own checks
gave the figures that are not the sign-off's: flat timing (``make
flat-timing-1-2``, ``make flat-timing-1250``), the idle ratio (``make
idle-power-1-2``, ``make idle-power-1250``), the SLVT share (``make
check-slvt-1-2``, ``make check-slvt-1250``), the channels (``make
check-channels-1-2``, ``make check-channels-1250``), the full scan shift
(``make scan-shift-1-2``, ``make scan-shift-1250``) and the outline against
release 1.2's LEF and straps (``make check-lef-dropin-1250``).  The MACs a
cycle are the bench's, and the same on the final netlists (``make
netlist-throughput-1-2``, ``make netlist-throughput-1250``).  The latency is
that of the specification (Pipeline).

==================================  ==================  ===============  ===============
target                              required            1.125 GHz        1.25 GHz
==================================  ==================  ===============  ===============
setup at SS, tile                   >= 0                +67.0 ps         +22.7 ps
hold at FF, tile                    >= 0                +9.8 ps          +9.9 ps
setup at SS, engine                 >= 0                +29.7 ps         +9.9 ps
hold at FF, engine                  >= 0                +6.8 ps          +6.4 ps
flat timing, setup at SS            >= 0                +24.3 ps         +12.14 ps
flat timing, hold at FF             >= 0                +5.85 ps         +6.50 ps
port skew at SS (at FF)             at most 40 ps       11.0 (11.9) ps   14.4 (13.0) ps
clock insertion at SS, engine       none                406 ps           435 ps
clock insertion at SS, tile         none                232 ps           237 ps
clock slew at TT                    at most 60 ps       45.4 ps          34.4 ps
power at TT on the workload         none                190.1 mW         213.2 mW
idle power ratio at TT              at most 15%         8.42%            10.07%
static IR drop of the engine        at most 2.4%        1.86%            2.05%
cells of the engine, synthesis      at most 36,000      28,469           29,458
standard-cell area of the engine    none                8,794 um2        9,131 um2
SLVT share, tile and engine         at most 32%         2.2%, 9.8%       6.0%, 16.8%
utilization of the tile             58% at synthesis,   60%              60%
                                    60% final (1.0)
engine outline (um)                 226.152 x 246.78    as required      as required
channels between tiles              at most 10 um       9.724 um         9.724 um
full scan shift, every chain        passes              2,523 cycles     2,484 cycles
MACs a cycle, G = 16, 64 and 33     128                 128.0            128.0
latency, index read to acc. write   at most 10 cycles   7                7
==================================  ==================  ===============  ===============

Listed misses
~~~~~~~~~~~~~

* The sign-off's mutant runs count five survivors at the grade's levels
  (engine 13 in ``pce_sram_1r1w``, 30 in the tile's root enable and 98 in
  the issue gate's reset term; tile 10 and 91), all in RTL that the grade did
  not change and within the bars.  The grade's own checks in
  ``tests/grade_1250`` catch each of them on a copy with the mutant (run
  record Checks of the 1.25 GHz grade).  They check the specification's
  reset, stall and test-mode rules, bound into the RTL, with a short bench
  for the reset and test-mode states (``make grade-checks``, and ``make
  grade-checks-probe`` for the mutant copies).  They cannot run in the
  sign-off's mutant runs, which simulate a flattened model in which the
  modules that they bind to do not exist, so the sign-off's figures are
  unchanged.
* Branch coverage is 99.7%: the drain's held-port alternative of the read
  select (``pce_drain.sv`` line 252 of the grade's copy) cannot take its pop
  branch, because a held port has a beat.
* Bump pattern, placed cells and chunkings outside the rule, as for
  release 1.1 below.

Deliverables
~~~~~~~~~~~~

The grade's hand-off views (``make handoff-1250``, PASS with 15 files of
the engine), the integration guide's figures of the grade (Bluefin-PCE
integration guide, Measured figures of the 1.25 GHz grade), the MACs a
cycle on the final netlists and the release runs were made in the build of
the uninterrupted run, after its ``make signoff``.

Release 1.2
-----------

Release 1.2 is a physical ECO of release 1.1's engine, and it changes no
function.  It rebuilds the clock trees of the two gates that release 1.1
added, beside their kin and from a tap of their own, replaces the chains of
hold buffers at the DMA input pins by delay cells that every load of a bit
shares, and stitches release 1.1's flops into the scan chains as whole runs
of their gated net (run record Physical ECO of release 1.2).  The RTL and
testbench are release 1.1's, locked with the patches in ``eco/``, and the
tile is release 1.0's.  Release 1.2 is the layout of commit ``bf2bfec``.

The release closes release 1.1's long scan chains, the late clocks of its
new gates, its DMA hold buffers and its thin flat hold.

Verdicts
~~~~~~~~

==================  ============================  ============================
configuration       ``signoff run``               ``signoff run --release``
==================  ============================  ============================
``pce_tile``        SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
``pce_engine``      SIGNOFF PASS, 30 checks       (release 1.0's layout)
``pce_engine_eco``  SIGNOFF PASS, 31 checks       (release 1.1's layout)
``pce_engine_1_2``  SIGNOFF PASS, 31 checks       SIGNOFF PASS, 31 checks
==================  ============================  ============================

``make signoff`` from a clean checkout with an empty build folder rebuilt
and signed off the tile, release 1.0's engine, release 1.1 and release 1.2,
and every own check passed on both ECO databases.  Release 1.2's stage then
ran again in the same build with its DMA delay cells aimed at a 16 ps margin
(commit ``bf2bfec``), and passed its sign-off (30 checks with ``--record``)
and its own checks again (run record Sign-off of release 1.2 from a clean
checkout).  Releases 1.0 (commit ``3738125``) and 1.1 (commit ``cc22411``)
still rebuild, because the tile's and both engines' final DEFs of this build
are byte-equal to those of release 1.1's clean build.

Every own check ran on release 1.2's database and passed: the four-state
reset check, the SLVT share, the channel widths, router M1 beside the cells'
V0 cuts, the scan shift through every chain, the idle power ratio and flat
timing across the hierarchy.  The clock slew is the sign-off command's
``clocks`` check.

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  ==================  ===============  ===============
target                              required            release 1.1      release 1.2
==================================  ==================  ===============  ===============
engine setup at SS                  >= +25.0 ps         +25.0 ps         +29.7 ps
engine hold at FF                   >= +4.2 ps          +4.2 ps          +6.8 ps
flat timing, setup at SS            >= +22.6 ps         +22.6 ps         +24.3 ps
flat timing, hold at FF             >= +5.0 ps          +1.37 ps         +5.85 ps
port skew at the registers          at most 10 ps       32.5 ps          11.9 ps, missed
new gates' sinks against kin, SS    within 5 ps         +7.0, +18.4 ps   +0.4, -3.6 ps
longest core scan chain             at most 2,226       2,406            2,223
full shift                          none                2,706 cycles     2,523 cycles
hold buffers, DMA class             at most 682         1,365            443
hold buffers, scan links            at most 1,162       1,162            961
hold buffers in all                 none                3,063            1,948
clock slew at TT                    at most 60 ps       35.1 ps          45.4 ps
static IR drop of the engine        at most 2.4%        1.86%            1.86%
SLVT share of the engine            at most 32%         9.6%             9.8%
MACs a cycle, G = 16, 64 and 33     128                 128.0            128.0
idle power ratio at TT              at most 15%         8.38%            8.42%
power at TT on the workload         none                190.3 mW         190.1 mW
placed cells of the engine          none                50,731           49,646
cells added, removed, moved         none                2,467, 612, 11   478, 1,563, 2
nets rerouted                       none                6,059            4,180
==================================  ==================  ===============  ===============

The figures come from the clean run of ``make signoff`` and the run of
release 1.2's stage that followed it in the same build (run record Sign-off
of release 1.2 from a clean checkout).  The new gates' offsets of release 1.2
are read in the layout session with the constraints' mean-arrival helper,
those of release 1.1 by its run record; the sign-off command reports only
the port skew.  The bounds of the scan chain and the hold buffers are those
set for release 1.2 against release 1.1.  The longest core chain may be at
most 2% above the mean chain length of 2,182.8 flops, and release 1.2's is
1.8% above it.  The MACs a cycle come from the bench runs ``workload``
(``G = 16``, ``N = 64``), ``g64`` and ``unequal`` (``G = 33`` in chunks of
17 and 16, ``N = 15``), and are the same on the final netlists (``make
netlist-throughput-1-2``).

The same clean build gave these figures of release 1.2 and its tile:

==================================  ======================  ===================================
target                              required                release 1.2
==================================  ======================  ===================================
tile setup at SS, hold at FF        >= 0                    +67.0 ps, +9.8 ps
clock slew of the tile at TT        at most 60 ps           24.5 ps
static IR drop of the tile          at most 0.5%            0.24%
DRC                                 no judged marker        none at either level, and no
                                                            router M1 beside a V0 (``make
                                                            check-m1-access-1-2``)
power of tiles and memories, TT     none                    163.8 of the 190.1 mW
LANES                               3 to 4                  4 (run record First synthesis and
                                                            the lane count)
cells after synthesis               tile 24,000 planned,    tile 8,443, engine 28,469
                                    engine 18,000
placed cells                        about 210,000 (the      engine 49,646, and eight tiles of
                                    specification's         10,370
                                    estimate)
cells resized by the ECO            none                    0
engine outline                      at most 56,900 um2      226.15 x 246.78 um, 55,810 um2, as
                                                            release 1.0
channels between tiles              at most 10 um           9.724 um (``make check-channels-1-2``)
SLVT share of the tile              at most 32%             2.2% (``make check-slvt-1-2``)
coverage, lines and branches        90%                     100% and 100% at both levels
mutants caught                      85% and 70%             tile 29 of 30 and 19 of 20, engine
                                                            28 of 30 and 19 of 20
rebuild repeatability               equal results           release 1.1's and release 1.2's
                                                            DEFs byte-equal between the
                                                            working and the clean build
==================================  ======================  ===================================

Listed misses
~~~~~~~~~~~~~

* Port skew.  Sign-off reports 11.9 ps at FF (11.0 ps at SS) against the
  10 ps asked of release 1.2.  The flops of the two rebuilt clock trees lie
  farther apart than their kin's, so their arrivals spread over 13 ps
  against 4, and ten trials of taps, placement and sizing (run record
  Physical ECO of release 1.2) left entry 5's earliest flop 11.9 ps before
  the mean.  The bound of the sign-off command is 44.5 ps.
* Bump pattern, placed cells and chunkings outside the rule, as for
  release 1.1 below.

Weaknesses
~~~~~~~~~~

These weaknesses of releases 1.0 to 1.2 fail no check:

* Five mutants survive (engine 13, 28 and 95, which release 1.1's draw
  numbers 13, 28 and 99, and tile 10 and 91).  Each is argued unobservable
  at the ports (Engine testbench guide, Survivors).
* The loader's hold on a released bank is reached by no run (design review
  S2).
* The memory views are typical only, so memory power, IR drop and memory
  paths are estimates.
* The DMA input ports still take a delay at each pin, because their
  minimum delay is 0 at the mean clock arrival.
* Release 1.1's flops went as runs to the nearest chains with room, between
  the runs whose mean row band brackets theirs.  The chains were not
  restitched as a whole, and the lengths of the new links were not measured.
* Release 1.2's stage ran again after the clean ``make signoff`` in the same
  build, not in a second clean run.  The uninterrupted run of release 1.3
  later rebuilt its layout byte for byte.
* The equivalence checker of the flow tools guide did not decide the whole
  engine within 30 minutes, so the proof of the ECO netlists against the
  patched RTL rests on the sign-off command's ``rtl`` and ``equiv`` checks.

Deliverables
~~~~~~~~~~~~

``make handoff`` writes the engine's files from release 1.2's database and
the tile's from release 1.0, in the same forms as release 1.0, and ``make
integration-figures`` writes the integration guide's tables from them.

Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0's engine.  It segments the
buffers by index words, so that every layer of 64 or more output channels
whose chunks follow the chunk rule sustains 128 MACs a cycle, and it lets
the drain ask for read slots when it has fallen a unit behind (Bluefin-PCE
specification, Buffers and segments and Drain).  The RTL change is the
patches in ``eco/`` over the locked release 1.0 RTL, and the layout is a
scripted ECO on release 1.0's routed engine (run record Functional ECO of the
routed engine).  The tile is release 1.0's.  Release 1.1 is the layout of
commit ``cc22411``.

The release closes the review of the change (design review rows U1 to U8),
the patches (locked with release 1.0's RTL) and the engine testbench's runs
(twelve runs, nine directed runs of release 1.1 and the sweep).

Verdicts
~~~~~~~~

==================  ============================  ============================
configuration       ``signoff run``               ``signoff run --release``
==================  ============================  ============================
``pce_tile``        SIGNOFF PASS, 27 checks       SIGNOFF PASS, 27 checks
``pce_engine``      SIGNOFF PASS, 29 checks       (release 1.0's layout)
``pce_engine_eco``  SIGNOFF PASS, 30 checks       SIGNOFF PASS, 30 checks
==================  ============================  ============================

Every own check of ``make signoff`` ran on the ECO's database and passed:
the four-state reset check, the SLVT share, the channel widths, router M1
beside the cells' V0 cuts, the scan shift through every chain, the idle
power ratio and flat timing across the hierarchy.  The clock slew is the
sign-off command's ``clocks`` check.

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  ==================  =============  ===============
target                              required            release 1.0    release 1.1
==================================  ==================  =============  ===============
engine setup at SS                  >= 0                +28.2 ps       +25.0 ps
engine hold at FF                   >= 0                +6.0 ps        +4.2 ps
flat timing, setup at SS            >= 0                +24.2 ps       +22.6 ps
flat timing, hold at FF             >= 0                +5.97 ps       +1.37 ps
clock slew at TT                    at most 60 ps       30.3 ps        35.1 ps
static IR drop of the engine        at most 2.4%        1.86%          1.86%
SLVT share of the engine            at most 32%         9.9%           9.6%
MACs a cycle, G = 16, N = 64        128                 128.0          128.0
MACs a cycle, G = 64, N = 64        128                 128.0          128.0
MACs a cycle, G = 33, N = 15        128                 124.2          128.0
sweep, G 16 to 64, N 3, 15, 64      128                 32 of 147      all 147 at
                                                        under          128.000
idle power ratio at TT              at most 15%         8.39%          8.38%
power at TT on the workload         none                189.8 mW       190.3 mW
synthesized cells of the engine     at most 36,000      27,458         28,469
placed cells of the engine          none                48,876         50,731
cells added, removed, resized       none                               2,467, 612, 11
cells moved, nets rerouted          none                               11, 6,059
==================================  ==================  =============  ===============

The figures of release 1.1 come from the sign-off of the ECO and its own
checks in the clean run of ``make signoff`` (run record Sign-off of
release 1.1 from a clean checkout), and those of release 1.0 from its clean run
below.  The sweep of release 1.0 ran its RTL in the simulator.

Listed misses
~~~~~~~~~~~~~

* Bump pattern and placed cells, as for release 1.0 below.
* Chunkings outside the rule.  A chunk of over 31 groups can make the drain
  take slots at ``N = 3``, and a chunk far shorter than the others can leave
  the activation writer behind at a cut (design review U4 and U5).  The
  requirement of 128 MACs a cycle is met for the chunk rule that the NPU
  software uses.

Deliverables
~~~~~~~~~~~~

``make handoff`` wrote the engine's files from the ECO's database and the
tile's from release 1.0, in the same forms as release 1.0.

Release 1.0
-----------

Release 1.0 is the ``pce_engine`` hard macro with its eight ``pce_tile``
blocks as built from commit ``3738125``. One ``make signoff`` on a clean
checkout of that commit rebuilt both levels from the frozen RTL (commit
``0e13f46``) and signed both off. The hand-off views, the throughput on the
final netlists and the integration figures were made from the same build.
Later commits change documents and checks only, so every build of them
gives the same layouts.

The release closes the specification, the interface, the integration guide,
the design review, the C model and its cases, the RTL (locked), the tile
testbench (three runs), the constraints by mode, synthesis, and both levels
from RTL to GDS with scan, clock gating and clock trees.

Verdicts
~~~~~~~~

==============  ========================  ==========================
level           ``signoff run``           ``signoff run --release``
==============  ========================  ==========================
``pce_tile``    SIGNOFF PASS, 27 checks   SIGNOFF PASS, 27 checks
``pce_engine``  SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks
==============  ========================  ==========================

Every own check of ``make signoff`` passed: the four-state reset check, the
SLVT share, the channel widths, router M1 beside the cells' V0 cuts, the
scan shift through every chain of both levels, the idle power ratio and
flat timing across the hierarchy.

Deliverables
~~~~~~~~~~~~

``make handoff`` writes them into ``build/handoff/LEVEL/`` and checks each
against the final netlist's ports.

===============================  ===========================================
file                             content
===============================  ===========================================
``LEVEL.gds``                    layout; the engine's with the tile merged
``LEVEL.lef``                    abstract with pins, obstructions and supply
``LEVEL_SS.lib``, ``_TT``,       timing models of the routed level, one
``_FF``                          corner a session
``LEVEL.v``                      final netlist with the scan chains stitched
``LEVEL_SS.spef``, ``_TT``,      parasitics of the sign-off extraction
``_FF``
``LEVEL_MODE_CORNER.sdc``        stand-alone constraints of modes ``func``
                                 and ``shift`` at each corner, port delays
                                 as numbers
===============================  ===========================================

The C model builds and runs with ``make model`` (Bluefin-PCE specification,
Reference model). The integration guide gives what an NPU integrator needs,
with the figures generated from this build.

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  ==================  ===================================
target                              required            release 1.0
==================================  ==================  ===================================
core clock at SS                    889 ps, setup >= 0  tile +67.0 ps, engine +28.2 ps
hold at FF                          >= 0                tile +9.8 ps, engine +6.0 ps
flat timing across the hierarchy    >= 0                setup +24.2 ps, hold +5.97 ps
static IR drop                      tile 0.5%, engine   tile 0.24%, engine 1.86%
                                    2.4%
SLVT share                          at most 32%         tile 2.2%, engine 9.9%
channels between tiles              at most 10 um       9.724 um
engine outline                      at most 56,900 um2  55,810 um2
tile outline                        3,360 to 3,500 um2  3,427.6 um2
sustained MACs a cycle, G = 16      128                 128.0 (bench and final netlists)
MACs a cycle, G = 64                128                 128.0
MACs a cycle, G = 33, N = 15        128                 124.2, missed
idle power ratio at TT              at most 15%         8.39%
power at TT on the workload         none                189.8 mW
placed cells                        about 210,000       131,836
==================================  ==================  ===================================

The figures come from the clean run (run record Sign-off from a clean
checkout) and its follow-on targets (run record Measured deliverables on the
final netlists).

Listed misses
~~~~~~~~~~~~~

The pending list of the sign-off configuration holds each of these under a
project key that the sign-off command does not judge.

* Throughput at unequal chunks. A layer whose groups have no split into
  equal chunks of 16 to 31 groups waits ``S*(Cm - G_last)`` cycles a block,
  worst at ``G = 33`` in chunks of 17 and 16 with ``N = 15`` (124.2 MACs a
  cycle, 2.9% under the requirement). A fix needs the loader and the issue
  changed (design review T3).
* Bump pattern. The IR drop of 1.86% rests on an assumed bump pattern
  (interleaved 50 um grids of each rail, 16 um pads over the M9 straps), not
  on the NPU's drawing.
* Placed cells. The two levels hold 131,836 placed cells against the
  specification's estimate of about 210,000, because the tile synthesized to a
  third of its estimate. Nothing is padded.
* Liberty in shift mode. The engine's Liberty views are written from the
  layout-mode constraints, with ``test_mode`` and ``scan_en`` free. In shift
  mode, where both are held at 1, the view puts ``drn_valid`` 25.1 ps
  (SS) and 28.2 ps (FF) later than flat timing, and ``make
  handoff-liberty-check`` (limit 20 ps) fails there. In func mode the same
  arc agrees within 3.8 ps and every port within 13.9 ps. The cause was
  traced later: the view carries the func-only path from the core reset
  synchronizer and is pessimistic in shift mode, and the check now judges
  each bus in its worst mode (run record Engine Liberty views in shift
  mode).

Weaknesses that do not fail a check are listed with release 1.2 above.
