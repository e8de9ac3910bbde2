Clock-tree trials of release 1.6
================================

Release 1.6 lays out the 1.25 GHz grade's engine from its own synthesis
with release 1.4's 24 register file gates in the netlist.  The floorplan
fixes each gate (``ICGx8DC``) at the free place in the rows nearest its pin
after the tap cells, 8.4 to 9.8 um from it, and marks the gated net
dont_touch, so the gate drives its pin over a short wire with no buffer.
The tree is then built with the gates in it, on the grade's settings.

Every trial was judged on the ends of each register file with common-path
credit, against release 1.3's, which the ends check read on release 1.3's
final database first:

=============================  =============
end (release 1.3)              worst slack
=============================  =============
write port hold at FF          +8.2 ps
write port setup at SS         +92.3 ps
read cone setup at SS          +33.5 ps
read cone hold at FF           +151.5 ps
=============================  =============

and on the gating checks, port skew at SS, TT and FF, the slews at the pins
and the gates' clock pins, and the engine's setup at SS and hold at FF.
The whole flow to GDS takes about three minutes, so every trial was taken
to its routed database and judged there rather than on the tree alone;
trials 1, 2 and 4, which were not taken, were routed before their misses
were known.

Trial 1: release 1.3's pin latencies
------------------------------------

The register files' pins keep release 1.3's latencies (``wclk`` -60 ps,
``rclk`` -25 ps), which the tree builder builds as skew through each gate,
so each gate's clock pin comes earlier by the gate's delay.  The tree
builder left the ``rclk`` latencies standing, because those pins lie behind
gates (CTS-0940), and the repair in the same step then timed the 12 read
pins at -25 ps absolute: it reported -235 ps of setup into ``ren_in``.  The
hook behind the tree now takes every memory pin's latency off before the
constraints are read again and timing is repaired.

With that, the ends met release 1.3's, and a partial sign-off (``--only
clocks,slack,electrical``) passed with port skew 9.5, 8.6 and 8.8 ps.  The
pins came 4 to 30 ps earlier than in release 1.3 at every corner, and the
whole tree about 30 ps shorter (register mean 423.7 ps at SS, against
453.3 ps).  The read cone was 0.3 ps above release 1.3's, at ``u_acc7``.
The macro clock check failed: six read gates hung on tree nets above 11 to
21 registers on port paths (``clknet_leaf_56_clk`` above
``u_feed.u_loader.u_link_pass.blocks_left``, ``clknet_leaf_48_clk`` above
``u_drain.drn_data``).

Trial 2: read pins 10 ps earlier
--------------------------------

To give the read cones room, ``rclk`` was set to -35 ps.  The tree builder
clustered the sinks differently: the registers' mean moved to 453.6 ps at
SS, the read cones rose to +53.8 ps, write setup fell to +47.2 ps, and the
engine's hold at FF fell to +2.0 ps in the flow's report, under the +5 ps
target.  Three write gates hung on a net above 96 port registers.  The
trial was dropped for its hold.

Trial 3: gates on branches of their own (released)
--------------------------------------------------

Trial 1's tree, with each gate whose clock net also clocks a register on a
port path moved onto a buffer of its own: a copy of that net's driver, on
the driver's input net, standing where the driver stands.  The gate keeps
its place in the tree, and its branch clocks nothing else.  Six read gates
moved (``clkbuf_gate_0`` to ``clkbuf_gate_5``).  The flow's final report
at SS read -2.5 ps on ``drn_valid`` from ``u_core_reset.stage2``, under the
layout constraints, and the sign-off's worst setup at SS is +20.9 ps.

Trial 4: smaller branch buffers
-------------------------------

Trial 3 with ``BUFx4f`` as the branch buffers, to load the shared nets
least.  The read cone of ``u_acc2`` fell to +31.0 ps, under release 1.3's,
and the earliest port register moved 2 ps earlier, so the trial was
dropped.

Results
-------

