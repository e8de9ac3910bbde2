Clock-gate ECO of release 1.4
=============================

Release 1.4 is an ECO of release 1.2's routed engine.  ``make
engine-gate-eco`` copies release 1.2's ``6_final.odb`` and puts the
register files' 24 clock gates and their two enables into it, in one session
of about four minutes on eight threads, then runs the engine's own final
stage.  Its settings are in ``flow/pce_engine/gate_eco.mk``, and it writes
``build/pce_engine_1_4/final/`` with the report (``eco_report.txt``), the
changes (``eco_changes.tsv``), the gates (``eco_gates.tsv``) and the draft
``[frozen]`` table.  The outline, pins, layers, straps, tiles and macros stay
as they are, which the sign-off's ``frozen`` check confirms against release
1.2's final DEF.

Where the gates go
------------------

In release 1.2 each of the 24 macro clock pins hangs on a leaf buffer of its
own (``clkbuf_leaf_NN_clk``, 23 ``BUFx12f`` and one ``BUFx24``) that drives
that pin alone, 3 to 37 um from it.  The session:

* builds the write enable as an inverter on ``result_valid``, and the read
  enable as a NAND of two four-input ANDs over the inverted outputs of
  ``tag_valid``, ``active``, ``reading``, ``drn_valid`` and ``count``,
  because every register of the design has only an inverted output,
* replaces each leaf buffer with its gate in the nearest free gap of the
  rows within 10 um, on the leaf's input net, with ``SE`` on the nearest
  leaf of the scan enable tree,
* tries every gate on its leaf's input and up to three buffers higher, one
  routed and extracted pass a level, and keeps for each the tap and size
  (``ICGx3`` to ``ICGx8DC``, LVT or SLVT) whose late edge lies nearest to no
  later than release 1.2's and whose early edge lies nearest to at most 5 ps
  earlier, at SS and FF; a tree buffer left without load is removed,
* gives a gate whose pin's slew stays over 50 ps in the session a
  ``BUFx24`` to drive the pin,
* repairs the changed nets and every end that misses, with everything else
  held, in up to three rounds, and puts a delay cell ahead of each end still
  under 2 ps of hold,
* fills the gaps again and writes the changes and the ``[frozen]`` draft.

Trials
------

Each trial ran the whole session.  The shifts are the pins' arrivals
against release 1.2's in the session, the worst over the late and early
edges at SS and FF; "other sinks" is the largest shift at the other loads of
the replaced leaves' parents; setup and hold are the session's worst.

=====  ====================================  ==============  ========  ========  =======  ======
trial  structure                             pin shift (ps)  slew SS   other     setup    hold
                                                             (ps)      sinks     SS (ps)  FF (ps)
                                                                       (ps)
=====  ====================================  ==============  ========  ========  =======  ======
1      gate in place of the leaf, taps       -6.7 to +41.3   68.3      -         19.8     -16.1
       only past buffers that drive it
       alone
2      gate ahead of the leaf, taps up any   -52.5 to -0.3   30.8      -34.8     24.2     -1.4
       buffer while late
3      gate ahead of the leaf, tap chosen    -10.9 to +13.8  30.1      +21.0     19.9     -3.2
       among nearby clock nets by its
       predicted arrival
4      gate ahead of the leaf, beside the    -9.2 to +47.6   30.0      +45.5     20.0     -5.6
       leaf's parent on its input
5      as 1, taps up any buffer, with the    -33.7 to +18.2  123.0     +38.0     21.0     -5.6
       short ends opened to repair
6      as 1, with SLVT gates                 -6.3 to +36.4   68.5      +17.3     19.7     +2.8
7      as 6, gate beside the macro pin       -7.0 to +41.4   68.1      +17.7     18.8     -0.5
8      as 6, a buffer after a gate over the  -6.3 to +50.5   62.4      +17.3     19.8     -3.0
       slew bound
9      as 8, gates into the nearest gap      -6.8 to +49.7   65.3      +16.5     21.8     -5.2
10     as 9, every gate tried at its leaf's  -24.9 to +15.4  65.1      +17.6     20.0     -1.2
       input and up to three levels higher
11     gate beside the pin, the leaf moved   -13.5 to +14.2  58.7      +18.9     23.3     -3.5
       up beside the buffer it bypasses
12     as 11, only onto nets that clock      -10.2 to +58.3  56.0      +1.2      19.8     +1.4
       register files alone
13     as 12, larger leaves and parents on   -5.3 to +62.3   56.0      +3.6      16.0     +1.6
       late branches
14     as 10, delay cells on the last hold   -24.9 to +15.4  65.1      +17.6     20.0     +2.7
       misses
15     as 14, a ``BUFx24`` after a gate      -24.9 to +15.4  62.2      +17.6     19.9     +2.7
       over the slew bound
16     as 15, the branch drivers sized       -23.4 to +16.3  62.2      +19.6     19.9     +2.5
       again for their other sinks
17     as 15, the gates of each shared       -22.9 to +5.7   66.8      +8.9      22.9     +5.0
       branch net on a tap buffer of their
       own beside the net's driver
=====  ====================================  ==============  ========  ========  =======  ======

