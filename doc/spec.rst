Bluefin-PCE specification
=========================

Bluefin-PCE is the palette-indexed INT8 convolution engine of the camera NPU.
It is delivered as a hard macro on ASAP7 that closes at 1.125 GHz (889 ps) at
the slow corner.  The engine holds eight hardened copies of one compute tile
(``pce_tile``) around a central spine, sixteen SRAM macros and the top-level
logic (``pce_engine``).  This document is the specification.  Port, stream
and register details that you need to verify the block are in the interface
document (Bluefin-PCE interface).

Function
--------

Weights arrive palettized.  Every input channel has one 16-entry INT8
codebook that all output channels share, and every weight is a 4-bit index
into the codebook of its input channel.  A layer run has these dimensions,
all set over APB:

===========  ==========================================  ============
symbol       meaning                                     range
===========  ==========================================  ============
``B``        pixel blocks of eight pixels                1 to 65535
``N``        input-channel groups of ``LANES`` channels  1 to 4095
``G``        output-channel groups of four channels      1 to 64
``C``        groups per chunk (0 means ``G``)            0 to 64
===========  ==========================================  ============

``LANES`` is 4 (package ``pce_pkg``).  The tile count (8) and the output
channels per group (4) are fixed.

Tile ``t`` holds pixel ``t`` of the current block.  For one input-channel
group (a pass) it holds the ``LANES`` activations of its pixel and a product
table with the exact 16-bit product of each activation and each of the 16
codebook entries of its lane.  Each cycle of a pass the top broadcasts one
64-bit index word to all tiles.  Nibble ``LANES*o + l`` of the word selects
the product of lane ``l`` for output channel ``o`` of the group.  Each tile
adds its ``LANES`` selected products per output channel into four 18-bit
partial sums.  The accumulator adds the 32 partial sums of the eight tiles
into one 768-bit word of the accumulator memory with 24-bit saturation.
After the last pass of a block the words are drained as three 256-bit beats
each.

The result for pixel ``t`` of block ``b`` and output channel ``oc`` is the
saturating sum over the input-channel groups ``n = 0 .. N-1`` taken in that
order::

    psum(n)  = sum over l of act[b][t][LANES*n + l] * W[oc][LANES*n + l]
    acc(0)   = psum(0)
    acc(n)   = sat24(acc(n-1) + psum(n))

where ``W[oc][ic]`` is ``codebook[ic][index]`` and ``sat24`` clamps to
-8388608 and 8388607.  Nothing is rounded.  The C model (``model/``) computes
the same streams bit for bit.

Chunks
~~~~~~

The groups of each block are run as chunks of at most ``C`` groups
(``C = 0`` or ``C >= G`` gives one chunk of ``G``).  Chunk ``k`` covers the
groups ``k*C`` to ``min((k+1)*C, G) - 1``.  Each chunk is a unit: ``N``
passes over its own groups, with its own accumulator half.  The DMA re-sends
the activations for every chunk.  A layer has ``K = ceil(G/C)`` chunks per
block, ``U = B*K`` units and ``Q = U*N`` passes.  The NPU software sets
``C``: use one chunk up to 31 groups, and equal chunks of 16 to 31 groups
above that (for example ``C = 16`` at ``G = 64``).  With chunks of 16 to 31
groups the drain is hidden (see Drain).  Equal chunks matter because the
index stream is balanced exactly: a segment with more index words than the
segment before it has operations stalls the issue for the difference (see
Buffers and segments).  The drain output keeps the order of the groups of a
block whatever the chunking.

Throughput
~~~~~~~~~~

A compute operation makes ``8 * 4 * LANES`` MACs (128).  One operation is
issued per cycle unless the engine is stalled or a pass is padded.

===================================  =====================================
layer                                MACs per cycle
===================================  =====================================
``G >= 16`` per chunk, ``N >= 3``    128, refresh and drain hidden
``G < 16``                           ``128 * G / 16``, refresh padding
``N < 3``                            bounded by the drain link
===================================  =====================================

Where ``G`` has no split into equal chunks of 16 to 31 groups, the issue
loses ``S * (Cm - G_last)`` cycles a block, ``G_last`` being the last chunk's
size.  The loss is 0.3% at ``G = 47`` in chunks of 24 and 23 with ``N = 64``
and 0.7% at ``G = 33`` in chunks of 17 and 16 with ``N = 64``, and it is
largest at ``G = 33`` with ``N = 15``, where the layer runs at 124.2 MACs a
cycle (2.9% less).  Such layers miss the requirement of 128 MACs a cycle,
which is listed as open.  The bench measures the workload (``G = 16``,
``N = 64``, ``B = 8``), a layer with ``G = 64`` in four chunks of 16 groups
and the case ``G = 33``, ``N = 15``.  The figures are in the README and in
``runs/``.

