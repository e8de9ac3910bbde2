Clock-gate ECO of release 1.5
=============================

Release 1.5 has release 1.4's RTL, netlist and function and rebuilds only
the register files' clock gates, again as an ECO of release 1.2's routed
engine.  ``make engine-gate-eco-1-5`` copies release 1.2's ``6_final.odb``
and runs ``flow/scripts/engine_gate_eco_1_5.tcl`` on eight threads (about
half a minute), then the engine's own final stage.  Its settings are in
``flow/pce_engine/gate_eco_1_5.mk``.  It writes ``build/pce_engine_1_5/final/``
with the report (``eco_report.txt``), the changes (``eco_changes.tsv``,
with every net it changed), the gates (``eco_gates.tsv``), each register
file's ends before and after (``eco_ends.tsv``), the repair's cells with the
ends they drive and the start of each end's worst hold path
(``eco_repair_cells.tsv``) and the ``[frozen]`` table, which ``make
gate-eco-frozen-1-5`` copies to ``signoff/pce_engine_1_5.frozen.toml``.
Release 1.4's scripts, settings and database are not touched.

Release 1.2's tree
------------------

Each of the 24 register file clock pins hangs on a leaf buffer of its own
that drives that pin alone.  The tree builder put the register files on
chains of buffers of their own: above the leaves of slice 0 and 1, for
instance, ``clknet_9_0__f_clk``, ``clknet_8_0_0_clk``, ``clknet_7_0_0_clk``
and ``clknet_6_0_0_clk`` clock register files only, and only
``clknet_5_0_0_clk`` above them also clocks 2,720 registers (2,050 of them
port registers).  The session counts, through buffers, what each clock net
clocks; 15 nets clock register files only.  Ten leaves hang on nets that
also clock registers: the write pins of ``u_acc2``, ``u_acc4`` and ``u_acc5``
on ``clknet_leaf_19_clk`` (69 port registers below it) and those of
``u_acc7``, ``u_acc8``, ``u_acc10`` and ``u_acc11`` on ``clknet_9_5__f_clk``
(16 port registers), and three read pins whose input nets' drivers sit on
such nets.

What the session does
---------------------

* It builds release 1.4's two enables from register outputs by query.
* Each leaf stays where it is, on its input, as the first buffer of its
  gate's branch, so the leaf's input net keeps its load; the gate
  (``ICGx8DC`` or ``ICGx6p67DC``, LVT or SLVT, sized on the routed wires)
  goes into the nearest free gap within 10 um of its pin and drives the pin
  alone, with no buffer after it.  Where no gap is free within 10 um it
  takes the nearest place where at most 4 um of plain logic stands, whose
  cells have at least 80 ps of setup and 20 ps of hold slack, and the
  legalizer pushes those aside (21 cells, listed as moved).
* A branch whose register file's ends miss their goal (release 1.2's worst
  write port hold at FF and read cone setup at SS, each plus 2 ps, read
  with common-path credit) may take its leaf's input from a net that clocks
  register files only, up its chain or beside it within 80 um.  Each such
  net gains at most one leaf, the top net of each chain keeps at least one,
  and a leaf on a net that clocks registers is never moved, so no net whose
  subtree holds a register gains or loses a load.  The taps are chosen
  together: each pin's miss on its own input net is measured, a tap is
  first predicted from its net's start arrival (late FF for a write pin,
  late SS for a read pin) and 0.8 ps a um of extra wire, and measured once
  tried; read pins count first, because nothing else mends a read cone's
  setup, then write pins, whose hold a delay cell can mend, then time
  earlier than needed.  Each assignment is routed and timed, and the best
  one measured is kept (four rounds).
* Tree buffers left without load are removed (one), the enables and the
  ends of the changed nets are repaired with everything else held, and the
  last hold misses of the write ports get delay cells from the repair.

Trials
------

Each trial ran the whole session.  Ends are the worst over the twelve
register files in the session; "repair" counts the repair's new cells and,
in brackets, those on register file write ports.

