Test the segmentation of release 1.1

The unequal run now expects N*G cycles a block. The package holds the cut rule
of the specification and lists each layer's segments and hand-overs, and the
new runs stall the engine around them (handover_stall, handover_gaps,
segment_ends, back_to_back, padded, shallow, handover_reset, review). The sweep
times every G from 16 to 64 with the chunk rule at N = 3, 15 and 64.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,12 +121,11 @@
 ``+test=unequal``          Layers with no gaps in chunks that are not equal:
                            ``G = 33`` in chunks of 17 and 16 at ``N = 15`` and
                            ``N = 64``, and ``G = 47`` in chunks of 24 and 23 at
-                           ``N = 64``.  Each steady block must take
-                           ``N*G + S*(Cm - G_last)`` cycles, within 2 cycles
-                           over the blocks timed.  Of all ``G`` from 16 up,
-                           33 loses the largest share in its best split, and
-                           ``N = S = 15`` is its worst ``N`` (15 of 510 cycles
-                           a block).  It prints ``macs_per_cycle_unequal`` for
+                           ``N = 64``.  Each steady block must take ``N*G``
+                           cycles, within 2 cycles over the blocks timed.  Of
+                           all ``G`` from 16 up, 33 lost the largest share in
+                           release 1.0, at ``N = 15`` (15 of 510 cycles a
+                           block).  It prints ``macs_per_cycle_unequal`` for
                            that layer.
 ``+test=idle``             The engine is configured and idle for 2000 ``clk``
                            cycles (window ``idle_start_ns`` to
@@ -140,6 +139,129 @@
 Registers, Where requests meet and Resets).  Register checks read through the
 APB only.
 
+Segment runs
+------------
+
+Release 1.1 cuts the index stream by words (specification, Buffers and
+segments).  The package ``pce_tb_pkg`` holds the same rule.  For every layer
+it lists each index segment with its first and last word and the passes that
+begin in it, and gives the operation at which each hand-over falls in a run
+without stalls and the DMA beats that complete each segment.  The runs below
+place their stalls from these lists.  They are listed as an extra bench in
+the sign-off configuration of release 1.1, and each gets
+``+period_ns=0.889`` last.
+
+A hand-over trial holds the DMA at a beat that index segment ``s`` needs,
+either the beat of its last word or the first beat of the last slot of
+activation segment ``s``.  Once the beats ahead of the hold are in, the bench
+waits for the operations of segment ``s-1`` and 64 cycles more, so that the
+issue stands at the hand-over into ``s``, in mid-pass where the cut falls
+there.  It then releases the DMA, pauses it for 1 to 5 cycles and holds
+``drn_ready`` low for 1 to 6 cycles, at offsets from the release that are
+swept from trial to trial and aimed at the index or at the activation
+hand-over.  Where a unit starts within two operations of either hand-over,
+the last drain beat of unit ``u-2`` is held as well, so that the unit waits
+for the drain, and is released 0 to 5 cycles after the DMA.
+
+Steady blocks are timed as in ``unequal``, from the first drain beat of one
+block to that of a later one.  Each must take ``N`` times the sum of
+``max(G_u, 16)`` over the chunks, or ``3*G`` where the drain link is slower
+(``N < 3``), within 2 cycles over the span.  A layer with a chunk over 36
+groups is timed but not judged.
+
+=============================  ================================================
+run                            what it checks
+=============================  ================================================
+``+test=handover_stall``       A trial at every hand-over of the blocks before
+                               the last three, in five layers: ``G = 33`` in
+                               17 and 16 at ``N = 15`` (every second index cut
+                               in mid-pass), ``G = 64`` in 22, 21 and 21 at
+                               ``N = 15`` (every cut of the first two blocks
+                               inside a pass), ``G = 33`` at ``N = 17`` (index
+                               segment 3 begins at the last word of a pass,
+                               one operation before its activation hand-over),
+                               ``G = 34`` in 17 and 17 at ``N = 3`` (index
+                               segment 2 begins one word into the first pass
+                               of unit 5) and ``G = 19`` at ``N = 9`` (index
+                               segment 3 begins one operation before unit 3).
+                               The last block but one must be steady.
+``+test=handover_gaps``,       DMA gaps of 1 to 40 cycles at beats within four
+``+seed=1`` and ``+seed=2``    of the first and the last index beat of every
+                               segment and of the last slot of every
+                               activation segment, and drain holds of 1 to 30
+                               cycles near the last beat of every unit, all in
+                               the blocks before the last three.  The layers
+                               are the first three of ``handover_stall``,
+                               ``G = 47`` in 24 and 23 at ``N = 5`` and
+                               ``G = 20`` at ``N = 13``.  The last block but
+                               one must be steady.  The seed draws the offsets
+                               and lengths.
+``+test=segment_ends``         Ten short layers, each once without stalls and
+                               once with a trial at every hand-over: index
+                               streams of 20, 60 and 64 words, one segment of
+                               exactly 256 words and 16 passes, a last segment
+                               of one pass (``G = 16``, ``N = 17``), last
+                               segments that hold only the tail of the last
+                               pass (8 words at ``G = 33``, ``N = 8``, and one
+                               word at ``G = 19``, ``N = 27`` and at ``G = 57``
+                               in 29 and 28, ``N = 9``), a last pass of one
+                               group after a cut at 16 passes (``G = 1``,
+                               ``N = 17``) and chunks of 32 and 1.
+``+test=back_to_back``         Seven layers of three blocks in a chain, whose
+                               segment counts and last cuts differ.  Every
+                               next START is written while the layer ahead
+                               runs and must stay pending until that layer
+                               has drained.  The first, third and fifth layers
+                               are held at their last DMA beat until it is
+                               in, and the others have drained a third of
+                               their beats.  The layers that ran free are
+                               timed.
+``+test=padded``               ``G = 1``, 12 and 15 at ``N = 20``, and chunks
+                               of 16 and 1, 32 and 1 (``N = 10``) and 63 and 1
+                               (``N = 6``), five blocks each with trials in
+                               block 0.  Blocks 2 and 3 are timed.
+``+test=shallow``              ``G = 33``, 47 and 64 in chunks by the rule at
+                               ``N = 1``, 2 and 3, with enough blocks for three
+                               segments or more and trials in all but the last
+                               three.  The last block but one is timed.
+``+test=handover_reset``       Nine core resets in layers of ``G = 33`` in 17
+                               and 16 at ``N = 15``: while the issue waits at a
+                               hand-over, half a segment after the release of
+                               that wait, and 0 to 7 cycles after the release,
+                               over the cycles in which the hand-over happens.
+                               After each the handshake is idle and a layer of
+                               ``G = 64`` in chunks of 22 runs, and a timed
+                               layer of five blocks ends the run.
+``+test=review``               The layers of the design review of release
+                               1.1: ``G = 17`` at ``N = 64`` over ten blocks
+                               (an activation segment whose last slot follows
+                               index words, row U2), ``G = 20`` at ``N = 3``
+                               (row U1), and ``G = 33`` in 17 and 16 and
+                               ``G = 64`` in 22, 22 and 20 at ``N = 3``.  A
+                               trial at each hand-over of the first block, and
+                               every later block but the last must be steady.
+=============================  ================================================
+
+Sweep
+~~~~~
+
+The run ``+test=sweep`` belongs to no sign-off list, because it takes far
+longer than the bench's 40 seconds.  It runs every ``G`` from 16 to 64 with
+``C`` by the chunk rule of the specification, at each ``N`` of
+``+sweep_n``, with ``B = 3``, and checks every drain beat.  For each layer it
+prints a progress line and ``FIGURE sweep_macs_gG_nN``, the MACs a cycle of
+block 1 in the window of ``macs_per_cycle``.  It ends with ``BENCH FAIL``
+and lists the layers if any of them measures under 128.000.  You run it by
+hand after a build::
+
+    tb/run_bench.sh test=workload
+    build/tb/verilator/Vpce_engine_tb +test=sweep +period_ns=0.889
+    build/tb/verilator/Vpce_engine_tb +test=sweep +sweep_n=15 +period_ns=0.889
+
+The watchdog of the sweep defaults to 3 ms of simulated time, which covers
+the default list.  A longer list needs ``+timeout_us``.  The default list
+runs in about 22 seconds, so it is not split by ``N``.
+
 Running the bench
 -----------------
 
