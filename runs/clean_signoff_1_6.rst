Sign-off of release 1.6 from a clean checkout
=============================================

Release 1.6 adds the 1.25 GHz grade's engine with release 1.4's register
file gates, laid out from its own synthesis, so ``make signoff`` now
rebuilds and signs off nine levels.  Once release 1.2 is laid out, it runs
three chains side by side (``make -j 3``, each sign-off on five threads):
releases 1.2 and 1.4, then the checks of releases 1.5 and 1.6 that read
release 1.4's runs; release 1.5's ECO, sign-off and own checks, then
release 1.6's layout, once the grade's chain has laid out the grade, its
sign-off and its own checks, once the grade is signed off; and the 1.25
GHz grade.  Each chain writes its verdicts for the target's summary.

The run
-------

``make signoff`` ran in a fresh clone of commit ``80b5422`` with an empty
build folder, from 01:57:08 to 05:25:58 (3 h 29 min), beside a CI rehearsal,
the release run of release 1.6 and own-check runs of the working build.
Release 1.6's ``record`` check compared with the row that its first
sign-off in the working build wrote.  The run rebuilt every level from the
locked RTL and the patched copies, signed each off and ran every own
check::

    SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: PASS
    SIGNOFF PASS pce_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of the ECO: PASS
    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_1_5: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of release 1.2: PASS
    own checks of release 1.5 on its own: PASS
    SIGNOFF PASS pce_engine_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the 1.25 GHz grade: PASS
    SIGNOFF PASS pce_engine_1_4: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_1250_1_6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of release 1.4: FAIL: check-macro-clocks-1-4
    own checks of release 1.6 on its own: PASS
    own checks of release 1.5 beside release 1.4: PASS
    own checks of release 1.6 beside release 1.4: PASS
    signoff: ... release 1.4 0, own checks of release 1.4 2, release 1.5 0, own checks of release 1.5 0
      and 0, 1.25 GHz tile 0, 1.25 GHz engine 0, own checks of the 1.25 GHz grade 0, release 1.6 0,
      own checks of release 1.6 0 and 0 (0 is a pass)
    signoff exit 2

All nine levels gave SIGNOFF PASS, ``pce_engine_1250_1_6`` with 30 checks.
Every own check passed but release 1.4's ``make check-macro-clocks-1-4``,
whose misses stay listed (``macro_clock_window_1_4``), so the recipe's test
failed and ``make signoff`` exited 2, as in the clean runs of releases 1.4
and 1.5.

All nine final DEFs are byte-equal to the working build's: ``543d2e4a``
(``pce_tile``), ``274969e5`` (``pce_engine``), ``ef946a82`` (release 1.1),
``ad903014`` (release 1.2), ``fc42c65d`` (release 1.4), ``82bcbb00``
(``pce_tile_1250``), ``2c315d7f`` (release 1.3), ``36e26e38`` (release
1.5) and ``dd919646`` (release 1.6).  Releases 1.0 to 1.5 therefore
rebuild byte for byte, as their earlier clean runs recorded.

Release 1.6's own checks
------------------------

=============================  ==========================================================
check                          result in the clean build
=============================  ==========================================================
SLVT share                     PASS, 18.5% of the engine's cells
channels, M1 beside V0         PASS
scan shift                     PASS, 35,019 scan flops on 17 chains
idle power                     PASS, 5.921 mW of cells and memories, ratio 5.14%
flat timing                    PASS, setup +3.95 ps at SS, hold +7.03 ps at FF
netlist throughput             PASS, 128.000 at G = 16, 64 and 33
LEF drop-in against 1.2        PASS
macro clocks, rebuilt          PASS, pin slew 38.8 ps, gate clock pin slew 33.0 ps, gates
                               within 9.79 um, no gate above a port register, pin edges
                               -30.3 to -2.7 ps against release 1.3; its probe on
                               release 1.4 fails with 45 violations
register file ends             PASS, write hold at FF +8.2 -> +13.2 ps, read cone setup
                               at SS +33.5 -> +56.9 ps, gating +100.0 / +97.7 ps; its
                               probe fails as it should
gates' power                   0.489 mW on the workload
bench and gate bench           PASS, reset check, 21 bench runs, register file bench,
                               the grade's checks, 4 gate bench runs and 3 probes
=============================  ==========================================================

After the run
-------------

Release 1.6's release run (``signoff run --release``, SIGNOFF PASS with 30
checks), ``make handoff-1250-1-6`` (``handoff: pce_engine: PASS, 15
files``) and ``make integration-figures-1250`` were made in the working
build on the same layout (``dd919646``).  ``make gating-planned-1-6``, its
probe and ``make ends-tables-1-6`` were added after commit ``80b5422`` and
ran in the working build only.
