Sign-off of release 1.4 from a clean checkout
=============================================

Release 1.4 adds the clock-gate ECO of release 1.2's engine, so ``make
signoff`` now rebuilds and signs off seven levels.  Once release 1.2 is laid
out, it signs off releases 1.2 and 1.4 in one chain and the 1.25 GHz grade in
another, side by side (``make -j 2``), and each chain writes its verdicts
for the target's summary.

The run
-------

``make signoff`` ran in a fresh clone of commit ``d7aabf4`` with an empty
build folder, from 14:48:57 to 17:17:26 (2 h 28 min), beside a CI
rehearsal, two trial sessions of the ECO with one partial sign-off, and
short simulator runs.
It rebuilt every level from the locked RTL and the patched copies, signed
each off and ran every own check::

    SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: PASS
    SIGNOFF PASS pce_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of the ECO: PASS
    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of release 1.2: PASS
    SIGNOFF PASS pce_engine_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the 1.25 GHz grade: PASS
    SIGNOFF PASS pce_engine_1_4: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of release 1.4: FAIL: check-macro-clocks-1-4
    signoff: tile 0, engine 0, own checks 0, eco 0, own checks of the eco 0,  release 1.2 layout 0, release 1.2 0,
      own checks of release 1.2 0,  release 1.4 0, own checks of release 1.4 2, 1.25 GHz tile 0,  1.25 GHz engine 0,
      own checks of the 1.25 GHz grade 0 (0 is a pass)

Every level gave SIGNOFF PASS.  ``pce_engine_1_4`` counts 31 checks, one
more than its recording run in the working build, because its ``record``
check now compared its figures with ``runs/signoff.csv`` and passed.  Every
own check passed but ``make check-macro-clocks-1-4``, whose misses are
listed in ``signoff/pending`` (``macro_clock_window_1_4``), so ``make
signoff`` exited 2::

    macro clocks: FIGURE worst slew 63.037 ps (u_accum.u_slice0.g_macros.u_acc2.u_macro/wclk, SS), window 60 ps
    macro clocks: FIGURE edge shift -24.913 ps (u_accum.u_slice3.g_macros.u_acc10.u_macro/rclk, SS) to +14.910 ps
      (u_accum.u_slice1.g_macros.u_acc4.u_macro/wclk, FF), window -5 to +0 ps
    macro clocks: FAIL 38 violations, 0 pins unread

All seven final DEFs are byte-equal to the earlier builds': the six of the
uninterrupted run of release 1.3 (``543d2e4a``, ``274969e5``, ``ef946a82``,
``ad903014``, ``82bcbb00``, ``2c315d7f``) and release 1.4's of the working
build (``fc42c65d``), so releases 1.0 to 1.3 rebuild byte for byte.

Release 1.4's own checks
------------------------

=============================  ==========================================================
check                          result in the clean build
=============================  ==========================================================
SLVT share                     PASS, 9.8% of the engine's cells
channels, M1 beside V0         PASS
scan shift                     PASS, 17 chains
idle power                     PASS, 4.841 mW of cells and memories, ratio 4.31%
flat timing                    PASS, setup +30.53 ps at SS, hold +2.79 ps at FF
macro clock window             FAIL, 38 violations (listed)
gates' power                   PASS, gates 0.437 mW, removed cells 0.546 mW
hold cells by class            written
netlist throughput             PASS, 128.000 at G = 16, 64 and 33
LEF drop-in against 1.2        PASS
source checks                  PASS: bench logs equal to release 1.1's, sweep, gate
                               probes, reset check, register file bench and its probe
=============================  ==========================================================

Release 1.2's flat timing (+24.33 ps at SS, +5.85 ps at FF) and idle power
(5.427 mW of cells, 81.656 mW in all) came out as before.

After the run
-------------

In the same build: ``make handoff-1-4`` (``handoff: pce_engine: PASS, 15
files``), the release run of release 1.4's engine (``signoff run
signoff/pce_engine_1_4.toml --release``, ``SIGNOFF PASS pce_engine_1_4: 31
passed``), and the integration figures of release 1.4, whose tables equal
the committed ``doc/integration_figures.rst`` in every figure (only the
commit named differs).

After the run, ``scripts/icg_models.py`` gained a check that its model has
a clock gate's ports; the models that it writes are unchanged.  A CI
rehearsal of commit ``651ecde`` with an empty ``HOME`` passed in 573 s.
