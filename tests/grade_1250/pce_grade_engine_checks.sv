// Engine-level checks of the specification (Bluefin-PCE specification:
// Resets, Clock gating), bound into the engine's RTL: the core reset window
// that pce_grade_checks.sv judges the clock gates in, and the macros held
// disabled in test mode. Read after pce_grade_checks.sv.

// Reset and test windows, seen at the engine's pins
module pce_reset_window_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);
  // two synchronizer flops, the tile's reset register and the gate latch
  localparam int RESET_SETTLE = 6;
  localparam int TEST_SETTLE = 2;
  int low_edges = 0;
  int test_edges = 0;

  always @(posedge clk) begin
    low_edges = (rst_n === 1'b0 && test_mode === 1'b0) ? low_edges + 1 : 0;
    test_edges = (test_mode === 1'b1) ? test_edges + 1 : 0;
    pce_grade_check_pkg::core_reset_window = (low_edges >= RESET_SETTLE);
    pce_grade_check_pkg::test_window = (test_edges >= TEST_SETTLE);
  end
endmodule

// test_mode holds the macros disabled: no enable, read or write reaches a
// macro's pins while it is 1.
module pce_macro_test_check (
  input logic clk,
  input logic read_pin,
  input logic write_pin
);
  always @(negedge clk) begin
    if (pce_grade_check_pkg::test_window) begin
      pce_grade_check_pkg::checks++;
      if (read_pin !== 1'b0 || write_pin !== 1'b0) begin
        $error("grade check: macro %m is enabled in test mode (read %b, write %b)", read_pin, write_pin);
      end
    end
  end
endmodule

bind pce_engine pce_reset_window_check u_grade_reset_window (
  .clk(clk), .rst_n(rst_n), .test_mode(test_mode));

bind pce_sram_1r1w pce_macro_test_check u_grade_macro_check (
  .clk(clk), .read_pin(u_macro.ren_in), .write_pin(u_macro.wen_in));

bind pce_sram_sp pce_macro_test_check u_grade_macro_check (
  .clk(clk), .read_pin(u_macro.ce_in), .write_pin(u_macro.we_in & u_macro.ce_in));
