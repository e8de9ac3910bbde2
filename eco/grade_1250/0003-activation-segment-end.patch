Choose the activation segment end by block_last last

Flat timing of release 1.2 at 889 ps (SS, func mode) asks for it, at about
-22 ps and -13 ps when taken to 800 ps:
  u_feed.u_loader.u_abuf_pass.block_last -> u_feed.u_issue.stall_q +67 ps
  u_feed.u_loader.u_abuf_pass.block_last -> u_feed.u_loader.abuf_bank +76 ps

The activation writer's segment end is worked out for a pass of the chunk size
and for a block's last pass, which takes the rest of the chunk, and block_last
chooses last. The closing test compares the segment's words with the room left,
so that synthesis does not join the two sums again. The pass counter gives the
rest of its chunk as chunk_left.

diff -ruN a/rtl/pce_issue.sv b/rtl/pce_issue.sv
--- a/rtl/pce_issue.sv
+++ b/rtl/pce_issue.sv
@@ -182,6 +182,7 @@
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
     .groups         (ahead_groups),
+    .chunk_left     (),
     .first          (ahead_first),
     .last           (ahead_last),
     .block_last     (ahead_block_last),
diff -ruN a/rtl/pce_loader.sv b/rtl/pce_loader.sv
--- a/rtl/pce_loader.sv
+++ b/rtl/pce_loader.sv
@@ -105,8 +105,15 @@
   logic                 abuf_staged_last;
   logic                 abuf_stage_clk;
   logic [6:0]           abuf_groups;
+  logic [6:0]           abuf_chunk_left;
+  logic                 abuf_block_last;
   logic                 abuf_pass_layer_last;
-  logic                 abuf_closes;
+  logic [7:0]           abuf_segment_words;
+  logic [3:0]           abuf_segment_passes;
+  logic                 abuf_block_closes;
+  logic                 abuf_chunk_closes;
+  logic                 abuf_block_segment_end;
+  logic                 abuf_chunk_segment_end;
 
   // link
 
@@ -122,6 +129,7 @@
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
     .groups         (link_groups),
+    .chunk_left     (),
     .first          (),
     .last           (),
     .block_last     (),
@@ -225,6 +233,7 @@
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
     .groups         (ibuf_groups),
+    .chunk_left     (),
     .first          (),
     .last           (),
     .block_last     (),
@@ -318,9 +327,10 @@
     .out_groups     (cfg_out_groups),
     .chunk_groups   (chunk_groups),
     .groups         (abuf_groups),
+    .chunk_left     (abuf_chunk_left),
     .first          (),
     .last           (),
-    .block_last     (),
+    .block_last     (abuf_block_last),
     .layer_last     (abuf_pass_layer_last),
     .unit           ()
   );
@@ -331,18 +341,29 @@
     .init   (init),
     .step   (abuf_stage & abuf_pass_end & (abuf_prefix == 2'd0)),
     .groups (abuf_groups),
-    .words  (),
-    .passes (),
+    .words  (abuf_segment_words),
+    .passes (abuf_segment_passes),
     .wraps  (),
-    .closes (abuf_closes)
+    .closes ()
   );
 
   // twelve words a pass, the two prefix passes fill segment 0, and a slot
   // ends its segment where the next pass begins a new index segment
   assign abuf_pass_end = (abuf_word == 4'd11);
   assign abuf_layer_end = abuf_pass_end & (abuf_prefix == 2'd0) & abuf_pass_layer_last;
-  assign abuf_segment_end = abuf_pass_end
-                          & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & (abuf_closes | abuf_pass_layer_last)));
+
+  // work the segment end out for both sizes of the pass, a block's last pass
+  // taking the rest of the chunk, and let block_last choose last
+  // The pass closes the segment where words + groups carries past 255. It is
+  // written as a compare with the room left (255 - groups, the complement of
+  // groups), so that synthesis does not merge the two sums into one sum of
+  // a chosen size behind block_last.
+  assign abuf_block_closes = (abuf_segment_words > ~{1'b0, abuf_chunk_left}) | (abuf_segment_passes == 4'd15);
+  assign abuf_chunk_closes = (abuf_segment_words > ~{1'b0, chunk_groups}) | (abuf_segment_passes == 4'd15);
+  assign abuf_block_segment_end = abuf_pass_end
+                                & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & (abuf_block_closes | abuf_pass_layer_last)));
+  assign abuf_chunk_segment_end = abuf_pass_end & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & abuf_chunk_closes));
+  assign abuf_segment_end = abuf_block_last ? abuf_block_segment_end : abuf_chunk_segment_end;
 
   assign abuf_fire = abuf_staged & (abuf_staged_bank != issue_abank) & ~abuf_write_hold;
   assign abuf_stage = abuf_active & abuf_filled & (~abuf_staged | abuf_fire);
diff -ruN a/rtl/pce_pass_count.sv b/rtl/pce_pass_count.sv
--- a/rtl/pce_pass_count.sv
+++ b/rtl/pce_pass_count.sv
@@ -9,6 +9,7 @@
   input  logic [6:0]  out_groups,
   input  logic [6:0]  chunk_groups,
   output logic [6:0]  groups,
+  output logic [6:0]  chunk_left,
   output logic        first,
   output logic        last,
   output logic        block_last,
@@ -27,6 +28,7 @@
   assign chunk_next = chunk_remaining - chunk_groups;
 
   assign groups = block_last ? chunk_remaining : chunk_groups;
+  assign chunk_left = chunk_remaining;
   assign layer_last = last & block_last & block_final;
 
   always_ff @(posedge clk) begin
