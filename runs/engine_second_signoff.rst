Engine second full sign-off
===========================

The engine was rebuilt from synthesis after the APB error flag got its reset
(commit ``0e13f46``) and with the grid fed at the bumps (``4bd4baa``), then
signed off in full with the configuration at commit ``8160f13``.  Every
check passes but two::

    PASS  routing      6 of 6 items passed, 527 s
    PASS  ir           2 of 2 items passed, 724 s
    FAIL  drc          3 of 4 items passed, 1204 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (104.89, 145.94)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       runs/signoff.csv has no row for pce_engine
    SIGNOFF FAIL pce_engine (not signed off): 28 passed; failed: drc, record

With both misses in ``signoff/pending`` the verdict is OPEN.

=============================  ================  ================
figure                         first run         this run
=============================  ================  ================
failed checks                  7                 2
setup slack at SS (func)       20.9 ps           16.6 ps
hold slack at FF (func)        7.9 ps            7.5 ps
clock slew at TT               28.9 ps           28.7 ps
port register skew             7.5 ps            9.7 ps
static drop (limit 2.4%)       7.07% (straps)    1.83% (bumps)
router violations              20                0
DRC markers judged             1                 1 (another rule)
placed cells                   56,001            54,256
power at TT                    191.9 mW          191.3 mW
MACs a cycle a lane            32                32
=============================  ================  ================

The DRC marker lies inside a standard cell, on a rule about the cell's own
V0 cut against M1, and moved from cell to cell between the layout runs
(Engine power grid).  The router's own check finds nothing there.  The
deck ran on 115 of the 575 windows, so other windows are unchecked.  The
record check needs a run with ``--record``, which was not made in this
session.

The same layout was then signed off again with ``--record``, which wrote the
engine's figures to ``runs/signoff.csv``.  That run passed the same 28
checks, with ``drc`` open on the same marker.