Pipeline
--------

Every issued operation carries a compute part (index word, local group,
table bank, first-pass and last-pass flags) and a refresh part (entry, bank,
one codebook byte per lane), and can load one activation word.  The refresh
of pass ``q+1`` rides on the first 16 operations of pass ``q``, so the table
write and the table read move through the same stages and the same freeze.

=====  ===================================================  ==============
edge   register                                             freeze
=====  ===================================================  ==============
e0     issue: buffer read addresses and enables             stall
e1     buffer macros sample the address                     own clock gate
e2     broadcast: index word, refresh and activation data   stall
e3     tile input register                                  stall
e4     product register, ``4*LANES`` ports of 16 bits;      stall
       table and activation writes                          not frozen
e5     partial-sum register (tile output); op tag in top    stall
e6     accumulator input register, accumulator read         runs
e7     saturated sum register (768 bits)                    runs
e8     accumulator write                                    runs
=====  ===================================================  ==============

Index-buffer read (e1) to accumulator write (e8) is 7 cycles, inside the
limit of 10 cycles that the accumulator's read-modify-write allows.  Up to
two retiming stages (one on the broadcast, one on the partial-sum return) may
be added if layout needs them.

Between e3 and e4 the tile reads its product table (bank select and a 16:1
multiplexer per read port) and, in parallel, multiplies the held activation
of each lane by the refresh byte and writes the product into the table.  The
table write and the activation writes are not frozen by the stall.  A
repeated write under a stall writes the same value again, so the stall
needs to reach only the stage clock gates.

Table banks
~~~~~~~~~~~

Compute pass ``q`` reads table bank ``q mod 2``, and its refresh writes
bank ``(q+1) mod 2`` for pass ``q+1``.  An entry of that bank is read by the
last operation of pass ``q-1`` in the cycle before the first refresh
operation of pass ``q`` writes it, and written by the last refresh operation
of pass ``q`` in the cycle before pass ``q+1`` first reads it.  This holds
only because write and read happen between the same edges and freeze
together.

Activations
~~~~~~~~~~~

Each tile holds two activation registers per lane.  ``act_next`` is loaded
over a bus that all tiles share, with a strobe per tile.  Refresh entry 0
copies ``act_next`` into ``act_cur`` and multiplies with the copied value;
entries 1 to 15 multiply with ``act_cur``.  So pass ``q`` refreshes with the
activations of pass ``q+1`` and loads those of pass ``q+2``.

Operation schedule
~~~~~~~~~~~~~~~~~~

The pass sequence of a layer is two prefix passes (numbered -2 and -1)
followed by the compute passes ``q = 0 .. Q-1``.  Pass ``q`` belongs to unit
``u = q div N`` and input-channel group ``n = q mod N``; the unit is chunk
``k = u mod K`` of block ``b = u div K`` and has ``G_u`` groups.

=================  =================================================
pass               operations
=================  =================================================
-2                 16; activation loads only
-1                 16; refresh of pass 0 and activation loads
``0 .. Q-2``       ``max(G_u, 16)``
``Q-1``            ``G_u``
=================  =================================================

Operation ``i`` of pass ``q`` does each of the following that applies.  An
operation that does none is issued empty.

==============  ==============================  ===========================
part            when                            what
==============  ==============================  ===========================
compute         ``q >= 0`` and ``i < G_u``      index word ``i`` of the pass,
                                                table bank ``q mod 2``
refresh         ``q >= -1``, ``q+1 < Q``,       entry ``i``, bank
                ``i < 16``                      ``(q+1) mod 2``
activation      ``q+2 < Q``, ``i`` is 1, 3,     word ``j = (i-1)/2``:
                5 or 7                          tiles ``2j`` and ``2j+1``
==============  ==============================  ===========================

The activation and codebook buffer is read at every even operation that
refreshes (codebook word ``i/2``, which serves entries ``i`` and ``i+1``) and
at every operation that loads an activation word.  A pass has at least 16
operations (``G_u < 16`` pads with refresh-only operations), except the last,
which refreshes nothing.

Stall
-----

The stall is one register in the top (``stall_q``).  When it is set, the
next edge holds e0 to e5 in the top and in every tile.  The buffer macros
hold e1 by their own clock gates: while stalled, the macro that is being
read gets no clock edge, so its output keeps the word in flight.  The kit's
model drives X on a read with the enable low, so holding the enable alone
would not do.  Stages from e6 on continue, and e6 takes an operation only on
an edge that advances e5, so nothing is counted twice.