=====  =====================================  ========  ========  =========  ===========  =============
trial  structure                              gate to   read      write      pin slew     repair cells
                                              pin (um)  setup SS  hold FF    SS (ps)
                                                        (ps)      (ps)
=====  =====================================  ========  ========  =========  ===========  =============
1      gate behind the leaf in the nearest    26.7      34.4      9.9        51.5         408
       free gap; taps one net a round up
       chains that clock register files only
2      gate within 10 um, logic pushed        9.6       28.7 to   10.4       33.9         290
       aside; taps up the chain or beside                29.9
       it, one pin after another by its
       miss, a move that did not help taken
       back
3      as 2, read pins first, trading taps    9.6       42.8      10.3       33.9         398 (229)
       with write pins, beside within 80 um
4      taps chosen together by prediction     9.6       41.8      10.1       33.9         446 (258)
       and measurement
5      as 4, pushing aside only cells with    9.6       38.1      10.3       35.1         312 (187)
       slack to spare
6      as 5, the tapped nets' wires kept in   9.6       38.1      10.3       35.1         312 (187)
       the session
=====  =====================================  ========  ========  =========  ===========  =============

Trial 1 broke the 10 um bound at five pins, whose rows near the pin are
full, and a gate at the end of a long wire came late and slow.  Behind its
leaf a gate makes its pin 15 to 30 ps later at SS and 9 to 24 ps later at
FF than in release 1.2, which breaks the write port's hold on every
register file that keeps its leaf's input.

In trial 2 a sideways tap from a ``BUFx4f`` 46 um away came 40 ps late
where its start arrival had promised 5.7 ps early, and taking read and write
pins by their miss alone spent the three early nets of slice 0 and 1 on
write pins, so ``u_acc3``'s read cone stayed 8 ps short.  Trial 3 puts read
pins first and reached every read goal; its partial sign-off
(``--only clocks,slack,electrical``) gave port skew 11.10, 11.71 and
12.00 ps at SS, TT and FF against release 1.2's 11.00, 11.65 and 11.94:
every port register came 0.02 to 0.55 ps later at FF.  The extracted load
of the ``clk`` port's net rose by 0.14 fF and ``clknet_5_0_0_clk``'s by
0.2 fF with no change to their wires, so the new wires beside the trunk
cost that time.

Trial 4 chose the taps together, but the cells pushed aside in slice 0 sat
on ``u_acc0``'s read cone, whose setup at its own input net fell from 51.7
to 19.0 ps, and it needed more taps and 446 repair cells.  Trial 5, the
release, pushes aside only cells with time to spare: ``u_acc0``'s read pin
keeps its own input net, the three early nets of slice 0 and 1 go to
``u_acc3``'s and ``u_acc4``'s read pins and ``u_acc1``'s write pin, and the
partial sign-off gave port skew 10.94, 11.62 and 11.94 ps, each no more
than release 1.2's, hold +8.1 ps at FF and setup +28.8 ps at SS.

Trial 6 asked the router to keep the tapped nets' wires by leaving them in
the session.  The router routed those nets again all the same: read on the
final DEFs against release 1.2's, the four tapped nets keep 4, 5, 8 and 4 of
their 9, 10, 9 and 9 segments in both trials 5 and 6, and three clock nets
that the ECO did not change (``clknet_5_1_0_clk`` and the leaves
``clknet_leaf_3__15474_`` and ``clknet_leaf_4__15476_`` behind column gates)
lose 1, 6 and 2 of their 59, 199 and 256 segments.  Trial 6 was not taken,
and the nets' wires are listed as open (``changed_net_wires_1_5`` in
``signoff/pending``); their sinks are read instead (below).

The pins
--------

