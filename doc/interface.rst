Bluefin-PCE interface
=====================

This document gives what you see at the ports and registers of
``pce_engine`` and ``pce_tile``.  The numbers here are the ones that the
testbench and the C model check.  They hold for both speed grades: the
1.25 GHz grade runs ``clk`` at 800 ps and has the same ports, registers,
streams and latencies in cycles as the 1.125 GHz grade.  Release 1.4, which
gates the register files' clocks, changes nothing that is seen here.

Engine ports
------------

==================  =====  =====  ======  ==========================================
port                dir    width  clock   function
==================  =====  =====  ======  ==========================================
``clk``             in     1              core clock, 889 ps
``rst_n``           in     1      async   core reset, active low
``pclk``            in     1              APB clock, 5 ns
``presetn``         in     1      async   APB reset, active low
``dma_valid``       in     1      clk     load beat valid
``dma_ready``       out    1      clk     load beat accepted (registered)
``dma_kind``        in     1      clk     0 index, 1 activation and codebook
``dma_data``        in     256    clk     load beat
``drn_valid``       out    1      clk     drain beat valid (registered)
``drn_ready``       in     1      clk     drain beat taken
``drn_last``        out    1      clk     last beat of a block
``drn_data``        out    256    clk     drain beat (registered)
``psel``            in     1      pclk    APB select
``penable``         in     1      pclk    APB access phase
``pwrite``          in     1      pclk    APB write
``paddr``           in     12     pclk    APB byte address
``pwdata``          in     32     pclk    APB write data
``prdata``          out    32     pclk    APB read data
``pready``          out    1      pclk    APB ready (registered)
``pslverr``         out    1      pclk    APB error
``irq``             out    1      pclk    interrupt, level, active high
``test_mode``       in     1      static  test mode
``scan_en``         in     1      both    scan shift enable
``scan_in``         in     17     both    chains 0 to 15 on ``clk``, 16 on ``pclk``
``scan_out``        out    17     both    chain outputs
==================  =====  =====  ======  ==========================================

Both links follow the valid/ready rule: a beat moves on a rising edge of
``clk`` at which valid and ready are both 1.  A source that raises valid
keeps the beat unchanged until it moves.  ``dma_ready`` and ``drn_valid``
come from registers and do not depend combinationally on the same cycle's
inputs.

Tile ports
----------

================  =====  ============  =========================================
port              dir    width         function
================  =====  ============  =========================================
``clk``           in     1             core clock
``rst_n``         in     1             synchronized core reset, active low
``stall``         in     1             hold e3 to e5 at the next edge
``idx_valid``     in     1             compute operation
``idx_word``      in     ``16*LANES``  index word
``idx_bank``      in     1             table bank that the operation reads
``ref_valid``     in     1             refresh operation
``ref_entry``     in     4             table entry to write
``ref_bank``      in     1             table bank to write
``ref_data``      in     ``8*LANES``   codebook byte of each lane
``act_load``      in     1             load ``act_next`` of this tile
``act_data``      in     ``8*LANES``   activation byte of each lane
``psum_data``     out    72            four 18-bit partial sums
``test_mode``     in     1             holds the reset off
``scan_en``       in     1             scan shift enable
``scan_in``       in     2             chain inputs
``scan_out``      out    2             chain outputs
================  =====  ============  =========================================

Byte ``l`` of ``ref_data`` and ``act_data`` is lane ``l``.  Partial sum
``o`` is ``psum_data[18*o +: 18]``, two's complement.  The engine drives the
tile's ``act_data`` with half ``t mod 2`` of the activation word and
``act_load`` with the strobe of tile ``t``.

The tile takes its inputs at every rising edge of ``clk`` at which ``stall``
is 0 (an advancing edge), and at no other edge.  An operation taken at an
advancing edge E has these effects:

==================  ==========================================================
part                effect
==================  ==========================================================
``act_load``        ``act_next`` of every lane becomes ``act_data`` at the
                    next edge after E
``ref_valid``       at the next edge after E, entry ``ref_entry`` of bank
                    ``ref_bank`` of every lane becomes the product of the
                    lane's ``ref_data`` byte and its held activation, both
                    signed INT8; the held activation is ``act_next`` for entry
                    0 (which also copies ``act_next`` into ``act_cur``) and
                    ``act_cur`` otherwise
