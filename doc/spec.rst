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
``C``: use one chunk up to 31 groups, and above that ``C = ceil(G/K)``
with ``K = ceil(G/31)`` (for example chunks of 17 and 16 at ``G = 33``, and
22, 22 and 20 at ``G = 64``).  For every ``G`` from 16 to 64 each chunk then
holds 16 to 31 groups, so the table refresh and the drain are hidden.
Chunks need not be equal, because the buffers are segmented by index words,
not by passes (see Buffers and segments).  The drain output keeps the order of the groups of a
block whatever the chunking.

Throughput
~~~~~~~~~~

A compute operation makes ``8 * 4 * LANES`` MACs (128).  One operation is
issued per cycle unless the engine is stalled or a pass is padded.

=====================================  =====================================
layer                                  MACs per cycle
=====================================  =====================================
``G >= 16``, ``C`` by the rule above,  128, refresh, buffers and drain hidden
``N >= 3``
a chunk under 16 groups                that chunk's passes are padded to 16
                                       operations
``N < 3``                              bounded by the drain link
=====================================  =====================================

In steady state a block of a layer whose chunks follow the rule takes
exactly ``N * G`` cycles, one for each compute operation.  The buffers cost
no cycle there (see Buffers and segments, Derivation), and neither does the
drain (see Drain).  The drain link removes one beat a cycle and a unit of
``N`` passes leaves ``3 * G_u`` beats, so ``N = 3`` is the depth at which
the drain has no cycle to spare, and it is the worst case of a layer that
reaches 128.  Other chunkings can lose cycles: a chunk of over 31 groups
can make the drain take slots at ``N = 3`` (98.9 MACs a cycle at ``G = 33``
in one chunk), and a chunk far shorter than the others can leave the
activation writer behind at a segment cut (94.1 at ``G = 64``, ``C = 63``,
``N = 15``).  These figures come from the cycle model of the design review
(Bluefin-PCE design review, rows U4 and U5).

The bench measures the workload (``G = 16``, ``N = 64``, ``B = 8``), a
layer with ``G = 64`` in four chunks of 16 groups and the unequal case
``G = 33`` in chunks of 17 and 16 with ``N = 15``, which lost 2.9% in
release 1.0 (see Release 1.0 segments).  A sweep outside the bench runs
every ``G`` from 16 to 64 with ``C`` by the rule above at ``N = 3``, 15
and 64.  The figures are in the README and in ``runs/``.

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

* the next operation opens an index or activation segment that the loader
  has not finished (see Buffers and segments), or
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

Each pair is a two-bank ping-pong store.  While the issue reads one bank
of a pair, the loader writes the other, one word per cycle.  The two pairs
are segmented by one rule and change hands separately.

Index segments
~~~~~~~~~~~~~~

The index words of a layer form one stream in pass order (``G_u`` words a
compute pass, the padding words of the beats dropped).  Index segment 1
starts with the first word.  A pass begins in the index segment that holds
its first word.  An index segment ends at the first of these words:

* its 256th word, or
* the last word of the 16th pass that begins in it.

The next segment starts with the following word, so a segment can end in
the middle of a pass.  Index segment ``s`` lives in bank ``s mod 2`` of the
index pair, at addresses 0 upwards.  Segment 0 holds no index words.

Activation segments
~~~~~~~~~~~~~~~~~~~

Activation segment 0 holds the slots of the two prefix passes.  Activation
segment ``s >= 1`` holds the slots of the passes that begin in index
segment ``s``, at most 16 slots (192 words).  Each slot is the 12 words
that its pass reads (four activation words, then eight codebook words).
Activation segment ``s`` lives in bank ``s mod 2`` of the activation pair.
A last index segment that holds only the tail of the layer's last pass has
no activation segment.

Both sides derive the cuts from counters alone.  The index side counts
words and begun passes within the segment.  The activation side steps one
recurrence a pass, with ``w`` the words and ``p`` the begun passes of the
open index segment before pass ``q`` of ``g`` words:

