Status ECO of releases 1.7 and 1.8
==================================

Releases 1.5 and 1.6 could show the end of a layer behind which a START
waited as DONE and ``irq`` for one ``pclk`` cycle, and BUSY as 0 for one
cycle, while the waiting layer had only just begun.  At the edge on which
the running layer finishes, ``pce_core_ctrl`` clears ``busy`` and sets
``done``, and the waiting request, already synchronized, is accepted at
the next edge, which sets ``busy`` and clears ``done`` again.  Each level
is wrong for exactly one ``clk`` cycle, and the two-flop synchronizers of
``pce_apb`` catch it only where a ``pclk`` edge falls inside that cycle,
about one layer end in five at random phases (0.889 / 5 at 1.125 GHz).

Of the levels that cross into ``pclk``, only ``busy`` and ``done`` can last
a single ``clk`` cycle: the acknowledge is held until the request falls, and
the core reset lasts at least 64 cycles.

Mend
----

``eco/release_1_7/0001-hold-status-behind-waiting-start.patch`` adds the
register ``queued`` to ``pce_apb``.  A START taken while STATUS.BUSY reads 1
sets it, and it holds while PENDING is 1.  While it is set, STATUS.BUSY
reads 1 and STATUS.DONE and ``irq`` read 0.  The done pulse and the busy dip
come only at the acceptance of a waiting request, and PENDING falls only
after the acknowledge has risen and fallen again, several ``pclk`` cycles
after the synchronizers have passed the pulse on.  A START taken while the
core is idle is shown as before, so the locked bench's crossing measurement,
which sets the range of its reset sweeps, is unchanged.  Masking DONE by
PENDING alone would also have mended DONE, but BUSY needs the register: set
from PENDING, it would read 1 from the write of every START and shrink
those sweeps.

ECO
---

Release 1.7 is an ECO of release 1.5's final engine and release 1.8 of
release 1.6's (``make engine-status-eco-1-7``, ``make
engine-status-eco-1-8``, ``tools/status_eco.mk``).  A session on the start
(``flow/scripts/engine_status_target.tcl``) finds the APB block's registers
by name, adds ``u_apb.queued`` on the busy register's clock leaf and scan
enable, builds its next state and the shown levels from the registers'
outputs in eight cells, moves the three functional loads of the busy and
done registers onto the shown levels, leaves the scan links alone and
writes the start's netlist with these changes.  Release 1.1's functional
ECO (run record Functional ECO of the routed engine) then takes it on the
routed start, splices the register into chain 16 beside its neighbours,
routes the changed nets and repairs them with everything else held, and the
start's own final stage follows.  Each ECO takes about 25 s.

The first try read the APB reset as ``~stage2 & ~test_mode`` from the reset
synchronizer and the ``test_mode`` port.  On release 1.6's database
``test_mode`` is a dont_touch net, and the session stopped (ODB-0373).  The
reset is now read at the input of ``u_apb.prst_delay``, whose next state is
the APB reset itself.

============================  ==============  ==============
ECO report                    release 1.7     release 1.8
============================  ==============  ==============
start                         release 1.5     release 1.6
logic cells added             9               9
logic cells removed           1               0
cells moved                   0               0
nets rerouted, new            11, 9           10, 9
new flops, spliced            1, 1            1, 1
scan flops in 17 chains       14,384          14,388
ends on changed nets, setup   +58.2 ps        +59.6 ps
ends on changed nets, hold    +13.1 ps        +15.7 ps
route violations, DRC         0, 0            0, 0
============================  ==============  ==============

The logic cell that release 1.7 removes is ``load_slew16700``, a slew
buffer of the repair that the netlist update no longer needed; the
``[frozen]`` tables list it and the new register.  The flow's final timing
reports of both releases equal their starts' (release 1.8: setup -2.5 ps at
SS and hold +7.6 ps at FF in the flow's own report, as release 1.6).

The ECO session reads release 1.6's start at -118.3 ps of setup at SS.  The
path runs from ``scan_en`` into a tile's scan enable pin, which the flow's
SDC times at the functional period and sign-off times in shift mode only.

The test
--------

