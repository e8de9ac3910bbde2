Bluefin-PCE release 1.0
=======================

Release 1.0 is the ``pce_engine`` hard macro with its eight ``pce_tile``
blocks as built from commit ``3738125``. One ``make signoff`` on a clean
checkout of that commit rebuilt both levels from the frozen RTL (commit
``0e13f46``) and signed both off. The hand-off views, the throughput on the
final netlists and the integration figures were made from the same build.
Later commits change documents and checks only, so every build of them
gives the same layouts.

Verdicts
--------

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
------------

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
-------------------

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
-------------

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
  mode, where both are held at 1, flat timing puts ``drn_valid`` 25.1 ps
  (SS) and 28.2 ps (FF) later than the view, and ``make
  handoff-liberty-check`` (limit 20 ps) fails there. In func mode the same
  arc agrees within 3.8 ps and every port within 13.9 ps. The cause is not
  traced.

Weaknesses that do not fail a check are listed in the README.