``stall_q`` is set for the next cycle when either holds:

* the next operation's segment is not in its buffers (see Buffers), or
* the next operation is the first of unit ``u`` and the drain has not
  finished unit ``u-2``, whose accumulator half the unit would overwrite.

In the tiles the stall drives only the enables of the stage clock gates and
the hold of the stage valid flags.  Its fanout is about 15 loads a tile.

Buffers and segments
--------------------

==========================  ========================  ====================
role                        instances                 macro
==========================  ========================  ====================
index buffers               ``u_ibuf0``, ``u_ibuf1``  ``fakeram_256x64``
activation and codebook     ``u_abuf0``, ``u_abuf1``  ``fakeram_256x64``
==========================  ========================  ====================

Each pair is a two-bank ping-pong store, and both pairs change hands
together.  A segment is a run of whole passes that fits one bank of each
pair.  Segment 0 holds the two prefix passes.  Every later segment holds
``S`` compute passes, the last one fewer::

    Cm = min(C, G), or G when C = 0
    S  = min(floor(256 / Cm), 21)

An index bank then holds at most ``S*Cm <= 256`` words, and an activation
bank ``12*S <= 252``.  Segment ``s`` lives in bank ``s mod 2`` of both
pairs.

Each pass stores its ``G_u`` index words in order, and its 12 activation and
codebook words (four activation words, then eight codebook words).  The
loader writes one word per cycle into each pair and the issue reads in the
same order, so both sides keep only counters.

Hand-over
~~~~~~~~~

The issue moves to segment ``s`` at the edge on which the loader writes the
last word of segment ``s``, or later.  It does not wait a cycle: the
loader's last write is known one cycle ahead.  At the same edge the banks of
segment ``s-1`` pass to the loader for segment ``s+1``.  The loader writes
them only from the edge on which the broadcast register captures the last
operation of segment ``s-1``.  Until then a stall also holds the loader's
writes to those banks, because the word in flight sits on the output of the
macro.  The reader is stalled too, so no throughput is lost.

The index stream is balanced exactly whenever ``G_u >= 16`` (one word
read and one written per cycle).  The DMA must then deliver one index beat
every four cycles, and a segment can start only as early as its last word is
written.  Consecutive segments of equal size therefore cost no cycle, and a
segment that holds more words than the one before it has operations costs
the difference.

Accumulator
-----------

The accumulator memory is twelve 1R1W macros, ``u_acc0`` to ``u_acc11``
(``fakeregfile_128x64``, ``rclk`` and ``wclk`` on ``clk``, ``wmask_in`` all
ones).  Word ``g`` is 768 bits.  The three macros below tile column ``c``
(``u_acc{3c}`` to ``u_acc{3c+2}``) hold the 192 bits of tiles ``c`` and
``c+4``.  Unit ``u`` uses half ``u mod 2`` (address ``64*(u mod 2) + g``).
The first pass of a unit writes the partial sums without reading.  The last
pass leaves the final sums in the half.

The read-modify-write needs no forwarding.  A word is read again at least
16 operations after it was written, because a pass has at least 16
operations, the first pass of a unit does not read and consecutive units use
different halves.  An assertion in the RTL checks that no word is read at
the edge on which it is written or at the next one.  The drain obeys the
same rule.

Drain
-----

The drain FIFO holds twelve 768-bit words and sends three beats a word in
the order of units and groups, with ``drn_last`` on the last beat of every
block.  A word enters the FIFO in one of two ways:

* directly, when the result of the word's last-pass operation is in e7 and
  the FIFO has room, or
* by a read-back of the accumulator half, in a cycle in which the read port
  is free (first pass, refresh-only or empty operation, stall, idle) and
  from the second edge after the word's last write.

Direct entry is used only while no read-back is in flight, so words enter in
order.  With ``Cm`` groups per chunk, the FIFO takes about ``12 + Cm/3``
words during the last pass of a unit, and the rest are read back during the
first pass of the next unit, which offers ``Cm`` free slots while the link
removes ``Cm/3`` words.  Up to ``2*Cm/3 + 12 >= Cm``, which holds for every
chunk of 36 groups or fewer, the drain costs no stall.  The overwrite stall
(see Stall) keeps a slow drain link from losing results.  A layer ends when
its last unit is drained.

The plan's third fill source, a one-cycle stall when the FIFO is about to
run empty, is not built.  With chunks of at most 31 groups it is never
needed for ``N >= 3``, and for ``N < 3`` the overwrite stall gives the
slots while the link bounds throughput anyway.

