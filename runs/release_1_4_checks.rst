Checks of release 1.4's sources
===============================

Release 1.4's patched sources (``make release-1-4-sources``) in a working
build.  These runs were made before release 1.4 had a layout, so only the
source checks ran; the sign-off of the layout is in the run record
Clock-gate ECO of release 1.4.  Every simulator run is at 0.889 ns.

Arming of the gate checks
-------------------------

The first source run of the sign-off failed on the first version of the
patch::

   FAIL  design       13 of 14 items passed, 5 s
           fail rtl/system_tasks: 1 system tasks outside assertions: .../pce_sram_1r1w.sv:64 $isunknown
   ERROR mutants      0 of 1 items passed, 5 s
           error run: Yosys cannot read the RTL: ERROR: Design elaboration failed

The wrapper armed its two assertions with ``$isunknown`` in an ``if``
outside them, and the RTL readers of the sign-off, which skip assertions,
stop on it (``unsupported system task '$isunknown'``).  The patch now keeps
the test inside each assertion: a check holds while its signals are
unknown, before the first reset, and judges the same cycles.  The design's
logic is not touched, and the synthesized netlist of the engine is byte-equal
to that of the first version.  ``design`` then passed 14 of 14.

Bench runs against release 1.1
------------------------------

``make bench-1-4``: the twelve runs of the locked bench and release 1.1's
nine directed runs pass.  ``make bench-compare-1-4`` runs them again on
release 1.4 and on release 1.1: all 42 pass, and all 21 log pairs are equal
line for line (11 to 387 lines).  The comparison, like the grade's, masks
nothing.  ``make sweep-1-4`` gives 128.000 MACs a cycle for each of the 147
layers (``G`` 16 to 64 at ``N`` 3, 15 and 64), in a log equal to that of
``make eco-sweep``.  ``make reset-check-1-4`` passes with the same lines as
``make reset-check-eco``.

The register files' read data is now held, instead of inverted, in a cycle
after one without a read.  To see that nothing uses it, a scratch copy of the
wrapper drove ``read_data`` to X in every cycle after an edge without a read:
all 21 runs passed with logs equal to release 1.1's.  The same copy with X
in every cycle failed every run (``drain mismatch ... got x``), so the
injection reached the data path.

Seen failing:

=============================  ===========================================  =====================================
check                          bad copy                                     result
=============================  ===========================================  =====================================
``bench-compare-1-4``          ``pce_sync`` with three flops                every run passes, 21 of 21 logs
                                                                            differ, exit 2
``sweep-1-4``                  probe ``read_gate_without_drain``            ``BENCH FAIL: 20 errors in test
                                                                            sweep``, exit 2
``reset-check-1-4``            ``pce_drain`` without the reset of           ``drn_valid is unknown at 74000 ns
                               ``reading``                                  after both resets``, exit 2
=============================  ===========================================  =====================================

The failing comparison was run as::

   make bench-compare-1-4 RELEASE_1_4_RTL_DIR=build/release_1_4/compare_probe/rtl \
     RELEASE_1_4_RUNS_DIR=build/release_1_4/compare_probe

and its first lines of comparison were::

   workload seed 1: logs differ, first at line 5
     release 1.1: [7728.077 ns] layer 0 workload drained: 384 beats checked
     release 1.1: [7748.837 ns] 786432 MACs in 6144 cycles, blocks 1 to 6
     release 1.4: [7728.966 ns] layer 0 workload drained: 384 beats checked
     release 1.4: [7753.837 ns] 786432 MACs in 6144 cycles, blocks 1 to 6

The reset check prints ``$time`` in picoseconds under an ``ns`` label
(``Time: 73870``), in the locked reset bench.

Gate checks and their probes
----------------------------

``make gate-check-probe-1-4``::

   probe read_gate_without_drain: caught, 17 of 21 runs fail, 17 with 'pce_sram_1r1w: read with the read clock gated off'
   probe write_gate_late: caught, 21 of 21 runs fail, 21 with 'pce_sram_1r1w: write with the write clock gated off'

Without the drain term the read gate still opens for every read of an
operation.  In ``workload``, ``g64``, ``reset_cross`` and ``idle`` every
read-back of the drain also falls while an operation is in e5, so they pass.
The 17 that fail also report drain mismatches, because the drain's
read-back gets held data.  The target itself failed when a probe was paired with the
other port's message (``NOT CAUGHT by the wrapper's check, 17 of 21 runs fail
without ...``) and on a patch that changes only a comment (``NOT CAUGHT,
every run passed``), exit 2 each.

