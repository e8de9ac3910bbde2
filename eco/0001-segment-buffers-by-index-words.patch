Segment the buffers by index words

Index segments are cut at their 256th word or after their 16th begun pass,
activation segments follow the passes that begin in each index segment, and
the two pairs change hands separately, each with its own write hold. The
link accepts a beat while the holding buffer of that beat's kind has room,
and the activation holding buffer takes six beats.

diff -ruN a/rtl/pce_feed.sv b/rtl/pce_feed.sv
--- a/rtl/pce_feed.sv
+++ b/rtl/pce_feed.sv
@@ -44,13 +44,16 @@
   logic [1:0]          setup;
   logic                init;
   logic [6:0]          chunk_groups;
-  logic [4:0]          segment_passes;
   logic                pipeline_idle;
 
-  logic                segment_ready;
-  logic                issue_bank;
-  logic                handover;
-  logic                write_hold;
+  logic                ibuf_ready;
+  logic                abuf_ready;
+  logic                issue_ibank;
+  logic                issue_abank;
+  logic                ibuf_handover;
+  logic                abuf_handover;
+  logic                ibuf_write_hold;
+  logic                abuf_write_hold;
 
   logic [1:0]          ibuf_read;
   logic [BUF_ADDR-1:0] ibuf_read_address;
@@ -66,32 +69,12 @@
   logic [63:0]         abuf_write_data;
   logic                ibuf_flight;
   logic                abuf_flight;
-  logic                flight_bank;
+  logic                ibuf_flight_bank;
+  logic                abuf_flight_bank;
 
   // layer set-up
 