@@ -166,42 +288,82 @@
 ``+seed=N``         1                seed of the bench's own layers
 ``+period_ns=T``    0.889            ``clk`` period
 ``+cases=DIR``      ``tests/cases``  folder of the case files
-``+timeout_us=T``   100              watchdog in simulated time
+``+timeout_us=T``   100              watchdog in simulated time (3000 for
+                                     ``sweep``)
+``+sweep_n=LIST``   ``3,15,64``      values of ``N`` that ``sweep`` runs
 ==================  ===============  =========================================
 
 Results
 -------
 
-With the current RTL every run passes in Verilator and in the four-state
-simulator, and both print the same log.  The run times below are for
-Verilator on one thread.
+On release 1.1's patched RTL every run passes in Verilator and in the
+four-state simulator, and both print the same log.  The run times below are for Verilator on one thread.
 
 ======================  =========  =============================================
 run                     seconds    figures
 ======================  =========  =============================================
 ``test=workload``       0.34       ``macs_per_cycle`` 128.000, ``lanes`` 4
-``test=g64``            0.10       ``macs_per_cycle_g64`` 128.000
-``test=layers``         0.09
-``test=random,seed=1``  0.09
-``test=random,seed=2``  0.21
-``test=stall_points``   0.21
-``test=core_reset``     0.10
-``test=apb_reset``      0.07
-``test=reset_cross``    0.67       pending START: ran at 6 offsets, not run at 6
-``test=unequal``        1.08       ``macs_per_cycle_unequal`` 124.235
-``test=idle``           0.05
-``test=apb_errors``     0.08
-total                   3.09
+``test=g64``            0.09       ``macs_per_cycle_g64`` 128.000
+``test=layers``         0.14
+``test=random,seed=1``  0.13
+``test=random,seed=2``  0.30
+``test=stall_points``   0.22
+``test=core_reset``     0.12
+``test=apb_reset``      0.05
+``test=reset_cross``    0.50       pending START: ran at 6 offsets, not run at 6
+``test=unequal``        0.93       ``macs_per_cycle_unequal`` 128.000
+``test=idle``           0.04
+``test=apb_errors``     0.06
+total                   2.92
 ======================  =========  =============================================
 
+The segment runs take these times.
+
+=============================  =========
+run                            seconds
+=============================  =========
+``test=handover_stall``        0.71
+``test=handover_gaps,seed=1``  0.66
+``test=handover_gaps,seed=2``  0.66
+``test=segment_ends``          0.38
+``test=back_to_back``          0.31
+``test=padded``                0.45
+``test=shallow``               0.78
+``test=handover_reset``        0.99
+``test=review``                about 1
+total                          about 6
+=============================  =========
+
+The sweep simulates 0.48 ms and takes 22 seconds, and every one of its 147
+layers reads 128.000.  Verilator needs about 14 minutes to build the bench
+on four threads, most of it for the function that holds the main test
+sequence.
+
 Limits
 ------
 
 The bench sees only the ports, so the stall sweep places its gaps by DMA beat
 and its holds by drain beat, and the pipeline position that a stall hits