Clocks, resets and modes
------------------------

=========  ==========  ======================  ===============================
clock      period      mode                    domain
=========  ==========  ======================  ===============================
``clk``    889 ps      ``func``                tiles, buffers, accumulator,
                                               drain, DMA and drain links
``pclk``   5 ns        ``func``                APB registers, start request
``clk``,   10 ns       ``shift``               scan shift, both ports
``pclk``
=========  ==========  ======================  ===============================

``clk`` and ``pclk`` are asynchronous.  Configuration lives in the ``pclk``
domain.  A start request crosses to ``clk`` through a synchronized
handshake, and the core copies the layer's configuration into its own
registers when it accepts the start.  An APB reset alone therefore never
disturbs a running layer.  Busy, done and a core-in-reset level cross back
through two-flop synchronizers.  The core-in-reset level clears a pending
request, and the core accepts only a request that rises after its own reset
has ended, so either reset returns the handshake to idle.

ASAP7 scan flops have no asynchronous reset, so ``rst_n`` and ``presetn``
are synchronized by two flops in their own domain and applied synchronously.
While the synchronized core reset is asserted it holds every functional
clock gate of the core open (root, stage, entry and top-level gates), so the
reset reaches state behind gates that would otherwise be closed.  Under an
APB reset the start request is cleared first and the configuration two
``pclk`` cycles later, so that the core has seen the request fall before
the configuration changes.

=============  =============================================
reset          minimum length, with both clocks running
=============  =============================================
``rst_n``      64 ``clk`` cycles (57 ns, over 11 ``pclk``)
``presetn``    8 ``pclk`` cycles
=============  =============================================

The core's length covers its synchronizer, the tile's reset register, the
clock-gate latches and the ``pclk`` synchronizer of the core-in-reset level
(three ``pclk`` cycles).  The APB's covers its synchronizer and the two
cycles by which the configuration reset trails the request.

``test_mode`` holds the internal resets off and the macros disabled.  The
``shift`` mode has ``test_mode`` and ``scan_en`` at 1; ``func`` has both at
0.

Clock gating
------------

Clock gating is hierarchical, and every gate is the kit's ICG behind the
wrapper ``pce_clock_gate``.  The gate's test pin takes ``scan_en``.

===========================  =============================================
gate                         enable
===========================  =============================================
tile root                    reset, any input valid, any stage valid
tile stage e3, e4, e5        stage input valid and not stall
tile table entry (32)        refresh of that bank and entry
tile activation registers    activation strobe; refresh entry 0
buffer macro (4)             its read (and not stall) or its write
loader holding registers     beat accepted
issue and broadcast          operation advancing
accumulator column (4)       e6 and e7 valid
drain FIFO entry (12)        word written
===========================  =============================================

The idle state (configured, clock running, no layer) keeps standard-cell
power within 15% of the workload's at TT, clock tree included.  Only the
control registers of the core and the APB block run while idle.

Scan
----

The design has full scan.  Scan ports are declared in the RTL with their
outputs tied low, and are stitched after placement.  Each tile has two
chains.  The engine has seventeen: chains 0 to 15 each run through chain
``c`` of tile ``t`` (chain ``2t + c``) and a share of the top's ``clk``
flops, and chain 16 holds the ``pclk`` flops.  Flops are swapped to SDFH
after the floorplan and stitched by location after global placement, by the
project's own scripts.  No chain ends on the first stage of a synchronizer.

Sizes
-----

``LANES`` was chosen from counted cells.  The first synthesis of the tile
gave 8,443 cells at ``LANES = 4`` (2,579 flops, 40 clock gates) and 6,249 at
``LANES = 3``.  Both lie far below the 24,000 that the plan expected, so the
larger count was taken, ``LANES = 4``, which comes nearest.  The planned
sizes are corrected to the counts below, with the function unchanged.

=====================  ===============  ======================================
level                  cells, counted   content
=====================  ===============  ======================================
``pce_tile``           8,443            2,048 table flops, 16 read ports of
                                        32:1, four multipliers, four adder
                                        trees
``pce_engine`` own     27,443           13,863 flops, of which 9,216 hold the
                                        12-word drain FIFO and 2,048 the
                                        loader's holding buffers
whole engine           about 95,000     eight tiles and the top
=====================  ===============  ======================================

