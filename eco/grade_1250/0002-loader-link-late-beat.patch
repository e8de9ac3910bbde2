Take the link's beats with dma_valid and dma_kind last

Flat timing of release 1.2 at 800 ps (SS, func mode) asks for it:
  dma_valid -> u_feed.u_loader.u_abuf_hold.count[2] -62.52 ps
  dma_valid -> u_feed.u_loader.dma_ready -62.18 ps
  dma_kind -> u_feed.u_loader.u_ibuf_hold.count[2] -42.68 ps
  dma_valid -> u_feed.u_loader.u_abuf_hold.g_entry[4].u_gate.u_icg -57.41 ps

The holding buffers give their room at the next edge with and without a push,
and their count, write pointer and entry enables take the pushed or the held
value by push last. dma_ready and link_open are worked out for no beat, an
index beat and an activation beat, and the beat offered chooses last. Each
entry gate is cloned into eight gates of 32 flops each, with one enable.
Register names and widths are unchanged.

diff -ruN a/rtl/pce_hold_buffer.sv b/rtl/pce_hold_buffer.sv
--- a/rtl/pce_hold_buffer.sv
+++ b/rtl/pce_hold_buffer.sv
@@ -13,23 +13,28 @@
   input  logic [BEAT_BITS-1:0] push_data,
   input  logic                 pop,
   output logic                 filled,
-  output logic                 room_next,
+  output logic                 room_pushed,
+  output logic                 room_held,
   output logic [BEAT_BITS-1:0] head
 );
 
   localparam int POINTER = $clog2(DEPTH);
   localparam int COUNT = $clog2(DEPTH + 1);
+  localparam int SLICE = 32;
+  localparam int SLICES = BEAT_BITS / SLICE;
 
   logic [POINTER-1:0]   write_pointer;
+  logic [POINTER-1:0]   write_pointer_pushed;
+  logic [POINTER-1:0]   write_pointer_held;
   logic [POINTER-1:0]   read_pointer;
   logic [COUNT-1:0]     count;
