Let the drain ask for read slots when it has fallen a unit behind

After drain backpressure the drain could stay in read-back mode, because the
first passes alone give it no more free read slots than it needs, and a layer
of G = 47 at N = 5 then ran 7% slow until it ended. The drain now asks for a
stall while a word of an earlier unit waits and e5 would take the read port.

diff -ruN a/rtl/pce_drain.sv b/rtl/pce_drain.sv
--- a/rtl/pce_drain.sv
+++ b/rtl/pce_drain.sv
@@ -21,12 +21,16 @@
   input  logic                  result_block_last,
   input  logic [ACC_WORD-1:0]   result_data,
   input  logic                  read_port_busy,
+  input  logic                  tag_valid,
+  input  logic                  tag_first,
+  input  logic [1:0]            tag_unit,
   input  logic [ACC_WORD-1:0]   read_data,
   output logic                  drain_read,
   output logic [ACC_ADDR-1:0]   drain_address,
 
   // progress
   output logic                  drain_unit_done,
+  output logic                  slot_request,
   output logic                  drain_idle,
 
   // drain link
@@ -125,6 +129,13 @@
   assign drain_address = {unit[0], group};
   assign take = direct | drain_read;
 
+  // Ask for a stall while a word of an earlier unit waits for read-back and
+  // the operation in e5, past its unit's first pass, would take the read
+  // port.  A drain that has fallen a unit behind gets from the first passes
+  // alone no more free slots than it needs, so it would never catch up with
+  // direct entry again.
+  assign slot_request = active & readable & room & tag_valid & ~tag_first & (tag_unit != unit);
+
   // drain pointer
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/pce_engine.sv b/rtl/pce_engine.sv
--- a/rtl/pce_engine.sv
+++ b/rtl/pce_engine.sv
@@ -63,6 +63,7 @@
 
   logic                      stall_q;
   logic                      drain_unit_done;
+  logic                      drain_slot_request;
   logic                      bc_idx_valid;
   logic [IDX_BITS-1:0]       bc_idx_word;
   logic                      bc_idx_bank;
@@ -170,6 +171,7 @@
     .dma_data        (dma_data),
     .stall_q         (stall_q),
     .drain_unit_done (drain_unit_done),
+    .drain_slot_request (drain_slot_request),
     .bc_idx_valid    (bc_idx_valid),
     .bc_idx_word     (bc_idx_word),
     .bc_idx_bank     (bc_idx_bank),
@@ -391,10 +393,14 @@
     .result_block_last (result_block_last),
     .result_data       (result_data),
     .read_port_busy    (read_port_busy),
+    .tag_valid         (tag_valid),
+    .tag_first         (tag_first),
+    .tag_unit          (tag_unit),
     .read_data         (read_data),
     .drain_read        (drain_read),
     .drain_address     (drain_address),
     .drain_unit_done   (drain_unit_done),
+    .slot_request      (drain_slot_request),
     .drain_idle        (drain_idle),
     .drn_valid         (drain_valid),
     .drn_ready         (drn_ready),
diff -ruN a/rtl/pce_feed.sv b/rtl/pce_feed.sv
--- a/rtl/pce_feed.sv
+++ b/rtl/pce_feed.sv
@@ -22,6 +22,7 @@
   // stall
   output logic                    stall_q,
   input  logic                    drain_unit_done,
+  input  logic                    drain_slot_request,
   // broadcast
   output logic                    bc_idx_valid,
   output logic [IDX_BITS-1:0]     bc_idx_word,
@@ -157,6 +158,7 @@
     .abuf_flight_bank  (abuf_flight_bank),
     .stall_q           (stall_q),
     .drain_unit_done   (drain_unit_done),
+    .drain_slot_request (drain_slot_request),
     .bc_idx_valid      (bc_idx_valid),
     .bc_idx_word       (bc_idx_word),
     .bc_idx_bank       (bc_idx_bank),
diff -ruN a/rtl/pce_issue.sv b/rtl/pce_issue.sv
--- a/rtl/pce_issue.sv
+++ b/rtl/pce_issue.sv
@@ -35,6 +35,7 @@
   // stall
   output logic                    stall_q,
   input  logic                    drain_unit_done,
+  input  logic                    drain_slot_request,
   // broadcast
   output logic                    bc_idx_valid,
   output logic [IDX_BITS-1:0]     bc_idx_word,
@@ -317,7 +318,8 @@
   assign stall_next = init
                     | (next_exists & next_opens_ibuf & ~ibuf_ready)
                     | (next_exists & next_opens_abuf & ~abuf_ready)
-                    | (next_exists & next_opens_unit & units_open_next[1]);
+                    | (next_exists & next_opens_unit & units_open_next[1])
+                    | drain_slot_request;
 
   always_ff @(posedge clk) begin
     if (rst || init) begin
