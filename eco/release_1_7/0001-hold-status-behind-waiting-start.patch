Hold BUSY and mask DONE while a START waits behind the running layer

When the running layer ends with a START already waiting, the core clears
busy and sets done at one clk edge and accepts the waiting request at the
next, so done is 1, and busy 0, for a single clk cycle. The two-flop
synchronizers into pclk pass such a level on for one pclk cycle or not at
all, by the phase of the clocks alone: STATUS.DONE and irq pulsed, and BUSY
dipped, although the last accepted layer had only just begun.

The APB block now marks a START taken while BUSY reads 1 (queued). Until
that request has returned to idle (PENDING 0), STATUS.BUSY reads 1 and
STATUS.DONE and irq read 0; from then on they show the core's synchronized
levels again. A START taken while the core is idle is shown as before.

diff -ruN a/rtl/pce_apb.sv b/rtl/pce_apb.sv
--- a/rtl/pce_apb.sv
+++ b/rtl/pce_apb.sv
@@ -48,6 +48,10 @@
   logic        core_reset_sync;
   logic        irq_enable;
   logic        pending;
+  logic        queued;
+  logic        status_busy;
+  logic        status_done;
+  logic        request_rises;
   logic [9:0]  word;
   logic        aligned;
   logic        known;
@@ -103,7 +107,7 @@
     case (word)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {30'd0, irq_enable, 1'b0};
-      ADDR_STATUS: read_value = {28'd0, core_reset_sync, pending, done_sync, busy_sync};
+      ADDR_STATUS: read_value = {28'd0, core_reset_sync, pending, status_done, status_busy};
       ADDR_BLOCKS: read_value = {16'd0, cfg_blocks};
       ADDR_IN_GROUPS: read_value = {20'd0, cfg_in_groups};
       ADDR_OUT_GROUPS: read_value = {25'd0, cfg_out_groups};
@@ -155,6 +159,25 @@
     end
   end
 
+  // A START taken while BUSY reads 1 waits behind the running layer. The core
+  // shows the hand-over to it as busy 0 and done 1 for a single clk cycle,
+  // which the synchronizers would pass on or not by the phase of pclk alone.
+  // So until its request has returned to idle, BUSY reads 1 and DONE (and
+  // irq) 0; the core's levels are shown again from then on.
+  assign request_rises = write_taken && word == ADDR_CTRL && pwdata[0] && !start_request
+                         && !(core_reset_sync || ack_sync);
+
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      queued <= 1'b0;
+    end else begin
+      queued <= (request_rises & status_busy) | (queued & pending);
+    end
+  end
+
+  assign status_busy = busy_sync | queued;
+  assign status_done = done_sync & ~queued;
+
   always_ff @(posedge pclk) begin
     if (prst_cfg) begin
       cfg_blocks <= 16'd0;
@@ -172,6 +195,6 @@
     end
   end
 
-  assign irq = done_sync & irq_enable;
+  assign irq = status_done & irq_enable;
 
 endmodule
