Sign-off of release 1.5 from a clean checkout
=============================================

Release 1.5 adds its own clock-gate ECO of release 1.2's engine, so ``make
signoff`` now rebuilds and signs off eight levels.  Once release 1.2 is laid
out, it runs three chains side by side (``make -j 3``, each sign-off on five
threads): releases 1.2 and 1.4, then the checks of release 1.5 that read
release 1.4's runs; release 1.5's ECO, sign-off and its other own checks;
and the 1.25 GHz grade.  Each chain writes its verdicts for the target's
summary.

The run
-------

``make signoff`` ran in a fresh clone of commit ``42573f7`` with an empty
build folder, from 20:23:10 to 23:19:08 (2 h 56 min), beside sign-off and
own-check runs of the working build and a CI rehearsal.  An earlier start
of the same kind was stopped after five minutes, because release 1.5 had no
row in ``runs/signoff.csv`` yet, which its ``record`` check needs.  The run
rebuilt every level from the locked RTL and the patched copies, signed each
off and ran every own check::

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
    own checks of release 1.4: FAIL: check-macro-clocks-1-4
    own checks of release 1.5 beside release 1.4: PASS
    signoff: tile 0, engine 0, own checks 0, eco 0, own checks of the eco 0,  release 1.2 layout 0, release 1.2 0,
      own checks of release 1.2 0,  release 1.4 0, own checks of release 1.4 2, release 1.5 0,  own checks of
      release 1.5 0 and 0, 1.25 GHz tile 0,  1.25 GHz engine 0, own checks of the 1.25 GHz grade 0 (0 is a pass)
    make: *** [Makefile:612: signoff] Error 1
    signoff exit 2

Every level gave SIGNOFF PASS.  ``pce_engine_1_5`` counts 31 checks, its
``record`` compared with the row of the working build.  Every own check
passed but release 1.4's ``make check-macro-clocks-1-4``, whose misses stay
listed (``macro_clock_window_1_4``), so the recipe's test failed and ``make
signoff`` exited 2, as it did for release 1.4's clean run.

All eight final DEFs are byte-equal to the earlier builds': the seven of
release 1.4's uninterrupted run (``543d2e4a``, ``274969e5``, ``ef946a82``,
``ad903014``, ``82bcbb00``, ``2c315d7f``, ``fc42c65d``), so releases 1.0 to
1.4 rebuild byte for byte, and release 1.5's of the working build
(``36e26e38``).  Of the 118 figures of ``pce_engine_1_5``, all but the RTL
simulation's run time equal the working build's.

Release 1.5's own checks
------------------------

=============================  ==========================================================
check                          result in the clean build
=============================  ==========================================================
SLVT share                     PASS, 9.8% of the engine's cells
channels, M1 beside V0         PASS
scan shift                     PASS, 17 chains
idle power                     PASS, 5.089 mW of cells and memories, ratio 4.67%
flat timing                    PASS, setup +24.82 ps at SS, hold +6.20 ps at FF
register file ends             PASS, write hold at FF +7.7 -> +10.3 ps, read cone setup at
                               SS +36.7 -> +38.1 ps; its probe fails as it should
macro clock branches           PASS, pin slew 35.3 ps, gate clock pin slew 19.5 ps; 505
                               sinks below the changed nets within +0.13 to +0.87 ps; its
                               probe on release 1.4 fails with 21 violations
gates' power                   gates 0.452 mW, 312 repair and tree cells 0.282 mW (release
                               1.4: 0.437 and 0.144 mW)
hold cells by class            written
netlist throughput             PASS, 128.000 at G = 16, 64 and 33
LEF drop-in against 1.2        PASS
=============================  ==========================================================

Release 1.4's own checks, and the figures of releases 1.2 and 1.4, came
out as in its own clean run.

After the run
-------------

In the same build, after ``git pull`` of the later records (no layout
input changed): ``make handoff-1-5`` (``handoff: pce_engine: PASS, 15
files``), and ``make integration-figures``, whose tables equal the
committed ``doc/integration_figures.rst`` but for the commit named in each
source line.  Release 1.5's release run (``signoff run --release``,
SIGNOFF PASS with 31 checks) was made in the working build on the same
layout (``36e26e38``).