-follows from those.  No stimulus at the ports stalls the cycle after a segment
-hand-over, so the loader's hold on a released bank is never reached (row S2
-of the design review gives the reason).
+follows from those.  In release 1.0 no stimulus at the ports stalls the cycle
+after a segment hand-over, so the loader's hold on a released bank is never
+reached (row S2 of the design review gives the reason).
+
+In release 1.1 an index hand-over can fall in mid-pass, and the activation
+hand-over or the start of a unit can then follow it by one operation (index
+segment 3 of ``G = 33`` at ``N = 17`` and of ``G = 19`` at ``N = 9``).  The
+hand-over trials aim a stall at that operation, by a late slot or by the
+drain of unit ``u-2``.  The ports do not show in which cycle the stall falls,
+so the bench cannot tell whether the hold on a released bank is reached.
+The trials place their pauses and holds from the cycle in which the DMA is
+released, and the cycles from there to the hand-over are not known to the
+bench, which is why the offsets are swept.
+
+After the drain holds of ``handover_gaps`` with seed 1, the layer of
+``G = 47`` in 24 and 23 at ``N = 5`` settled at 252 cycles a block instead of
+235 on release 1.0's RTL and on the first patches of release 1.1, because the
+drain, once a unit behind, never caught up with direct entry.  The drain's
+read-slot request of release 1.1 (design review U8) mends it, and the run
+passes.
 
 In the sweep of APB resets from the START write, the core always takes the
 START before the reset clears the request, because the core crosses the
@@ -398,6 +560,11 @@
 before it uses it.  Every run passes with the change in all eight tiles,
 including the core resets in mid-layer and on a stalled pipeline.
 
+Release 1.1's draw (``signoff/pce_engine_eco.toml``) catches 28 of 30 and
+19 of 20 with its directed runs, and its survivors are the same three
+mutants of the engine: 13, 28 and 99, which is mutant 95 below at
+``pce_issue.sv:349`` of the patched copy.
+
 Mutant 95 (``rtl/pce_issue.sv:299``).  ``stall_q`` and ``issue_active`` are
 reset on the free-running clock at the first reset edge, and every valid
 flag behind the gate is part of ``front_busy``.  The gate therefore opens at
@@ -438,8 +605,16 @@
 pending START sweep         ``reset_cross``  ``pce_apb.sv`` that clears the           the pending layer copies the cleared
                                              configuration with the request, the      configuration at offset -2 and
                                              failing case of S5                       hangs
-cycles of unequal chunks    ``unequal``      ``pce_feed.sv`` with ``S = 14`` for 17   2000 cycles for blocks 1 to 4, 2040
-                                             groups                                   expected
+steady blocks of unequal    ``unequal``      the RTL of release 1.0                   2040 cycles for blocks 1 to 4, 1980
+chunks                                                                                expected (124.235 MACs a cycle)
+128 MACs a cycle in the     ``sweep``        the RTL of release 1.0                   32 of 147 layers under 128.000, every
+sweep                                                                                 unequal split at ``N = 15`` and 64,
+                                                                                      down to 124.235 at ``G = 33``,
+                                                                                      ``N = 15``
+steady blocks after the     segment runs     the RTL of release 1.0                   510 cycles for block 4 of ``G = 33``
+hand-over trials and gaps                                                             at ``N = 15``, 495 expected, and 1118
+                                                                                      for blocks 2 and 3 of chunks of 32
+                                                                                      and 1, 960 expected
 ==========================  ===============  =======================================  ======================================
 
 The bench before the pending START sweep passed the copy with the S5 fault.
diff -ruN a/tb/pce_engine_tb.sv b/tb/pce_engine_tb.sv
--- a/tb/pce_engine_tb.sv
+++ b/tb/pce_engine_tb.sv
@@ -172,7 +172,8 @@
   real watchdog_us = 100.0;
 
   initial begin : watchdog
-    void'($value$plusargs("timeout_us=%f", watchdog_us));
+    // the sweep runs about 0.5 ms of simulated time
+    if (!$value$plusargs("timeout_us=%f", watchdog_us) && $test$plusargs("test=sweep")) watchdog_us = 3000.0;
     #(watchdog_us * 1000.0);
     fail($sformatf("watchdog: test %s did not finish within %0.1f us", test_name, watchdog_us));
     finish_run();
@@ -231,6 +232,12 @@
   bit armed_apb = 1'b0;
   longint start_done_cycle = 0;
 
+  // DMA pause and drain hold placed by clk cycle
+  longint dma_pause_from = 0;
+  longint dma_pause_until = 0;
+  longint drain_pause_from = 0;
+  longint drain_pause_until = 0;
+
   always @(posedge clk) begin
     clk_cycle++;
     clk_edge_time = $realtime;
