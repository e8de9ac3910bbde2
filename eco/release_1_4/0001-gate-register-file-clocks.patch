Stop the register files' clocks when they are not accessed

Release 1.2's idle check shows 76.2 mW of memory power at TT with the engine
configured and idle, nearly all of it the rclk and wclk pins of the twelve
accumulator register files, which took clk in every cycle. Each register
file wrapper now clocks its macro through two gates behind the clock-gate
wrapper: the write gate opens on write_enable, and the read gate on
read_clock_enable = tag_valid | ~drain_idle, a superset of read_enable that
does not wait on the stall. ren_in and wen_in stay exact, the gates take
scan_en on their test pin, and test_mode keeps the macros disabled. An
assertion in the wrapper checks that no read or write happens while its gate
is closed.

diff -ruN a/rtl/pce_accum.sv b/rtl/pce_accum.sv
--- a/rtl/pce_accum.sv
+++ b/rtl/pce_accum.sv
@@ -20,6 +20,7 @@
 
   // drain read-back
   input  logic                     drain_read,
+  input  logic                     drain_busy,
   input  logic [ACC_ADDR-1:0]      drain_address,
   output logic                     read_port_busy,
   output logic [ACC_WORD-1:0]      read_data,
@@ -45,6 +46,7 @@
   logic                 block_last_e6;
   logic                 column_enable;
   logic                 read_enable;
+  logic                 read_clock_enable;
   logic [ACC_ADDR-1:0]  read_address;
   logic                 write_enable;
   logic [ACC_ADDR-1:0]  write_address;
@@ -57,6 +59,12 @@
   assign read_enable = read_port_busy | drain_read;
   assign read_address = read_port_busy ? {tag_unit[0], tag_group} : drain_address;
 
+  // Open the register files' read clocks while an operation is in e5 or the
+  // drain is busy. This is a superset of read_enable that does not wait on
+  // the stall: read_port_busy needs tag_valid, and drain_read needs the
+  // drain's active flag, which keeps drain_busy true.
+  assign read_clock_enable = tag_valid | drain_busy;
+
   // step the valid flags
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -104,6 +112,7 @@
     .psum_row0     (psum_data[PSUM_PORT*0 +: PSUM_PORT]),
     .psum_row1     (psum_data[PSUM_PORT*4 +: PSUM_PORT]),
     .first_pass    (first_e6),
+    .read_clock_enable (read_clock_enable),
     .read_enable   (read_enable),
     .read_address  (read_address),
     .write_enable  (write_enable),
@@ -122,6 +131,7 @@
     .psum_row0     (psum_data[PSUM_PORT*1 +: PSUM_PORT]),
     .psum_row1     (psum_data[PSUM_PORT*5 +: PSUM_PORT]),
     .first_pass    (first_e6),
+    .read_clock_enable (read_clock_enable),
     .read_enable   (read_enable),
     .read_address  (read_address),
     .write_enable  (write_enable),
@@ -140,6 +150,7 @@
     .psum_row0     (psum_data[PSUM_PORT*2 +: PSUM_PORT]),
     .psum_row1     (psum_data[PSUM_PORT*6 +: PSUM_PORT]),
     .first_pass    (first_e6),
+    .read_clock_enable (read_clock_enable),
     .read_enable   (read_enable),
     .read_address  (read_address),
     .write_enable  (write_enable),
@@ -158,6 +169,7 @@
     .psum_row0     (psum_data[PSUM_PORT*3 +: PSUM_PORT]),
     .psum_row1     (psum_data[PSUM_PORT*7 +: PSUM_PORT]),
     .first_pass    (first_e6),
+    .read_clock_enable (read_clock_enable),
     .read_enable   (read_enable),
     .read_address  (read_address),
     .write_enable  (write_enable),
diff -ruN a/rtl/pce_accum_slice.sv b/rtl/pce_accum_slice.sv
--- a/rtl/pce_accum_slice.sv
+++ b/rtl/pce_accum_slice.sv
@@ -12,6 +12,7 @@
   input  logic [PSUM_PORT-1:0]    psum_row0,
   input  logic [PSUM_PORT-1:0]    psum_row1,
   input  logic                    first_pass,
+  input  logic                    read_clock_enable,
   input  logic                    read_enable,
   input  logic [ACC_ADDR-1:0]     read_address,
   input  logic                    write_enable,
@@ -71,36 +72,36 @@
   // u_acc11), which the floorplan uses.
   case (COLUMN)
     0: begin : g_macros
