Physical ECO of release 1.2
===========================

Release 1.2 is a physical ECO on release 1.1's final engine.  It changes no
function: ``make engine-physical-eco`` copies release 1.1's ``6_final.odb``,
rebuilds the clock trees of the two gates that the functional ECO added,
replaces the hold buffers of the DMA input pins, stitches the functional
ECO's flops into the scan chains as whole runs, repairs the nets it changed
and finishes with the engine's own final stage.  The stage takes about a
minute on eight threads and writes ``build/pce_engine_1_2/final/``.  Its
settings are in ``flow/pce_engine/physical_eco.mk``.

Where the port skew of release 1.1 came from
---------------------------------------------

Sign-off of release 1.1 reported 32.5 ps of port skew at SS, at
``u_abuf_hold.g_entry[5].beat[218]``.  The clock arrivals were read in the
router's timer on release 1.0's and release 1.1's final databases, with the
constraints' own mean-arrival helper (midway between early and late, as the
port budgets count it):

============================================  ============  ============
figure at SS                                  release 1.0   release 1.1
============================================  ============  ============
loader gates' clock pin (clknet_leaf_18)      325.3 ps      339.7 ps
wire of clknet_6_2_0 / clknet_7_2__f          0.7 / 6.5 um  45.4 / 47.7 um
activation entries 0 to 3 against the mean    -0.2 to +1.8  +11.7 to +18.0
entry 4 against the mean (new gate)           (none)        +16.0, max +21.3
entry 5 against the mean (new gate)           (none)        +29.3, max +34.3
root net of entry 1 (clknet_0__15473_)        105.5 um      111.1 um
============================================  ============  ============

The new gates' own trees, built by the tree builder with a level more than
their kin's and long wires, were 44 and 49 ps slower than the kin's.  The
functional ECO made up for that by hanging the gates on ``clknet_6_2_0`` and
``clknet_7_2__f``, 30 um away, and those long taps made the whole branch
above the loader late by 14 ps.  So the skew had two causes besides the new
gates: the loader's start gates were late too, and the reroutes of the
functional ECO had left detours on two of their root nets (entry 1 and
``u_ibuf_hold.g_entry[0]``).

Fix
---

The stage, in order:

* takes the new gates' trees out (21 buffers), places a root buffer amid
  each gate's 256 flops with the gate beside it, and leaves of about 32
  flops, in two rows of columns,
* clocks both gates through a buffer of their own on ``clknet_6_4_0``, the
  branch beside the loader's, so that no new load hangs on the loader's
  branch,
* routes the two detoured root nets again,
* sizes the tap, the roots and each leaf in place on the routed wires, so
  that the sinks' mean arrival meets the kin's at both the slow and the fast
  corner (each buffer is placed at the widest of its sizes, so that no size
  moves it), and sizes the roots and leaves again after repair,
* removes every hold buffer of the DMA inputs (1,332, chains of up to five
  ``BUFx2`` at each pin and the functional ECO's branches to entries 4 and 5),
  reads the constraints again so that the port budgets count from the edited
  tree's mean arrival, and puts at each pin the delay cells (``HB1xp67`` to
  ``HB4xp67``) that its worst end needs for 16 ps of hold in the session,
  shared by all ten loads of the bit.  The delay cells are barred from the
  flow's own repair, which is why the release stacked buffers,
* takes the functional ECO's 556 flops out of the links they were spliced
  into, which gives back release 1.0's chains, and stitches the flops of
  each gated net as runs into the chains with room, nearest first, between
  the runs whose mean row band brackets theirs and in serpentine order
  within the run, so that no core chain ends above 2% of the mean,
* repairs design rules, setup and hold on the changed nets and on the ends
  under 21 ps of setup or 6 ps of hold in the session, with the DMA bits'
  nets behind their delay cells held, in up to three rounds.

Trials
------

Each trial ran the whole stage.  The arrivals are read in the router's
timer at SS as above.  The worst entry is the largest deviation from the
mean among the flops of the ten holding-buffer entries, which are most of
the 2,912 port registers.

==  ===========================================  ==============  ==========
#   clock of the rebuilt trees                   new gates       worst
                                                 against kin     entry