``eco/release_1_7/0002-test-status-behind-waiting-start.patch`` adds
``+test=status_handover`` to the engine testbench.  Each of 128 trials runs
a layer (``B = 1``, ``N = 3``, ``G = 20``) whose last drain beat is held,
writes the next layer's START behind it with IRQ_EN set, and releases the
beat 28 to 62 ns after the START, one ``clk`` cycle later each trial from a
start that the seed draws, so that the release falls in every 0.5 ns bin of
the ``pclk`` period (the run fails on an empty bin).  Until the waiting
layer has drained, ``irq`` is checked at every falling ``pclk`` edge and
STATUS is read back to back; DONE and ``irq`` must then rise and stay 1
until the next START.  A trial fails if it checked fewer edges or reads than
its window holds.

=========================  ===========  ======================================
RTL                        period       ``status_handover``, seeds 1 and 2
=========================  ===========  ======================================
release 1.5 (1.4's RTL)    889 ps       BENCH FAIL, first at trial 1: ``irq
                                        is 1 before the waiting layer has
                                        drained``
release 1.6                800 ps       BENCH FAIL, first at trials 2 and 3
release 1.7                889 ps       BENCH PASS, 4,807 and 4,780 edges
release 1.8                800 ps       BENCH PASS, 4,462 and 4,471 edges
=========================  ===========  ======================================

The failing runs stop at the bench's limit of 20 errors.  The simulator
exits 0 on them, so ``make status-probe-1-7`` and ``-1-8`` read the log.  The
other 21 runs pass on both products, and their logs on release 1.7 equal
those of the unchanged testbench.  The test also passes in the sign-off's
second simulator.

Weaknesses of the test: a STATUS read takes two ``pclk`` cycles, so STATUS
alone sees a one-cycle dip about half of the time (the ``irq`` check sees
every pulse); at 800 ps the ``clk`` edges fall on only 25 points of the
``pclk`` period; the bounds for the rise (6 reads, 8 ``pclk`` edges) are the
test's own, since the interface gives no latency; and DONE is checked to
stay 1 only through the next configuration writes.

Sign-off
--------

Both releases were signed off in one build of commit ``726e530``, which
first rebuilt releases 1.1, 1.2, 1.5 and 1.6 from the checkout with final
DEFs byte-equal to the clean run of ``80b5422`` (``ef946a82``,
``ad903014``, ``36e26e38``, ``dd919646``).

::

    SIGNOFF PASS pce_engine_1_7: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pce_engine_1250_1_8: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    port_skew/func/SS/pclk  0.0010274 ns (at most 0.25), u_apb.queued$_DFF_P_/CLK

Setup, hold, port skew, power and IR drop equal their starts' to the
digits that the reports give; the workload power of release 1.7 is
186.606 mW against 186.605 mW.  The mutant draws leave the survivors of the
starts (28 and 99 in release 1.7, 30 and 98 in release 1.8), and coverage
is 100% of lines and branches in release 1.7 and 100% and 99.7% in release
1.8, as before.  The scan shift check passes on both, with chain 16 now
holding 91 flops.

Every own check of both releases passes (``make own-checks-1-7``, ``-1-8``,
run target by target in the same build).  The register file clock check of
release 1.7 reads release 1.5's table of changed clock nets, since release
1.7's ECO changes none: 35.3 ps at the pins, 19.5 ps at the gates' clock
pins and the 505 sinks below those nets within 0.9 ps of release 1.2's, as
in release 1.5.  Release 1.8's gives 38.8 ps, 33.0 ps and 9.79 um, as
release 1.6.  Flat timing of release 1.7 reads +25.9 ps of setup at SS and
+5.86 ps of hold at FF, on the drain port's paths, against +24.8 and +6.20
ps in release 1.5's clean run; release 1.5 was not timed flat again in
this build, so the cause of the difference is not known.  Release 1.8
gives +3.95 and +7.03 ps, as release 1.6.  Both hand-offs pass with 15
files of each level.

With ``--release`` on the same layouts, both gave SIGNOFF PASS with 31
checks, their records compared with the rows that the first runs wrote.
The CI rehearsal of ``d9fe0d2`` in a fresh clone with an empty HOME passed
in 1,370 s, with both sign-offs running beside it.

Not done: a clean ``make signoff`` of both releases from a fresh clone.