* pass ``q`` opens activation segment ``s+1`` when ``p = 0``;
* after it, ``p`` and ``w`` grow by 1 and ``g``; then if ``w >= 256`` the
  open segment is ``(w - 256, 0)``, else if ``p = 16`` it is ``(0, 0)``.

Hand-over
~~~~~~~~~

The index pair passes to segment ``s`` at the compute operation that reads
the first word of index segment ``s``.  The activation pair passes to
segment ``s`` at operation 0 of the first pass that begins in index segment
``s``.  Where an index segment starts with a pass, both pairs change hands
at that operation.  Where it starts in the middle of a pass, the
activation pair follows at the start of the next pass, up to 63 operations
later, because the remaining operations of the pass still read its slot.

Each pair has its own owner bank and its own write hold.  The issue takes a
segment only once the loader has written its last word.  It does not wait
a cycle, because the loader's last write is known one cycle ahead.  At the
hand-over the bank of segment ``s-1`` passes to the loader for segment
``s+1``.  The loader writes it only from the edge on which the broadcast
register captures the last operation that read it.  Until then a stall also
holds the loader's writes to that pair, because the word in flight sits on
the output of the macro.  A hold never stops the other pair's writer, which
may be the one that the stall waits for.

Link
~~~~

The loader knows the kind of the next beat of the stream from its counters
(three slot beats, then the index beats of the pass).  ``dma_ready`` is 1
while the holding buffer of that kind can take the beat at the next edge.
The index holding buffer takes four beats and the activation holding buffer
six.  A full buffer of one kind therefore never holds back a beat of the
other kind, and an activation writer that waits for its bank at a cut still
lets the index words behind one and a half slots through.

Derivation
~~~~~~~~~~

Let ``W(s)`` be the words of index segment ``s`` and ``O(s)`` the
operations issued from the hand-over into segment ``s`` to the hand-over
into ``s+1``.  The loader writes one word a cycle, so the issue never waits
for index words if ``W(s+1) <= O(s)`` for every ``s >= 1`` and the link
keeps the index writer busy:

* a segment that ends at its 256th word has ``O(s) >= 256 >= W(s+1)``,
  because each of its words is read by an operation of its own;
* a segment that ends with its 16th begun pass spans those 16 passes
  whole, and every pass but the layer's last has at least 16 operations,
  so ``O(s) >= 256 >= W(s+1)``.

Activation segment ``s+1`` holds at most 192 words.  It is written between
the activation hand-overs into ``s`` and ``s+1``, which are ``A(s) >= 193``
operations apart, because the passes that begin in index segment ``s`` hold
all of its words but at most 63 at its head.

These bounds are necessary, not sufficient, because the two writers share
one link.  With ``G_u >= 16`` the index stream is balanced exactly (one
word read and one written per cycle), so the index writer has no cycle to
spare.  It can run dry while the activation writer waits for its bank
between an index hand-over and the activation hand-over that follows it,
and the last slot of an activation segment can arrive behind index words.
The six-beat activation buffer and the link rule above cover both.  A
cycle model of the loader, the link, the issue and the drain (Bluefin-PCE
design review, row U1) gives no lost cycle for every ``G`` from 16 to 64
with ``C`` by the rule at ``N = 3``, 15 and 64, and the sweep measures the
same layers on the RTL (see Throughput).  ``make segment-windows`` checks
the two bounds above for every layer shape.

No wait can close a cycle through the link.  When the issue waits for index
segment ``s+1``, every slot ahead of its last word in the stream belongs to
activation segment ``s+1`` or an earlier one, which the loader already
writes.  When the issue waits for activation segment ``s+1``, index segment
``s+1`` is complete, and every index word ahead of the last slot in the
stream is in it.

Release 1.0 segments
~~~~~~~~~~~~~~~~~~~~

