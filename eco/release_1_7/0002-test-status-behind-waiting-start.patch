Test the status at the hand-over to a waiting START

The run status_handover holds the last drain beat of a layer, writes the next
START behind it with IRQ_EN set and releases the beat 28 to 62 ns after the
START. The hold grows by one clk cycle from trial to trial, so over 128 trials
the last beat falls in every 0.5 ns of the pclk period. Until the waiting
layer has drained, irq is sampled at every pclk edge and STATUS is read back
to back, and DONE and irq must read 0 and BUSY 1. DONE and irq must then rise
and stay 1 until the next START. On the RTL of releases 1.4 and 1.6 irq
pulses in about one trial in seven, where the core's single clk cycle of busy
0 and done 1 reaches the synchronizers.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -133,6 +133,24 @@
 ``+test=apb_errors``       Every register's reset value and read and write
                            behaviour, every ``pslverr`` case of the interface
                            document, and ``irq`` as DONE and IRQ_EN.
+``+test=status_handover``  128 trials of a START that waits behind a
+                           running layer.  The last drain beat of a layer
+                           with ``B = 1``, ``N = 3`` and ``G = 20`` is held,
+                           a START with IRQ_EN 1 (``N = 2``, ``G = 19``) is
+                           written behind it and must read PENDING, and the
+                           beat is released 28 to 62 ns after the START.  The
+                           core shows the hand-over as busy 0 and done 1 for
+                           one ``clk`` cycle, which reaches ``pclk`` at some
+                           phases only, so the hold grows by one ``clk``
+                           cycle from trial to trial and the last beat must
+                           fall in every 0.5 ns of the ``pclk`` period.
+                           Until the waiting layer has drained, ``irq`` must
+                           be 0 at every ``pclk`` edge, and STATUS, read back
+                           to back, must show BUSY 1 and DONE 0.  DONE must
+                           then read 1 within 6 reads and ``irq`` rise within
+                           8 ``pclk`` cycles, and both must stay 1 until the
+                           next START.  A trial that checks fewer edges or
+                           reads than its window holds fails.
 =========================  ===================================================
 
 The register rules are those of the Bluefin-PCE interface (sections
diff -ruN a/tb/pce_engine_tb.sv b/tb/pce_engine_tb.sv
--- a/tb/pce_engine_tb.sv
+++ b/tb/pce_engine_tb.sv
@@ -231,6 +231,7 @@
   bit armed_core = 1'b0;
   bit armed_apb = 1'b0;
   longint start_done_cycle = 0;
+  realtime start_done_time = 0.0;
 
   // DMA pause and drain hold placed by clk cycle
   longint dma_pause_from = 0;
@@ -658,6 +659,7 @@
     @(posedge pclk);
     if (write && addr == ADDR_CTRL && wdata[0] && error === 1'b0) begin
       start_done_cycle = clk_cycle;
+      start_done_time = $realtime;
       if (sweep_core || sweep_apb) begin
         sweep_at = clk_cycle + sweep_offset;
         armed_core = sweep_core;
@@ -2066,6 +2068,218 @@
     reg_expect(ADDR_CTRL, 32'h2, "after the core reset");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Status at the hand-over to a waiting START
+
+  localparam int HANDOVER_TRIALS = 128;
+  localparam int PHASE_BINS = 10;
+  localparam real PCLK_NS = 5.0;
+  localparam int IRQ_RISE_EDGES = 8;
+  localparam int DONE_RISE_READS = 6;
+
+  // states of the irq watch
+  localparam int IRQ_OFF = 0;
+  localparam int IRQ_LOW = 1;
+  localparam int IRQ_RISE = 2;
+  localparam int IRQ_HIGH = 3;
+
+  int irq_watch = IRQ_OFF;
+  int irq_edges = 0;
+  int irq_rise_edges = 0;
+  bit irq_wrong = 1'b0;
+  string handover_text = "";
+
+  // sample irq at every pclk edge of a trial
+  always @(negedge pclk) begin
+    if (irq_watch != IRQ_OFF) irq_edges++;
+    if (irq_watch == IRQ_LOW && irq !== 1'b0 && !irq_wrong) begin
+      fail($sformatf("%s: irq is %b before the waiting layer has drained", handover_text, irq));
+      irq_wrong = 1'b1;
+    end else if (irq_watch == IRQ_RISE) begin
+      irq_rise_edges++;
+      if (irq === 1'b1) begin
+        irq_watch = IRQ_HIGH;
+      end else if (irq_rise_edges >= IRQ_RISE_EDGES) begin
+        fail($sformatf("%s: irq is %b %0d pclk cycles after the waiting layer drained", handover_text, irq,
+                       irq_rise_edges));
+        irq_watch = IRQ_OFF;
+      end
+    end else if (irq_watch == IRQ_HIGH && irq !== 1'b1 && !irq_wrong) begin
+      fail($sformatf("%s: irq falls to %b before the next START", handover_text, irq));
+      irq_wrong = 1'b1;
+    end
+  end
+
+  // Hold the last drain beat of a layer, write the next START behind it and
+  // release the beat 28 to 62 ns later.  The hold is counted in clk cycles
+  // from the START and grows by one cycle from trial to trial, so the last
+  // beat falls all over the pclk period.
+  task automatic test_status_handover();
+    bench_random source = new(64'(seed) * 71 + 3);
+    int first_hold = $rtoi(28.0 / period_ns) + 2;
+    int last_hold = $rtoi(62.0 / period_ns);
+    int hold_offset = source.range(0, last_hold - first_hold);
+    int phase_count[PHASE_BINS];
+    int trials_run = 0;
+    longint edges_total = 0;
+    longint reads_total = 0;
+    realtime shortest = 1.0e6;
+    realtime longest = 0.0;
+    string counts = "";
+    string missing = "";
+    logic [31:0] status;
+
+    foreach (phase_count[i]) phase_count[i] = 0;
+    note($sformatf("status_handover: %0d trials, START %0d to %0d clk cycles before the last beat", HANDOVER_TRIALS,
+                   first_hold, last_hold));
+    reg_write(ADDR_CTRL, 32'h2);
+    for (int trial = 0; trial < HANDOVER_TRIALS; trial++) begin
+      pce_layer running = own_layer($sformatf("running%0d", trial), 1, 3, 20, 0, source);
+      pce_layer waiting = own_layer($sformatf("waiting%0d", trial), 1, 2, 19, 0, source);
+      int hold = first_hold + (hold_offset + trial) % (last_hold - first_hold + 1);
+      string name = $sformatf("status_handover trial %0d", trial);
+      longint limit = 8 * (running.issue_cycles() + running.drain.size()) + 4000;
+      longint start = clk_cycle;
+      realtime taken_time = 0.0;
+      realtime delay = 0.0;
+      realtime phase = 0.0;
+      realtime drained_time = 0.0;
+      bit released = 1'b0;
+      bit drained = 1'b0;
+      bit pending_low = 1'b0;
+      bit busy_wrong = 1'b0;
+      bit done_wrong = 1'b0;
+      bit pending_wrong = 1'b0;
+      int reads = 0;
+      int early_reads = 0;
+      int edges = 0;
+      int window;
+
+      // run the first layer up to its held last beat
+      running.drain_hold_from = running.drain.size() - 1;
+      configure(running);
+      queue_layer(running);
+      irq_watch = IRQ_OFF;
+      start_layer(running);
+      while (running.drains_taken < running.drain.size() - 1 || drn_valid !== 1'b1) begin
+        @(negedge clk);
+        if (clk_cycle - start > limit) begin
+          fail($sformatf("%s: the last beat of the first layer is not offered after %0d cycles", name, limit));
+          return;
+        end
+      end
+      expect_status(4'b0001, $sformatf("%s: last beat of the first layer held", name));
+
+      // write the next START behind it
+      configure(waiting);
+      queue_layer(waiting);
+      handover_text = $sformatf("%s, hold %0d cycles, before the release", name, hold);
+      irq_edges = 0;
+      irq_wrong = 1'b0;
+      irq_watch = IRQ_LOW;
+      start_layer(waiting);
+      if (!waiting.start_written) begin
+        fail($sformatf("%s: START behind the held layer refused", name));
+        return;
+      end
+
+      fork
+        // release the beat and time the edge that takes it
+        begin
+          while (clk_cycle < start_done_cycle + hold - 2) @(negedge clk);
+          @(posedge clk);
+          running.drain_hold_from = -1;
+          released = 1'b1;
+          @(posedge clk);
+          taken_time = $realtime;
+          @(posedge clk);
+          if (running.drains_taken != running.drain.size())
+            fail($sformatf("%s: the last beat of the first layer is not taken after its release", name));
+          delay = taken_time - start_done_time;
+          phase = delay;
+          while (phase >= PCLK_NS) phase -= PCLK_NS;
+          handover_text = $sformatf("%s, last beat %0.3f ns after the START and %0.3f ns after pclk rose", name,
+                                    delay, phase);
+          wait_drained(waiting);
+          edges = irq_edges;
+          irq_rise_edges = 0;
+          irq_watch = IRQ_RISE;
+          drained_time = $realtime;
+          drained = 1'b1;
+        end
+
+        // read STATUS back to back until the waiting layer has drained
+        begin
+          while (!drained) begin
+            bit early = !released;
+            read_status(status);
+            reads++;
+            if (early) early_reads++;
+            if (status[BUSY] !== 1'b1 && !busy_wrong) begin
+              fail($sformatf("%s: STATUS.BUSY reads %b before the waiting layer has drained", handover_text,
+                             status[BUSY]));
+              busy_wrong = 1'b1;
+            end
+            if (status[DONE] !== 1'b0 && !done_wrong) begin
+              fail($sformatf("%s: STATUS.DONE reads %b before the waiting layer has drained", handover_text,
+                             status[DONE]));
+              done_wrong = 1'b1;
+            end
+            if (early && status[PENDING] !== 1'b1 && !pending_wrong) begin
+              fail($sformatf("%s: STATUS.PENDING reads %b before the release", handover_text, status[PENDING]));
+              pending_wrong = 1'b1;
+            end else if (!early && status[PENDING] === 1'b0) begin
+              pending_low = 1'b1;
+            end else if (pending_low && status[PENDING] !== 1'b0 && !pending_wrong) begin
+              fail($sformatf("%s: STATUS.PENDING reads %b after it has read 0", handover_text, status[PENDING]));
+              pending_wrong = 1'b1;
+            end
+          end
+        end
+      join
+
+      // count the checks of the window
+      window = $rtoi((drained_time - start_done_time) / PCLK_NS);
+      if (edges < window - 1)
+        fail($sformatf("%s: irq checked at %0d pclk edges of %0d", handover_text, edges, window));
+      if (reads < window / 2 - 1)
+        fail($sformatf("%s: %0d STATUS reads in %0d pclk cycles", handover_text, reads, window));
+      if (early_reads == 0)
+        fail($sformatf("%s: no STATUS read before the release", handover_text));
+      if (!pending_low)
+        fail($sformatf("%s: STATUS.PENDING never reads 0 while the waiting layer runs", handover_text));
+
+      // wait for DONE and irq, which then stay
+      wait_status(4'b1111, 4'b0010, DONE_RISE_READS, $sformatf("%s: after the waiting layer", handover_text),
+                  status);
+      repeat (2) expect_status(4'b0010, $sformatf("%s: after the waiting layer", handover_text));
+      if (irq_watch == IRQ_RISE) fail($sformatf("%s: irq is %b after DONE reads 1", handover_text, irq));
+
+      edges_total += edges;
+      reads_total += reads;
+      phase_count[$rtoi(phase * PHASE_BINS / PCLK_NS)]++;
+      if (delay < shortest) shortest = delay;
+      if (delay > longest) longest = delay;
+      trials_run++;
+      note($sformatf("%s: %0d pclk edges and %0d STATUS reads checked", handover_text, edges, reads));
+    end
+    irq_watch = IRQ_OFF;
+
+    // report the phases reached
+    foreach (phase_count[i]) begin
+      counts = {counts, $sformatf(" %0d", phase_count[i])};
+      if (phase_count[i] == 0) missing = {missing, $sformatf(" %0.1f", PCLK_NS * i / PHASE_BINS)};
+    end
+    note($sformatf("status_handover: %0d trials, last beat %0.3f to %0.3f ns after the START", trials_run, shortest,
+                   longest));
+    note($sformatf("status_handover: trials by phase in steps of %0.1f ns:%s", PCLK_NS / PHASE_BINS, counts));
+    note($sformatf("status_handover: %0d pclk edges and %0d STATUS reads checked", edges_total, reads_total));
+    if (trials_run != HANDOVER_TRIALS)
+      fail($sformatf("status_handover: %0d of %0d trials run", trials_run, HANDOVER_TRIALS));
+    if (missing != "")
+      fail($sformatf("status_handover: no last beat at the phases%s ns", missing));
+  endtask
+
   // Run the segment tests from their own process.  Verilator builds each
   // process as one function, and the main one compiles far slower with
   // these tests inside it.
@@ -2083,6 +2297,16 @@
     segment_end = 1'b1;
   end
 
+  // run the hand-over test from its own process too
+  bit handover_start = 1'b0;
+  bit handover_end = 1'b0;
+
+  initial begin : handover_run
+    wait (handover_start);
+    test_status_handover();
+    handover_end = 1'b1;
+  end
+
   // ---------------------------------------------------------------------------
   // Main sequence
 
@@ -2110,6 +2334,10 @@
       "unequal": test_unequal();
       "idle": test_idle();
       "apb_errors": test_apb_errors();
+      "status_handover": begin
+        handover_start = 1'b1;
+        wait (handover_end);
+      end
       "handover_stall", "handover_gaps", "segment_ends", "padded", "shallow", "back_to_back", "handover_reset", "review",
       "sweep": begin
         segment_start = 1'b1;