==  ===========================================  ==============  ==========
0   release 1.1                                  +3.9, +17.1     +34.3
1   kin's net clknet_leaf_18, root at the kin    +39.2, +45.0    +50.5
2   nearest earlier net, clknet_6_2_0, sizes     -11.3, +5.4     +17.8
3   own tap on clknet_5_0_0                      +1.3, +1.4      +16.5
4   own tap on clknet_6_2_0, gate beside root    +0.6, -3.5      +14.1
5   as 4, two detoured root nets routed again    -1.4, -0.9      +11.6
6   own tap on clknet_6_3__f                     +7.2, +11.8     +20.1
7   own tap on clknet_6_4_0, root amid sinks     0.0, -2.5       +10.3
8   as 7, sized at both corners                  +0.2, -3.5      +10.3
9   as 8, budgets read again                     +0.4, -3.6      +10.3
10  as 9, DMA delays aimed at 16 ps (taken)      +0.4, -3.6      +10.3
==  ===========================================  ==============  ==========

Trial 2 was signed off for timing and clocks: port skew 15.3 ps at SS
(``g_entry[5].beat[120]``), setup +26.2 ps, hold +6.35 ps.  In trials 3 and 4
the tap's branch net was routed again 10 to 25 um longer, which made every
register below it 3 to 5 ps late.  Trial 7 was signed off in full (every
check passed but ``record``): port skew 9.74 ps at SS, but 13.1 ps at FF,
where entry 5's flops arrived early, which led to trial 8.  Trial 8 was
signed off in full and passed every check: port skew 10.9 ps at SS and 11.9 ps
at FF, setup +28.9 ps, but hold +3.9 ps at FF on ``dma_data[114]``, where the
session had read +8.2 ps.  The session had taken the port budgets from
release 1.1's mean clock arrival, which the rebuilt trees move, so trial 9
reads the constraints again after the clock edits and sizes the DMA delays
to them: hold +5.1 ps and setup +29.0 ps at sign-off, with 396 delay cells
instead of 361.  Its flat timing across the hierarchy, whose mean arrival
counts the tiles' earlier registers, still read +2.39 ps of hold on
``dma_data[253]``, so trial 10 sizes the DMA delays to 16 ps in the session
instead of the flow's 10 (408 delay cells).

Tried and dropped: upsizing the loader branch's start buffers
(``clkbuf_6_2_0``, ``clkbuf_7_2__f``, ``clkbuf_leaf_18``), which fit in place
nowhere, and moved far when allowed to; sizing leaves in a way that let them
move, after which setup in the session fell from 20.8 to 16.4 ps; leaves of
16, 24 and 40 flops, and groups refined by k-means, each of which widened
the spread of one of the two trees; leaves started at ``BUFx24`` with
``BUFx6f`` and ``BUFx4f`` among their sizes, whose placement moved them so
far that four leaves of entry 4 came out 11 to 25 ps late.

Result
------

The figures are those of release 1.2's sign-off and own checks in the
clean build (run record Sign-off of release 1.2 from a clean checkout).

===================================  ==============  ==============
figure                               release 1.1     release 1.2
===================================  ==============  ==============
port skew at the registers, SS       32.5 ps         11.0 ps
port skew at the registers, FF       19.3 ps         11.9 ps
clock skew                           41.0 ps         20.8 ps
clock slew at TT                     35.1 ps         45.4 ps
engine setup at SS                   +25.0 ps        +29.7 ps
engine hold at FF                    +4.2 ps         +6.8 ps
flat hold at FF                      +1.37 ps        +5.85 ps
DMA hold buffers                     1,365           443
longest core chain                   2,406           2,223
cells added, removed, moved          (start)         478, 1,563, 2
nets rerouted                        (start)         4,180
===================================  ==============  ==============

The ECO's report gives its own side: 1,332 hold buffers taken off the DMA
pins and 408 delay cells put at them, 556 flops taken out of their links and
stitched again with 567 link changes, 210 link buffers of release 1.1's
splices gone with their links, 21 tree buffers out and 19 in (a tap, two
roots and sixteen leaves), and no router violation.  The worst setup end is
still ``drn_ready`` into the drain's count, and the worst hold end at FF is
now the register-file write data of slice 1 (+6.8 ps); the DMA paths end at
+28.0 ps of setup and +11.4 ps of hold in the session.  The sixteen core
chains hold 2,149 to 2,223 flops (mean 2,182.8), and every chain shifts in
the scan shift simulation, in 2,523 cycles.

Open
----

* Port skew stays above the 10 ps asked, at 11.9 ps at FF (listed in the
  pending items).  The rebuilt trees' flops were placed by the functional
  ECO near their drivers and lie farther apart than their kin's, so their
  arrivals spread over 13 ps against 4.  Moving those flops, or a tree built
  by the tree builder for the whole loader, was not tried.
* The stage hangs the two taps' buffer on ``clknet_6_4_0``, a setting found
  by the trials; a later change of the start tree needs it chosen again.
* The new gates' offsets are read in the layout session with the
  constraints' mean-arrival helper, not by the sign-off command.
