Sign-off from a clean checkout
==============================

``make signoff`` ran once on a fresh clone of commit ``3738125`` with an
empty build folder and an empty home folder. It rebuilt both levels from
the RTL to GDS, ran the sign-off command on each and then every own check.
This is the run that release 1.0 and the README's figures come from.

Verdicts
--------

=================  ==================  ===================  ===========
step               ended               verdict              time
=================  ==================  ===================  ===========
tile to GDS        11:08:48            built                1 min
tile sign-off      11:20:36            SIGNOFF PASS, 27     12 min
engine to GDS      11:23:10            built                3 min
engine sign-off    11:52:01            SIGNOFF PASS, 29     29 min
own checks         12:00:08            PASS, 8 of 8         8 min
=================  ==================  ===================  ===========

The whole target took 3,138 s (52 min) and ended with::

    SIGNOFF PASS pce_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks: PASS
    signoff: tile 0, engine 0, own checks 0 (0 is a pass)

``lock`` is not applicable in a clone outside the project's own folder,
because the locked limits to compare with are not beside it. The working
checkout's runs of the same commit passed ``lock``. ``record`` passed at
both levels: every recorded figure of ``runs/signoff.csv`` was measured
again within its bound.

Figures
-------

=====================================  ==============  ==============
figure                                 pce_tile        pce_engine
=====================================  ==============  ==============
setup slack at SS                      +67.0 ps        +28.2 ps
hold slack at FF                       +9.8 ps         +6.0 ps
static IR drop (worse rail)            0.24%           1.86%
clock slew at TT                       24.5 ps         30.3 ps
placed cells                           10,370          48,876
power at TT on the workload            4.53 mW         189.8 mW
mutants caught (all, control)          29/30, 19/20    28/30, 19/20
lines and branches covered             100%, 100%      100%, 100%
MACs a cycle, G = 16, 64 and 33        by the engine   128, 128, 124.2
=====================================  ==============  ==============

The own checks gave SLVT shares of 2.2% (tile) and 9.9% (engine),
channels of 9.724 um, no router M1 beside a V0 at either level, a clean
shift through both tile chains and all 17 engine chains, an idle ratio of
8.39% (5.388 of 64.252 mW), and flat timing across the hierarchy of
+24.2 ps setup at SS and +5.97 ps hold at FF, with the tile's own hold
+9.84 ps flat against +9.82 ps alone.

Repeatability
-------------

The clean build's final DEFs of both levels and the engine's synthesized
netlist are equal to those of the working build of the same settings
(commit ``1ea78b9``, built at eight threads after a four-thread trial that
gave the same DEF).

After sign-off
--------------

``make handoff`` (87 s) wrote and checked all 15 files of each level,
including the stand-alone SDCs, whose worst port slacks lie within
30.7 ps (engine, SS) and 19.9 ps (tile, SS) of the sign-off SDC's, inside
the check's 35 ps. ``make netlist-throughput`` (30 s) ran the three
throughput tests on the final netlists: 128.000, 128.000 and 124.235 MACs
a cycle.

``make handoff-liberty-check`` compared the engine's Liberty views with the
flat engine on every port. In func mode the largest difference was 13.9 ps
at SS (a setup constraint) and 6.4 ps at FF. In shift mode ``drn_valid``
came out 25.1 ps (SS) and 28.2 ps (FF) later in flat timing than in the
view, over the check's 20 ps, so the check failed; the same arc agreed
within 3.8 ps in func mode. The item is listed as open::

    handoff compare: FAIL pce_engine/shift/SS drn_valid out setup: +25.09 ps
    handoff compare: FAIL pce_engine/shift/FF drn_valid out setup: +28.19 ps

``make integration-figures`` first failed. Its generator compared the
idle power check's input with the flow's final netlist, while the check
reads the netlist that the sign-off run wrote from the same DEF. The
generator now accepts either, and it ran again on this build.

Release runs
------------

``signoff run --release`` then ran on the same build, each into a folder of
its own, and judged both levels by the release bars, with nothing open:

==============  ===========  ==========================================
level           time         verdict
==============  ===========  ==========================================
``pce_tile``    669 s        SIGNOFF PASS, 27 checks
``pce_engine``  1,542 s      SIGNOFF PASS, 29 checks
==============  ===========  ==========================================

::

    SIGNOFF PASS pce_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