Release 1.0 cut both pairs together after ``S = min(floor(256 / Cm), 21)``
whole passes, and its link took a beat only while both holding buffers, of
four beats each, had room.  With unequal chunks a segment of the longer chunk then
followed one of the shorter chunk, and the issue waited ``S * (Cm -
G_last)`` cycles a block for its extra index words (124.2 MACs a cycle at
``G = 33``, ``C = 17``, ``N = 15``).  The rule above replaces it in
release 1.1.  The ports and the load and drain streams are unchanged, and
only the cycles in which beats are accepted differ.

Accumulator
-----------

The accumulator memory is twelve 1R1W macros, ``u_acc0`` to ``u_acc11``
(``fakeregfile_128x64``, ``rclk`` and ``wclk`` on ``clk``, from release 1.4
each through a gate of its own, ``wmask_in`` all ones).  Word ``g`` is 768 bits.  The three macros below tile column ``c``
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
removes ``Cm/3`` words.  The count ``2*Cm/3 + 12 >= Cm`` holds for every
chunk of 36 groups or fewer, but it is not enough: at ``N = 3`` a single
chunk of 33 to 36 groups still loses cycles (design review U4).  The chunks
of the chunk rule, 16 to 31 groups, cost no stall at any ``N >= 3``, as the
sweep measures.  The overwrite stall
(see Stall) keeps a slow drain link from losing results.  A layer ends when
its last unit is drained.

A drain that has fallen a unit behind, after backpressure on the drain
link, finds in the first passes no more free read slots than it needs, so
in release 1.0 it stayed in read-back until the layer ended (252 cycles a
block instead of 235 at ``G = 47`` in 24 and 23, ``N = 5``).  Release 1.1
adds the plan's third fill source in this form: the drain asks for a stall
while a word of an earlier unit than the operation in e5 waits for
read-back, the FIFO has room and that operation would take the read port.
Each such stall gives one read slot, and the drain catches up with direct
entry within a unit.  With no backpressure the request never rises, because
read-back of a unit's words starts only in the next unit's first pass.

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

``clk`` runs at its grade's period (800 ps in the 1.25 GHz grade, which
also runs at 889 ps) and ``pclk`` at 5 ns.  Other periods are not supported.
An APB reset clears the start request two ``pclk`` cycles before the
configuration, which is safe only while the core's synchronizer sees the
request fall within those 10 ns.

``clk`` and ``pclk`` are asynchronous.  Configuration lives in the ``pclk``
domain.  A start request crosses to ``clk`` through a synchronized
handshake, and the core copies the layer's configuration into its own
registers when it accepts the start.  An APB reset alone therefore never
disturbs a running layer.  Busy, done and a core-in-reset level cross back
through two-flop synchronizers.  When a layer ends with a START waiting,
the core shows busy 0 and done 1 for a single ``clk`` cycle before it
accepts the waiting request, which a synchronizer passes on or not by the
phase of ``pclk`` alone.  So from a START taken while STATUS.BUSY is 1 until
that request has returned to idle, the APB block shows BUSY as 1 and DONE
and ``irq`` as 0 (register ``queued``, from release 1.7 on).  The
core-in-reset level clears a pending request, and the core accepts only a
request that rises after its own reset has ended, so either reset returns
the handshake to idle.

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
register file read (12)      release 1.4: an operation in e5 or the drain
                             busy (``tag_valid`` or not ``drain_idle``)
register file write (12)     release 1.4: ``write_enable`` (e7 valid)
===========================  =============================================

The idle state (configured, clock running, no layer) keeps standard-cell
power within 15% of the workload's at TT, clock tree included.  Only the
control registers of the core and the APB block run while idle.

Register file gates
~~~~~~~~~~~~~~~~~~~

Up to release 1.2 the twelve register files took ``clk`` on ``rclk`` and
``wclk`` in every cycle, and their clock pins drew nearly all of the idle
power.  From release 1.4 the wrapper ``pce_sram_1r1w`` clocks each pin
through a gate of its own:

============  ===================================  ============================
pin           gate enable                          why it is enough
============  ===================================  ============================
``wclk``      ``write_enable``                     every write has it
``rclk``      ``tag_valid | ~drain_idle``          ``read_port_busy`` needs
                                                   ``tag_valid``, and
                                                   ``drain_read`` needs the
                                                   drain's ``active``, which
                                                   keeps ``drain_idle`` low
============  ===================================  ============================

The read gate's enable is a superset of ``read_enable`` that does not wait on
``stall_q``, so the stall reaches no new end.  ``ren_in`` and ``wen_in`` stay
exact, the gates take ``scan_en`` on their test pin, and ``test_mode`` keeps
the macros disabled.  The core reset does not open these gates, because no
state behind them is reset.  An assertion in the wrapper checks that no read
or write happens while its gate is closed.

A register file's read data is not defined in a cycle that follows one
without a read.  The model inverts its read data on a read clock without a
read, and with the gate it holds it instead.  The design reads the data only
in the cycle after a read.

Each gate takes the place of its pin's leaf buffer of release 1.2, which
drove that pin alone, and drives the pin directly.  Its size and flavour
(``ICGx3`` to ``ICGx8DC``, LVT or SLVT) are chosen on the routed wires, so that
the slew at each of the 24 pins stays within 60 ps at SS, TT and FF.  A gate
that cannot drive its pin's wire within the slew drives it through a
``BUFx24``.  Because a gate is slower than the leaf buffer it replaces, it
may take its clock up to three buffers higher in the tree.  The pin's late
arrival must be no later than in release 1.2, for the write port's 50 ps
hold at FF, and its early arrival at most 5 ps earlier, for the setup of the
ports, both at SS and FF.  The clock-gate ECO of release 1.4 (run record
Clock-gate ECO of release 1.4) gives the figures that were reached.

Release 1.5 keeps release 1.4's RTL, netlist and enables, and builds each
gate's clock branch anew from release 1.2's routed tree.  In release 1.4 a
gate stood where its pin's leaf buffer had stood, 3 to 37 um from the pin,
and drove the pin over the leaf's wire; being slower and weaker than the
leaf, it came late and slow (63.0 ps at one pin at SS), and a gate that
tapped higher put its pin and wire on branch nets that also clock port
registers, which moved them.  In release 1.5:

* the leaf buffer stays where it is, on its own input, as the first buffer
  of the branch, so the net it hangs on keeps its load, and the gate
  (``ICGx8DC`` or ``ICGx6p67DC``) stands within 10 um of its pin and drives
  it alone, with no buffer after it;
* a branch whose register file's ends need an earlier clock takes the
  leaf's input from a net that clocks register files only, up its chain or
  beside it, each such net gaining at most one leaf; a leaf whose net also
  clocks registers does not move, and a net whose subtree holds a register
  gains or loses no load;
* the taps are chosen on the ends' slack with common-path credit, read
  cones first, since nothing else mends their setup; a write port whose
  clock no free tap brings early enough takes delay cells on its data.

=================================  ============  ============  ============
figure                             release 1.2   release 1.4   release 1.5
=================================  ============  ============  ============
slew at the 24 clock pins, SS      30.1 ps       63.0 ps       35.3 ps
slew at the gates' clock pins, SS  none          107.0 ps      19.5 ps
port skew at SS, TT, FF            11.0, 11.6,   23.0, 17.1,   10.9, 11.6,
                                   11.9 ps       14.4 ps       11.9 ps
write port hold at FF              +7.7 ps       +10.6 ps      +10.3 ps
read cone setup at SS              +36.7 ps      +37.1 ps      +38.1 ps
engine hold at FF                  +6.8 ps       +2.8 ps       +8.1 ps
=================================  ============  ============  ============