@@ -449,6 +456,8 @@
       if (dma_gap_left > 0) begin
         dma_valid = 1'b0;
         if (dma_ready_seen === 1'b1) dma_gap_left--;
+      end else if (clk_cycle >= dma_pause_from && clk_cycle < dma_pause_until) begin
+        dma_valid = 1'b0;
       end else begin
         dma_valid = 1'b1;
         {dma_kind, dma_data} = dma_queue[0].beat;
@@ -490,6 +499,8 @@
     end
     if (drain_queue.size() > 0 && drain_held(drain_queue[0])) begin
       drn_ready = 1'b0;
+    end else if (clk_cycle >= drain_pause_from && clk_cycle < drain_pause_until) begin
+      drn_ready = 1'b0;
     end else if (drn_hold_left > 0 && drn_valid === 1'b1) begin
       drn_ready = 1'b0;
       drn_hold_left--;
@@ -1516,27 +1527,25 @@
     end
   endtask
 
-  // Time a layer in unequal chunks.  With N >= S the first segment of every
-  // block holds S * (Cm - G_last) more index words than the segment before it
-  // has operations, and the issue waits for exactly those.
+  // Time a layer in unequal chunks.  Index segments are cut by words, so no
+  // segment holds more words than the one before it has operations, and
+  // every steady block takes N*G cycles.
   task automatic unequal_layer(input int blocks, input int in_groups, input int out_groups, input int chunk,
                                input bench_random source, output pce_layer layer);
     int last_groups;
-    longint lost;
     longint expected_cycles;
     longint cycles;
     layer = own_layer($sformatf("unequal_n%0d", in_groups), blocks, in_groups, out_groups, chunk, source);
     last_groups = out_groups - (layer.chunks - 1) * layer.chunk_groups;
-    lost = longint'(layer.segment_passes) * (layer.chunk_groups - last_groups);
     run_layer(layer);
     wait_drained(layer);
     wait_done($sformatf("after %s", layer.name));
 
     // compare the steady blocks
     cycles = layer.block_first_cycle[blocks - 1] - layer.block_first_cycle[1];
-    expected_cycles = longint'(blocks - 2) * (longint'(in_groups) * out_groups + lost);
-    note($sformatf("%s: %0d cycles for blocks 1 to %0d, %0d expected with %0d lost a block (S %0d, chunks of %0d and %0d)",
-                   layer.describe(), cycles, blocks - 2, expected_cycles, lost, layer.segment_passes,
+    expected_cycles = longint'(blocks - 2) * in_groups * out_groups;
+    note($sformatf("%s: %0d cycles for blocks 1 to %0d, %0d expected (%0d segments, chunks of %0d and %0d)",
+                   layer.describe(), cycles, blocks - 2, expected_cycles, layer.index_segments(),
                    layer.chunk_groups, last_groups));
     if (cycles < expected_cycles - 2 || cycles > expected_cycles + 2)
       fail($sformatf("%s: %0d cycles for blocks 1 to %0d, expected %0d", layer.describe(), cycles, blocks - 2,
@@ -1547,7 +1556,7 @@
     bench_random source = new(64'(seed) * 23 + 11);
     pce_layer layer;
 
-    // G = 33 splits only into 17 and 16, and N = S = 15 loses the largest share
+    // G = 33 splits only into 17 and 16, and N = 15 lost the largest share in release 1.0
     unequal_layer(6, 15, 33, 17, source, layer);
     print_throughput(layer, "macs_per_cycle_unequal", 1'b0);
 
@@ -1556,6 +1565,369 @@
     unequal_layer(3, 64, 47, 24, source, layer);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Segments and hand-overs
+
+  // Compare the blocks from `first` up to `last` with the cycles of a steady
+  // block, within 2 cycles over the span, as the unequal run does.
+  function automatic void check_steady(input pce_layer layer, input int first, input int last,
+                                       input string context_text);
+    int per_block = layer.steady_block_cycles();
+    longint cycles;
+    longint expected;
+    if (layer.dropped || layer.block_first_cycle[first] < 0 || layer.block_first_cycle[last] < 0) begin
+      fail($sformatf("%s: %s has no drain beats to time", context_text, layer.describe()));
+      return;
+    end
+    cycles = layer.block_first_cycle[last] - layer.block_first_cycle[first];
+    if (per_block < 0) begin
+      note($sformatf("%s: %s took %0d cycles for blocks %0d to %0d, not judged (chunk over 36 groups)",
+                     context_text, layer.describe(), cycles, first, last - 1));
+      return;
+    end
+    expected = longint'(last - first) * per_block;
+    note($sformatf("%s: %s took %0d cycles for blocks %0d to %0d, %0d expected", context_text,
+                   layer.describe(), cycles, first, last - 1, expected));
+    if (cycles < expected - 2 || cycles > expected + 2)
+      fail($sformatf("%s: %s took %0d cycles for blocks %0d to %0d, expected %0d", context_text,
+                     layer.describe(), cycles, first, last - 1, expected));
+  endfunction
+
+  function automatic void list_segments(input pce_layer layer);
+    for (int segment = 1; segment <= layer.index_segments(); segment++)
+      note($sformatf("  %s %s", layer.name, layer.segment_text(segment)));
+  endfunction
+
+  // The beat at which the DMA is held so that the issue waits on the index
+  // hand-over into a segment: the beat of its last word, or the first beat
+  // of the last slot of the activation segment of the same number.
+  function automatic int handover_hold_beat(input pce_layer layer, input int segment, input bit at_slot);
+    if (at_slot && layer.act_last_slot(segment) >= 0) return layer.act_last_slot(segment);
+    return layer.index_last_beat(segment);
+  endfunction
+
+  // Hold the DMA at that beat and wait until the issue must stand at the
+  // hand-over.  Once the beats ahead of the hold are in, the issue is at most
+  // the operations of the segment before away from it.
+  task automatic stand_at_handover(input pce_layer layer, input int segment, input bit at_slot, output bit reached);
+    int hold = handover_hold_beat(layer, segment, at_slot);
+    int span = layer.index_handover_op(segment) - layer.index_handover_op(segment - 1);
+    longint start = clk_cycle;
+    reached = 1'b0;
+    if (layer.beats_accepted > hold) begin
+      note($sformatf("%s: hand-over into segment %0d skipped, beat %0d already taken", layer.name, segment, hold));
+      return;
+    end
+    layer.dma_hold_from = hold;
+    while (layer.beats_accepted < hold && !layer.dropped) begin
+      @(negedge clk);
+      if (clk_cycle - start > 8 * span + 4000) begin
+        fail($sformatf("%s: DMA stops at beat %0d before the hold at beat %0d for segment %0d", layer.name,
+                       layer.beats_accepted, hold, segment));
+        layer.dma_hold_from = -1;
+        return;
+      end
+    end
+    repeat (span + 64) @(negedge clk);
+    reached = !layer.dropped;
+  endtask
+
+  int trials = 0;
+  int trial_unit_holds = 0;
+
+  // Stand at the hand-over into a segment, release, and place a DMA pause
+  // and a drain hold at swept cycles after the release, aimed at the index
+  // or at the activation hand-over.  A unit that starts within two
+  // operations of a hand-over also waits for the drain of unit u-2, which
+  // is released a swept number of cycles after the DMA.
+  task automatic handover_trial(input pce_layer layer, input int segment, input int variant);
+    int index_op = layer.index_handover_op(segment);
+    int act_op = layer.act_handover_op(segment);
+    int target = 0;
+    int unit = -1;
+    int unit_beat = -1;
+    bit reached;
+    longint release_cycle;
+
+    // find a unit start next to the hand-overs
+    for (int u = 2; u < layer.units; u++) begin
+      int start = layer.unit_first_op(u);
+      if ((start <= index_op + 2 && start >= index_op - 2) || start == act_op) unit = u;
+    end
+    if (unit >= 0) begin
+      unit_beat = layer.unit_last_drain(unit - 2);
+      if (layer.drains_taken <= unit_beat) layer.drain_hold_from = unit_beat;
+      else unit = -1;
+    end
+
+    stand_at_handover(layer, segment, 1'(variant % 2), reached);
+    if (!reached) begin
+      layer.drain_hold_from = -1;
+      return;
+    end
+
+    // place the pause and the hold from the release
+    release_cycle = clk_cycle;
+    if ((variant / 2) % 2 == 1 && act_op >= 0) target = act_op - index_op;
+    dma_pause_from = release_cycle + target + longint'((variant / 4) % 6);
+    dma_pause_until = dma_pause_from + longint'(1 + variant % 5);
+    drain_pause_from = release_cycle + target + longint'((variant / 3) % 8);
+    drain_pause_until = drain_pause_from + longint'(1 + (variant / 2) % 6);
+    layer.dma_hold_from = -1;
+    note($sformatf("%s: trial %0d at %s, held at beat %0d, DMA pause from +%0d for %0d, drain hold from +%0d for %0d%s",
+                   layer.name, trials, layer.segment_text(segment), handover_hold_beat(layer, segment, 1'(variant % 2)),
+                   dma_pause_from - release_cycle, dma_pause_until - dma_pause_from, drain_pause_from - release_cycle,
+                   drain_pause_until - drain_pause_from,
+                   (unit >= 0) ? $sformatf(", unit %0d waits for the drain until +%0d", unit, variant % 6) : ""));
+    if (unit >= 0) begin
+      repeat (variant % 6) @(negedge clk);
+      layer.drain_hold_from = -1;
+      trial_unit_holds++;
+    end
+    trials++;
+  endtask
+
+  // DMA gaps at swept beats around the first and last beats of every index
+  // segment and the last slot of every activation segment, and drain holds
+  // around the end of every unit, all before the timed blocks
+  function automatic void place_handover_gaps(input pce_layer layer, input int trial_blocks,
+                                              input bench_random source);
+    int gap_lengths[8] = '{1, 2, 3, 5, 8, 14, 24, 40};
+    int hold_lengths[7] = '{1, 2, 3, 5, 8, 13, 30};
+    int beat_limit = layer.slot_beat[trial_blocks * layer.chunks * layer.in_groups + 2];
+    for (int segment = 1; segment <= layer.index_segments(); segment++) begin
+      int marks[3];
+      marks[0] = layer.index_beat[layer.index_first_pass[segment - 1] + 2] + layer.index_first_word[segment - 1] / 4;
+      marks[1] = layer.index_last_beat(segment);
+      marks[2] = layer.act_last_slot(segment);
+      foreach (marks[m]) begin
+        int at;
+        int length;
+        at = marks[m] + source.range(-4, 4);
+        length = gap_lengths[source.range(0, 7)];
+        if (marks[m] >= 0 && at >= 0 && at < beat_limit) layer.dma_gap[at] = length;
+      end
+    end
+    for (int u = 0; u < trial_blocks * layer.chunks; u++) begin
+      int at;
+      int length;
+      at = layer.unit_last_drain(u) + source.range(-8, 3);
+      length = hold_lengths[source.range(0, 6)];
+      if (at >= 0) layer.drain_hold[at] = length;
+    end
+  endfunction
+
+  // Run a layer with hand-over trials, or with DMA gaps and drain holds,
+  // over its first blocks.  Where three or more blocks follow them, the
+  // blocks after the next one must be steady.
+  task automatic segment_layer(input pce_layer layer, input int trial_blocks, input int variant, input bit gaps,
+                               input bench_random source);
+    int limit = (trial_blocks >= layer.blocks) ? layer.issue_cycles() + 1 : layer.block_first_op(trial_blocks);
+    list_segments(layer);
+    if (gaps) begin
+      place_handover_gaps(layer, trial_blocks, source);
+      limit = 0;
+    end else if (layer.index_segments() > 1 && limit > 0) begin
+      layer.dma_hold_from = handover_hold_beat(layer, 2, 1'(variant % 2));
+    end
+    run_layer(layer);
+    for (int segment = 2; segment <= layer.index_segments() && layer.index_handover_op(segment) < limit; segment++)
+      handover_trial(layer, segment, variant++);
+    layer.dma_hold_from = -1;
+    layer.drain_hold_from = -1;
+    wait_drained(layer);
+    wait_done($sformatf("after %s", layer.name));
+    if (trial_blocks >= 1 && layer.blocks - trial_blocks >= 3)
+      check_steady(layer, trial_blocks + 1, layer.blocks - 1, gaps ? "after the gaps" : "after the hand-over trials");
+  endtask
+
+  // Layers of each run as B, N, G, C and the blocks with trials or gaps.
+  // The shapes of handover_stall were picked for where their cuts fall: in
+  // mid-pass, one word before the end of a pass, one word into the first
+  // pass of a unit and one operation before a unit starts.
+  function automatic void segment_shapes(input string name, ref int shapes[$]);
+    int ends[$] = '{1, 3, 20, 0, 1, 1, 64, 22, 2, 2, 5, 0, 1, 16, 16, 0, 1, 17, 16, 0, 1, 8, 33, 17, 1, 27, 19, 0,
+                    1, 9, 57, 29, 1, 17, 1, 0, 2, 7, 33, 32};
+    int wide[3] = '{33, 47, 64};
+    case (name)
+      "handover_stall": shapes = '{6, 15, 33, 17, 3, 5, 15, 64, 22, 2, 5, 17, 33, 17, 2, 12, 3, 34, 17, 9,
+                                   6, 9, 19, 0, 3};
+      "handover_gaps": shapes = '{6, 15, 33, 17, 3, 5, 15, 64, 22, 2, 5, 17, 33, 17, 2, 6, 5, 47, 24, 3,
+                                  6, 13, 20, 0, 3};
+      // cases of the design review: a long equal layer whose activation
+      // segments end behind index words, and layers that lost cycles at N = 3
+      "review": shapes = '{10, 64, 17, 0, 1, 40, 3, 20, 0, 1, 10, 3, 33, 17, 1, 12, 3, 64, 22, 1};
+      "padded": shapes = '{5, 20, 1, 0, 1, 5, 20, 12, 0, 1, 5, 20, 15, 0, 1, 5, 10, 17, 16, 1, 5, 10, 33, 32, 1,
+                           5, 6, 64, 63, 1};
+      "segment_ends":
+        for (int i = 0; i < ends.size(); i += 4)
+          for (int round = 0; round < 2; round++) begin
+            for (int j = 0; j < 4; j++) shapes.push_back(ends[i + j]);
+            shapes.push_back(round * ends[i]);
+          end
+      "shallow":
+        for (int in_groups = 1; in_groups <= 3; in_groups++)
+          foreach (wide[i]) begin
+            int blocks = 5 + 768 / (in_groups * wide[i]);
+            int parts = (wide[i] + 30) / 31;
+            shapes.push_back(blocks);
+            shapes.push_back(in_groups);
+            shapes.push_back(wide[i]);
+            shapes.push_back((wide[i] + parts - 1) / parts);
+            shapes.push_back(blocks - 3);
+          end
+      default: ;
+    endcase
+  endfunction
+
+  task automatic test_segment_layers();
+    bench_random source = new(64'(seed) * 31 + 64'(test_name.len()));
+    int shapes[$];
+    int variant = 0;
+    segment_shapes(test_name, shapes);
+    for (int i = 0; i + 4 < shapes.size(); i += 5) begin
+      pce_layer layer = own_layer($sformatf("%s%0d", test_name, i / 5), shapes[i], shapes[i + 1], shapes[i + 2],
+                                  shapes[i + 3], source);
+      segment_layer(layer, shapes[i + 4], variant, test_name == "handover_gaps", source);
+      variant += layer.index_segments();
+    end
+    note($sformatf("%0d layers, %0d hand-over trials, %0d with a unit waiting for the drain", shapes.size() / 5,
+                   trials, trial_unit_holds));
+  endtask
+
+  // Chained layers whose segment count and last cut differ.  Every next
+  // START is written while the layer ahead runs, held at its last DMA beat
+  // for even layers and in mid-layer for odd ones, and the free-running
+  // layers are timed.
+  task automatic test_back_to_back();
+    bench_random source = new(64'(seed) * 43 + 1);
+    int shapes[7][4] = '{'{3, 15, 33, 17}, '{3, 5, 64, 22}, '{3, 9, 19, 0}, '{3, 20, 12, 0}, '{3, 3, 47, 24},
+                         '{3, 17, 33, 17}, '{3, 4, 17, 16}};
+    pce_layer chain[7];
+    logic [31:0] status;
+    foreach (shapes[i]) begin
+      chain[i] = own_layer($sformatf("chain%0d", i), shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], source);
+      note($sformatf("%s: %s, %0d index segments, last %s", chain[i].name, chain[i].describe(),
+                     chain[i].index_segments(), chain[i].segment_text(chain[i].index_segments())));
+    end
+    foreach (chain[i]) begin
+      if (i % 2 == 0 && i < 6) chain[i].dma_hold_from = chain[i].dma.size() - 1;
+      if (i > 0 && i % 2 == 0)
+        while (chain[i - 1].drains_taken < chain[i - 1].drain.size() / 3) @(negedge clk);
+      configure(chain[i]);
+      queue_layer(chain[i]);
+      start_layer(chain[i]);
+      if (i > 0) begin
+        expect_status(4'b0101, $sformatf("START of %s behind %s", chain[i].name, chain[i - 1].name));
+        chain[i - 1].dma_hold_from = -1;
+        wait_drained(chain[i - 1]);
+      end
+      wait_status(4'b0100, 4'b0000, 12, $sformatf("acceptance of %s", chain[i].name), status);
+    end
+    wait_drained(chain[6]);
+    wait_done("after the chain");
+    foreach (chain[i]) if (i % 2 == 1 || i == 6) check_steady(chain[i], 1, 2, "chained");
+  endtask
+
+  // Core resets in mid-segment, while the issue waits at a hand-over, and
+  // from the release of that wait over the cycles in which the hand-over
+  // happens.  A small layer runs after each, and a timed layer at the end.
+  task automatic test_handover_reset();
+    bench_random source = new(64'(seed) * 59 + 13);
+    int offsets[9] = '{-40, -1, 0, 1, 2, 3, 4, 5, 7};
+    pce_layer layer;
+    pce_layer fresh;
+    reg_write(ADDR_CTRL, 32'h2);
+    foreach (offsets[i]) begin
+      int segment = 2 + i % 3;
+      int release_count = core_release_count;
+      bit reached;
+      string when;
+      layer = own_layer($sformatf("reset%0d", i), 3, 15, 33, 17, source);
+      run_layer(layer);
+      stand_at_handover(layer, segment, 1'(i % 2), reached);
+      if (!reached) fail($sformatf("%s: the issue was not brought to the hand-over into segment %0d", layer.name,
+                                   segment));
+
+      // Release the hold and reset after the offset.  An offset of -1 resets
+      // while the issue waits, and -40 half a segment after the release.
+      if (offsets[i] >= 0) layer.dma_hold_from = -1;
+      if (offsets[i] < -1) begin
+        layer.dma_hold_from = -1;
+        repeat ((layer.index_handover_op(segment + 1) - layer.index_handover_op(segment)) / 2) @(negedge clk);
+      end
+      repeat ((offsets[i] > 0) ? offsets[i] : 0) @(negedge clk);
+      if (offsets[i] == -1) when = "while the issue waits at";
+      else if (offsets[i] < -1) when = "half a segment after the release at";
+      else when = $sformatf("%0d cycles after the release at", offsets[i]);
+      note($sformatf("%s: core reset %s %s, after %0d of %0d DMA beats and %0d of %0d drain beats", layer.name, when,
+                     layer.segment_text(segment), layer.beats_accepted, layer.dma.size(), layer.drains_taken,
+                     layer.drain.size()));
+      core_reset_left = CORE_RESET_CYCLES;
+      wait (core_release_count != release_count);
+      if (!layer.dropped) fail($sformatf("%s: the layer was not dropped by the core reset", layer.name));
+      check_after_core_reset($sformatf("after the core reset of %s", layer.name));
+
+      // run a small layer, and after the last reset a timed one
+      if (i == $size(offsets) - 1) fresh = own_layer("timed", 5, 15, 33, 17, source);
+      else fresh = own_layer($sformatf("fresh%0d", i), 2, 5, 64, 22, source);
+      run_layer(fresh);
+      wait_drained(fresh);
+      wait_done($sformatf("after %s", fresh.name));
+    end
+    check_steady(fresh, 1, 4, "after the core resets");
+  endtask
+
+  // Every G from 16 to 64, C by the chunk rule, at each N of +sweep_n.  A
+  // layer fails when its steady block takes more than N*G cycles.
+  task automatic test_sweep();
+    bench_random source = new(64'(seed) * 61 + 17);
+    string list = "3,15,64";
+    int depths[$];
+    int number = 0;
+    string slow = "";
+    int slow_count = 0;
+    int start = 0;
+    void'($value$plusargs("sweep_n=%s", list));
+
+    // read the list of N
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start) depths.push_back(list.substr(start, i - 1).atoi());
+        start = i + 1;
+      end
+    foreach (depths[d])
+      if (depths[d] < 1 || depths[d] > 4095) begin
+        fail($sformatf("+sweep_n=%s: N must be 1 to 4095", list));
+        return;
+      end
+
+    foreach (depths[d])
+      for (int groups = 16; groups <= 64; groups++) begin
+        int parts = (groups + 30) / 31;
+        int chunk = (parts == 1) ? 0 : (groups + parts - 1) / parts;
+        string figure = $sformatf("sweep_macs_g%0d_n%0d", groups, depths[d]);
+        pce_layer layer = own_layer(figure, 3, depths[d], groups, chunk, source);
+        longint cycles;
+        number++;
+        run_layer(layer);
+        wait_drained(layer);
+        wait_done($sformatf("after %s", layer.name));
+        print_throughput(layer, figure, 1'b0);
+        cycles = layer.block_first_cycle[2] - layer.block_first_cycle[1];
+        note($sformatf("sweep %0d of %0d: %s, block 1 in %0d cycles, %0d for 128 MACs a cycle", number,
+                       49 * depths.size(), layer.describe(), cycles, depths[d] * groups));
+        if (cycles > longint'(depths[d]) * groups) begin
+          slow = {slow, $sformatf(" G=%0d/N=%0d", groups, depths[d])};
+          slow_count++;
+        end
+      end
+    if (slow_count > 0)
+      fail($sformatf("sweep: %0d of %0d layers under 128 MACs a cycle:%s", slow_count, number, slow));
+    else
+      note($sformatf("sweep: all %0d layers at 128 MACs a cycle", number));
+  endtask
+
   task automatic test_idle();
     pce_layer layer;
     realtime start;
@@ -1694,6 +2066,23 @@
     reg_expect(ADDR_CTRL, 32'h2, "after the core reset");
   endtask
 
+  // Run the segment tests from their own process.  Verilator builds each
+  // process as one function, and the main one compiles far slower with
+  // these tests inside it.
+  bit segment_start = 1'b0;
+  bit segment_end = 1'b0;
+
+  initial begin : segment_runs
+    wait (segment_start);
+    case (test_name)
+      "back_to_back": test_back_to_back();
+      "handover_reset": test_handover_reset();
+      "sweep": test_sweep();
+      default: test_segment_layers();
+    endcase
+    segment_end = 1'b1;
+  end
+
   // ---------------------------------------------------------------------------
   // Main sequence
 
@@ -1721,6 +2110,11 @@
       "unequal": test_unequal();
       "idle": test_idle();
       "apb_errors": test_apb_errors();
+      "handover_stall", "handover_gaps", "segment_ends", "padded", "shallow", "back_to_back", "handover_reset", "review",
+      "sweep": begin
+        segment_start = 1'b1;
+        wait (segment_end);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/pce_tb_pkg.sv b/tb/pce_tb_pkg.sv
--- a/tb/pce_tb_pkg.sv
+++ b/tb/pce_tb_pkg.sv
@@ -80,6 +80,19 @@
     int segment_passes;
     int channels;
 
+    // segments of release 1.1, one entry a segment from segment 1
+    int index_first_pass[$];
+    int index_first_word[$];
+    int index_last_pass[$];
+    int index_last_word[$];
+    int act_first_pass[$];
+    int act_last_pass[$];
+
+    // first operation, first slot beat and first index beat of each pass
+    int pass_op[];
+    int slot_beat[];
+    int index_beat[];
+
     // tensors
     int act[];
     int codebook[];
@@ -130,6 +143,7 @@
         block_first_cycle[b] = -1;
         block_first_time[b] = 0.0;
       end
+      plan_segments();
     endfunction
 
     function string describe();
@@ -171,6 +185,148 @@
       return (pass < 0) ? 0 : 1 + pass / segment_passes;
     endfunction
 
+    // Cut the index stream as release 1.1 does: a segment ends at its 256th
+    // word or at the last word of the 16th pass that begins in it.  Pass
+    // arrays are indexed from pass -2.
+    function void plan_segments();
+      int words = 0;
+      int begun = 0;
+      int op = 0;
+      int position = 0;
+      index_first_pass.delete();
+      index_first_word.delete();
+      index_last_pass.delete();
+      index_last_word.delete();
+      act_first_pass.delete();
+      act_last_pass.delete();
+      pass_op = new[passes + 2];
+      slot_beat = new[passes + 2];
+      index_beat = new[passes + 2];
+
+      // operations and beats of every pass
+      for (int p = -2; p < passes; p++) begin
+        int groups = (p >= 0) ? unit_groups(p / in_groups) : 0;
+        pass_op[p + 2] = op;
+        slot_beat[p + 2] = position;
+        position += WORD_BEATS;
+        index_beat[p + 2] = position;
+        position += (groups + 3) / 4;
+        op += (p < 0 || (groups < 16 && p != passes - 1)) ? 16 : groups;
+      end
+
+      // segment cuts
+      open_segment(0, 0);
+      for (int q = 0; q < passes; q++) begin
+        int groups = unit_groups(q / in_groups);
+        int last = index_first_pass.size() - 1;
+        if (begun == 0) act_first_pass[last] = q;
+        act_last_pass[last] = q;
+        begun++;
+        if (words + groups >= BUF_WORDS) begin
+          int head = BUF_WORDS - words;
+          index_last_pass[last] = q;
+          index_last_word[last] = head - 1;
+          words = groups - head;
+          begun = 0;
+          if (words > 0) open_segment(q, head);
+          else if (q + 1 < passes) open_segment(q + 1, 0);
+        end else if (begun == 16) begin
+          index_last_pass[last] = q;
+          index_last_word[last] = groups - 1;
+          words = 0;
+          begun = 0;
+          if (q + 1 < passes) open_segment(q + 1, 0);
+        end else begin
+          words += groups;
+        end
+      end
+      if (index_last_pass[index_first_pass.size() - 1] < 0) begin
+        index_last_pass[index_first_pass.size() - 1] = passes - 1;
+        index_last_word[index_first_pass.size() - 1] = unit_groups(units - 1) - 1;
+      end
+    endfunction
+
+    function void open_segment(int pass, int word);
+      index_first_pass.push_back(pass);
+      index_first_word.push_back(word);
+      index_last_pass.push_back(-1);
+      index_last_word.push_back(-1);
+      act_first_pass.push_back(-1);
+      act_last_pass.push_back(-1);
+    endfunction
+
+    function int index_segments();
+      return index_first_pass.size();
+    endfunction
+
+    // segment numbers count from 1, as in the specification
+    function int segment_words(int segment);
+      int i = segment - 1;
+      int total = 0;
+      for (int q = index_first_pass[i]; q <= index_last_pass[i]; q++) total += unit_groups(q / in_groups);
+      return total - index_first_word[i] - (unit_groups(index_last_pass[i] / in_groups) - 1 - index_last_word[i]);
+    endfunction
+
+    function int index_handover_op(int segment);
+      return pass_op[index_first_pass[segment - 1] + 2] + index_first_word[segment - 1];
+    endfunction
+
+    // -1 for a segment in which no pass begins
+    function int act_handover_op(int segment);
+      int pass = act_first_pass[segment - 1];
+      return (pass < 0) ? -1 : pass_op[pass + 2];
+    endfunction
+
+    function int index_last_beat(int segment);
+      return index_beat[index_last_pass[segment - 1] + 2] + index_last_word[segment - 1] / 4;
+    endfunction
+
+    function int act_last_slot(int segment);
+      int pass = act_last_pass[segment - 1];
+      return (pass < 0) ? -1 : slot_beat[pass + 2];
+    endfunction
+
+    function int block_first_op(int block);
+      return pass_op[block * chunks * in_groups + 2];
+    endfunction
+
+    function int unit_first_op(int unit);
+      return pass_op[unit * in_groups + 2];
+    endfunction
+
+    // last drain beat of a unit
+    function int unit_last_drain(int unit);
+      int total = 0;
+      for (int u = 0; u <= unit; u++) total += WORD_BEATS * unit_groups(u);
+      return total - 1;
+    endfunction
+
+    // Cycles of a steady block: every pass issues max(G_u, 16) operations,
+    // and the drain link moves one beat a cycle.  -1 where a chunk over 36
+    // groups leaves the drain's cost open.
+    function int steady_block_cycles();
+      int issue = 0;
+      int drain_cycles = WORD_BEATS * out_groups;
+      for (int k = 0; k < chunks; k++) begin
+        int groups = unit_groups(k);
+        if (groups > 36) return -1;
+        issue += in_groups * ((groups < 16) ? 16 : groups);
+      end
+      return (issue > drain_cycles) ? issue : drain_cycles;
+    endfunction
+
+    function string segment_text(int segment);
+      int act_op = act_handover_op(segment);
+      string span = $sformatf("segment %0d of %0d: %0d words from pass %0d word %0d to pass %0d word %0d", segment,
+                              index_segments(), segment_words(segment), index_first_pass[segment - 1],
+                              index_first_word[segment - 1], index_last_pass[segment - 1],
+                              index_last_word[segment - 1]);
+      string act_text = (act_op < 0) ? "no pass begins in it" :
+                          $sformatf("activation hand-over at op %0d (passes %0d to %0d)", act_op,
+                                    act_first_pass[segment - 1], act_last_pass[segment - 1]);
+      return $sformatf("%s, index hand-over at op %0d, %s", span, index_handover_op(segment), act_text);
+    endfunction
+
     // draw tensors
     function void fill_random(bench_random source);
       act = new[blocks * TILES * channels];