Each pin's tap, its gate's distance, and its late edges and slew on
release 1.5's final layout, read by ``make check-macro-clocks-1-5`` in the
working build (``build/macro_clocks/1_5/branch_pins.tsv``; the edges are
against release 1.2, figures without a bound; the level counts nets up the
pin's own chain, and ``beside`` is a net of another chain):

=====================  =========================  ================  ============  ============  ============
pin                    tap net (level)            gate to pin (um)  late SS (ps)  late FF (ps)  slew SS (ps)
=====================  =========================  ================  ============  ============  ============
u_slice0.u_acc0/rclk   clknet_10_0__f_clk (own)   5.9               +31.9         +16.9         31.2
u_slice0.u_acc0/wclk   clknet_9_0__f_clk (own)    6.2               +31.7         +16.5         31.5
u_slice0.u_acc1/rclk   clknet_9_1__f_clk (own)    4.4               +19.4         +11.9         30.9
u_slice0.u_acc1/wclk   clknet_6_0_0_clk (3)       7.6               -37.4         -21.4         33.7
u_slice0.u_acc2/rclk   clknet_9_1__f_clk (own)    7.4               +21.4         +13.6         32.7
u_slice0.u_acc2/wclk   clknet_leaf_19_clk (own)   3.5               +18.2         +10.9         30.8
u_slice1.u_acc3/rclk   clknet_7_0_0_clk (3)       5.0               -39.2         -23.0         30.6
u_slice1.u_acc3/wclk   clknet_9_0__f_clk (own)    5.4               +32.5         +17.3         31.0
u_slice1.u_acc4/rclk   clknet_8_0_0_clk (beside)  9.6               -11.2         -5.6          33.6
u_slice1.u_acc4/wclk   clknet_leaf_19_clk (own)   7.5               +20.2         +12.5         32.6
u_slice1.u_acc5/rclk   clknet_9_2__f_clk (own)    8.7               +14.6         +10.2         33.7
u_slice1.u_acc5/wclk   clknet_leaf_19_clk (own)   9.1               +23.2         +15.4         35.3
u_slice2.u_acc6/rclk   clknet_10_19__f_clk (own)  8.4               +25.4         +15.5         33.5
u_slice2.u_acc6/wclk   clknet_9_6__f_clk (own)    8.9               +26.3         +16.1         34.0
u_slice2.u_acc7/rclk   clknet_10_17__f_clk (own)  8.3               +20.1         +12.6         32.8
u_slice2.u_acc7/wclk   clknet_9_5__f_clk (own)    8.4               +21.6         +13.8         34.0
u_slice2.u_acc8/rclk   clknet_10_16__f_clk (own)  4.8               +18.1         +10.9         30.8
u_slice2.u_acc8/wclk   clknet_9_5__f_clk (own)    6.5               +19.4         +11.9         32.2
u_slice3.u_acc10/rclk  clknet_10_18__f_clk (own)  6.8               +19.5         +12.1         32.8
u_slice3.u_acc10/wclk  clknet_9_5__f_clk (own)    7.1               +19.5         +12.1         32.8
u_slice3.u_acc11/rclk  clknet_10_18__f_clk (own)  6.1               +19.5         +11.9         31.3
u_slice3.u_acc11/wclk  clknet_9_5__f_clk (own)    8.5               +20.8         +13.0         32.6
u_slice3.u_acc9/rclk   clknet_10_20__f_clk (own)  6.1               +27.4         +14.8         31.5
u_slice3.u_acc9/wclk   clknet_8_5_0_clk (1)       6.2               +3.1          +2.6          31.9
=====================  =========================  ================  ============  ============  ============

The change
----------

Trial 5's report (``eco_report.txt``): 340 logic cells added (24 gates,
four enable cells and 312 repair cells) and 143 fillers, one tree buffer
removed, no cell resized, 21 logic cells moved (those pushed aside for a
gate), 4 leaves' inputs moved, 415 nets rerouted in the session's count and
340 new.  The sign-off's ``goals`` read the same cells (``cells_added`` 340,
``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 21) and 804
rerouted nets, counting every net whose wires differ from release 1.2's
final DEF.

Where the delay cells are
-------------------------