The figures are those of each release's sign-off, ``make gate-eco-ends``
and ``make gate-eco-ends-1-5`` (the ends), and ``make
check-macro-clocks-1-5`` (the slews, at each release's final layout; run
record Clock-gate ECO of release 1.5).

Configured and idle at TT, in the idle check's window:

=============  ===============  ========  ========  ======================
release        standard cells   memories  total     idle against workload
=============  ===============  ========  ========  ======================
1.2            5.43 mW          76.2 mW   81.6 mW   8.42%
1.4            2.78 mW          2.06 mW   4.84 mW   4.31%
1.5            3.03 mW          2.06 mW   5.09 mW   4.67%
=============  ===============  ========  ========  ======================

The total may not exceed 8 mW, and the standard cells stay within 15% of
the workload's.  The gates are open in nearly every workload cycle, so the
workload power may rise by their own cost, to at most 190.5 mW.

The interface does not change in release 1.4 or 1.5: no port, timing
budget or register of the map is added or removed, and what is seen at the
ports is release 1.2's.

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
                                        loader's holding buffers (2,560 in
                                        release 1.1)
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

The 1.25 GHz grade
------------------

The engine has a second speed grade, ``pce_engine_1250`` with eight
``pce_tile_1250`` tiles, closed at 800 ps at SS (0.63 V, 100 C) with the
same 5% OCV, 27 ps setup and 8 ps hold uncertainty, hold at FF, and the
same two modes.  It has release 1.1's function and is a new implementation
from synthesis.  It drops into the 1.125 GHz engine's slot: the outline
(226.152 by 246.78 um), the pin names, layers and rectangles, and the M8
and M9 supply straps are release 1.2's, so the NPU's floorplan does not
change.  The tile keeps release 1.0's outline (48.164 by 71.166 um) and
rows, given to the layout as its core, so the engine's rows and its
9.724 um channels stay as they are.  Its final utilization is 60%, as in
release 1.0.

The constraint files are the same for both grades.  ``PCE_GRADE = 1250``,
set by the grade's layout settings and by the first constraint file of its
sign-off configurations, selects the period and the tile's budgets.  The
links keep their budgets, because their wires keep their length in the
same slot, and the scan ports keep a fifth of the period.

==================  =============  =============
budget              1.125 GHz      1.25 GHz
==================  =============  =============
period              889 ps         800 ps
DMA link            400 ps         400 ps
drain link          440 ps         440 ps
APB (``pclk``)      2.0 ns         2.0 ns
scan ports          177.8 ps       160 ps
tile broadcast      450 ps         430 ps
tile stall, reset   400 ps         450 ps
tile return         450 ps         450 ps
==================  =============  =============

The tile's budgets of the grade were split again from release 1.2's flat
timing at 800 ps.  Each is the engine's side of the crossing (the arrival
at the tile pin after the engine's mean clock arrival, 415 ps for the
broadcast and 416 ps for the stall) plus about half of the flat slack, so
that neither level takes the whole loss of 89 ps.  The return leaves the
tile 350 ps from its register to the pin, several times what it uses.

The grade keeps the pipeline, the stall with its single register and the
latency of release 1.1 at every port: the index-buffer read reaches the
accumulator write in 7 cycles.  Its timing patches change only logic
between registers, add copies of registers that hold the same values, and
clone clock gates (run record Timing patches of the 1.25 GHz grade).

The clock tree is built as in the 1.125 GHz grade, with the same large LVT
buffers, the tile clock pins earlier by the grade tile's own insertion
delay, and the same skew bound.  The grade's insertion delay is about
435 ps at SS for the engine and 237 ps for the tile, against 406 and
232 ps in release 1.2.  The 5% derate of the tree's unshared part costs the
same picoseconds at 800 ps as at 889 ps, and the grade pays for it in the
data paths.  The drain's port registers, which drn_ready reaches late in the
cycle, are placed beside the drain pins, and the drain's port gate is cloned
for each 8 flops, so that each copy is clocked only a gate's delay ahead of
its flops.

