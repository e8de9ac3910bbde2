Scan shift simulation
=====================

The script ``scripts/scan_shift.py`` flushes every scan chain of a final
netlist in gate-level simulation.  It first traces each chain from its
``scan_out`` pin back through the SI pins, buffers and inverters to a scan
input, and counts the chain's flops and inversions.  ASAP7's SDFH has only
QN, so every flop inverts and a chain with an odd number of flops returns
its input inverted.  The trace also follows each flop's clock pin through
the clock tree and the clock gates to a port.  The testbench
``tb/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en`` at 1, runs
``clk`` and ``pclk`` at 10 ns (``pclk`` 2.5 ns behind), and shifts a
separate xorshift sequence into every chain for 300 cycles more than the
longest chain.  Every input bit is driven at the falling edge of the
chain's clock, and every output is sampled 1 ns before the rising edge.

For the engine, the tile's final netlist stands in for each of the eight
tile instances, so that the engine's chains 0 to 15 are simulated through
the tile chains.  The macros are the behavioural models of ``tb/macros``,
and the clock gate is ``tb/cells/ICGx1_ASAP7_75t_L.sv``, the only size
that either netlist uses.  The other cells come from models without delays
that are written from the slow Liberty at run time (``tools/checks.mk``).

Running the check
-----------------

You run the tile and the engine from the project root, once the models are
written::

    make -f tools/checks.mk scan-cell-models
    python3 scripts/scan_shift.py --level pce_tile --netlist build/pce_tile/final/pce_tile.v
    python3 scripts/scan_shift.py --level pce_engine --netlist build/pce_engine/final/pce_engine.v \
        --tile-netlist build/pce_tile/final/pce_tile.v

The script reads ``SCAN_CELL_MODELS``, which ``tools/checks.mk`` exports.
It copies the netlists into ``build/scan_sim/LEVEL/inputs`` before it reads
them, and it builds the bench in Verilator with ``--x-initial unique`` and
a random start state, reusing the build when no input has changed.  With
``--four-state`` the same bench runs in the four-state simulator, whose
command line ``SCAN_FOUR_STATE_SIM`` also comes from ``tools/checks.mk``.
Both simulators gave the same results below.

==================  ====================================================
option              meaning
==================  ====================================================
``--level``         ``pce_tile`` (2 chains) or ``pce_engine`` (17)
``--netlist``       final netlist with the chains stitched
``--tile-netlist``  tile netlist for the engine's tile instances
``--extra``         cycles beyond the longest chain, 300 by default
``--seed``          seed of the patterns and of the start state
``--work``          scratch folder, ``build/scan_sim/LEVEL`` by default
``--four-state``    run in the four-state simulator
==================  ====================================================

The run prints each chain as traced, the bench's own comparison, and a
table of what each output carried.  It ends with ``scan shift: PASS``, or
with a ``FAIL`` line for each of the problems below and exit 1.

===============================  ==================================================
problem                          rule
===============================  ==================================================
chain start                      ``scan_out[k]`` must trace back to ``scan_in[k]``
                                 through SDFH, buffer and inverter cells only
clock                            every flop of chains 0 to 15 on ``clk``, of chain
                                 16 on ``pclk`` (tile: every flop on ``clk``)
tile segment                     engine chain ``2t + c`` passes through chain ``c``
                                 of ``u_tile<t>`` and through no other tile chain
full scan                        every scan flop of the netlist on exactly one chain
bench comparison                 every output bit after the first ``L`` cycles
                                 equals the input of ``L`` cycles before, inverted
                                 when the trace gives an odd number of inversions
observed pattern                 the output carries its own chain's input, after
                                 exactly the traced length and with the traced
                                 polarity, over at least 64 compared bits;
                                 otherwise the chain is called broken, swapped, or
                                 wrong in length or parity
===============================  ==================================================

Results
-------

The tile's netlist was ``build/pce_tile/final/pce_tile.v`` (SHA-256
``1efa1929efd8``).  The engine was run twice, on the netlist of the first
sign-off run (``fcad94c8f679``) and on the one rebuilt at 06:56
(``c22cf2e3c084``), and both gave the same chains.  All 34,495 scan flops
of the engine lie on its chains (13,863 of the engine and 2,579 in each
tile), and no chain passes an inverter.