187 of the repair's 312 cells drive register file write ports
(``eco_repair_cells.tsv`` lists each with its ends and the start and slack
of each end's worst hold path; the ``[frozen]`` table excepts them).  They
sit on the write ports of ``u_acc2``, ``u_acc4``, ``u_acc5``, ``u_acc7``,
``u_acc8``, ``u_acc10`` and ``u_acc11``, whose leaves hang on nets that
clock port registers and so may not move (166 cells), and of ``u_acc3`` and
``u_acc0`` (21 and 2 cells), whose chain has three nets early enough for
five pins that miss, which the read pins of ``u_acc3`` and ``u_acc4`` and
the write pin of ``u_acc1`` hold; ``u_acc6`` has one.  The rest drive the
enables and other ends of the changed nets.

Sign-off and own checks
-----------------------

Trial 5's layout (final DEF ``36e26e38``) in the working build, sign-off
run with ``--record`` (which wrote the 22 figures of ``runs/signoff.csv``;
an earlier run on the same layout failed only ``frozen``, on a table that
named the new delay cells, which the check refuses, and not the moved
leaves)::

   SIGNOFF PASS pce_engine_1_5: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: power_mw=186.61 setup_slack_ns=0.028821 hold_slack_ns=0.008128 ...
   PASS  clocks  port_skew/func/SS/clk 0.010941 ns, TT 0.011618 ns, FF 0.011937 ns
   PASS  ir      drop/VDD 1.8243 %, drop/VSS 1.7654 %
   PASS  frozen  7 of 7 items passed

=================================  ==============================  ==========================
check                              release 1.5                     release 1.4
=================================  ==============================  ==========================
macro clocks (``-1-5`` on 1.5,     PASS: pin slew 35.3 ps, gate    FAIL (the probe): pin slew
``-probe-1-5`` on 1.4)             clock pin slew 19.5 ps, SS      63.0 ps, gate clock pin
                                                                   slew 107.0 ps, SS
sinks below the changed clock      505, all within 2 ps: +0.25     1,108, 640 within 2 ps,
nets, against 1.2 (figure)         to +0.87 ps SS, +0.13 to        up to +18.3 ps SS
                                   +0.75 ps FF
pin edges against 1.2 (figure)     -39.2 to +32.5 ps               -24.9 to +14.9 ps
pin edges against 1.4 (figure)     -37.4 to +44.5 ps               (reference)
register file ends                 PASS: write hold FF +10.3 ps,   write hold +10.6 ps, read
(``make check-macro-ends-1-5``)    read setup SS +38.1 ps, gating  setup +37.1 ps, gating
                                   +228.5 / +87.3 ps               +164.5 / +103.9 ps
idle power at TT                   PASS: 5.089 mW (cells 3.03,     4.841 mW (cells 2.78,
                                   memories 2.06), ratio 4.67%     memories 2.06), 4.31%
flat timing                        PASS: +24.82 ps SS, +6.20 ps    +30.53 ps, +2.79 ps
                                   FF
gates' power at the workload       gates 0.452 mW, 312 repair and  gates 0.437 mW, 131 repair
                                   tree cells 0.282 mW, removed    and tree cells 0.144 mW,
                                   0.004 mW                        removed 0.546 mW
netlist throughput                 PASS, 128.000 at G = 16, 64,    PASS, the same
                                   33
scan shift, SLVT share, channels,  PASS (SLVT 9.8%, 17 chains)     PASS
M1 beside V0
LEF drop-in against 1.2            PASS                            PASS
hand-off views                     ``make handoff-1-5``: PASS, 15  ``make handoff-1-4``: PASS
                                   files
=================================  ==============================  ==========================

The macro clock check follows each changed or rerouted clock net through
buffers to its sinks: register clock pins, tile clock pins and the clock
pins of the design's own clock gates, each of which stands for the
registers behind it (505 sinks; the register file pins and the new gates'
clock pins are judged apart).

The ends check was seen failing with ``make check-macro-ends-probe-1-5``
(release 1.2's ends against release 1.4's: write hold and read setup
worse, and no gating lines), and the macro clock check with ``make
check-macro-clocks-probe-1-5`` on release 1.4's database (21 violations).
Release 1.4's source checks, which release 1.5 shares with its RTL, run
with release 1.4's own checks and are not repeated.  Flat timing's setup at
SS is release 1.2's path (``drn_ready`` to
``u_drain.count[3]``), 0.5 ps better than release 1.2's +24.33 ps.