Memory power is the specification's figure scaled by the clock (3.33 mW a
buffer macro, 2.78 mW an accumulator macro).  The drop shares, the SLVT
bound, the idle ratio, the cell ceilings and the throughput goals are the
1.125 GHz grade's.

Release 1.6
~~~~~~~~~~~

Release 1.6 is the grade with release 1.4's register file gates.  Its RTL
is release 1.1's with the grade's four timing patches and release 1.4's
patch, applied in that order, and its engine is laid out anew from its own
synthesis on the grade's settings, with the grade's eight ``pce_tile_1250``
tiles, which are not rebuilt.  The 24 gates and their enables are those of
Register file gates, and nothing else changes: the function, pipeline and
latency, the tiles, the outline, the pins and their layers and rectangles,
and the M8 and M9 straps are release 1.3's.  The interface does not
change: no port, timing budget or register of the map is added or removed.

Each gate (``ICGx8DC``) is fixed in the floorplan at the free place in the
rows nearest its pin, found from the register file's pin before any
placement, 8.4 to 9.8 um from it, and drives the pin alone with no buffer
on the gated net.  The clock tree is built with the gates in it.  The tree
builder balances each branch through its gate to release 1.3's pin
latencies (``wclk`` 60 ps and ``rclk`` 25 ps ahead of the registers' mean),
so each gate's clock pin comes earlier by the gate's own delay.  A gate
whose clock net also clocks a register on a port path is then moved onto a
buffer of its own, a copy of that net's driver on the driver's input net,
so that no gate shares a branch with a port register (run record Clock-tree
trials of release 1.6).

Release 1.6 against release 1.3, with release 1.3's ends read on its final
database by the same check:

=====================================  ===================  ===================
figure                                 release 1.3          release 1.6
=====================================  ===================  ===================
write port hold at FF                  +8.2 ps              +13.2 ps
read cone setup at SS                  +33.5 ps             +56.9 ps
write port setup at SS                 +92.3 ps             +116.5 ps
gating setup at SS, hold at FF         none                 +100.0, +97.7 ps
slew at the 24 clock pins              not bounded          38.8 ps at SS
slew at the gates' clock pins          none                 33.0 ps at SS
port skew at SS, TT, FF                14.4 ps at SS,       13.9, 13.2,
                                       13.0 ps at FF        13.6 ps
engine setup at SS, hold at FF         +9.9, +6.4 ps        +20.9, +7.0 ps
idle power at TT, cells and memories   92.2 mW (7.45 and    5.92 mW (3.86 and
                                       84.7)                2.06)
idle against workload, cells           10.07%               5.14%
workload power at TT                   213.2 mW             209.7 mW
=====================================  ===================  ===================

The ends are those of ``make ends-1-3`` and ``make ends-1-6``, the slews
those of ``make check-macro-clocks-1-6``, and the rest those of each
release's sign-off and idle check.  Release 1.6's register file ends may be
no worse than release 1.3's, every gate within 10 um of its pin, each pin's
and each gate's clock-pin slew within 60 ps at SS, TT and FF, port skew at
most 15 ps at each corner, the total idle power at most 9 mW, and the
workload power at most 215 mW.

Releases 1.7 and 1.8
--------------------

Releases 1.7 and 1.8 are releases 1.5 and 1.6 with the status hold of
Clocks, resets and modes (``eco/release_1_7/``), and nothing else changes:
the function, pipeline and latency, the tiles, the register file gates and
the clock trees, the outline, the pins and the straps are their
predecessors'.  Each is an ECO of its predecessor's routed engine.  The
register ``u_apb.queued``, on a ``pclk`` leaf beside the APB block and on
scan chain 16, and eight cells are added, and the three functional loads of
the busy and done synchronizers move onto the shown levels (run record
Status ECO of releases 1.7 and 1.8).  Release 1.7 holds release 1.5's
limits and release 1.8 release 1.6's.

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

