Timing patches of the 1.25 GHz grade
====================================

The grade's engine is release 1.1's RTL with four patches of its own in
``eco/grade_1250/``, which ``make grade-sources`` applies in order to a copy
of release 1.1's patched sources in ``build/grade/src``.  Release 1.1's three
patches stay as they are.  Each patch changes only logic between registers,
keeps every register of release 1.1 with its name and width, and adds no
pipeline stage, so the latency at every port and from the index-buffer read
to the accumulator write (7 cycles) is release 1.1's.  The tile needs no
patch (run record Work list of the 1.25 GHz grade).

Patches
-------

==========================================  ==========================================================
patch                                       change
==========================================  ==========================================================
``0001-drain-port-late-ready``              The drain's count, read and beat selects,
                                            ``drn_valid``, ``drn_last`` and the port gate's enable
                                            are worked out for the port free and for the port held,
                                            and ``drn_ready`` chooses last.  The port gate is cloned,
                                            one for each 8 flops, so that each gate drives its flops
                                            directly and ``drn_ready`` reaches 32 enables.
``0002-loader-link-late-beat``              The holding buffers give their room with and without a
                                            push, and their count, write pointer and entry enables
                                            take the push last.  ``dma_ready`` and ``link_open`` are
                                            worked out for no beat, an index beat and an activation
                                            beat, and the beat offered chooses last.  Each entry gate
                                            is cloned, one for each 32 flops.
``0003-activation-segment-end``             The activation writer's segment end is worked out for a
                                            pass of the chunk size and for a block's last pass, and
                                            ``block_last`` chooses last.
``0004-drain-read-select-copies``           Four copies of ``reading``, one for each accumulator
                                            slice's 192 bits, select read-back or direct data for the
                                            FIFO's entry data.
==========================================  ==========================================================

Each patch opens with the report lines that ask for it.  The first three
answer the work list.  The fourth answers a grade layout in which repair had
strung 36 buffers on ``reading``, which selects all 768 bits of the entry
data along the whole spine (``u_drain.reading`` into
``u_drain.g_entry[8].word_q[762]``, -40.3 ps).  The copies of ``reading``
hold the same value as the register that they copy in every cycle, so the
function at the ports is release 1.1's.

A fifth patch gave each link end a copy of the core reset synchronizer's
second stage for the mask of ``dma_ready`` and ``drn_valid``, after a
layout in which that mask at the spine's right end waited on the reset's
tree from the left end (``u_core_reset.stage2`` to ``drn_valid``, -18.1 ps).
Its equivalence proof passed, but the sign-off command's ``crossings``
check failed it, because a synchronizer's first stage must feed one flop
and nothing else.  The patch was taken out, and the layout answers that
path instead (below).

Two cones of the work list have no patch.  ``abuf_word`` into
``abuf_write_data`` is built by synthesis as one select per entry and word
already, and a rewrite of the head word gave the same netlist.
``dma_kind`` into ``u_link_pass`` tested slower with a late select in
``pce_pass_count``.  Both close in the layout (below).

Synthesis folds part of the late selects back for area, because before the
clock tree exists the port budgets count from the ideal edge and the links
look about 240 ps earlier than the layout sees them.  The gate changes
(clones, and the port gate without ``drn_ready``) are structural and stay.

Equivalence
-----------

``make grade-equivalence`` synthesizes release 1.1's and the grade's text of
each changed module, proves each netlist against its own text, and then
proves the two netlists equal:

==================  ===============================================  ==========
module              claim                                            result
==================  ===============================================  ==========
``pce_drain``       registers free, settled after 4 ticks, cloned     exit 0
                    gates paired (copies of ``reading``)
``pce_loader``      register by register, cloned gates paired         exit 0
                    (both holding buffers inside)
``pce_issue``       register by register                              exit 0
``pce_pass_count``  register by register, ``chunk_left`` taken off    exit 0
                    a copy of the netlist
