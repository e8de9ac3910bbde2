Sign-off of release 1.1 from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit ``cc22411`` with an empty
build folder.  It rebuilt release 1.0's tile and engine from the locked RTL,
applied the patches of ``eco/`` to a copy, synthesized release 1.1's engine,
ran the ECO on release 1.0's routed engine, and signed off the tile, the
engine and the ECO, each followed by its own checks.  This is the run that
release 1.1 and the README's figures come from.

The first pass of the target built everything and signed off the tile and
the engine (SIGNOFF PASS, 27 and 29 checks), and its own checks passed.  The
ECO's sign-off then failed in its first nine seconds, with every layout
check at ``openroad exited with 1: no output``, because the machine's disk
had filled with files of other runs.  Those files were removed, the checkout
was brought to commit ``3cfdfdb``, whose later commits add only the ECO's
recorded figures (``runs/signoff.csv``) and a picture script, and ``make
signoff`` ran again in the same build.  The layouts were reused unchanged by
their content stamps, and every sign-off run and own check ran again:

=================  ========  =========================  ===========
step               ended     verdict                    time
=================  ========  =========================  ===========
tile sign-off      17:53     SIGNOFF PASS, 27 checks    9 min
engine sign-off    18:14     SIGNOFF PASS, 29 checks    21 min
own checks         18:25     PASS, 8 of 8               11 min
ECO to GDS         (built)   reused, byte-equal         0 min
ECO sign-off       18:40     SIGNOFF PASS, 30 checks    15 min
own checks of ECO  18:46     PASS, 7 of 7               5 min
=================  ========  =========================  ===========

The target ended with::

    SIGNOFF PASS pce_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own checks of the ECO: PASS
    signoff: tile 0, engine 0, own checks 0, eco 0, own checks of the eco 0 (0 is a pass)

``lock`` is not applicable in a clone outside the project's own folder,
because the locked files to compare with are not beside it.  The working
checkout's runs of the same commit passed ``lock``.  ``record`` passed at
every level.  The ECO's ``frozen`` check passed against release 1.0's final
DEF with the generated exception list::

    PASS  frozen       7 of 7 items passed, 184 s
            note: placement: frozen.except allows 624 changes
            note: clock_tree: frozen.except allows 615 changes

Repeatability
-------------

The ECO of the clean build and the ECO of the working build, which ran from
the same commits an hour apart, gave byte-equal final DEFs
(``ef946a82...``) and netlists (``b075fcb0...``) and the same ``[frozen]``
table, so the committed table equals the generated one.

Release 1.0 against release 1.1
-------------------------------

===============================  ==============  ==============
figure                           release 1.0     release 1.1
===============================  ==============  ==============
setup at SS, engine              +28.2 ps        +25.0 ps
hold at FF, engine               +6.0 ps         +4.2 ps
flat setup at SS                 +24.2 ps        +22.6 ps
flat hold at FF                  +5.97 ps        +1.37 ps
cells added                      (start)         2,467
cells removed                    (start)         612
cells resized                    (start)         11
cells moved                      (start)         11
nets rerouted                    (start)         6,059
placed cells of the engine       48,876          50,731
power at TT on the workload      189.8 mW        190.3 mW
idle power ratio at TT           8.39%           8.38%
MACs a cycle, G = 16, N = 64     128.0           128.0
MACs a cycle, G = 64, N = 64     128.0           128.0
MACs a cycle, G = 33, N = 15     124.2           128.0
===============================  ==============  ==============

The MACs a cycle are the bench's on the RTL.  On the final netlists
(``make netlist-throughput-eco``, zero delay, the
simulator reading no SDF) release 1.1 gave 128.000 for all three, and the
sweep on the patched RTL (``make eco-sweep``) 128.000 for all 147 layers.

Follow-on targets
-----------------

======================================  ===========================================
target                                  result
======================================  ===========================================
``make handoff``                        first FAIL: the check took the ECO's DEF
                                        for release 1.0's, which the ECO's sign-off
                                        reads as its start; PASS once the check
                                        looked at the file that the run read
                                        (commit of the hand-off check)
``make handoff-liberty-check``          PASS, largest difference within 20 ps in
                                        the mode that binds each bus
``make netlist-throughput-eco``         PASS, 128.000 at G = 16, 64 and 33
``make eco-sweep``                      PASS, 147 layers at 128.000
``signoff run --release``, tile         SIGNOFF PASS, 27 checks
``signoff run --release``, ECO          SIGNOFF PASS, 30 checks
======================================  ===========================================

The release runs ran on the clean build beside the sign-off runs, with
outputs of their own (``build/signoff/release_*``).  Two things were not
run: the integration guide's generated figures, which stay release 1.0's,
and the equivalence checker of the tools guide on the whole ECO engine,
which ended undecided after 30 minutes in one trial, so the proof of the
ECO's netlist against the patched RTL rests on the sign-off command's
``rtl`` and ``equiv`` checks, which passed.
