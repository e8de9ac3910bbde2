Rebuild repeatability
=====================

Two engine rebuilds were earlier seen to differ by 10 to 32 ps of setup
slack, more than the 17.8 ps (2% of the period) that the sign-off record
check allows. This run rebuilt both levels twice from commit ``a326e86`` and
compared every stage.

Runs
----

The first build ran in the working build folder, where synthesis and the
tile were already built. The second ran in a fresh clone of the same commit
with an empty build folder, so synthesis, both layouts and every view were
made again. Both used the pinned thread counts of the flow (four for the
tile, eight for the engine, synthesis as its script sets).

The flow log of each stage ends with the checksum of the database that the
stage wrote. Every stage of both levels, from the import to the final
database, gave the same checksum in both builds::

    pce_engine 3_3_place_gp   7e7367a7aa1ab3cea1e9   7e7367a7aa1ab3cea1e9
    pce_engine 4_1_cts        28fd14ad0cf2833f3546   28fd14ad0cf2833f3546
    pce_engine 5_2_route      ad03c65a730ee9ee18e9   ad03c65a730ee9ee18e9
    pce_engine 6_1_fill       4c54342198490514b997   4c54342198490514b997

=========================  =======================  ===========
File                       pce_tile                 pce_engine
=========================  =======================  ===========
synthesized netlist        equal                    equal
final DEF                  equal                    equal
final netlist              equal                    equal
GDS                        equal but for dates      equal but for dates
=========================  =======================  ===========

The GDS files have equal sizes and differ only inside the date fields of the
library and structure records (500 bytes in the tile's, 760 in the
engine's).

Cause of the earlier difference
-------------------------------

No stage differs at a pinned thread count, and the project's own scripts
walk only ordered lists (Tcl lists and dictionaries, sorted keys, database
order). The one fault found was in the rebuild rules themselves. Each stage
was redone when the database before it changed, and the level's settings
were an input of the import alone. A change to a later stage's setting
(here the routing layers) therefore redid the import, left its database
unchanged, and stopped there, so later stages kept results of older
settings. It is the only source found; the records of the earlier rebuilds
do not show whether they were made across such a change. Every stage now
depends on all of its level's settings files.