==================  ===============================================  ==========

Every job ran with ``scan_en`` held at 0 and with glitches on clocks and
resets not looked for.  Each proof was seen to fail on a wrong candidate:
the port gates' enable with ``load_ready`` in its held branch (not
equivalent), one copy of ``reading`` driven from ``direct`` (not
equivalent), ``ibuf_room_held`` in place of ``ibuf_room_pushed`` in the
loader (exit 2, differing point ``dma_ready``), and ``~block_final`` in
the issue and the pass counter (not equivalent).

Testbench
---------

The locked testbench runs unchanged on the patched copy
(``tb/run_bench.sh --design designs/pce_engine_1250.json``): 12 of 12 runs
pass.  The nine directed runs of release 1.1 (``handover_stall``,
``handover_gaps`` with seeds 1 and 2, ``segment_ends``, ``back_to_back``,
``padded``, ``shallow``, ``handover_reset`` and ``review``), run by the same
script from a copy of the design description that lists them, pass too.
Both sets passed again on the final patches, and the sign-off command's
``bench`` check, which runs the twelve runs and the nine directed runs as
its extra bench, passed in the clean build.  On the previous version of
patch 0001 the logs of all 21 runs were compared with those of release
1.1's sources and were equal line for line, once the simulator's own lines
(build, wall time) were left out.  ``make grade-bench-compare`` repeated it
on the final version: all 21 pairs of logs are equal (run record Checks of
the 1.25 GHz grade).  ``make grade-sweep`` runs the chunk-rule sweep at N = 3, 15
and 64 on the grade's sources: 147 layers, each at 128 MACs a cycle.  The simulator warns of several
``always_ff`` blocks driving ``drn_data`` and each holding-buffer ``beat``
one slice each, which the gate clones give.  Simulation is not affected.

Layouts
-------

Each row is the grade's engine from synthesis to the final stage, read in
the flow's final timing, one corner a session.

====  ================================================  ==========  ==========  ========================================================
run   change                                            setup SS    hold FF     worst end
====  ================================================  ==========  ==========  ========================================================
1     release 1.1's RTL, no patch                       -41.1 ps    +8.2 ps     ``drn_ready`` into ``u_drain.u_port_gate``
2     0001 to 0003, port gate cloned with drn_ready     -39.2 ps    +9.2 ps     ``drn_ready`` into ``g_port[0].u_port_gate``
3     port gate without drn_ready                       -5.8 ps     +7.2 ps     ``drn_data[22]`` to its pin, register 215 um away
4     drain port registers held at the pins             -40.3 ps    +4.2 ps     ``reading`` into the FIFO entries, 36 buffers
5     0004, copies of reading                           -2.8 ps     +8.5 ps     ``dma_kind`` into ``u_link_pass.last``
6     repair keeps 15 ps of setup                       -17.1 ps    +6.0 ps     ``drn_data[190]`` to its pin, buffers at 212, 103 um
7     port region at x 208 to 224 um                    +20.6 ps    +5.3 ps     ``dma_valid`` port
8     region released after detailed placement          +13.3 ps    +8.5 ps     ``drn_ready`` port
9     link inputs' hold padded by 15 ps in the layout   +16.3 ps    +7.8 ps     ``drn_ready`` port
10    pins at release 1.2's rectangles                  -16.2 ps    +6.1 ps     ``drn_ready`` into ``drn_data[5]``, registers in two boxes
11    one box beside ``drn_ready`` (x 200 to 224,       +7.4 ps     +8.2 ps     ``drn_data[98]`` to its pin
      y 140 to 173 um)
12    every signal port's net kept                      +12.8 ps    -17.9 ps    ``scan_in[16]`` without its hold buffer
13    only the nets of buffered ports kept              -3.2 ps     +1.7 ps     ``drn_ready`` through six hold buffers
14    hold padded at the DMA inputs only                -18.1 ps    +7.7 ps     ``u_core_reset.stage2`` to ``drn_valid``
15    a fifth patch, copies of the reset's second       -24.7 ps    +8.6 ps     ``drn_ready`` into ``u_drain.count[1]``
      stage