-      pce_sram_1r1w u_acc0 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
-      pce_sram_1r1w u_acc1 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
-      pce_sram_1r1w u_acc2 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
+      pce_sram_1r1w u_acc0 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[0 +: 64]), .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
+      pce_sram_1r1w u_acc1 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[64 +: 64]), .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
+      pce_sram_1r1w u_acc2 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[128 +: 64]), .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
     end
     1: begin : g_macros
-      pce_sram_1r1w u_acc3 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
-      pce_sram_1r1w u_acc4 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
-      pce_sram_1r1w u_acc5 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
+      pce_sram_1r1w u_acc3 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[0 +: 64]), .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
+      pce_sram_1r1w u_acc4 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[64 +: 64]), .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
+      pce_sram_1r1w u_acc5 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[128 +: 64]), .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
     end
     2: begin : g_macros
-      pce_sram_1r1w u_acc6 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
-      pce_sram_1r1w u_acc7 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
-      pce_sram_1r1w u_acc8 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
+      pce_sram_1r1w u_acc6 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[0 +: 64]), .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
+      pce_sram_1r1w u_acc7 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[64 +: 64]), .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
+      pce_sram_1r1w u_acc8 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[128 +: 64]), .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
     end
     default: begin : g_macros
-      pce_sram_1r1w u_acc9 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
-                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
-      pce_sram_1r1w u_acc10 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
-                             .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
-      pce_sram_1r1w u_acc11 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
-                             .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
+      pce_sram_1r1w u_acc9 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                            .read_data(read_data[0 +: 64]), .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
+      pce_sram_1r1w u_acc10 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                             .read_data(read_data[64 +: 64]), .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
+      pce_sram_1r1w u_acc11 (.clk, .test_mode, .scan_en, .read_clock_enable, .read_enable, .read_address,
+                             .read_data(read_data[128 +: 64]), .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
     end
   endcase
 
diff -ruN a/rtl/pce_engine.sv b/rtl/pce_engine.sv
--- a/rtl/pce_engine.sv
+++ b/rtl/pce_engine.sv
@@ -365,6 +365,7 @@
     .tag_block_last    (tag_block_last),
     .psum_data         (psum_data),
     .drain_read        (drain_read),
+    .drain_busy        (~drain_idle),
     .drain_address     (drain_address),
     .read_port_busy    (read_port_busy),
     .read_data         (read_data),
diff -ruN a/rtl/pce_sram_1r1w.sv b/rtl/pce_sram_1r1w.sv
--- a/rtl/pce_sram_1r1w.sv
+++ b/rtl/pce_sram_1r1w.sv
@@ -5,6 +5,8 @@
 (
   input  logic                clk,
   input  logic                test_mode,
+  input  logic                scan_en,
+  input  logic                read_clock_enable,
   input  logic                read_enable,
   input  logic [ACC_ADDR-1:0] read_address,
   output logic [63:0]         read_data,
@@ -13,11 +15,40 @@
   input  logic [63:0]         write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+  logic read_gate_enable;
+  logic write_gate_enable;
+  logic macro_read;
+  logic macro_write;
+
+  assign read_gate_enable = read_clock_enable;
+  assign write_gate_enable = write_enable;
+  assign macro_read = read_enable & ~test_mode;
+  assign macro_write = write_enable & ~test_mode;
+
+  // The read clock runs while the read gate's enable is true, a superset of
+  // the cycles with a read, and the write clock on the cycles with a write.
+  // The read data is not defined in a cycle after one without a read.
+  pce_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_gate_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  pce_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_gate_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
-    .ren_in    (read_enable & ~test_mode),
-    .wen_in    (write_enable & ~test_mode),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
+    .ren_in    (macro_read),
+    .wen_in    (macro_write),
     .raddr_in  (read_address),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
@@ -25,4 +56,13 @@
     .rdata_out (read_data)
   );
 
+  // No read or write while its clock gate is closed. A check holds while its
+  // signals are unknown, before the first reset.
+  always_ff @(posedge clk) begin
+    assert ($isunknown({macro_read, read_gate_enable, scan_en}) || !(macro_read && !read_gate_enable && !scan_en))
+      else $error("pce_sram_1r1w: read with the read clock gated off");
+    assert ($isunknown({macro_write, write_gate_enable, scan_en}) || !(macro_write && !write_gate_enable && !scan_en))
+      else $error("pce_sram_1r1w: write with the write clock gated off");
+  end
+
 endmodule
