Design review
=============

The plan was reviewed by working concrete cases through it, and the faults
that could be shown with a failing case are listed here.  R1 to R7 came
from the first review of the plan, S1 to S5 from a second one, T1 to T3
from the closure of both levels, and U1 to U8 from the review of release
1.1's buffer segmentation (Bluefin-PCE specification, Buffers and
segments), which worked cases through a cycle model of the loader, the
link, the issue and the drain.  G1 to G5 came from the plan review of the
1.25 GHz grade, which worked release 1.0's worst paths down to 800 ps, and
P1 to P3 from the plan review of release 1.4, which worked the register
files' clock gates through release 1.2's routed clock tree, and B1 to B5
from the plan review of release 1.5, which worked the gates' branches
through the same tree, and E1 to E4 from the plan review of release 1.6,
which worked release 1.4's gates into the 1.25 GHz grade's tree.  H1 is a
failing case found on releases 1.5 and 1.6, mended in releases 1.7 and 1.8.
Each row
names the fix, or the reason for none, and the run that covers it.  Runs are
those of the testbench (Bluefin-PCE testbench guide) unless they name a
layout or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Workload layer with the DMA sending each pass's activation beats and
       then its index beats, banks changing hands only when full: the issue
       waits on an activation bank that fills only after an index beat that
       waits for an index bank that the issue holds.  The engine hangs at
       ``G = 32`` and ``G = 64``.
     - high
     - Both buffer pairs change hands together at segment boundaries, with
       a look-ahead so the swap costs no cycle.  The DMA order is stated
       per pass, and the loader holds four beats of each kind.
     - ``workload``, ``g64``, ``layers``, ``random``, ``stall_points``
   * - R2
     - A stall while a buffer word is in flight: the macro, enable still
       high, samples the next address, so a word is lost and the next one
       is broadcast twice.
     - high
     - Each buffer macro has its own clock gate, and the macro that is read
       gets no edge while stalled.  The top's e5 tag freezes with the
       tiles' e5.
     - ``random`` (DMA gaps and drain backpressure), ``stall_points``
   * - R3
     - With six FIFO words and direct entry only while room lasts, the
       drain cannot hide above ``G = 17`` and has no margin at ``G = 16``.
     - high
     - Superseded by S3: a 12-word FIFO and chunks of at most 31 groups.
     - ``workload`` (``FIGURE macs_per_cycle``), ``g64``
       (``FIGURE macs_per_cycle_g64``)
   * - R4
     - A word is read again at least 16 slots after its write, so a
       forwarding path on the accumulator can never fire and leaves dead
       logic on the tightest path.
     - medium
     - No forwarding.  An RTL assertion checks that no word is read at the
       edge on which it is written or at the next one, and the drain's
       read-back waits for the second edge after the last write.
     - the assertion in every run; ``g64`` and ``layers`` end layers with
       more than 20 groups
   * - R5
     - About 140 mW on 300 by 270 um, with one feed point per bump at a
       50 um pitch, gives about 2.9% of static drop for the engine, over
       its share.
     - high (estimate)
     - Shares of 0.5% for the tile and 2.4% for the engine, feed points
       across each bump's pad on the M9 straps, a denser mesh over the
       spine, M7 straps joining M6 to M8.
     - sign-off ``ir`` at both levels: the tile passes (0.27%), the engine
       fails (7.07% in its first run) and stays open
   * - R6
     - With the tile clock pins balanced to the top's registers, the tile's
       registers are clocked later by the tile's insertion delay, and every
       path into a tile misses hold at FF by about 100 ps.
     - medium
     - The tile clock pins are clocked earlier by the tile's insertion
       delay from the routed tile at SS and FF.  Budgets are counted at the
       registers.
     - flat timing across the hierarchy at SS and FF (``make flat-timing``):
       tile registers +0.2 ps at SS and -6.2 ps at FF against the top's,
       hold +7.5 ps at FF
   * - R7
     - START is written and the core is reset before the request passes its
       synchronizer.  The core leaves reset with the request still high and
       either runs a dropped layer or never answers.
     - medium
     - A core-in-reset level crosses to ``pclk`` and clears a pending
       request.  The core accepts only a request that rises after its reset
       ends, and the core reset's minimum length covers the ``pclk``
       synchronizer.
     - ``reset_cross``, ``core_reset``
   * - S1
     - ``G = 16``: the first operation of the last pass of a segment needs
       codebook data of the next pass, which lies in the bank that the
       loader still owns.  The segment never ends and the engine hangs.
     - high
     - The load stream is redefined: the slot of pass ``q`` carries the
       activations of pass ``q+2`` and the codebook of pass ``q+1``, after
       two prefix passes.  Every bank then holds all that its segment's
       operations read.
     - ``workload``, ``g64``, ``layers``, ``random``
   * - S2
     - ``G = 64``: a stall in the cycle after a bank change.  The loader
       writes the released index bank while the broadcast register still
       needs its last word from the macro's output, and 32 sums are wrong.
       A model that holds its output during writes hides it.
     - high
     - The loader writes a released bank only from the edge on which the
       broadcast register captures the last operation of the old segment.
       The macro model writes through, so a write during the hold shows.
     - The hold is reached from release 1.1 on, because the drain's stall
       for read slots (row U8) can fall in the cycle after a hand-over.
       ``handover_gaps`` holds the drain near the last beat of every unit
       in layers of up to 64 groups and checks every sum.
   * - S3
     - The requirement of 128 MACs per cycle for every layer with 64 or
       more output channels is missed above 80 output channels, because the
       FIFO takes only about ``2G/3 + 8`` of ``G`` words without a stall.
     - high
     - Layers run as units of at most ``C`` groups (chunks of 16 to 31),
       each with its own accumulator half, and the FIFO holds 12 words.  A
       chunk of 31 needs at most ``2*31/3 + 12`` words of capacity.  The
       activations are sent again for every chunk.
     - ``g64`` (``FIGURE macs_per_cycle_g64``).  ``unequal`` (``FIGURE
       macs_per_cycle_unequal``) gives 124.2 at ``G = 33`` in chunks of 17
       and 16 with ``N = 15``, so the requirement is still missed where
       ``G`` has no split into equal chunks
   * - S4
     - At power-up every tile's root gate is closed, so a synchronous reset
       never reaches the stage flags behind it.  The drain's FIFO count can
       survive reset in the same way.
     - high
     - The synchronized core reset forces every functional clock gate open.
       Its minimum length includes the gates' enable latency.
     - ``reset_cross`` (random start), the gate-level runs of sign-off
       from random starts, the four-state reset check (``make
       reset-check``), which found ``pslverr`` unknown until the first
       transfer and led to its reset
   * - S5
     - An APB reset clears the pending request and the configuration on the
       same edge.  The core still sees the request for two cycles and may
       copy a cleared configuration.
     - medium
     - The APB reset clears the request first and the configuration two
       ``pclk`` cycles later.  Configuration writes are refused while a
       request is pending.
     - ``reset_cross``, whose pending START sweep puts an APB reset in each
       ``pclk`` cycle around the end of the layer ahead.  The pending layer
       was not run at 6 of 12 offsets and ran completely at the other 6.
       On a copy of ``pce_apb.sv`` that clears the configuration with the
       request, the core copied the cleared configuration at one offset
       and the run failed.  ``apb_errors``
   * - T1
     - Signals routed from M1: the router reaches an OAI22x1 output from M1
       wires on both sides of the pin's leg, which widens the cell's M1
       over its V0 (V0.M1.AUX.3 at (104.89, 145.94) um in the engine).  The
       deck samples windows, so the marker moved from cell to cell between
       layouts.
     - high
     - Both levels route signals from M2, and M1 keeps the cells' own pins
       and the rails.  No router M1 then lies outside the cells' M1.
     - ``make check-m1-access`` over the whole GDS of each level (201 and
       1,928 router sides beside a V0 routed from M1, none from M2), and
       sign-off ``drc`` (run record DRC marker V0.M1.AUX.3 and signal
       routing from M2)
   * - T2
     - Six mutants survived the benches: engine 13, 16, 28 and 95, tile 10
       and 91.  Mutant 16 inverts the reset value of the DONE synchronizer
       and shows in STATUS while an APB reset holds.
     - medium
     - A STATUS read held through an APB reset in ``apb_reset`` catches
       mutant 16.  The other five change no defined value at any port in
       any mode, as argued for each in the testbench guide (Mutants).  The
       design is unchanged.
     - sign-off ``mutants``: engine 28 of 30 and 19 of 20, tile 29 of 30 and
       19 of 20 (90% and 75% by the engine's bench alone)
   * - T3
     - ``G = 33`` in chunks of 17 and 16 with ``N = 15``: the first segment
       of each block holds 15 more index words than the segment before it
       has operations, and the issue waits for them.  The layer runs at
       124.2 MACs a cycle against the 128 that every layer of 64 or more
       output channels needs.
     - medium
     - None at the frozen RTL.  A fix would size segments by index words
       rather than by passes, so that no segment holds more words than the
       one before it has operations, or would add a third index bank that
       the loader fills ahead; both change the loader and the issue.  The
       item stands in the pending list.  Release 1.1 takes the first way
       (rows U1 to U7).
     - ``unequal`` (``FIGURE macs_per_cycle_unequal``), checked against
       ``N*G + S*(Cm - G_last)`` cycles a block in release 1.0 and ``N*G``
       in release 1.1
   * - U1
     - ``G = 20`` in one chunk, ``N = 3``: an index segment starts at op 4
       of pass 51, so the activation hand-over follows 16 operations later.
       Meanwhile the activation buffer is full of the next segment's slot,
       the link stops, and the index writer, which has no cycle to spare,
       runs dry for 9 cycles.  127.1 MACs a cycle; 29 of the 49 rule layers
       lose at ``N = 3``.
     - high
     - ``dma_ready`` follows the kind of the next beat of the stream, and
       the activation holding buffer takes six beats.  The cycle model then
       loses no cycle at any rule layer at ``N = 3``, 15 and 64.
     - ``sweep``, ``unequal``, ``review``, ``handover_stall``
   * - U2
     - ``G = 17``, ``N = 64``: the last slot of activation segment 18
       follows index word 254 of the segment in the stream, behind a full
       index holding buffer, and is written 3 cycles after the hand-over is
       due.
     - medium
     - The link rule of U1 takes the slot into its own buffer.
     - ``review`` (``G = 17``, ten blocks), ``sweep``
   * - U3
     - ``G = 21``, ``N = 64`` with slot 73 held back for 400 cycles: an
       activation hand-over falls on the operation after an index
       hand-over, the issue stalls for the activation segment, and a write
       hold shared by both pairs also stops the activation writer.  The
       engine hangs.
     - medium
     - Each pair has its own owner bank and write hold, and the assertion
       that the issue takes a segment outside the hold is kept per pair.
     - ``handover_stall``, ``handover_gaps``, ``random``, ``stall_points``
   * - U4
     - The throughput row "every chunk of 16 to 36 groups" is false:
       ``G = 33`` in one chunk at ``N = 3`` runs at 98.9 MACs a cycle,
       because the drain reads back words only in first passes.
     - medium
     - The claim is limited to the chunk rule (16 to 31 groups), whose
       layers are measured.  Other chunkings are stated as losing cycles.
     - ``sweep`` at ``N = 3``, ``shallow``
   * - U5
     - ``G = 64``, ``C = 63``, ``N = 15``: a one-group chunk puts 168
       activation words behind 177 index words in one segment, and the
       issue waits 69 cycles a block (5.9%).
     - low
     - The claim of the derivation is limited to the chunk rule.  Padded
       chunks lose cycles as stated in the specification (Throughput).
     - ``padded`` (timed, not judged)
   * - U6
     - The index cut rule did not say that the layer's last word ends the
       last segment, nor what happens to a last segment that holds only the
       tail of the last pass (``G = 17``, ``N = 241``, ``B = 1``).
     - low
     - The specification states both.  Such a segment has no activation
       segment and no activation hand-over.
     - ``segment_ends``
   * - U7
     - "Chunks as equal as the division allows" does not describe the rule
       at ``G = 64``, which gives 22, 22 and 20.
     - low
     - The specification states the rule as ``C = ceil(G / ceil(G/31))``
       with that example.
     - ``sweep``
   * - U8
     - ``G = 47`` in 24 and 23, ``N = 5``, with drain holds near the unit
       ends of the first blocks: the drain falls a unit behind, the first
       passes give it no more read slots than it needs, and every later
       block takes 252 cycles instead of 235.  Release 1.0 does the same.
     - medium
     - The drain asks for a stall while a word of an earlier unit waits for
       read-back and e5 would take the read port (specification, Drain).
     - ``handover_gaps +seed=1``
   * - G1
     - The first limits of the grade scaled the link budgets with the period
       (360 ps for the DMA, 396 ps for the drain), though the wires keep
       their length in the same slot.  With the required 400 and 440 ps,
       13 link ends fail at 800 ps, ``drn_ready`` into the drain's count
       and port gate near -61 ps worst.
     - high
     - The limits keep 400 and 440 ps.  The link cones are patched: a late
       input selects between results computed ahead as the last gate.  The
       drain's port gate, whose clock pin was 196 ps ahead of the budgets'
       reference, is cloned into 32 gates of 8 flops, each clocked only a
       gate's delay ahead of its flops, with ``drn_ready`` chosen last in
       the enable.  The drain's port registers are held beside the drain
       pins.
     - sign-off slack of ``pce_engine_1250`` in func mode at SS, with the
       link ends before and after (run record Timing patches of the
       1.25 GHz grade)
   * - G2
     - The work list came from the five paths that a report prints for each
       group.  At 800 ps every end under 89 ps of slack at 889 ps fails,
       183 in the tile and 114 in the engine, with some 1,600 more within
       61 ps.
     - medium
     - The work list is every end of release 1.2's database under 89 ps at
       889 ps, grouped by cone, written before any timing patch.
     - run record Work list of the 1.25 GHz grade, and its figures at each
       later run
   * - G3
     - No limit held the drop-in outline: an engine of 220 by 250 um or a
       tile of 47.0 by 74.0 um passed the area bounds of the first limits.
     - medium
     - Goals on the die width and height of both levels, and a project
       check that compares the grade's engine LEF with release 1.2's (pin
       names, layers and rectangles, and the M8 and M9 straps).
     - the goals in the grade's sign-off, and ``make check-lef-dropin-1250``,
       seen to fail on a moved pin
   * - G4
     - A tile utilization that followed the grade's netlist would leave the
       specification's 58% in the fixed outline.
     - medium
     - The tile keeps release 1.0's outline and rows, given as its core.
       Synthesis at 800 ps takes SLVT cells before larger cells.
     - floorplan check of the grade's placed tile, SLVT share of its final
       netlist (``make check-slvt-1250``)
   * - G5
     - The tile's budgets of 889 ps (450, 400 and 450 ps) put the whole loss
       of 89 ps on the tile.  ``act_load`` into the root gate then fails by
       about 18 ps in the tile's own run, where flat timing gives it
       about +39 ps.
     - low
     - The tile's budgets are split again at 800 ps from release 1.2's flat
       timing (specification, The 1.25 GHz grade).
     - sign-off of ``pce_tile_1250`` and ``make flat-timing-1250``, both
       passing on the same crossings
   * - P1
     - The wrapper's ``ICGx1`` drives a 25 fF register file clock pin with a
       291 ps slew and 141 ps of delay at SS.
     - high
     - Each gate is sized on the routed wires among ``ICGx3`` to
       ``ICGx8DC`` in LVT and SLVT (``ICGx8DC``: about 40 ps slew, 33 ps
       delay at SS), and one that cannot keep its pin within 60 ps drives it
       through a ``BUFx24``.
     - ``make check-macro-clocks-1-4`` (slew at the 24 pins at SS, TT and
       FF, seen failing on a tightened bound), and the sign-off's
       ``electrical`` of ``pce_engine_1_4``
   * - P2
     - A later ``wclk`` breaks the write port's 50 ps hold at FF on up to
       864 ends, a tap above the node shared with the e7 registers loses
       common path under 5% OCV, and a leaf driver that loses a macro pin
       clocks its other flops 5 to 14 ps earlier.
     - high
     - Each gate takes the place of its pin's own leaf buffer, which drove
       nothing else, so no leaf driver keeps other sinks.  The gate is tried
       at the leaf's input and up to three buffers higher, and keeps the tap
       and size nearest the window (late edge no later, early edge at most
       5 ps earlier, at SS and FF).  Every end is then timed with
       common-path credit, the changed nets are repaired, and the last hold
       misses get a delay cell.
     - ``make check-macro-clocks-1-4`` (arrival at the 24 pins against
       release 1.2, one corner a session), the sign-off's ``slack`` and
       ``clocks`` of ``pce_engine_1_4``, ``make flat-timing-1-4``, and the
       run record Clock-gate ECO of release 1.4
   * - P3
     - The gates are open in nearly every workload cycle and cost about
       0.2 mW, and the ECO leaves tree drivers without load.
     - medium
     - The workload goal is 190.5 mW, and the ECO removes every tree buffer
       left without load.
     - the sign-off's ``power`` and ``goals`` of ``pce_engine_1_4``, ``make
       gate-power-1-4`` (power of the gates and of the removed cells), and
       ``make idle-power-1-4``
   * - B1
     - Release 1.4's trial 17, with copies of the tapped nets' drivers,
       moved other sinks by up to 8.9 ps: a leaf removed from a
       ``BUFx12f`` net of about 20 fF clocks the other sinks about 2.9 ps
       earlier at SS, and a rerouted tapped net made release 1.2's
       registers 3 to 5 ps late.
     - high
     - Each pin's leaf stays where it is, on its own input, as the first
       buffer of its gate's branch, so that net keeps its load; a branch
       that taps higher moves only a leaf off a net that clocks register
       files only, each such net gaining at most one leaf, and no dummy
       load is added.  Every sink below every changed or rerouted clock net
       is read at SS, TT and FF against release 1.2.  The router still
       rerouted three clock nets that the ECO did not change
       (``clknet_5_1_0_clk`` and two leaves behind column gates), and kept
       no changed net's old wires; that is listed, not fixed.
     - ``make check-macro-clocks-1-5`` (sinks below the changed nets, a
       figure), the sign-off's ``clocks`` of ``pce_engine_1_5``, and the
       run record Clock-gate ECO of release 1.5
   * - B2
     - Release 1.2's port skew leaves 0.9, 0.3 and 0.0 ps under 11.9 ps at
       SS, TT and FF, and trial 17 read 12.1 ps at SS.
     - high
     - No net whose subtree holds a register gains or loses a load, and
       each trial's partial sign-off reads port skew at all three corners;
       trial 3 read 12.00 ps at FF from the coupling of new wires beside
       the trunk and was not taken.
     - the sign-off's ``clocks`` of ``pce_engine_1_5``, and the run record
       Clock-gate ECO of release 1.5 (trials 3 and 5)
   * - B3
     - A tap above the node that a register file shares with its data
       registers costs 2.2 to 3 ps of hold at FF under 5% OCV, so the
       arrival window does not protect the write port's 50 ps hold.
     - medium
     - The taps are chosen on each register file's ends with common-path
       credit, bounded by release 1.2's write port hold at FF and read cone
       setup at SS, and the pins' edges are figures.  Delay cells on write
       ports stand only where no free tap was early enough; each is listed
       with its ends and the start of their worst hold path
       (``eco_repair_cells.tsv``) and excepted in the ``[frozen]`` table.
     - ``make check-macro-ends-1-5`` (seen failing with ``make
       check-macro-ends-probe-1-5``), the sign-off's ``slack`` and
       ``frozen`` of ``pce_engine_1_5``
   * - B4
     - The macro clock check takes as other sinks the loads of each pin's
       release 1.2 leaf, which drove its pin alone, so it reads none and
       could not fail on them.
     - medium
     - Release 1.5's check reads every sink below every clock net that the
       ECO changed or that was rerouted, from the ECO's changes table.
     - ``make check-macro-clocks-1-5``, seen failing on release 1.4's
       database with ``make check-macro-clocks-probe-1-5``
   * - B5
     - Into 25 fF at SS an ``ICGx5p33DC_L`` gives 58.3 ps of slew and
       smaller gates 76 to 101 ps, so gate size cannot tune arrival.
     - low
     - The gates are ``ICGx8DC`` or ``ICGx6p67DC``, no buffer follows a
       gate, and the arrival is set by the tap and the leaf.
     - ``make check-macro-clocks-1-5`` (slews at the pins and the gates'
       clock pins at SS, TT and FF, bounded at 60 ps)
   * - E1
     - A gate is 10 to 40 ps slower than a leaf, so keeping release 1.3's
       pin arrival taps the gate's clock 10 to 40 ps higher in the tree, on
       delay that neither the launching nor the capturing registers share.
       At 5% OCV that costs the read cone 1 to 4 ps of setup at SS, against
       the grade's worst class at +9.9 ps, and the write ports as much hold
       at FF.
     - high
     - The tree builder balances each branch through its gate to release
       1.3's pin latencies (``wclk`` -60 ps, ``rclk`` -25 ps), so each
       gate's clock pin comes earlier by the gate's delay.  The clock-tree
       trials are judged on every register file's ends with common-path
       credit against release 1.3's; a trial with the read pins 10 ps
       earlier was dropped for its engine hold at FF.
     - ``make check-macro-ends-1-6`` (floor read on release 1.3's database,
       seen failing with ``make check-macro-ends-probe-1-6``), the
       sign-off's ``slack`` of ``pce_engine_1250_1_6``, and the run record
       Clock-tree trials of release 1.6
   * - E2
     - An enable from an earlier pipeline stage is a shift, not a superset:
       at the last operation of every layer, and at the last compute
       operation of every pass at G < 16, it closes the gate on a real read
       or write.
     - medium
     - Release 1.4's enables are kept as they are.  The gating checks,
       timed at the first placement with the gates' planned clocks, were
       met at SS and FF (+81.6 and +118.3 ps), so no copy of an enable
       register was needed and release 1.6 has no timing patch.
     - ``make gate-bench-1-6`` (runs ``pass_ends`` and ``layer_ends``),
       seen failing with ``make gate-bench-probe-1-6`` on a write enable
       one stage early, ``make gating-planned-1-6`` (seen failing with
       ``make gating-planned-probe-1-6``) and ``make check-macro-ends-1-6``
       (gating setup at SS, hold at FF, routed)
   * - E3
     - Release 1.3's port skew leaves 0.6 ps under 15 ps at SS; one tap
       input moves a net's other sinks about 1.8 ps, and gates on
       port-register branches gave 23.0 ps at SS in release 1.4.
     - medium
     - Behind the tree, a gate whose clock net also clocks a register on a
       port path gets a copy of that net's driver, on the driver's input
       net, which drives the gate alone.  Port skew is read at SS, TT and
       FF on every trial.
     - ``make check-macro-clocks-1-6`` (no gate on a net above a port
       register, seen failing on release 1.4's database with ``make
       check-macro-clocks-probe-1-6``), the sign-off's ``clocks`` of
       ``pce_engine_1250_1_6``
   * - E4
     - Release 1.4's read enable (``tag_valid | drain_busy``) covers the
       drain's reads, and the grade's drain patches change when the drain
       reads.
     - not shown, tested
     - None needed.
     - ``make gate-bench-1-6`` (runs ``readback_g10`` and ``readback_g64``
       with ``drn_ready`` held low in mid-layer), seen failing with ``make
       gate-bench-probe-1-6`` on a read enable without the drain term, and
       ``make bench-1250-1-6``
   * - H1
     - When a layer ends with a START waiting, the core shows busy 0 and
       done 1 for a single ``clk`` cycle before it accepts the request.
       The synchronizers pass that on or not by the phase of ``pclk``, so
       ``irq`` and DONE pulse for one ``pclk`` cycle, and BUSY dips, while
       the waiting layer has only just begun.
     - high
     - The APB block holds BUSY at 1 and DONE and ``irq`` at 0 from a START
       taken while BUSY reads 1 until its request has returned to idle
       (register ``queued``, ``eco/release_1_7/``).
     - ``status_handover`` (``make bench-1-7``, ``make bench-1-8``), seen
       failing on releases 1.5 and 1.6 with ``make status-probe-1-7`` and
       ``make status-probe-1-8``, and the sign-off runs of
       ``pce_engine_1_7`` and ``pce_engine_1250_1_8``
