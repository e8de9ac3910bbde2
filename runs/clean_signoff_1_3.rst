Sign-off of release 1.3 from a clean checkout
=============================================

Release 1.3 adds the 1.25 GHz grade.  Two clean builds were made, each in
a fresh clone beside the locked files with an empty build folder.  The
second is one uninterrupted ``make signoff`` of all six levels (below,
The uninterrupted run).  The first, of release 1.3's first landing, was
made by ``make signoff`` and then, target by target, by the steps that
``make signoff`` runs after its first two sign-off runs.

The uninterrupted run
---------------------

``make signoff`` ran in a fresh clone of commit ``6ca50fd`` with an empty
build folder, from 09:31:47 to 12:10:27 (2 h 39 min), alone on the
machine but for short simulator runs and one CI rehearsal.  It rebuilt
every level from the locked RTL and the patched copies, signed each off and
ran every own check, and exited 0::

    SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: PASS
    SIGNOFF PASS pce_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of the ECO: PASS
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of release 1.2: PASS
    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the 1.25 GHz grade: PASS
    signoff: tile 0, engine 0, own checks 0, eco 0, own checks of the eco 0,  release 1.2 0, own checks of release 1.2 0, 1.25 GHz tile 0,  1.25 GHz engine 0, own checks of the 1.25 GHz grade 0 (0 is a pass)

The grade's own checks now include its bound checks, their mutant probes
and the comparison of its bench logs with release 1.1's (run record Checks
of the 1.25 GHz grade); all passed here.  The grade engine's ``record``
check compared its figures with ``runs/signoff.csv`` and passed, so it
counts 30 checks where the first build's recording run counted 29.

All six final DEFs are byte-equal to the first clean build's (``543d2e4a``,
``274969e5``, ``ef946a82``, ``ad903014``, ``82bcbb00``, ``2c315d7f``), and
every figure of the six sign-off reports equals the first build's but the
simulator's wall time (``rtl_simulation_s``).  In the same build, after
``make signoff``: ``make handoff-1250`` (``handoff: pce_engine: PASS, 15
files``), ``make integration-figures-1250`` (the same tables, now naming
commit ``6ca50fd``), ``make netlist-throughput-1250`` (128.000 MACs a cycle
at G = 16, 64 and 33) and the grade's release runs, below.

The first clean build
---------------------

``make signoff`` began at 05:01 on commit ``57b7b54``.  It rebuilt release
1.0's tile and engine from the locked RTL and signed both off (tile
SIGNOFF PASS with 28 checks, engine SIGNOFF PASS with 30 checks).  At 05:28
the make process was stopped by a kill in the working session whose pattern
(``make engine-1250-final``) also matched the text of ``make signoff``'s
recipe, which names that target.  Nothing of the build was lost, because
each stage had been written whole.

The clone was then brought to commit ``91f3e75``, whose commits between
change only the grade's files, the stage rules (each stage now also depends
on its level's constraints, whose stamps were older than every stage
built), the integration figures script and the documents.  The remaining
steps of ``make signoff`` ran in the same build, in its order, from 06:40:
release 1.0's own checks, release 1.1's ECO, release 1.2's physical ECO and
both levels of the grade to GDS.  Their sign-off runs then ran side by side.
A first attempt of those runs stopped at 07:04 when the disk filled with
the working session's builds.  The old builds were removed, and the runs
were started again at 07:08.

Rebuilt layouts of the first build
----------------------------------

Every final DEF of the releases came out byte-equal to release 1.2's clean
build, and the grade's equal to the working build's, in which the grade was
closed:

=====================  ==============  =========================================
layout                 DEF (md5)       equal to
=====================  ==============  =========================================
release 1.0 tile       ``543d2e4a``    release 1.2's clean build
release 1.0 engine     ``274969e5``    release 1.2's clean build
release 1.1 engine     ``ef946a82``    release 1.2's clean build
release 1.2 engine     ``ad903014``    release 1.2's clean build
grade tile             ``82bcbb00``    the working build
grade engine           ``2c315d7f``    the working build (run 20 of run record
                                       Timing patches of the 1.25 GHz grade)
=====================  ==============  =========================================

Verdicts of the first build
---------------------------

=====================  ==========================================  ==========================
level                  sign-off                                    own checks
=====================  ==========================================  ==========================
tile                   SIGNOFF PASS, 28 checks                     PASS, 8 of 8, with
release 1.0 engine     SIGNOFF PASS, 30 checks                     release 1.0's engine
release 1.1 engine     SIGNOFF PASS, 31 checks                     PASS, 7 of 7
release 1.2 engine     SIGNOFF PASS, 31 checks                     PASS, 7 of 7
grade tile             SIGNOFF PASS, 28 checks                     PASS, 8 of 8, with the
grade engine           SIGNOFF PASS, 29 checks, with ``--record``  grade's engine
=====================  ==========================================  ==========================

The runs ended with::

    SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks of the 1.25 GHz grade: PASS

The grade engine's run wrote its figures to ``runs/signoff.csv``, which
were then committed, so its ``record`` check was not compared in this run.
The grade's tile compared its figures, recorded from the working build of
the same layout, and passed.  ``make handoff-1250`` then collected and
checked the grade's views in ``build/handoff_1250`` (``handoff:
pce_engine: PASS, 15 files``).

What the first build does not show
----------------------------------

* It is not one uninterrupted ``make signoff``: the steps after release
  1.0's engine ran target by target in the same build, from a later commit,
  and the sign-off runs of the releases and the grade ran side by side.
  The uninterrupted run above answers this.
* Release 1.1's and release 1.2's release runs (``--release``) were not
  repeated in either build; their DEFs are byte-equal to the ones whose
  release runs passed.

Release runs of the grade
-------------------------

In the uninterrupted run's build, after ``make signoff``, the grade's
release runs ran side by side (12:10 to 12:45)::

    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the first build, after the own checks, they had given the same::

    SIGNOFF PASS pce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make netlist-throughput-1250`` gave 128.000 MACs a cycle at G = 16, 64
and 33 on the grade's final netlists, and ``make integration-figures-1250``
wrote ``doc/integration_figures_1250.rst``.
