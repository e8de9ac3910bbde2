Buffer segmentation of release 1.1
==================================

Release 1.0 cut both buffer pairs together after whole passes, so a
segment of the longer chunk that followed one of the shorter chunk held
more index words than the segment before it had operations.  The bench run
``unequal`` measured 124.235 MACs a cycle at ``G = 33``, ``C = 17``,
``N = 15``.  Three rules were tried on the patched copy of the RTL, each
run in the four-state simulator on the released testbench.  The figures
are cycles for the steady blocks of the three layers of ``unequal``, whose
operations alone take 1,980, 2,112 and 3,008 cycles.

=======================================  =======  =======  =======  =============
rule                                     G 33     G 33     G 47     unequal
                                         N 15     N 64     N 64     MACs a cycle
=======================================  =======  =======  =======  =============
release 1.0, whole passes                2,040    2,127    3,018    124.235
index cut by words, activation segment   2,014    2,118    3,018    125.839
follows at the next pass start
the same, with a six-beat activation     1,980    2,112    3,008    128.000
buffer and a link ready by beat kind
=======================================  =======  =======  =======  =============

Index words
-----------

The first attempt cut index segments at their 256th word or after their
16th begun pass, and let the activation pair follow at the start of the
next pass.  Its windows are long enough (``make segment-windows``), yet the
issue still waited about 8 cycles a block.  A trace of the loader showed
the cause.  Between an index hand-over and the activation hand-over that
follows it, the activation writer had finished its segment and waited for
its bank, its four-beat buffer full with the next segment's slot.  The link
took a beat only while both buffers had room, so it stopped, and the index
writer ran dry for 11 cycles with no cycle to spare::

    LDR 725 push i0 a1 | ist 1 ifi 1 iadr 8  ... ahold 3 afull 1 rdy 1
    LDR 726 push i0 a0 | ist 1 ifi 1 iadr 9  ... ahold 4 afull 1 rdy 0
    LDR 733 push i0 a0 | ist 1 ifi 1 iadr 16 ... ahold 4 afull 0 rdy 0
    LDR 735 push i0 a0 | ist 0 ifi 0 iadr 17 ... ahold 4 afull 0 rdy 0
    LDR 745 push i1 a0 | ist 1 ifi 0 iadr 17 ... ahold 3 afull 0 rdy 1

The design review of the rule found the same stall in 29 of the 49 rule
layers at ``N = 3`` with its own cycle model (row U1).

Activation release before the cut
---------------------------------

The second attempt kept the link and moved the activation hand-over
instead.  A pass joined the activation segment of the index segment that
holds its word 14, the word of its last activation read, and the bank was
released at operation 15 of a segment's last pass, ahead of the take at
the next pass.  The release then never lagged the index cut.  The first
version deadlocked at the start of every layer, because the write hold was
kept while the issue stalled for the very segment that the hold stopped.
With a hold on the macro in flight alone it ran, but the review's cycle
model still lost cycles in 31 rule layers, because the segment's last slot
then had to arrive earlier.  The attempt was dropped.

Link ready by beat kind
-----------------------

The third attempt keeps the first rule and changes the link.  The loader
counts the stream (three slot beats, then the pass's index beats), so it
knows the kind of the next beat, and ``dma_ready`` looks only at the room
of that kind's buffer.  The activation holding buffer takes six beats, so
an activation writer that waits at a cut still lets the index words behind
one and a half slots through.  The review's model gives no lost cycle for
any rule layer at ``N = 3``, 15 and 64, and the four-state runs above take
exactly ``N * G`` cycles a block.  Every released run but ``unequal``
passes unchanged on the patched copy, and ``unequal`` fails only on its
expected cycles, which included release 1.0's loss.  The change costs two
beats of holding buffer (512 flops and two clock gates), and the patched
engine synthesizes to 28,230 cells against release 1.0's 27,458.

The sweep and the new runs on release 1.0
-----------------------------------------

The sweep (``make eco-sweep``) and the directed runs were first run on
release 1.0's RTL with the patched testbench.  Every result was right, and
every timing check that a release 1.0 loss reaches failed, so the checks are
seen to fail on a bad input::

    ERROR: unequal_n15 (B=6 N=15 G=33 C=17): 2040 cycles for blocks 1 to 4, expected 1980
    ERROR: sweep: 32 of 147 layers under 128 MACs a cycle: G=33/N=15 G=35/N=15 ...
    FIGURE sweep_macs_g33_n15 124.235
    FIGURE sweep_macs_g64_n15 125.132
    FIGURE sweep_macs_g33_n64 127.097

Every unequal split at ``N = 15`` and 64 missed, and every layer passed at
``N = 3``.  The steady-block checks of ``handover_stall``, both
``handover_gaps`` seeds, ``back_to_back``, ``padded``, ``shallow`` and
``handover_reset`` failed too, and ``segment_ends`` passed.  On release
1.1's patched RTL all 147 layers read 128.000 and every run passes, in
Verilator and in the four-state simulator.

Drain read slots
----------------

The run ``handover_gaps +seed=1`` failed on the third rule as well, and on
release 1.0 alike: after drain holds in the first blocks, a layer of
``G = 47`` in 24 and 23 at ``N = 5`` took 252 cycles a block instead of 235
and stayed there.  The drain had fallen a unit behind, and the first passes
gave it no more free read slots than it needed, so it never caught up with
direct entry.  A first fix, a stall whenever a word waited for read-back,
broke the sweep (93 of 147 layers under 128), because read-back of the
longer chunks' words in the next first pass is the normal path.  The fix
taken asks for a stall only while the waiting word belongs to an earlier
unit than the operation in e5 (eco/0003).  Then ``handover_gaps +seed=1``
passes and the sweep and every other run are unchanged.
