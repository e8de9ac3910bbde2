DRC marker V0.M1.AUX.3 and signal routing from M2
=================================================

The engine's sign-off at commit ``c4e0c1e`` failed ``drc`` on one marker of
rule V0.M1.AUX.3 (a V0 cut must be exactly as wide as the M1 above it,
across the M1 line) at (104.89, 145.94) um. The marker had moved from cell
to cell between layouts, and the router's own check found no violation.

Cause
-----

The GDS at the marker holds an OAI22x1_ASAP7_75t_SL whose output Y is a
U-shaped M1 polygon. Its right leg, 18 nm wide at x = 104.886 to 104.904 um,
carries the V0 at y = 145.926 to 145.944 um. The router had drawn two M1
shapes of its own on the same net, one on each side of that leg::

    M1 pce_engine (104.868,145.908;104.886,146.007)    left of the leg
    M1 pce_engine (104.904,145.908;104.922,145.962)    right of the leg
    V1 VIA_VIA12  (104.868,145.908;104.886,145.926)    via on the left piece
    V1 VIA_VIA12  (104.904,145.908;104.922,145.926)    via on the right piece

Merged with the cell's own M1, the leg is 54 nm wide over an 18 nm cut. Both
levels routed signals from M1 (``MIN_ROUTING_LAYER = M1``), so the router
was free to reach a pin with M1 wires and via landings beside it. The deck
flags a cut only where M1 encloses it on both sides, which is why one
marker in a sample of windows came and went between layouts.

Fix
---

Signals now route from M2 at both levels, as the stock ASAP7 setting does.
M1 keeps the cells' own pins and the rails. The router then draws no M1 wire
(``Total wire length on LAYER M1 = 0 um`` at both levels), and each via to a
pin lands inside the pin's own M1.

The own check ``make check-m1-access`` reads the whole GDS of each level,
not a sample of windows. It collects the M1 that the level and its hardened
blocks draw themselves, takes away the cells' own M1, and fails where a
remaining piece shares a side with a V0 cut:

====================  ============================  ===========================
layout                routed M1 outside cells' M1   sides beside a V0 cut
====================  ============================  ===========================
tile, ``c4e0c1e``     3,655 pieces                  201 (FAIL)
engine, ``c4e0c1e``   52,875 pieces                 1,928 (FAIL), one of them
                                                    at the marker
tile, ``a326e86``     0                             0 (PASS)
engine, ``a326e86``   0                             0 (PASS)
====================  ============================  ===========================

Because no router M1 lies outside the cells' own M1 anywhere on either die,
the merged M1 over every V0 is the cell's own drawing, so the class cannot
reappear in a window that the deck did not sample.

Runs
----

``signoff run signoff/pce_tile.toml --record`` on the tile routed from M2
gave SIGNOFF PASS (27 checks), setup +67.0 ps at SS and hold +9.8 ps at FF,
against +53.3 ps and +9.3 ps routed from M1. ``drc`` ran on 36 of 40 windows
with no judged marker.

``signoff run signoff/pce_engine.toml --only drc`` on the engine routed from
M2 ran 258 rules on 115 of 575 windows and found no judged marker; the item
failed only because the pending row ``pce_engine:drc`` had nothing left under
it, and the row was removed.