``idx_valid``       the sums of the products that the index nibbles select in
                    bank ``idx_bank``, as the table stands at E, appear on
                    ``psum_data`` after the second advancing edge after E
==================  ==========================================================

A write takes effect at the next edge whatever ``stall`` is, so an
operation held by a stall writes the same value again.  ``psum_data``
changes only after an advancing edge that completes a compute operation and
holds its value in between.  The engine never reads a bank in the operation
that refreshes it, and never loads ``act_next`` in an operation that
refreshes entry 0.

A reset (``rst_n`` at 0 for two edges, with ``test_mode`` at 0) drops every
operation in flight, whatever ``stall`` is, and leaves the table and the
activation registers undefined.  ``psum_data`` is undefined while the reset
acts and until the first edge after ``rst_n`` rises, and holds from then on.  ``test_mode`` at 1 holds the reset off, so
operations in flight survive it.

Load stream
-----------

The DMA sends a layer as one stream, pass by pass.  For every pass of the
pass sequence (see the specification, Operation schedule) it sends three
activation and codebook beats (``dma_kind`` 1), and for every compute pass
then its index beats (``dma_kind`` 0)::

    slot(-2), slot(-1), slot(0), index(0), slot(1), index(1), ..., slot(Q-1), index(Q-1)

``slot(q)`` is three beats: the activations of pass ``q+2``, then the two
codebook beats of pass ``q+1``.  Where that pass does not exist the beat is
padding and its content is ignored.  ``index(q)`` is ``ceil(G_u/4)`` beats
holding the ``G_u`` index words of pass ``q`` in group order, four a beat,
word ``w`` at bits ``[64*(w mod 4) +: 64]`` of beat ``w div 4``.  The unused
words of the last beat are padding.

=====================  =================================================
beat                   content at bit ``[32*x + 8*l +: 8]``
=====================  =================================================
activations, pass p    ``x`` = tile: activation of pixel ``x`` of the
                       pass's block, input channel ``LANES*n + l``
codebook beat h,       ``x`` = entry ``e - 8h``: codebook entry ``e``
pass p                 of input channel ``LANES*n + l``
=====================  =================================================

Lanes ``l >= LANES`` are padding.  The index word of local group ``g`` of
chunk ``k`` holds at nibble ``LANES*o + l`` the weight index of output
channel ``4*(k*C + g) + o`` and input channel ``LANES*n + l``.  Index words
and codebooks are sent again for every block and chunk, and activations for
every chunk.

The engine accepts exactly the beats of the stream of the accepted layer.
``dma_ready`` is 0 before the start is accepted, after the last beat, and
while the core is in reset.  It is also 0 while the holding buffer of the
next beat's kind (four index beats, six activation and codebook beats)
could be full at the next edge.  The engine knows that kind from the stream
order, so a full buffer of one kind never holds back a beat of the other.
Release 1.0 held both kinds back while either of its two four-beat buffers
could be full.  The stream order guarantees that neither rule deadlocks.

Drain stream
------------

For every unit in order, and every group of the unit in order, the drain
sends the 768-bit word of the group as three beats, beat ``j`` being bits
``[256*j +: 256]``.  The sum for pixel ``t`` and output channel ``o`` of the
group is the 24-bit two's complement field at bit
``192*(t mod 4) + 24*(4*(t div 4) + o)``.  ``drn_last`` is 1 on the last beat
of the last group of every block.  Across the chunks of a block the groups
come out in the order ``0 .. G-1``.

``drn_valid`` is 0 while the core is in reset.  A beat stays on the port
until it is taken.

Registers
---------

Outside the APB reset the port has no wait states: ``pready`` is 1, and
``prdata`` and ``pslverr`` are registered at the end of the setup phase.  Addresses are byte addresses of 32-bit registers.  Bits
that a register does not define read 0 and ignore writes.

======  ==============  ======  ===========  ================================================
addr    name            access  reset        fields
======  ==============  ======  ===========  ================================================
0x000   ``ID``          RO      0x50434504   [31:8] 0x504345, [7:0] ``LANES``
0x004   ``CTRL``        RW      0            [0] START (write 1 to request; reads 0),
                                             [1] IRQ_EN