The gate is 10 to 40 ps slower than the leaf buffer it replaces, and its
output stage is weaker, so on the long wires from a leaf to its pin it came
late and slow.  Tapping higher makes that up only where a buffer above the
leaf feeds register files alone (five pins in trial 1).  Elsewhere a tap
higher adds the gate's pin and a wire to a net that also clocks registers,
and those registers then arrive later (up to 17.6 ps in trials 10 to 15, at
the loader's stage gates under ``clkbuf_leaf_19_clk``).  Keeping every other
sink within about a picosecond (trial 12) left 15 pins 10 to 58 ps late, and
a later write clock is what breaks the write port's hold.  Trial 10 came
nearest the window with every other check of the layout within reach: its
full sign-off missed only hold at FF, by 0.2 ps on
``u_feed.u_issue.e2_group[3]`` to ``e3_group[3]``, a pair whose clock the
moved taps had shifted.  Trial 14 mends that and the other ends under 2 ps
with six delay cells, and trial 15, the release, drives the two pins whose
gates cannot keep the slew through a ``BUFx24`` instead of a ``BUFx12f``.
Trial 16 sized the drivers of the tapped nets again to bring their other
sinks back, but the worst of them, ``clkbuf_leaf_19_clk``, is already a
``BUFx24``, and the loads that four gates add to its net kept its sinks up
to 19.6 ps late, so it was not taken.

Trial 17 was made after the release's clean run had started, so it is not
released.  Where gates tap a branch net that also clocks registers, they
take instead a copy of that net's driver (nine tap buffers), placed beside
it on its input and sized for its gates, so the net keeps its loads.  Its
other sinks then move by at most 8.9 ps, the latest pin edge is +5.7 ps,
hold at FF is +5.0 ps in the session without delay cells, and a partial
sign-off of its layout (``--only clocks,slack,electrical``) passed with
port skew 10.0 ps at FF (12.1 at SS), within release 1.2's 11.9 ps.  Its
worst pin slew, 66.8 ps, is still over 60 ps, and 16 of the 24 pins are
still outside the arrival window.  It is the fix that a later release
should take.

Register file ends before and after
-----------------------------------

Worst paths at the register files on the final databases, read by ``make
gate-eco-ends`` in the router's timer with both corners loaded
(``build/pce_engine_1_4/final/macro_ends_1_2.tsv`` and ``_1_4.tsv``):

=================================  ============  ============
path                               release 1.2   release 1.4
=================================  ============  ============
write port hold at FF              +7.7 ps       +10.6 ps
write port setup at SS             +215.1 ps     +193.8 ps
read cone setup at SS              +36.7 ps      +37.1 ps
read cone hold at FF               +158.9 ps     +147.2 ps
gates' clock-gating setup at SS    none          +164.5 ps
gates' clock-gating hold at FF     none          +103.9 ps
=================================  ============  ============

Sign-off and own checks
-----------------------

The first sign-off of trial 10 failed on the RTL checks, because the
wrapper's assertions were armed by ``$isunknown`` outside them (run record
Checks of release 1.4's sources), and on hold at FF by 0.2 ps.  The
release's layout (trial 15, final DEF ``fc42c65d``) gave::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pce_engine_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +33.7 ps at SS, hold +2.8 ps at FF, workload power 186.3 mW,
IR drop 1.82% and port skew 14.4 ps at FF (23.0 at SS, at
``u_drain.count[1]``), against release 1.2's 11.9 ps at FF.  That run wrote
the record (``--record``).  The own checks on the same database:

=============================  ==========================================================
check                          result
=============================  ==========================================================
idle power                     4.841 mW of cells and memories (2.779 and 2.062), ratio
                               4.31%; PASS under 8 mW and 15%
flat timing                    setup +30.53 ps at SS, hold +2.79 ps at FF (func)
macro clock window             FAIL, 38 violations: slew 63.0 ps at ``u_acc2`` ``wclk``
                               (SS), edges -24.9 to +14.9 ps
gates' power                   gates 0.437 mW, enables 0.011 uW, added repair and tree
                               cells 0.144 mW, removed cells 0.546 mW in release 1.2
SLVT share                     9.8% of the engine's cells (at most 32%)
channels, M1 beside V0         PASS
scan shift                     PASS, 17 chains, 2,523 cycles
netlist throughput             128.000 at G = 16, 64 and 33
LEF drop-in against 1.2        PASS
=============================  ==========================================================

The idle check's new bound was seen to fail on release 1.2's database::

   python3 scripts/idle_power.py --design designs/pce_engine_eco.json \
     --signoff build/signoff/pce_engine_1_2 --work build/idle_power/1_2_bound --max-total-mw 8
   FIGURE idle_total_power_mw 81.655
   FAIL: idle power of standard cells and memories is 81.655 mW (at most 8.0 mW)

The macro clock window check read one corner a session with the sign-off's
parasitics.  On release 1.2 against itself it passed with every shift at 0,
it failed on release 1.0 against 1.2 (edges up to +2.3 ps later), and with
a slew bound of 20 ps on release 1.2.  On release 1.4 it reports the
misses above, which stand in ``signoff/pending`` (``macro_clock_window_1_4``
and ``port_skew_1_4``).