Scan flops, the clock trees and hold repair add about a tenth in layout.
The counts come from the synthesis runs recorded in ``runs/``.  The locked
cell limits (48,000 for the tile, 36,000 for the engine's own logic) stay as
they are, and the counts lie inside them.

Floorplan
---------

The tile is a 2:3 rectangle (width to height) at 58% utilization.  It routes
on M1 to M5 with M5 supply straps as its power pins, and all signal pins on
its bottom edge, which faces the spine.

The engine places the tiles in two rows of four with channels of at most
10 um between neighbours.  The upper row has its pins down.  The lower row
is the same macro mirrored about the x axis, pins up.  Between the rows runs
the spine.  It holds one row of macros with logic above and below it.  Below
each tile column sit that column's three accumulator macros and its
accumulator slice, pins facing the slice.  The four buffers, the issue
logic, the stall register and the broadcast registers sit at the spine
centre, so the broadcast and the stall travel at most half the spine each
way.  DMA, APB, clock, reset and scan pins are on the left end of the spine,
drain pins on the right end.

The top routes signals on M1 to M7.  M8 and M9 carry supply only, in a
mesh that is denser over the spine, whose power density (about 3.5 W/mm2) is
twice the mean.  Static drop is shared as 0.5% for the tile and 2.4% for the
engine, counted from VDD and VSS feed points on the M9 straps under each
bump's pad, with the NPU's bumps at a 50 um pitch per rail.

Clock structure
~~~~~~~~~~~~~~~

The clock enters on the left and runs a trunk to the spine centre.  There
it is balanced to the top's registers and macros, with the eight tile clock
pins earlier by the tile's own insertion delay, taken from the routed tile
at SS and FF, so that registers on both sides of the boundary are clocked
together.

Boundary budgets
~~~~~~~~~~~~~~~~

==================  ==================  ================  ==========================
path                launch              capture           split of 862 ps
==================  ==================  ================  ==========================
index broadcast     top e2              tile e3           450 ps top, as the tile's
                                                          input delay at its registers
stall               ``stall_q``         tile stage gates  400 ps top, tile the rest
                                                          less the gate's early clock
partial-sum return  tile e5             top e6            450 ps as the tile's
                                                          output delay
accumulator         macro read          e7                24-bit saturating add, after
                                                          a 218 ps read (10% derate)
==================  ==================  ================  ==========================

862 ps is the period less the 27 ps setup uncertainty.  Hold between the
levels at FF is checked by flat timing, because the tile's views hide its own
tree.

Reference model
---------------

The C model in ``model/`` draws the tensors of a layer from a seed and
computes its load stream and its drain stream, bit for bit as the engine
must send and return them.  You build and check it from the project root::

    make model

This builds ``build/model/pce_case``, ``build/model/pce_check`` and the
library ``build/model/libpce_model.a`` (the functions of
``model/pce_model.h``).  ``pce_check`` then runs 24 layers, 14 fixed and 10
drawn, and every case that ``tests/cases/cases.txt`` lists.  For each it
decodes both streams, recomputes every sum with plain loops in the
saturating order and compares.  It ends with ``pce_check: passed`` and
exits with 1 on any mismatch.

You write the files of one layer with ``pce_case``.  This command writes
the committed ``workload`` case again, byte for byte::

    build/model/pce_case --blocks 8 --in-groups 64 --out-groups 16 --chunk 0 \
        --seed 1 --out build/model/workload

==================  ============================================================
option              meaning
==================  ============================================================
``--blocks``        ``B``
``--in-groups``     ``N``
``--out-groups``    ``G``
``--chunk``         ``C``
``--seed``          seed of the xorshift64 generator that draws the tensors
``--saturate``      extreme tensors, which clamp at both limits of deep layers
``--out PREFIX``    writes ``PREFIX.cfg``, ``PREFIX.dma`` and ``PREFIX.drn``
==================  ============================================================

A layer outside the ranges of Function is refused with exit code 2.  The
``.dma`` file is the load stream, one beat a line, and the ``.drn`` file the
drain stream that the engine must return.  The ``.cfg`` file holds the dimensions and the counts of
beats and compute operations.  ``tests/cases/README.rst`` gives the formats
and the committed cases, which ``python3 tests/cases/gen_cases.py`` writes
again.  The testbench reads the same files from ``tests/cases/`` (or the
folder of ``+cases=``), and ``build/model/pce_check PREFIX`` checks a case
of your own.

RTL freeze
----------

The RTL is frozen at commit ``0e13f46``.  Both levels had passed the
testbench, coverage (100% of lines and branches) and mutants there, and the
tile had passed every sign-off check.  A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is made as an ECO:
the frozen RTL and scripts stay as they are, the change is a patch in
``eco/`` that the build applies to a copy, and it gets a sign-off
configuration of its own with the same limits and a ``[frozen]`` table.