0x008   ``STATUS``      RO      0            [0] BUSY, [1] DONE, [2] PENDING, [3] CORE_RESET
0x010   ``BLOCKS``      RW      0            [15:0] ``B``
0x014   ``IN_GROUPS``   RW      0            [11:0] ``N``
0x018   ``OUT_GROUPS``  RW      0            [6:0] ``G``
0x01C   ``CHUNK``       RW      0            [6:0] ``C``
======  ==============  ======  ===========  ================================================

``irq`` is ``DONE and IRQ_EN``.

===============  ===========================================================
status bit       meaning
===============  ===========================================================
BUSY             the core runs an accepted layer (synchronized).  After a
                 START taken while BUSY is 1, it stays 1 until PENDING
                 returns to 0.
DONE             the last accepted layer has been drained completely
                 (synchronized).  It is cleared when the core accepts the
                 next start or is reset, and stays 0 at the end of a layer
                 behind which an accepted START waits.
PENDING          a start request has not yet returned to idle.  It returns
                 to 0 within eight ``pclk`` cycles after the core accepts
                 the start.
CORE_RESET       the core is in reset (synchronized)
===============  ===========================================================

A transfer ends with ``pslverr`` 1, and a write then changes nothing, in
these cases:

* the address is not in the table above, or ``paddr[1:0]`` is not 0,
* a write to ``ID`` or ``STATUS``,
* a write to ``BLOCKS``, ``IN_GROUPS``, ``OUT_GROUPS`` or ``CHUNK`` while
  PENDING is 1,
* a write to ``CTRL`` with START 1 while PENDING or CORE_RESET is 1, or
  while ``B``, ``N`` or ``G`` is 0, ``G`` is over 64 or ``C`` is over 64.

A write of ``CTRL`` with START 0 only sets IRQ_EN.

Where requests meet
-------------------

==================================  ==========================================
case                                outcome
==================================  ==========================================
START while BUSY (not PENDING)      accepted; the request waits, and the core
                                    accepts it when the running layer ends
configuration write while BUSY      accepted; the running layer keeps the
and not PENDING                     configuration that it copied at its start
configuration write while PENDING   refused with ``pslverr``
START while PENDING                 refused with ``pslverr``
START while CORE_RESET              refused with ``pslverr``
loader write and issue read on      never at once: each bank of a pair is
one buffer                          owned by one side at a time
drain read-back and accumulate      never at once: the read-back takes only
on one accumulator macro            a cycle in which the read port is free
accumulate write and read of one    never within two edges (assertion)
word
==================================  ==========================================

Resets
------

==============  ============================================================
reset           effect
==============  ============================================================
``rst_n``       The running layer is dropped.  All ``clk`` state returns to
                idle: the loader's holding buffers are emptied, ``dma_ready``
                and ``drn_valid`` are 0, the drain FIFO is empty, BUSY and
                DONE are 0.  CORE_RESET reads 1, and a pending request is
                cleared.  The APB registers keep their values.  The memory
alone           contents are undefined.
``presetn``     The APB registers return to their reset values and ``irq``
alone           to 0.  A pending request is cleared before the
                configuration.  A running layer continues, and BUSY and
                DONE show its state again once the synchronizers have
                passed it.  ``pready`` is 0 during the reset.
both            Everything returns to its reset value.
==============  ============================================================

No port accepts a transfer while the logic behind it is in reset: the DMA
and drain links during the core reset, the APB port during the APB reset.
Minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles
for ``presetn``, with both clocks running.  The internal resets end two
cycles of their own clock after the pins rise.  ``pready`` falls at the
third ``pclk`` edge after ``presetn`` falls and rises at the fourth edge
after it rises.  An APB transfer that starts
in the first cycle after ``presetn`` rises waits on ``pready`` and then
completes normally.  A START written in the first cycles after ``rst_n``
rises is refused with ``pslverr`` until CORE_RESET reads 0, two ``clk`` and
two ``pclk`` cycles after the pin rises.  The first DMA beat is accepted only
after a start.