Sign-off source runs
--------------------

``signoff run signoff/pce_engine_1_4.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/signoff/v14_sources``,
three times:

========  =====================  ======  ======  =====  ========  ===============  ==============
run       sources                lock    design  bench  coverage  mutants, all     mutants,
                                                                                   control
========  =====================  ======  ======  =====  ========  ===============  ==============
1         first version          PASS    FAIL    PASS   PASS      ERROR            ERROR
2         checks armed on a      PASS    PASS    PASS   PASS      28 of 30, 93.3%  19 of 20, 95.0%
          reduction
3         the same, with         PASS    PASS    PASS   PASS      29 of 30, 96.7%  19 of 20, 95.0%
          ``pce_regfile_tb``
4         the released patch     PASS    PASS    PASS   PASS      29 of 30, 96.7%  19 of 20, 95.0%
          (checks inside the
          assertions), full
          sign-off of release
          1.4's layout
========  =====================  ======  ======  =====  ========  ===============  ==============

Run 4 is the full sign-off of release 1.4's layout (run record Clock-gate
ECO of release 1.4).  Its draw left survivors 28 (all) and 99 (control),
and the design's own bench alone catches 93.3% and 95.0%; mutant 12 is
caught only by ``pce_regfile_tb``.  ``bench`` passed 16 of 16 items each
time.  Coverage is 612 of 612 lines
and 255 of 255 branches (100%) in every run, by the design's own bench
alone.  One mutant of each draw was proved equivalent and replaced
(``advance`` stuck at 1 for ``unit_e6``, and ``pass_last`` inverted in
``pce_issue``).  Runs 2 and 3 drew the same mutants.

Survivors of run 2:

======  =========================  ===================================================  ==============
mutant  place                      change                                               in run 3
======  =========================  ===================================================  ==============
12      ``pce_sram_1r1w.sv:28``    ``~test_mode`` stuck at 1 in ``write_enable &        caught by
                                   ~test_mode`` of ``u_acc2``                           ``pce_regfile_tb``
28      ``pce_tile.sv:48``         ``rst | idx_valid`` stuck at 0 in the root enable    survives
                                   of ``u_tile7``
99      ``pce_issue.sv:349``       ``rst`` stuck at 0 in the issue gate's enable        survives
======  =========================  ===================================================  ==============

Mutant 12 is the write-side counterpart of release 1.0's mutant 13, and no
run of the locked bench sets ``test_mode``.  ``tests/release_1_4/pce_regfile_tb.sv``
checks at the engine's ports that a write falling in a test-mode window is
lost (its README gives the trials).  On the RTL it passes::

   window at 32 cycles after the last DMA beat: 12 words written, 52 kept, 0 other
   ...
   window at 80 cycles after the last DMA beat: 58 words written, 6 kept, 0 other
   window at 88 cycles after the last DMA beat: 64 words written, 0 kept, 0 other
   7 windows kept words (208 words), 3 fell after the last write

In run 3 the sign-off's mutant 12 failed it at the first window (``12 words
written, 0 kept, 52 other``), and ``make regfile-bench-probe-1-4`` fails it
with the same change in all twelve wrappers.  A first version of the bench
opened windows from 16 cycles on and failed on the RTL: until about 28
cycles the drain FIFO still takes results directly, and a window spoils
those through the buffer reads it blocks.

Mutants 28 and 99 are outside the wrapper and the new enable, in RTL that
release 1.4 does not change.  They are release 1.0's 28 and 95 (the grade's
30 and 98), and the Engine testbench guide (section Survivors) shows why no
run at the engine's ports can see them.  The grade's bound checks catch
both, but they are bound into the grade's RTL and do not run here.

Open
----

* The share that binds at a release is the design's own bench alone, 93.3%
  and 95.0%: an extra bench does not count there, so mutant 12 stays a
  survivor of the release figure, above the bar of 85%.
* ``make ci`` was not run as a whole.  ``make ci-checks-1-4`` passed, and
  ``make ci-bench-1-4 SIGNOFF_CORES=4`` gave ``SIGNOFF PARTIAL`` with
  ``lock``, ``design`` and ``bench`` passed.
* Reads in test mode and the gates' ``scan_en`` pin have no check of
  release 1.4's own.