-  logic [COUNT-1:0]     count_next;
-  logic [DEPTH-1:0]     entry_clk;
+  logic [COUNT-1:0]     count_up;
+  logic [COUNT-1:0]     count_kept;
+  logic [COUNT-1:0]     count_pushed;
+  logic [COUNT-1:0]     count_held;
   logic [BEAT_BITS-1:0] entry [DEPTH];
 
   assign filled = (count != '0);
-  assign count_next = count + COUNT'(push) - COUNT'(pop);
-  assign room_next = (count_next < COUNT'(DEPTH));
   assign head = entry[read_pointer];
 
   // step a pointer around the entries
@@ -38,31 +43,51 @@
   endfunction
 
   // pointers
+  // push arrives late from the link, so the count and the write pointer take
+  // one of two next values worked out ahead, and the room for the next edge
+  // is given for both.
+  assign count_up = count + COUNT'(1) - COUNT'(pop);
+  assign count_kept = count - COUNT'(pop);
+  assign room_pushed = (count_up < COUNT'(DEPTH));
+  assign room_held = (count_kept < COUNT'(DEPTH));
+
+  assign count_pushed = (rst || clear) ? '0 : count_up;
+  assign count_held = (rst || clear) ? '0 : count_kept;
+  assign write_pointer_pushed = (rst || clear) ? '0 : following(write_pointer);
+  assign write_pointer_held = (rst || clear) ? '0 : write_pointer;
+
   always_ff @(posedge clk) begin
+    count <= push ? count_pushed : count_held;
+    write_pointer <= push ? write_pointer_pushed : write_pointer_held;
     if (rst || clear) begin
-      write_pointer <= '0;
       read_pointer <= '0;
-      count <= '0;
-    end else begin
-      if (push) write_pointer <= following(write_pointer);
-      if (pop) read_pointer <= following(read_pointer);
-      count <= count_next;
+    end else if (pop) begin
+      read_pointer <= following(read_pointer);
     end
   end
 
   // entries
+  // Each entry's gate is cloned, one gate for each 32 flops, so that each
+  // gate is placed near its flops and its clock is not taken far ahead of
+  // theirs. The enable chooses with push last.
   for (genvar e = 0; e < DEPTH; e++) begin : g_entry
-    pce_clock_gate u_gate (
-      .clk       (clk),
-      .enable    (rst | (push & (write_pointer == POINTER'(e)))),
-      .scan_en   (scan_en),
-      .gated_clk (entry_clk[e])
-    );
-
+    logic                 enable;
+    logic [SLICES-1:0]    slice_clk;
     logic [BEAT_BITS-1:0] beat;
 
-    always_ff @(posedge entry_clk[e]) begin
-      beat <= push_data;
+    assign enable = push ? (rst | (write_pointer == POINTER'(e))) : rst;
+
+    for (genvar s = 0; s < SLICES; s++) begin : g_slice
+      pce_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (enable),
+        .scan_en   (scan_en),
+        .gated_clk (slice_clk[s])
+      );
+
+      always_ff @(posedge slice_clk[s]) begin
+        beat[SLICE*s +: SLICE] <= push_data[SLICE*s +: SLICE];
+      end
     end
 
     assign entry[e] = beat;
diff -ruN a/rtl/pce_loader.sv b/rtl/pce_loader.sv
--- a/rtl/pce_loader.sv
+++ b/rtl/pce_loader.sv
@@ -33,7 +33,6 @@
 
   // link
   logic                 link_open;
-  logic                 link_open_next;
   logic [3:0]           link_beat;
   logic                 link_pass_end;
   logic                 link_final;
@@ -45,13 +44,25 @@
   logic                 link_slot_next;
   logic [1:0]           link_slot_beat;
   logic [1:0]           link_prefix;
-  logic                 link_room;
+  logic                 link_slot_abuf;
+  logic                 link_open_idle;
+  logic                 link_open_ibuf;
+  logic                 link_room_idle;
+  logic                 link_room_ibuf;
+  logic                 link_room_abuf;
+  logic                 link_open_kept;
+  logic                 link_open_offered;
+  logic                 dma_ready_idle;
+  logic                 dma_ready_ibuf;
+  logic                 dma_ready_abuf;
 
   // holding buffers
   logic                 ibuf_filled;
   logic                 abuf_filled;
-  logic                 ibuf_room;
-  logic                 abuf_room;
+  logic                 ibuf_room_pushed;
+  logic                 ibuf_room_held;
+  logic                 abuf_room_pushed;
+  logic                 abuf_room_held;
   logic                 ibuf_pop;
   logic                 abuf_pop;
   logic [BEAT_BITS-1:0] ibuf_head;
@@ -121,7 +132,6 @@
   // count index beats to find the last beat of the stream
   assign link_pass_end = (link_beat == 4'((link_groups - 7'd1) >> 2));
   assign link_final = link_pass_end & link_layer_last;
-  assign link_open_next = init | (link_open & ~(ibuf_push & link_final));
 
   always_ff @(posedge clk) begin
     if (init || (ibuf_push && link_pass_end)) begin
@@ -147,50 +157,61 @@
     end
   end
 
-  assign link_slot_next = abuf_push ? ~((link_slot_beat == 2'd2) && (link_prefix == 2'd0))
+  assign link_slot_abuf = ~((link_slot_beat == 2'd2) && (link_prefix == 2'd0));
+  assign link_slot_next = abuf_push ? link_slot_abuf
                         : ibuf_push ? link_pass_end
                         : link_slot;
 
   // open the link while the buffer of the next beat's kind keeps room for it,
   // so that a full buffer of one kind never holds back a beat of the other
-  assign link_room = link_slot_next ? abuf_room : ibuf_room;
+  // dma_valid and dma_kind arrive late, so the next state is worked out for
+  // no beat, an index beat and an activation beat, and the beat offered at
+  // this edge chooses last.
+  assign link_open_idle = init | link_open;
+  assign link_open_ibuf = init | (link_open & ~link_final);
+  assign link_room_idle = link_slot ? abuf_room_held : ibuf_room_held;
+  assign link_room_ibuf = link_pass_end ? abuf_room_held : ibuf_room_pushed;
+  assign link_room_abuf = link_slot_abuf ? abuf_room_pushed : ibuf_room_held;
+
+  assign dma_ready_idle = ~rst & link_open_idle & (init | link_room_idle);
+  assign dma_ready_ibuf = dma_ready ? ~rst & link_open_ibuf & (init | link_room_ibuf) : dma_ready_idle;
+  assign dma_ready_abuf = dma_ready ? ~rst & link_open_idle & (init | link_room_abuf) : dma_ready_idle;
+  assign link_open_kept = ~rst & link_open_idle;
+  assign link_open_offered = dma_ready ? ~rst & link_open_ibuf : link_open_kept;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      link_open <= 1'b0;
-      dma_ready <= 1'b0;
-    end else begin
-      link_open <= link_open_next;
-      dma_ready <= link_open_next & (init | link_room);
-    end
+    link_open <= (dma_valid & ~dma_kind) ? link_open_offered : link_open_kept;
+    dma_ready <= dma_valid ? (dma_kind ? dma_ready_abuf : dma_ready_ibuf) : dma_ready_idle;
   end
 
   // holding buffers
 
   pce_hold_buffer u_ibuf_hold (
-    .clk       (clk),
-    .rst       (rst),
-    .scan_en   (scan_en),
-    .clear     (init),
-    .push      (ibuf_push),
-    .push_data (dma_data),
-    .pop       (ibuf_pop),
-    .filled    (ibuf_filled),
-    .room_next (ibuf_room),
-    .head      (ibuf_head)
+    .clk         (clk),
+    .rst         (rst),
+    .scan_en     (scan_en),
+    .clear       (init),
+    .push        (ibuf_push),
+    .push_data   (dma_data),
+    .pop         (ibuf_pop),
+    .filled      (ibuf_filled),
+    .room_pushed (ibuf_room_pushed),
+    .room_held   (ibuf_room_held),
+    .head        (ibuf_head)
   );
 
   pce_hold_buffer #(.DEPTH(6)) u_abuf_hold (
-    .clk       (clk),
-    .rst       (rst),
-    .scan_en   (scan_en),
-    .clear     (init),
-    .push      (abuf_push),
-    .push_data (dma_data),
-    .pop       (abuf_pop),
-    .filled    (abuf_filled),
-    .room_next (abuf_room),
-    .head      (abuf_head)
+    .clk         (clk),
+    .rst         (rst),
+    .scan_en     (scan_en),
+    .clear       (init),
+    .push        (abuf_push),
+    .push_data   (dma_data),
+    .pop         (abuf_pop),
+    .filled      (abuf_filled),
+    .room_pushed (abuf_room_pushed),
+    .room_held   (abuf_room_held),
+    .head        (abuf_head)
   );
 
   // index writer