========================================  ==========  ==========  ==========  ==========
figure                                    trial 1     trial 2     trial 3     trial 4
========================================  ==========  ==========  ==========  ==========
write port hold at FF                     +13.1 ps    +15.4 ps    +13.2 ps    +16.0 ps
write port setup at SS                    +99.9 ps    +47.2 ps    +116.5 ps   +36.6 ps
read cone setup at SS                     +33.8 ps    +53.8 ps    +56.9 ps    +31.0 ps
gating setup at SS, hold at FF            +75.2,      +65.8,      +100.0,     +106.2,
                                          +99.9 ps    +108.0 ps   +97.7 ps    +95.9 ps
gates above port registers                6           3           0           0
engine setup at SS (sign-off)             +25.0 ps    not run     +20.9 ps    not run
engine hold at FF (sign-off)              +8.2 ps     not run     +7.0 ps     not run
engine hold at FF (flow)                  +8.6 ps     +2.0 ps     +7.6 ps     +8.5 ps
port skew at SS, TT, FF (sign-off)        9.5, 8.6,   not run     13.9, 13.2, not run
                                          8.8 ps                  13.6 ps
========================================  ==========  ==========  ==========  ==========

The ends are those of ``flow/scripts/macro_ends.tcl`` on each final
database, the figures marked sign-off those of a partial sign-off of each
final DEF.  Trial 3 is release 1.6.  Its port skew is 4.4 ps above trial
1's, 1.1 ps under the 15 ps bound.  The latest port register at SS is a
holding register of the loader behind its own clock gate
(``u_feed.u_loader.u_ibuf_hold.g_entry[3]``), on no net that the branch
buffers load, so the rise comes from the repair and routing that followed,
not from a tap.

Each register file in release 1.6 against release 1.3 (``make
ends-tables-1-6``, slacks and the pins' mean arrivals at SS in ps):

========  =============  =============  ============  ============  ============
macro     write hold FF  read cone SS   read inputs   ``wclk``      ``rclk``
                                        setup SS      arrival SS    arrival SS
========  =============  =============  ============  ============  ============
acc0      17.1 / 21.1    40.3 / 74.3    206.5 / 239.4 379.0 / 365.9 413.3 / 394.6
acc1      20.2 / 13.2    43.2 / 83.7    194.4 / 196.0 379.2 / 368.4 404.5 / 393.6
acc2      15.9 / 18.4    50.0 / 78.5    192.9 / 169.4 380.8 / 367.9 404.8 / 396.0
acc3      20.6 / 32.7    39.6 / 64.9    206.3 / 241.2 378.7 / 362.6 406.1 / 401.0
acc4      17.9 / 22.2    46.3 / 86.8    119.5 / 200.9 378.1 / 359.6 407.1 / 391.3
acc5      25.1 / 24.1    38.9 / 76.4    118.2 / 204.4 380.3 / 359.2 406.6 / 394.6
acc6      21.3 / 15.4    36.7 / 57.6    159.1 / 149.3 380.1 / 361.5 412.0 / 397.1
acc7      14.0 / 21.0    50.7 / 72.9    176.2 / 96.3  373.2 / 359.9 414.6 / 393.4
acc8      18.1 / 19.8    47.8 / 65.4    135.1 / 102.2 372.7 / 360.0 419.3 / 390.1
acc9      8.2 / 22.5     33.5 / 56.9    104.6 / 44.1  378.1 / 355.5 416.1 / 396.6
acc10     16.6 / 26.1    38.6 / 92.3    98.3 / 48.1   373.5 / 359.6 403.0 / 389.7
acc11     15.9 / 24.6    46.9 / 102.4   94.1 / 46.3   374.0 / 360.4 399.8 / 388.2
========  =============  =============  ============  ============  ============

The pins come 5.1 to 29.2 ps earlier than release 1.3's at SS, against a
register mean that is about 20 ps earlier too, and the read inputs of the
last slice's register files pay for the earlier ``rclk`` (44.1 ps at
``u_acc9``), as E1 expected.  At the first placement, with each gate's
clock pin planned ahead of its pin by 40 ps at SS and 17 ps at FF, the
gating checks had +81.6 ps of setup and +118.3 ps of hold (``make
gating-planned-1-6``), so no enable needed a timing patch.

What was not tried
------------------

Per-pin latencies, which E1 allows, were not tried after trial 2 showed
that one latency moves the whole tree by 30 ps.  No trial routed a tree
whose pins were later than release 1.3's.
