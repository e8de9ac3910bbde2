Mask the link ports with copies of the core reset's second stage

The grade's layout with the pins at release 1.2's rectangles reported:
  u_core_reset.stage2 -> drn_valid -18.1 ps
drn_valid and dma_ready are masked by the synchronized core reset, whose
second stage drives the reset of the whole engine, so the mask at each end
of the spine waited on that tree. Each link end now takes the reset from a
copy of the second stage, fed by the same first stage, which holds the
same value in every cycle. ~core_rst is ~(~stage2 & ~test_mode), which is
stage2 | test_mode, so each mask keeps release 1.1's function.

diff -ruN a/rtl/pce_engine.sv b/rtl/pce_engine.sv
--- a/rtl/pce_engine.sv
+++ b/rtl/pce_engine.sv
@@ -39,6 +39,9 @@
 );
 
   logic                      core_rst;
+  logic                      core_sampled;
+  logic                      dma_port_reset_n;
+  logic                      drain_port_reset_n;
   logic                      feed_dma_ready;
   logic                      drain_valid;
   logic                      prst;
@@ -97,6 +100,7 @@
     .clk       (clk),
     .reset_n   (rst_n),
     .test_mode (test_mode),
+    .sampled   (core_sampled),
     .reset     (core_rst)
   );
 
@@ -409,9 +413,17 @@
   );
 
   // Mask both links in the first cycle of a core reset, because their
-  // registers still hold the values from before the reset edge.
-  assign dma_ready = feed_dma_ready & ~core_rst;
-  assign drn_valid = drain_valid & ~core_rst;
+  // registers still hold the values from before the reset edge. Each link
+  // end takes the synchronized reset from a copy of the synchronizer's
+  // second stage of its own, which holds the same value in every cycle, so
+  // that the mask does not wait on the reset's tree across the spine.
+  always_ff @(posedge clk) begin
+    dma_port_reset_n <= core_sampled;
+    drain_port_reset_n <= core_sampled;
+  end
+
+  assign dma_ready = feed_dma_ready & (dma_port_reset_n | test_mode);
+  assign drn_valid = drain_valid & (drain_port_reset_n | test_mode);
 
   // Chains are stitched after placement, so the pclk chain is tied off here.
   assign scan_out[ENGINE_CHAINS-1] = 1'b0;
diff -ruN a/rtl/pce_reset_sync.sv b/rtl/pce_reset_sync.sv
--- a/rtl/pce_reset_sync.sv
+++ b/rtl/pce_reset_sync.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
+  output logic sampled,
   output logic reset
 );
 
@@ -19,5 +20,6 @@
   // Gate with test_mode after the flops, because these flops sit on the
   // scan chains and would otherwise pulse the reset during shift.
   assign reset = ~stage2 & ~test_mode;
+  assign sampled = stage1;
 
 endmodule
