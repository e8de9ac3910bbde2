Choose the drain port's next state by drn_ready last

Flat timing of release 1.2 at 800 ps (SS, func mode) asks for it:
  drn_ready -> u_drain.count[3] -64.67 ps
  drn_ready -> u_drain.count[2] -58.11 ps
  drn_ready -> u_drain.u_port_gate.u_icg/ENA -59.88 ps
The grade's layouts with the port gate cloned for each 32 flops, and with
the gate opened without drn_ready and the port held through the data
inputs, still reported:
  drn_ready -> u_drain.g_port[0].u_port_gate.u_icg/ENA -39.2 ps
  drn_ready -> u_drain.drn_data[106] -22.3 ps

The count, the read and beat selects, drn_valid, drn_last and the port
gate's enable are each worked out for the port free and for the port held,
and drn_ready chooses between the two last. The port gate is cloned into
32 gates of 8 flops each, with drn_last on the first, so that each gate
drives its flops directly and is clocked only a gate's delay ahead of them,
and drn_ready reaches 32 enables instead of 257 data inputs. Register names
and widths are unchanged.

diff -ruN a/rtl/pce_drain.sv b/rtl/pce_drain.sv
--- a/rtl/pce_drain.sv
+++ b/rtl/pce_drain.sv
@@ -41,6 +41,8 @@
 );
 
   localparam int BEATS = ACC_WORD / BEAT_BITS;
+  localparam int PORT_SLICE = 8;
+  localparam int PORT_SLICES = BEAT_BITS / PORT_SLICE;
 
   logic                  active;
   logic [1:0]            unit;
@@ -80,10 +82,23 @@
   logic [BEATS-1:0]      beat_select;
   logic [BEAT_BITS-1:0]  beat_data;
   logic                  head_block_last;
-  logic                  port_free;
-  logic                  load;
-  logic                  pop;
-  logic                  port_clk;
+  logic                  head_valid;
+  logic                  load_ready;
+  logic                  load_waiting;
+  logic                  pop_ready;
+  logic                  pop_waiting;
+  logic [3:0]            count_ready;
+  logic [3:0]            count_waiting;
+  logic [FIFO_WORDS-1:0] read_select_turned;
+  logic [FIFO_WORDS-1:0] read_select_ready;
+  logic [FIFO_WORDS-1:0] read_select_waiting;
+  logic [BEATS-1:0]      beat_select_turned;
+  logic [BEATS-1:0]      beat_select_ready;
+  logic [BEATS-1:0]      beat_select_waiting;
+  logic                  drn_valid_ready;
+  logic                  drn_valid_waiting;
+  logic                  port_enable;
+  logic [PORT_SLICES-1:0] port_clk;
 
   // size of the current unit
   assign chunk_groups = (cfg_chunk == 7'd0 || cfg_chunk >= cfg_out_groups) ? cfg_out_groups : cfg_chunk;
@@ -209,41 +224,64 @@
   end
 
   // serialize the head word
-  assign port_free = ~drn_valid | drn_ready;
-  assign load = port_free & (count != 4'd0);
-  assign pop = load & beat_select[BEATS-1];
+  // drn_ready arrives late, so each register that waits on the port takes
+  // one of two next values worked out ahead, and drn_ready chooses last. A
+  // port that holds no beat is free either way.
+  assign head_valid = (count != 4'd0);
+  assign load_ready = head_valid;
+  assign load_waiting = head_valid & ~drn_valid;
+  assign pop_ready = load_ready & beat_select[BEATS-1];
+  assign pop_waiting = load_waiting & beat_select[BEATS-1];
+  assign read_select_turned = {read_select[FIFO_WORDS-2:0], read_select[FIFO_WORDS-1]};
+  assign beat_select_turned = {beat_select[BEATS-2:0], beat_select[BEATS-1]};
+
+  // next values with the port free and with the port held
+  assign count_ready = rst ? 4'd0 : count + {3'd0, push} - {3'd0, pop_ready};
+  assign count_waiting = rst ? 4'd0 : count + {3'd0, push} - {3'd0, pop_waiting};
+  assign read_select_ready = rst ? FIFO_WORDS'(1) : pop_ready ? read_select_turned : read_select;
+  assign read_select_waiting = rst ? FIFO_WORDS'(1) : pop_waiting ? read_select_turned : read_select;
+  assign beat_select_ready = rst ? BEATS'(1) : load_ready ? beat_select_turned : beat_select;
+  assign beat_select_waiting = rst ? BEATS'(1) : load_waiting ? beat_select_turned : beat_select;
+  assign drn_valid_ready = ~rst & head_valid;
+  assign drn_valid_waiting = ~rst & (drn_valid | head_valid);
+
+  always_ff @(posedge clk) begin
+    count <= drn_ready ? count_ready : count_waiting;
+    read_select <= drn_ready ? read_select_ready : read_select_waiting;
+    beat_select <= drn_ready ? beat_select_ready : beat_select_waiting;
+    drn_valid <= drn_ready ? drn_valid_ready : drn_valid_waiting;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      count <= 4'd0;
       write_select <= FIFO_WORDS'(1);
-      read_select <= FIFO_WORDS'(1);
-      beat_select <= BEATS'(1);
-      drn_valid <= 1'b0;
-    end else begin
-      count <= count + {3'd0, push} - {3'd0, pop};
-      if (push) begin
-        write_select <= {write_select[FIFO_WORDS-2:0], write_select[FIFO_WORDS-1]};
-      end
-      if (pop) begin
-        read_select <= {read_select[FIFO_WORDS-2:0], read_select[FIFO_WORDS-1]};
-      end
-      if (load) begin
-        beat_select <= {beat_select[BEATS-2:0], beat_select[BEATS-1]};
-      end
-      if (port_free) begin
-        drn_valid <= count != 4'd0;
-      end
+    end else if (push) begin
+      write_select <= {write_select[FIFO_WORDS-2:0], write_select[FIFO_WORDS-1]};
     end
   end
 
   // port register
-  pce_clock_gate u_port_gate (
-    .clk       (clk),
-    .enable    (load | rst),
-    .scan_en   (scan_en),
-    .gated_clk (port_clk)
-  );
+  // The port gate is cloned, one gate for each 8 flops, so that each gate
+  // drives its flops with no tree of its own and is clocked only a gate's
+  // delay ahead of them. The enable chooses with drn_ready last, as above.
+  assign port_enable = drn_ready ? (rst | load_ready) : (rst | load_waiting);
+
+  for (genvar s = 0; s < PORT_SLICES; s++) begin : g_port
+    pce_clock_gate u_port_gate (
+      .clk       (clk),
+      .enable    (port_enable),
+      .scan_en   (scan_en),
+      .gated_clk (port_clk[s])
+    );
+
+    always_ff @(posedge port_clk[s]) begin
+      drn_data[PORT_SLICE*s +: PORT_SLICE] <= beat_data[PORT_SLICE*s +: PORT_SLICE];
+    end
+  end
+
+  always_ff @(posedge port_clk[0]) begin
+    drn_last <= drn_ready ? (head_block_last & pop_ready) : (head_block_last & pop_waiting);
+  end
 
   // select the head beat with one-hot pointers
   always_comb begin
@@ -257,11 +295,6 @@
     end
   end
 
-  always_ff @(posedge port_clk) begin
-    drn_data <= beat_data;
-    drn_last <= head_block_last & pop;
-  end
-
   assign drain_idle = ~active & (count == 4'd0) & ~reading & ~drn_valid;
 
   // arm the checks at the first reset, because the state before it is unknown