-  // passes of a segment, min(floor(256 / Cm), 21)
-  function automatic logic [4:0] passes_for(input logic [6:0] groups);
-    if (groups <= 7'd12) return 5'd21;
-    else if (groups <= 7'd13) return 5'd19;
-    else if (groups <= 7'd14) return 5'd18;
-    else if (groups <= 7'd15) return 5'd17;
-    else if (groups <= 7'd16) return 5'd16;
-    else if (groups <= 7'd17) return 5'd15;
-    else if (groups <= 7'd18) return 5'd14;
-    else if (groups <= 7'd19) return 5'd13;
-    else if (groups <= 7'd21) return 5'd12;
-    else if (groups <= 7'd23) return 5'd11;
-    else if (groups <= 7'd25) return 5'd10;
-    else if (groups <= 7'd28) return 5'd9;
-    else if (groups <= 7'd32) return 5'd8;
-    else if (groups <= 7'd36) return 5'd7;
-    else if (groups <= 7'd42) return 5'd6;
-    else if (groups <= 7'd51) return 5'd5;
-    else return 5'd4;
-  endfunction
-
-  // derive Cm at the start, S one cycle later, then load the counters
+  // derive Cm at the start, then load the counters two cycles later
   always_ff @(posedge clk) begin
     if (rst) begin
       setup <= 2'd0;
@@ -108,7 +91,6 @@
         chunk_groups <= cfg_chunk;
       end
     end
-    if (setup[0]) segment_passes <= passes_for(chunk_groups);
   end
 
   assign init = setup[1];
@@ -125,15 +107,18 @@
     .cfg_in_groups      (cfg_in_groups),
     .cfg_out_groups     (cfg_out_groups),
     .chunk_groups       (chunk_groups),
-    .segment_passes     (segment_passes),
     .dma_valid          (dma_valid),
     .dma_ready          (dma_ready),
     .dma_kind           (dma_kind),
     .dma_data           (dma_data),
-    .issue_bank         (issue_bank),
-    .handover           (handover),
-    .write_hold         (write_hold),
-    .segment_ready      (segment_ready),
+    .issue_ibank        (issue_ibank),
+    .issue_abank        (issue_abank),
+    .ibuf_handover      (ibuf_handover),
+    .abuf_handover      (abuf_handover),
+    .ibuf_write_hold    (ibuf_write_hold),
+    .abuf_write_hold    (abuf_write_hold),
+    .ibuf_ready         (ibuf_ready),
+    .abuf_ready         (abuf_ready),
     .ibuf_write         (ibuf_write),
     .ibuf_write_address (ibuf_write_address),
     .ibuf_write_data    (ibuf_write_data),
@@ -151,12 +136,15 @@
     .cfg_in_groups     (cfg_in_groups),
     .cfg_out_groups    (cfg_out_groups),
     .chunk_groups      (chunk_groups),
-    .segment_passes    (segment_passes),
     .pipeline_idle     (pipeline_idle),
-    .segment_ready     (segment_ready),
-    .issue_bank        (issue_bank),
-    .handover          (handover),
-    .write_hold        (write_hold),
+    .ibuf_ready        (ibuf_ready),
+    .abuf_ready        (abuf_ready),
+    .issue_ibank       (issue_ibank),
+    .issue_abank       (issue_abank),
+    .ibuf_handover     (ibuf_handover),
+    .abuf_handover     (abuf_handover),
+    .ibuf_write_hold   (ibuf_write_hold),
+    .abuf_write_hold   (abuf_write_hold),
     .ibuf_read         (ibuf_read),
     .ibuf_read_address (ibuf_read_address),
     .ibuf_read_data    (ibuf_read_data),
@@ -165,7 +153,8 @@
     .abuf_read_data    (abuf_read_data),
     .ibuf_flight       (ibuf_flight),
     .abuf_flight       (abuf_flight),
-    .flight_bank       (flight_bank),
+    .ibuf_flight_bank  (ibuf_flight_bank),
+    .abuf_flight_bank  (abuf_flight_bank),
     .stall_q           (stall_q),
     .drain_unit_done   (drain_unit_done),
     .bc_idx_valid      (bc_idx_valid),
@@ -256,10 +245,10 @@
   assert property (bank_owned_once(abuf_read[1], abuf_write[1]));
 
   // check that the loader waits while the word in flight is held on a macro output
-  property flight_kept (logic flight, logic [1:0] write);
-    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (flight && stall_q) |-> !write[flight_bank];
+  property flight_kept (logic flight, logic bank, logic [1:0] write);
+    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (flight && stall_q) |-> !write[bank];
   endproperty
-  assert property (flight_kept(ibuf_flight, ibuf_write));
-  assert property (flight_kept(abuf_flight, abuf_write));
+  assert property (flight_kept(ibuf_flight, ibuf_flight_bank, ibuf_write));
+  assert property (flight_kept(abuf_flight, abuf_flight_bank, abuf_write));
 
 endmodule
diff -ruN a/rtl/pce_hold_buffer.sv b/rtl/pce_hold_buffer.sv
--- a/rtl/pce_hold_buffer.sv
+++ b/rtl/pce_hold_buffer.sv
@@ -2,7 +2,9 @@
 
 module pce_hold_buffer
   import pce_pkg::*;
-(
+#(
+  parameter int DEPTH = 4
+) (
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 scan_en,
@@ -15,29 +17,35 @@
   output logic [BEAT_BITS-1:0] head
 );
 
-  localparam int DEPTH = 4;
+  localparam int POINTER = $clog2(DEPTH);
+  localparam int COUNT = $clog2(DEPTH + 1);
 
-  logic [1:0]           write_pointer;
-  logic [1:0]           read_pointer;
-  logic [2:0]           count;
-  logic [2:0]           count_next;
+  logic [POINTER-1:0]   write_pointer;
+  logic [POINTER-1:0]   read_pointer;
+  logic [COUNT-1:0]     count;
+  logic [COUNT-1:0]     count_next;
   logic [DEPTH-1:0]     entry_clk;
   logic [BEAT_BITS-1:0] entry [DEPTH];
 
-  assign filled = (count != 3'd0);
-  assign count_next = count + {2'd0, push} - {2'd0, pop};
-  assign room_next = (count_next < 3'(DEPTH));
+  assign filled = (count != '0);
+  assign count_next = count + COUNT'(push) - COUNT'(pop);
+  assign room_next = (count_next < COUNT'(DEPTH));
   assign head = entry[read_pointer];
 
+  // step a pointer around the entries
+  function automatic logic [POINTER-1:0] following(input logic [POINTER-1:0] pointer);
+    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
+  endfunction
+
   // pointers
   always_ff @(posedge clk) begin
     if (rst || clear) begin
-      write_pointer <= 2'd0;
-      read_pointer <= 2'd0;
-      count <= 3'd0;
+      write_pointer <= '0;
+      read_pointer <= '0;
+      count <= '0;
     end else begin
-      if (push) write_pointer <= write_pointer + 2'd1;
-      if (pop) read_pointer <= read_pointer + 2'd1;
+      if (push) write_pointer <= following(write_pointer);
+      if (pop) read_pointer <= following(read_pointer);
       count <= count_next;
     end
   end
@@ -46,7 +54,7 @@
   for (genvar e = 0; e < DEPTH; e++) begin : g_entry
     pce_clock_gate u_gate (
       .clk       (clk),
-      .enable    (rst | (push & (write_pointer == 2'(e)))),
+      .enable    (rst | (push & (write_pointer == POINTER'(e)))),
       .scan_en   (scan_en),
       .gated_clk (entry_clk[e])
     );
@@ -70,7 +78,7 @@
   end
 
   property no_overflow;
-    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) push |-> (count != 3'(DEPTH)) || pop;
+    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) push |-> (count != COUNT'(DEPTH)) || pop;
   endproperty
   assert property (no_overflow);
 
diff -ruN a/rtl/pce_issue.sv b/rtl/pce_issue.sv
--- a/rtl/pce_issue.sv
+++ b/rtl/pce_issue.sv
@@ -11,13 +11,16 @@
   input  logic [11:0]             cfg_in_groups,
   input  logic [6:0]              cfg_out_groups,
   input  logic [6:0]              chunk_groups,
-  input  logic [4:0]              segment_passes,
   output logic                    pipeline_idle,
   // hand-over
-  input  logic                    segment_ready,
-  output logic                    issue_bank,
-  output logic                    handover,
-  output logic                    write_hold,
+  input  logic                    ibuf_ready,
+  input  logic                    abuf_ready,
+  output logic                    issue_ibank,
+  output logic                    issue_abank,
+  output logic                    ibuf_handover,
+  output logic                    abuf_handover,
+  output logic                    ibuf_write_hold,
+  output logic                    abuf_write_hold,
   // buffer reads
   output logic [1:0]              ibuf_read,
   output logic [BUF_ADDR-1:0]     ibuf_read_address,
@@ -27,7 +30,8 @@
   input  logic [1:0][63:0]        abuf_read_data,
   output logic                    ibuf_flight,
   output logic                    abuf_flight,
-  output logic                    flight_bank,
+  output logic                    ibuf_flight_bank,
+  output logic                    abuf_flight_bank,
   // stall
   output logic                    stall_q,
   input  logic                    drain_unit_done,
@@ -52,7 +56,8 @@
 
   // next operation
   logic                issue_active;
-  logic                handover_pending;
+  logic                ibuf_pending;
+  logic                abuf_pending;
   logic [5:0]          operation;
   logic                operation_last;
   logic                operation_compute;
@@ -71,20 +76,27 @@
   logic                pass_last;
   logic                pass_block_last;
   logic                pass_layer_last;
-  logic                pass_segment_last;
   logic [1:0]          pass_unit;
   logic                pass_parity;
   logic [5:0]          pass_final_operation;
-  logic [BUF_ADDR-1:0] ibuf_base;
   logic [BUF_ADDR-1:0] abuf_base;
 
+  // index segment at the start of the current pass
+  logic [7:0]          segment_words;
+  logic [3:0]          segment_passes;
+  logic                segment_wraps;
+  logic                segment_closes;
+  logic [8:0]          word_position;
+  logic                operation_group_last;
+  logic                operation_cut;
+  logic                next_pass_opens_abuf;
+
   // following pass
   logic [6:0]          ahead_groups;
   logic                ahead_first;
   logic                ahead_last;
   logic                ahead_block_last;
   logic                ahead_layer_last;
-  logic                ahead_segment_last;
   logic [1:0]          ahead_unit;
   logic                ahead_final;
   logic [6:0]          ahead_operations;
@@ -92,12 +104,15 @@
   // stall
   logic                stall_next;
   logic                next_exists;
-  logic                next_opens_segment;
+  logic                next_compute;
+  logic                next_opens_ibuf;
+  logic                next_opens_abuf;
   logic                next_opens_unit;
   logic                unit_started;
   logic [1:0]          units_open;
   logic [1:0]          units_open_next;
-  logic                release_hold;
+  logic                ibuf_release_hold;
+  logic                abuf_release_hold;
 
   // e0 issue registers
   logic                e0_compute;
@@ -118,7 +133,8 @@
   logic                e1_abuf;
   logic [5:0]          e1_operation;
   logic                e1_parity;
-  logic                e1_bank;
+  logic                e1_ibank;
+  logic                e1_abank;
   logic [1:0]          e1_unit;
   logic                e1_first;
   logic                e1_last;
@@ -164,13 +180,11 @@
     .in_groups      (cfg_in_groups),
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
-    .segment_passes (segment_passes),
     .groups         (ahead_groups),
     .first          (ahead_first),
     .last           (ahead_last),
     .block_last     (ahead_block_last),
     .layer_last     (ahead_layer_last),
-    .segment_last   (ahead_segment_last),
     .unit           (ahead_unit)
   );
 
@@ -190,33 +204,51 @@
   // pad every pass but the layer's last to 16 operations
   assign ahead_operations = (ahead_layer_last || ahead_groups > 7'd16) ? ahead_groups : 7'd16;
 
+  // index segment
+
+  // step the segment position at the end of each compute pass
+  pce_segment_count u_segment (
+    .clk    (clk),
+    .init   (init),
+    .step   (pass_step & ~pass_prefix),
+    .groups (pass_groups),
+    .words  (segment_words),
+    .passes (segment_passes),
+    .wraps  (segment_wraps),
+    .closes (segment_closes)
+  );
+
+  // cut after the segment's 256th word, or after the last word of its 16th pass
+  assign word_position = {1'b0, segment_words} + {3'd0, operation};
+  assign operation_group_last = ({1'b0, operation} + 7'd1 == pass_groups);
+  assign operation_cut = operation_compute
+                       & ((word_position == 9'd255)
+                        | (operation_group_last & (segment_passes == 4'd15) & ~segment_wraps));
+
+  // a pass opens an activation segment where it begins a new index segment
+  assign next_pass_opens_abuf = ~pass_early & (pass_prefix | segment_closes);
+
   always_ff @(posedge clk) begin
     if (init) begin
       operation <= 6'd0;
       pass_early <= 1'b1;
       pass_prefix <= 1'b1;
       pass_layer_last <= 1'b0;
-      pass_segment_last <= 1'b0;
       pass_parity <= 1'b0;
       pass_final_operation <= 6'd15;
-      ibuf_base <= '0;
       abuf_base <= '0;
     end else if (pass_step) begin
       operation <= 6'd0;
       pass_parity <= ~pass_parity;
       pass_early <= 1'b0;
-      ibuf_base <= (pass_segment_last | pass_prefix) ? '0 : ibuf_base + BUF_ADDR'(pass_groups);
-      abuf_base <= pass_segment_last ? '0 : abuf_base + BUF_ADDR'(12);
-      if (pass_early) begin
-        pass_segment_last <= 1'b1;
-      end else begin
+      abuf_base <= next_pass_opens_abuf ? '0 : abuf_base + BUF_ADDR'(12);
+      if (!pass_early) begin
         pass_prefix <= 1'b0;
         pass_groups <= ahead_groups;
         pass_first <= ahead_first;
         pass_last <= ahead_last;
         pass_block_last <= ahead_block_last;
         pass_layer_last <= ahead_layer_last;
-        pass_segment_last <= ahead_segment_last;
         pass_unit <= ahead_unit;
         pass_final_operation <= 6'(ahead_operations - 7'd1);
       end
@@ -225,41 +257,56 @@
     end
   end
 
+  // hand-over
+
+  // the index pair changes hands at the compute operation after a cut, the
+  // activation pair at operation 0 of a pass that opens its segment
   always_ff @(posedge clk) begin
     if (rst) begin
       issue_active <= 1'b0;
-      handover_pending <= 1'b0;
+      ibuf_pending <= 1'b0;
+      abuf_pending <= 1'b0;
     end else if (init) begin
       issue_active <= 1'b1;
-      handover_pending <= 1'b1;
+      ibuf_pending <= 1'b1;
+      abuf_pending <= 1'b1;
     end else if (advance) begin
       if (operation_last && pass_layer_last) issue_active <= 1'b0;
-      handover_pending <= operation_last & pass_segment_last;
+      ibuf_pending <= (ibuf_pending & ~operation_compute) | operation_cut;
+      abuf_pending <= operation_last & next_pass_opens_abuf;
     end
   end
 
-  // hand-over and stall
+  assign ibuf_handover = advance & operation_compute & ibuf_pending;
+  assign abuf_handover = advance & abuf_pending;
+  assign ibuf_write_hold = ibuf_release_hold & stall_q;
+  assign abuf_write_hold = abuf_release_hold & stall_q;
 
-  assign handover = advance & handover_pending;
-  assign write_hold = release_hold & stall_q;
-
-  // close the released banks to the loader until e2 takes the old segment's last operation
+  // close a released bank to the loader until e2 takes the last operation that read it
   always_ff @(posedge clk) begin
-    if (rst) begin
-      issue_bank <= 1'b1;
-      release_hold <= 1'b0;
-    end else if (init) begin
-      issue_bank <= 1'b1;
-      release_hold <= 1'b0;
+    if (rst || init) begin
+      issue_ibank <= 1'b0;
+      issue_abank <= 1'b1;
+      ibuf_release_hold <= 1'b0;
+      abuf_release_hold <= 1'b0;
     end else begin
-      if (handover) issue_bank <= ~issue_bank;
-      release_hold <= handover | write_hold;
+      if (ibuf_handover) issue_ibank <= ~issue_ibank;
+      if (abuf_handover) issue_abank <= ~issue_abank;
+      ibuf_release_hold <= ibuf_handover | ibuf_write_hold;
+      abuf_release_hold <= abuf_handover | abuf_write_hold;
     end
   end
 
+  // stall
+
   // find the operation that the edge after this one would issue
   assign next_exists = advance ? ~(operation_last & pass_layer_last) : issue_active;
-  assign next_opens_segment = advance ? (operation_last & pass_segment_last) : handover_pending;
+  assign next_compute = advance ? (operation_last ? ~pass_early : (~pass_prefix & ~operation_group_last
+                                                                   & ({1'b0, operation} < pass_groups)))
+                                : operation_compute;
+  assign next_opens_ibuf = next_compute & (advance ? ((ibuf_pending & ~operation_compute) | operation_cut)
+                                                   : ibuf_pending);
+  assign next_opens_abuf = advance ? (operation_last & next_pass_opens_abuf) : abuf_pending;
   assign next_opens_unit = advance ? (operation_last & ~pass_early & ahead_first)
                                    : (~pass_prefix & pass_first & (operation == 6'd0));
 
@@ -268,7 +315,8 @@
   assign units_open_next = units_open + {1'b0, unit_started} - {1'b0, drain_unit_done};
 
   assign stall_next = init
-                    | (next_exists & next_opens_segment & ~segment_ready)
+                    | (next_exists & next_opens_ibuf & ~ibuf_ready)
+                    | (next_exists & next_opens_abuf & ~abuf_ready)
                     | (next_exists & next_opens_unit & units_open_next[1]);
 
   always_ff @(posedge clk) begin
@@ -337,13 +385,14 @@
     e0_first <= pass_first;
     e0_last <= pass_last;
     e0_block_last <= pass_block_last;
-    ibuf_read_address <= ibuf_base + BUF_ADDR'(operation);
+    ibuf_read_address <= word_position[BUF_ADDR-1:0];
     abuf_read_address <= abuf_base + BUF_ADDR'(abuf_offset);
 
     // e1
     e1_operation <= e0_operation;
     e1_parity <= e0_parity;
-    e1_bank <= issue_bank;
+    e1_ibank <= issue_ibank;
+    e1_abank <= issue_abank;
     e1_unit <= e0_unit;
     e1_first <= e0_first;
     e1_last <= e0_last;
@@ -364,17 +413,18 @@
   end
 
   // read the issue's own bank, and hold the macro while stalled
-  assign ibuf_read[0] = e0_compute & ~issue_bank & ~stall_q;
-  assign ibuf_read[1] = e0_compute & issue_bank & ~stall_q;
-  assign abuf_read[0] = e0_abuf & ~issue_bank & ~stall_q;
-  assign abuf_read[1] = e0_abuf & issue_bank & ~stall_q;
+  assign ibuf_read[0] = e0_compute & ~issue_ibank & ~stall_q;
+  assign ibuf_read[1] = e0_compute & issue_ibank & ~stall_q;
+  assign abuf_read[0] = e0_abuf & ~issue_abank & ~stall_q;
+  assign abuf_read[1] = e0_abuf & issue_abank & ~stall_q;
 
   assign ibuf_flight = e1_compute;
   assign abuf_flight = e1_abuf;
-  assign flight_bank = e1_bank;
+  assign ibuf_flight_bank = e1_ibank;
+  assign abuf_flight_bank = e1_abank;
 
-  assign ibuf_word = ibuf_read_data[e1_bank];
-  assign abuf_word = abuf_read_data[e1_bank];
+  assign ibuf_word = ibuf_read_data[e1_ibank];
+  assign abuf_word = abuf_read_data[e1_abank];
 
   // keep the odd entry of a codebook word for the next operation
   pce_clock_gate u_hold_gate (
@@ -442,11 +492,16 @@
     end
   end
 
-  // the issue takes a segment only after the hold on the released banks has ended
-  property ready_outside_hold;
-    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (next_exists & next_opens_segment) |-> !release_hold;
+  // the issue takes a segment only after the hold on the released bank has ended
+  property ibuf_ready_outside_hold;
+    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (next_exists & next_opens_ibuf) |-> !ibuf_release_hold;
+  endproperty
+  assert property (ibuf_ready_outside_hold);
+
+  property abuf_ready_outside_hold;
+    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (next_exists & next_opens_abuf) |-> !abuf_release_hold;
   endproperty
-  assert property (ready_outside_hold);
+  assert property (abuf_ready_outside_hold);
 
   property drain_of_open_unit;
     @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) drain_unit_done |-> (units_open != 2'd0) || unit_started;
diff -ruN a/rtl/pce_loader.sv b/rtl/pce_loader.sv
--- a/rtl/pce_loader.sv
+++ b/rtl/pce_loader.sv
@@ -11,15 +11,18 @@
   input  logic [11:0]          cfg_in_groups,
   input  logic [6:0]           cfg_out_groups,
   input  logic [6:0]           chunk_groups,
-  input  logic [4:0]           segment_passes,
   input  logic                 dma_valid,
   output logic                 dma_ready,
   input  logic                 dma_kind,
   input  logic [BEAT_BITS-1:0] dma_data,
-  input  logic                 issue_bank,
-  input  logic                 handover,
-  input  logic                 write_hold,
-  output logic                 segment_ready,
+  input  logic                 issue_ibank,
+  input  logic                 issue_abank,
+  input  logic                 ibuf_handover,
+  input  logic                 abuf_handover,
+  input  logic                 ibuf_write_hold,
+  input  logic                 abuf_write_hold,
+  output logic                 ibuf_ready,
+  output logic                 abuf_ready,
   output logic [1:0]           ibuf_write,
   output logic [BUF_ADDR-1:0]  ibuf_write_address,
   output logic [63:0]          ibuf_write_data,
@@ -38,6 +41,11 @@
   logic                 abuf_push;
   logic [6:0]           link_groups;
   logic                 link_layer_last;
+  logic                 link_slot;
+  logic                 link_slot_next;
+  logic [1:0]           link_slot_beat;
+  logic [1:0]           link_prefix;
+  logic                 link_room;
 
   // holding buffers
   logic                 ibuf_filled;
@@ -55,7 +63,8 @@
   logic [BUF_ADDR-1:0]  ibuf_address;
   logic                 ibuf_bank;
   logic                 ibuf_full;
-  logic                 ibuf_ready;
+  logic [3:0]           ibuf_begun;
+  logic                 ibuf_tail;
   logic                 ibuf_stage;
   logic                 ibuf_fire;
   logic                 ibuf_pass_end;
@@ -66,7 +75,6 @@
   logic                 ibuf_staged_last;
   logic                 ibuf_stage_clk;
   logic [6:0]           ibuf_groups;
-  logic                 ibuf_pass_segment_last;
   logic                 ibuf_pass_layer_last;
 
   // activation and codebook writer
@@ -76,7 +84,6 @@
   logic [BUF_ADDR-1:0]  abuf_address;
   logic                 abuf_bank;
   logic                 abuf_full;
-  logic                 abuf_ready;
   logic                 abuf_stage;
   logic                 abuf_fire;
   logic                 abuf_pass_end;
@@ -86,8 +93,9 @@
   logic                 abuf_staged_bank;
   logic                 abuf_staged_last;
   logic                 abuf_stage_clk;
-  logic                 abuf_pass_segment_last;
+  logic [6:0]           abuf_groups;
   logic                 abuf_pass_layer_last;
+  logic                 abuf_closes;
 
   // link
 
@@ -102,13 +110,11 @@
     .in_groups      (cfg_in_groups),
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
-    .segment_passes (segment_passes),
     .groups         (link_groups),
     .first          (),
     .last           (),
     .block_last     (),
     .layer_last     (link_layer_last),
-    .segment_last   (),
     .unit           ()
   );
 
@@ -125,14 +131,37 @@
     end
   end
 
-  // open the link only while both buffers keep room for one more beat
+  // follow the kind of the next beat: three slot beats, then the pass's
+  // index beats, with the two prefix slots ahead of the first pass
+  always_ff @(posedge clk) begin
+    if (init) begin
+      link_slot <= 1'b1;
+      link_slot_beat <= 2'd0;
+      link_prefix <= 2'd2;
+    end else begin
+      link_slot <= link_slot_next;
+      if (abuf_push) begin
+        link_slot_beat <= (link_slot_beat == 2'd2) ? 2'd0 : link_slot_beat + 2'd1;
+        if (link_slot_beat == 2'd2 && link_prefix != 2'd0) link_prefix <= link_prefix - 2'd1;
+      end
+    end
+  end
+
+  assign link_slot_next = abuf_push ? ~((link_slot_beat == 2'd2) && (link_prefix == 2'd0))
+                        : ibuf_push ? link_pass_end
+                        : link_slot;
+
+  // open the link while the buffer of the next beat's kind keeps room for it,
+  // so that a full buffer of one kind never holds back a beat of the other
+  assign link_room = link_slot_next ? abuf_room : ibuf_room;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       link_open <= 1'b0;
       dma_ready <= 1'b0;
     end else begin
       link_open <= link_open_next;
-      dma_ready <= link_open_next & (init | (ibuf_room & abuf_room));
+      dma_ready <= link_open_next & (init | link_room);
     end
   end
 
@@ -151,7 +180,7 @@
     .head      (ibuf_head)
   );
 
-  pce_hold_buffer u_abuf_hold (
+  pce_hold_buffer #(.DEPTH(6)) u_abuf_hold (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -174,28 +203,30 @@
     .in_groups      (cfg_in_groups),
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
-    .segment_passes (segment_passes),
     .groups         (ibuf_groups),
     .first          (),
     .last           (),
     .block_last     (),
     .layer_last     (ibuf_pass_layer_last),
-    .segment_last   (ibuf_pass_segment_last),
     .unit           ()
   );
 
   // drop the padding words after the last group of a pass
   assign ibuf_pass_end = ({1'b0, ibuf_word} + 7'd1 == ibuf_groups);
-  assign ibuf_segment_end = ibuf_pass_end & ibuf_pass_segment_last;
   assign ibuf_layer_end = ibuf_pass_end & ibuf_pass_layer_last;
 
-  assign ibuf_fire = ibuf_staged & (ibuf_staged_bank != issue_bank) & ~write_hold;
+  // end a segment at its 256th word or with the 16th pass begun in it
+  assign ibuf_segment_end = ibuf_layer_end
+                          | (ibuf_address == 8'd255)
+                          | (ibuf_pass_end & ~ibuf_tail & (ibuf_begun == 4'd15));
+
+  assign ibuf_fire = ibuf_staged & (ibuf_staged_bank != issue_ibank) & ~ibuf_write_hold;
   assign ibuf_stage = ibuf_active & ibuf_filled & (~ibuf_staged | ibuf_fire);
   assign ibuf_pop = ibuf_stage & (ibuf_pass_end | (ibuf_word[1:0] == 2'd3));
 
   // count the segment as written once its last word is staged in a free bank
   assign ibuf_ready = ibuf_full
-                    | (ibuf_staged & ibuf_staged_last & (ibuf_staged_bank != issue_bank))
+                    | (ibuf_staged & ibuf_staged_last & (ibuf_staged_bank != issue_ibank))
                     | (ibuf_stage & ibuf_segment_end);
 
   always_ff @(posedge clk) begin
@@ -206,11 +237,11 @@
     end else if (init) begin
       ibuf_active <= 1'b1;
       ibuf_staged <= 1'b0;
-      ibuf_full <= 1'b1;
+      ibuf_full <= 1'b0;
     end else begin
       if (ibuf_stage && ibuf_layer_end) ibuf_active <= 1'b0;
       ibuf_staged <= ibuf_stage | (ibuf_staged & ~ibuf_fire);
-      ibuf_full <= ~handover & (ibuf_full | (ibuf_fire & ibuf_staged_last));
+      ibuf_full <= ~ibuf_handover & (ibuf_full | (ibuf_fire & ibuf_staged_last));
     end
   end
 
@@ -220,10 +251,21 @@
       ibuf_word <= 6'd0;
       ibuf_address <= '0;
       ibuf_bank <= 1'b1;
+      ibuf_begun <= 4'd0;
+      ibuf_tail <= 1'b0;
     end else if (ibuf_stage) begin
       ibuf_word <= ibuf_pass_end ? 6'd0 : ibuf_word + 6'd1;
       ibuf_address <= ibuf_segment_end ? '0 : ibuf_address + 1'b1;
       if (ibuf_segment_end) ibuf_bank <= ~ibuf_bank;
+
+      // count the passes begun in the segment; the rest of a cut pass is a tail
+      if (ibuf_segment_end) begin
+        ibuf_begun <= 4'd0;
+        ibuf_tail <= ~ibuf_pass_end;
+      end else if (ibuf_pass_end) begin
+        if (!ibuf_tail) ibuf_begun <= ibuf_begun + 4'd1;
+        ibuf_tail <= 1'b0;
+      end
     end
   end
 
@@ -254,28 +296,39 @@
     .in_groups      (cfg_in_groups),
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
-    .segment_passes (segment_passes),
-    .groups         (),
+    .groups         (abuf_groups),
     .first          (),
     .last           (),
     .block_last     (),
     .layer_last     (abuf_pass_layer_last),
-    .segment_last   (abuf_pass_segment_last),
     .unit           ()
   );
 
-  // twelve words a pass, the two prefix passes fill segment 0
+  // follow the index segments by pass, with the step that the issue takes
+  pce_segment_count u_abuf_segment (
+    .clk    (clk),
+    .init   (init),
+    .step   (abuf_stage & abuf_pass_end & (abuf_prefix == 2'd0)),
+    .groups (abuf_groups),
+    .words  (),
+    .passes (),
+    .wraps  (),
+    .closes (abuf_closes)
+  );
+
+  // twelve words a pass, the two prefix passes fill segment 0, and a slot
+  // ends its segment where the next pass begins a new index segment
   assign abuf_pass_end = (abuf_word == 4'd11);
-  assign abuf_segment_end = abuf_pass_end
-                          & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & abuf_pass_segment_last));
   assign abuf_layer_end = abuf_pass_end & (abuf_prefix == 2'd0) & abuf_pass_layer_last;
+  assign abuf_segment_end = abuf_pass_end
+                          & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & (abuf_closes | abuf_pass_layer_last)));
 
-  assign abuf_fire = abuf_staged & (abuf_staged_bank != issue_bank) & ~write_hold;
+  assign abuf_fire = abuf_staged & (abuf_staged_bank != issue_abank) & ~abuf_write_hold;
   assign abuf_stage = abuf_active & abuf_filled & (~abuf_staged | abuf_fire);
   assign abuf_pop = abuf_stage & (abuf_word[1:0] == 2'd3);
 
   assign abuf_ready = abuf_full
-                    | (abuf_staged & abuf_staged_last & (abuf_staged_bank != issue_bank))
+                    | (abuf_staged & abuf_staged_last & (abuf_staged_bank != issue_abank))
                     | (abuf_stage & abuf_segment_end);
 
   always_ff @(posedge clk) begin
@@ -290,7 +343,7 @@
     end else begin
       if (abuf_stage && abuf_layer_end) abuf_active <= 1'b0;
       abuf_staged <= abuf_stage | (abuf_staged & ~abuf_fire);
-      abuf_full <= ~handover & (abuf_full | (abuf_fire & abuf_staged_last));
+      abuf_full <= ~abuf_handover & (abuf_full | (abuf_fire & abuf_staged_last));
     end
   end
 
@@ -325,10 +378,6 @@
   assign abuf_write[0] = abuf_fire & ~abuf_staged_bank;
   assign abuf_write[1] = abuf_fire & abuf_staged_bank;
 
-  // hand-over
-
-  assign segment_ready = ibuf_ready & abuf_ready;
-
   // arm the checks at the first reset, because the state before it is unknown
   logic checks_armed = 1'b0;
 
@@ -338,12 +387,17 @@
     end
   end
 
-  // check that the issue takes only a segment that both writers finished
-  property handover_complete;
+  // check that the issue takes only a segment that its writer finished
+  property ibuf_handover_complete;
+    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
+      ibuf_handover |-> ibuf_full | (ibuf_fire & ibuf_staged_last);
+  endproperty
+  assert property (ibuf_handover_complete);
+
+  property abuf_handover_complete;
     @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
-      handover |-> (ibuf_full | (ibuf_fire & ibuf_staged_last))
-                && (abuf_full | (abuf_fire & abuf_staged_last));
+      abuf_handover |-> abuf_full | (abuf_fire & abuf_staged_last);
   endproperty
-  assert property (handover_complete);
+  assert property (abuf_handover_complete);
 
 endmodule
diff -ruN a/rtl/pce_pass_count.sv b/rtl/pce_pass_count.sv
--- a/rtl/pce_pass_count.sv
+++ b/rtl/pce_pass_count.sv
@@ -8,13 +8,11 @@
   input  logic [11:0] in_groups,
   input  logic [6:0]  out_groups,
   input  logic [6:0]  chunk_groups,
-  input  logic [4:0]  segment_passes,
   output logic [6:0]  groups,
   output logic        first,
   output logic        last,
   output logic        block_last,
   output logic        layer_last,
-  output logic        segment_last,
   output logic [1:0]  unit
 );
 
@@ -24,15 +22,12 @@
   logic [6:0]  chunk_remaining;
   logic [6:0]  chunk_next;
   logic        single_chunk;
-  logic [4:0]  passes_left;
-  logic        segment_full;
 
   assign single_chunk = (chunk_groups == out_groups);
   assign chunk_next = chunk_remaining - chunk_groups;
 
   assign groups = block_last ? chunk_remaining : chunk_groups;
   assign layer_last = last & block_last & block_final;
-  assign segment_last = segment_full | layer_last;
 
   always_ff @(posedge clk) begin
     if (init) begin
@@ -44,8 +39,6 @@
       blocks_left <= blocks - 16'd1;
       block_final <= (blocks == 16'd1);
       unit <= 2'd0;
-      passes_left <= segment_passes - 5'd1;
-      segment_full <= (segment_passes == 5'd1);
     end else if (step) begin
       // count input-channel groups down
       first <= last;
@@ -70,15 +63,6 @@
           block_last <= (chunk_next <= chunk_groups);
         end
       end
-
-      // count passes of the segment
-      if (segment_last) begin
-        passes_left <= segment_passes - 5'd1;
-        segment_full <= (segment_passes == 5'd1);
-      end else begin
-        passes_left <= passes_left - 5'd1;
-        segment_full <= (passes_left == 5'd1);
-      end
     end
   end
 
diff -ruN a/rtl/pce_segment_count.sv b/rtl/pce_segment_count.sv
--- a/rtl/pce_segment_count.sv
+++ b/rtl/pce_segment_count.sv
@@ -0,0 +1,40 @@
+// Index segment position
+
+module pce_segment_count (
+  input  logic       clk,
+  input  logic       init,
+  input  logic       step,
+  input  logic [6:0] groups,
+  output logic [7:0] words,
+  output logic [3:0] passes,
+  output logic       wraps,
+  output logic       closes
+);
+
+  logic [8:0] sum;
+
+  // the pass of `groups` words starts at word `words` of the open segment
+  assign sum = {1'b0, words} + {2'b0, groups};
+  assign wraps = sum[8] & (sum[7:0] != 8'd0);
+  assign closes = sum[8] | (passes == 4'd15);
+
+  // count words and begun passes of the open segment
+  always_ff @(posedge clk) begin
+    if (init) begin
+      words <= 8'd0;
+      passes <= 4'd0;
+    end else if (step) begin
+      if (sum[8]) begin
+        words <= sum[7:0];
+        passes <= 4'd0;
+      end else if (passes == 4'd15) begin
+        words <= 8'd0;
+        passes <= 4'd0;
+      end else begin
+        words <= sum[7:0];
+        passes <= passes + 4'd1;
+      end
+    end
+  end
+
+endmodule