16    the drain's count and selects beside drn_ready    +21.4 ps    +7.6 ps     ``drn_ready`` port
17    the fifth patch taken out (crossings)             -22.3 ps    +7.9 ps     ``drn_ready`` into ``drn_data[106]``, a chain of 8 buffers
18    a fanout bound of 20 in the layout                -83.2 ps    +2.5 ps     ``drn_ready``, trees built before timing repair
19    0001: 32 port gates of 8 flops, enable by         +23.8 ps    +8.1 ps     ``dma_valid`` port
      drn_ready last, no hold multiplexer
20    every port that meets logic buffered, and kept    +9.0 ps     +6.6 ps     ``dma_kind`` port
====  ================================================  ==========  ==========  ========================================================

Run 4's region spanned x 198 to 224 um.  Run 6's worst register sat at its
left edge, 28 um from the pin, and repair routed its output through buffers
placed by the macro row and back.  Run 7 holds the port registers within
16 um of the right edge, above and below the accumulator macros.

Run 9 answers flat timing of run 8, which read -6.30 ps of hold at FF on
``dma_data[193]`` into an index holding buffer: flat timing counts the
tiles' registers into the mean clock arrival, about 15 ps before the top's
own mean, where the link budgets count from.  The layout constraints
(``flow/sdc/pce_engine_1250_layout.sdc``) give the link inputs a minimum
delay of -15 ps in the layout mode.  Run 14 keeps that for the DMA inputs
alone, because on ``drn_ready`` the hold buffers landed on the late select.

The LEF drop-in check found 587 of run 9's pins elsewhere than release
1.2's, because the pin placer had placed them for the grade's netlist.  From
run 10 every signal pin is drawn before global placement at its layer and
rectangle in release 1.2's final DEF (run 10 placed them by centre and size,
which the grid rounded by a database unit on the M6 pins).  With
``drn_ready`` fixed at y = 151 um, the registers that it selects must sit
beside it, so the port registers went into one box above the accumulator
macros (run 11), and then also the drain's count and selects (run 16).

Sign-off of run 11 failed ``electrical``: ``dma_kind`` and ``drn_ready`` met
logic with no buffer, because repair with the setup margin had taken their
input buffers out.  From run 12 the net of every port that meets only
buffers is kept as it is.  Run 12 kept the nets of all signal ports, which
stopped the hold buffer of ``scan_in[16]``.

The sign-off's placement check stopped on run 7's final layout (its
``check_placement`` raised a range error on the DEF's region), so run 8
removes the region and its group once detailed placement has legalized the
port registers.  The later stages legalize without it and move the
registers by a few sites at most.

Runs 13 to 18 show the cause of the drain's misses: ``drn_ready`` arrives
440 ps after the mean clock arrival and had to reach the data inputs of
about 300 registers, and repair built that select as chains of buffers
whose length changed from run to run by 40 ps.  Run 19 takes the hold
multiplexers out again and clones the port gate for each 8 flops.  A gate
of 8 flops has no tree below it, so its clock pin is only a gate's delay
ahead of its flops, and ``drn_ready`` reaches 32 enables and the drain's
few state registers.  ``drn_ready``'s paths left the worst 5 at SS.  The
drain's proof pairs the 32 cloned gates with release 1.1's gate.

Sign-off of run 19 still failed ``electrical`` on ``dma_kind``: it met no
buffer after global placement, so its net had not been kept, and repair
rebuilt its cone onto the port.  Run 20 gives every signal port that meets
other cells than a buffer one after global placement and keeps every
port's own net.  Every port of run 20's netlist meets a buffer.  Run 20 is
the grade's released layout, and the clean build rebuilt it byte for byte
(DEF ``2c315d7f``).