=====  =====  ==========================  =====  =====  ========
chain  flops  in the tile                 own    clock  inverted
=====  =====  ==========================  =====  =====  ========
0      2149   1289 (``u_tile0`` chain 0)  860    clk    yes
1      2151   1290 (``u_tile0`` chain 1)  861    clk    yes
2      2150   1289 (``u_tile1`` chain 0)  861    clk    no
3      2151   1290 (``u_tile1`` chain 1)  861    clk    yes
4      2150   1289 (``u_tile2`` chain 0)  861    clk    no
5      2151   1290 (``u_tile2`` chain 1)  861    clk    yes
6      2150   1289 (``u_tile3`` chain 0)  861    clk    no
7      2151   1290 (``u_tile3`` chain 1)  861    clk    yes
8      2149   1289 (``u_tile4`` chain 0)  860    clk    yes
9      2151   1290 (``u_tile4`` chain 1)  861    clk    yes
10     2150   1289 (``u_tile5`` chain 0)  861    clk    no
11     2151   1290 (``u_tile5`` chain 1)  861    clk    yes
12     2149   1289 (``u_tile6`` chain 0)  860    clk    yes
13     2151   1290 (``u_tile6`` chain 1)  861    clk    yes
14     2150   1289 (``u_tile7`` chain 0)  861    clk    no
15     2151   1290 (``u_tile7`` chain 1)  861    clk    yes
16     90     none                        90     pclk   no
=====  =====  ==========================  =====  =====  ========

The tile alone has chain 0 of 1,289 flops (inverted) and chain 1 of 1,290
(not inverted).  Every output of both levels carried its own input after
exactly the traced length and polarity, and nothing else.  The engine ended
with these lines::

    scan shift: 34495 of 34495 scan flops on 17 chains, longest 2151
    scan shift: bench chain 16: 90 flops, not inverted, 2361 bits compared
       15  2151 flops, inverted          scan_in[15] after 2151 inverted
       16  90 flops, not inverted        scan_in[16] after 90
    scan shift: figure cycles 2451, build 83 s, run 1.50 s, total 93 s
    scan shift: PASS

The run times below are wall-clock seconds on four threads for the build
and one for the simulation.  The four-state simulator compiles and runs in
one step, so its time is all in the run column.

=========================  ======  =====  =====  =====
run                        cycles  build  run    total
=========================  ======  =====  =====  =====
tile, Verilator            1,590   13     0.03   15
tile, four-state           1,590   none   0.36   2
engine, Verilator          2,451   83     1.50   93
engine, four-state         2,451   none   1.73   10
=========================  ======  =====  =====  =====

Reading the netlists takes 1.3 s for the tile and 7 s for the engine.  The
Verilator build of the engine allocated 1.9 GB.

Seen failing
------------

Four scratch copies of the tile's netlist, each with one edit, were run
and then deleted.  Every one fails with exit 1 in both simulators.

=====================================  ==========================================================
edit                                   result
=====================================  ==========================================================
SI nets of ``g_bank[0].g_entry[4]``    ``chain 0 starts at scan_in[1]``, and the output carries
``.entry_q[33]`` (chain 0) and         ``scan_in[1] after 1490``, so ``chain 0 is swapped``, and
``product_q[224]`` (chain 1) swapped   the same for chain 1
SI of ``g_bank[1].g_entry[10]``        ``chain 1 starts at unconnected pin``,
``.entry_q[51]`` left open             ``589 scan flops are on no chain``,
                                       ``chain 1 is broken: no pattern comes out``
SE of the same flop tied to 0          the trace passes, the bench finds 161 of 300 bits wrong
                                       (280 in four states), and
                                       ``chain 1 is broken: no pattern comes out``
the same flop made an SDFL             the trace passes, and
(falling edge)                         ``chain 1 length mismatch: 1290 flops traced, 1289 observed``
=====================================  ==========================================================

The first bench failed on the engine alone with about half of the bits of
chains 0 to 15 wrong, while the observed table matched.  An array of queues
held the sent bits, and Verilator had pushed every chain's bits into the
first queue.  The bench now keeps them in one flat array.

Limits
------

The parity branch was never seen to fire, because no edit of the netlist
changes polarity without also showing in the trace.  The trace takes the
edge of a flop from its clock path and not from its cell, so a falling-edge
flop is caught only by the simulation, as above.  The check shifts only.
Capture, the clock gates' enables with ``scan_en`` at 0 and the timing of
the shift paths are not covered, and the models have no delays, so hold on
the chains is left to the timing sign-off.
