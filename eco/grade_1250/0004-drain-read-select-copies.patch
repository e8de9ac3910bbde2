Choose the drain's entry data by a copy of reading for each slice

The grade's layout with the drain port registers held at the pins reported:
  u_drain.reading -> u_drain.g_entry[8].word_q[762] -40.3 ps
  u_drain.reading -> u_drain.g_entry[10].word_q[762] -39.3 ps
reading selects read-back or direct data for all 768 bits of the entry data,
which the FIFO spreads along the whole spine, and repair strung 36 buffers
on that select. Four copies of reading, one for each accumulator slice's 192
bits, take the same value in every cycle and each select a quarter of the
word.

diff -ruN a/rtl/pce_drain.sv b/rtl/pce_drain.sv
--- a/rtl/pce_drain.sv
+++ b/rtl/pce_drain.sv
@@ -41,6 +41,8 @@
 );
 
   localparam int BEATS = ACC_WORD / BEAT_BITS;
+  localparam int SLICES = 4;
+  localparam int SLICE_BITS = ACC_WORD / SLICES;
   localparam int PORT_SLICE = 8;
   localparam int PORT_SLICES = BEAT_BITS / PORT_SLICE;
 
@@ -66,6 +68,7 @@
 
   logic [3:0]            count;
   logic                  reading;
+  logic [SLICES-1:0]     reading_slice;
   logic                  reading_block_last;
   logic                  room;
   logic                  direct;
@@ -157,9 +160,11 @@
       active <= 1'b0;
       drain_unit_done <= 1'b0;
       reading <= 1'b0;
+      reading_slice <= '0;
     end else begin
       drain_unit_done <= take & group_end;
       reading <= drain_read;
+      reading_slice <= {SLICES{drain_read}};
       if (start) begin
         active <= 1'b1;
       end else if (take && layer_end) begin
@@ -198,7 +203,12 @@
 
   // A read-back word enters at the edge after its read.
   assign push = direct | reading;
-  assign push_data = reading ? read_data : result_data;
+  // Each accumulator slice's share of the word is chosen by a copy of
+  // reading of its own, so that no one register drives the whole width.
+  for (genvar q = 0; q < SLICES; q++) begin : g_push
+    assign push_data[SLICE_BITS*q +: SLICE_BITS] = reading_slice[q] ? read_data[SLICE_BITS*q +: SLICE_BITS]
+                                                                     : result_data[SLICE_BITS*q +: SLICE_BITS];
+  end
   assign push_block_last = reading ? reading_block_last : take_block_last;
 
   // FIFO entries
