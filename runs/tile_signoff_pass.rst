Tile sign-off pass
==================

The routed tile of the run recorded in Tile to GDS and first full sign-off
was signed off again after three changes outside the layout: the port
budgets, drivers and loads in the tile's configuration (commit
``c7b6faf``), the RTL assertions armed at the first reset (``ae11d43``),
and the tile's own testbench as an extra bench (``4fa5f1c``).  The layout
is unchanged.  The run used the configuration at commit ``4fa5f1c`` and
ended::

    PASS  sdc          20 of 20 items passed, 332 s
    PASS  gatesim      22 of 22 items passed, 632 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 664 s
    SIGNOFF PASS pce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

====================================  ================  ===============
figure                                first run         this run
====================================  ================  ===============
verdict                               FAIL (sdc,        PASS
                                      gatesim)
setup slack at SS                     53.3 ps           53.3 ps
hold slack at FF                      9.3 ps            9.3 ps
clock slew at TT (limit 60 ps)        22.7 ps           22.7 ps
port register skew (limit 44.45 ps)   4.5 ps            4.5 ps
static drop (limit 0.5%)              0.27%             0.27%
router violations, DRC markers        0, 0              0, 0
placed cells                          10,257            10,257
====================================  ================  ===============

The run fed the tile's supply at its nine M5 pin shapes, as a partition is
fed by the level above.  Mutants were caught at 29 of 30 and 19 of 20 with
both benches, and at 90% and 75% by the engine's bench alone, which is what
binds at a release.  The ``rtl`` check proved 6,272 of 7,809 compare points
and rests the other 1,537 (table entries behind the refresh multiplier) on
20,000 random cycles.  The deck ran on 36 of the die's 40 windows.

The run was repeated on the same layout after the APB error flag got its
reset (commit ``0e13f46``), because the tile's bench reads the rest of the
RTL.  It passed again with the same figures.
