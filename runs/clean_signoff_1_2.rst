Sign-off of release 1.2 from a clean checkout
=============================================

``make signoff`` ran on a fresh clone with an empty build folder, beside the
locked files.  It rebuilt release 1.0's tile and engine from the locked RTL,
applied the patches of ``eco/`` to a copy, synthesized and ran release 1.1's
functional ECO, ran release 1.2's physical ECO on release 1.1's final engine,
and signed off all four, each followed by its own checks.

The run began at 22:25 on commit ``de10ab1``.  While the tile and release
1.0's engine were laid out, release 1.2's clock trees were balanced at both
corners and its port budgets read again after the clock edits, so the clone
was brought to commit ``b245ea8`` before the run reached release 1.2's stage.
The commits between change only release 1.2's scripts, settings, ``[frozen]``
table and recorded figures, a picture rule and the documents, so release 1.0
and 1.1 were built from the same inputs as at ``de10ab1``.

=====================  ========  ===============================
step                   ended     verdict
=====================  ========  ===============================
tile sign-off          22:34     SIGNOFF PASS, 28 checks
engine sign-off        22:58     SIGNOFF PASS, 30 checks
own checks             23:05     PASS, 8 of 8
release 1.1 sign-off   23:30     SIGNOFF PASS, 31 checks
own checks of 1.1      23:36     PASS, 7 of 7
release 1.2 sign-off   00:01     SIGNOFF PASS, 31 checks
own checks of 1.2      00:07     PASS, 7 of 7
=====================  ========  ===============================

The target ended with::

    SIGNOFF PASS pce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: tile 0, engine 0, own checks 0, eco 0, own checks of the eco 0, release 1.2 0, own checks of release 1.2 0 (0 is a pass)

``lock`` passed at every level, because the clone stood beside the locked
files.  Release 1.1's final DEF came out byte-equal to release 1.1's own
(``ef946a82``), and release 1.2's byte-equal to that of the working build
(``92412507``).

Release 1.2's stage again
-------------------------

Flat timing across the hierarchy, an own check of that run, passed but read
+2.39 ps of hold at FF on ``dma_data[253]`` into ``u_abuf_hold.g_entry[4]``,
against the +5.0 ps asked of release 1.2.  Flat timing counts the tiles'
registers in the mean arrival, which sets the port budgets 2.7 ps earlier
than the engine's own run, and the DMA delay cells had been sized to the
flow's 10 ps margin in the session.  They now aim for 16 ps (commit
``bf2bfec``), and release 1.2's stage, its sign-off (with ``--record``), its
own checks and the hand-off ran again in the same build, from 00:12.
Releases 1.0 and 1.1 were not touched.

=====================  ========  ===============================================
step                   ended     verdict
=====================  ========  ===============================================
release 1.2 ECO        00:14     408 delay cells at the DMA pins (396 before)
sign-off (record)      00:39     SIGNOFF PASS, 30 checks, ``record`` written
own checks of 1.2      00:45     PASS, 7 of 7
``--release``, tile    00:45     SIGNOFF PASS, 28 checks
=====================  ========  ===============================================

The final DEF came out byte-equal to that of the working build
(``ad903014``).  The recorded figures were committed (``1e51ee3``), and the
release run of release 1.2, with them in place, ended with::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pce_engine_1_2: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 against release 1.2
-------------------------------

==================================  ===============  ===============
figure                              release 1.1      release 1.2
==================================  ===============  ===============
engine setup at SS                  +25.0 ps         +29.7 ps
engine hold at FF                   +4.2 ps          +6.8 ps
flat setup at SS                    +22.6 ps         +24.3 ps
flat hold at FF                     +1.37 ps         +5.85 ps
port skew at the registers          32.5 ps          11.9 ps
longest core chain                  2,406 flops      2,223 flops
full shift                          2,706 cycles     2,523 cycles
hold buffers, scan links            1,162            961
hold buffers, memory inputs         222              230
hold buffers, tile outputs          203              203
hold buffers, DMA inputs            1,365            443
hold buffers, other                 111              111
hold buffers' area                  230.4 um2        155.6 um2
hold buffers' power at TT           0.616 mW         0.423 mW
DMA hold buffers' area, power       101.5 um2,       39.0 um2,
                                    0.249 mW         0.045 mW
placed cells of the engine          50,731           49,646
standard-cell area of the engine    8,868.2 um2      8,794.2 um2
power at TT on the workload         190.3 mW         190.1 mW
idle power ratio at TT              8.38%            8.42%
nets rerouted by the ECO            6,059            4,180
MACs a cycle on the final netlist   128.0, 128.0,    128.0, 128.0,
(G = 16, 64 and 33)                 128.0            128.0
==================================  ===============  ===============

Follow-on targets
-----------------

======================================  ===========================================
target                                  result
======================================  ===========================================
``make handoff``                        PASS, the engine's views from release 1.2
``make handoff-liberty-check``          PASS
``make netlist-throughput-1-2``         PASS, 128.000 at G = 16, 64 and 33
``make hold-cells``                     the hold buffer table above
``make integration-figures``            first FAIL: release 1.2's run records two
                                        inputs named ``pce_engine.def`` (its DEF
                                        and release 1.1's, its ``[frozen]``
                                        start); PASS once the recorded path
                                        decided (commit ``a02b82b``)
``signoff run --release``, tile         SIGNOFF PASS, 28 checks
``signoff run --release``, release 1.2  SIGNOFF PASS, 31 checks
======================================  ===========================================

The hold buffers are counted by ``scripts/hold_cells.py`` on the final
netlists, with the power of each from its sign-off run, in the classes of
the run record Hold buffers of release 1.1.  Release 1.2's DMA class is the
delay cells at the 256 ``dma_data`` pins (410) and release 1.0's 33 buffers
of ``scan_en``.  The ECO's 210 scan-link buffers of release 1.1's splices
went with the links, and release 1.0's links came back with their own.
