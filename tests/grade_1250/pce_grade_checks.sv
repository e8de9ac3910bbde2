// Checks of the specification's reset and stall rules inside the design
// (Bluefin-PCE specification: Resets, Stall, Clock gating), bound into the
// RTL's modules so that they hold in every run of any bench that reads this
// file: the tile's own bench and the engine's. A failed check is an $error.
// pce_grade_engine_checks.sv adds the engine's reset window and the macros.

package pce_grade_check_pkg;
  // set while the engine's core reset pin has been low for RESET_SETTLE clk
  // edges with test_mode at 0 (pce_reset_window_check, engine benches only)
  bit core_reset_window;
  // set while a tile's reset pin has been low for TILE_SETTLE clk edges with
  // test_mode at 0 (pce_tile_window_check); the engine drives every tile's
  // pin from its synchronized core reset
  bit tile_reset_window;
  // set while test_mode has been 1 for TEST_SETTLE clk edges
  bit test_window;
  int unsigned checks;
endpackage

// A tile's reset window, seen at its own pins: the reset register and the
// gate latch take two edges
module pce_tile_window_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);
  localparam int TILE_SETTLE = 3;
  int low_edges = 0;

  always @(posedge clk) begin
    low_edges = (rst_n === 1'b0 && test_mode === 1'b0) ? low_edges + 1 : 0;
    pce_grade_check_pkg::tile_reset_window = (low_edges >= TILE_SETTLE);
  end

  // the pin is driven by a register in the engine, so it rises just after an
  // edge: close the window at once, not at the next edge
  always @(posedge rst_n or posedge test_mode) begin
    pce_grade_check_pkg::tile_reset_window = 1'b0;
  end
endmodule

// Every functional clock gate of the core is open while the synchronized
// core reset is asserted. The macros' gates are not functional gates: their
// clock serves only the macro, whose contents a reset leaves undefined. These
// are the buffer macros' gates and, where the register files are gated, the
// read and write gates of each register file wrapper.
module pce_gate_reset_check (
  input logic clk,
  input logic enable,
  input logic scan_en
);
  bit macro_gate;

  // the buffer macros' gates are u_gate of u_ibuf0, u_ibuf1, u_abuf0 and u_abuf1
  initial begin
    string path;
    string parts[$];
    int start;
    path = $sformatf("%m");
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end
    macro_gate = 1'b0;
    // %m names this block too, so look for the checker's own instance
    for (int k = 2; k < parts.size(); k++) begin
      if (parts[k] == "u_grade_gate_check" && parts[k - 1] == "u_gate") begin
        macro_gate = (parts[k - 2] == "u_ibuf0" || parts[k - 2] == "u_ibuf1" ||
                      parts[k - 2] == "u_abuf0" || parts[k - 2] == "u_abuf1");
      end
      if (parts[k] == "u_grade_gate_check" && (parts[k - 1] == "u_read_gate" || parts[k - 1] == "u_write_gate") &&
          parts[k - 2].substr(0, 4) == "u_acc") begin
        macro_gate = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (!macro_gate && scan_en === 1'b0 &&
        (pce_grade_check_pkg::core_reset_window || pce_grade_check_pkg::tile_reset_window)) begin
      pce_grade_check_pkg::checks++;
      if (enable !== 1'b1) begin
        $error("grade check: clock gate %m is closed during the core reset (enable %b)", enable);
      end
    end
  end
endmodule

// A stall holds the stage valid flags of every tile: an edge with the stall
// set leaves e3 and e4 as they were.
module pce_tile_stall_check (
  input logic clk,
  input logic rst,
  input logic stall,
  input logic [3:0] flags
);
  logic       held;
  logic [3:0] flags_before;

  always @(posedge clk) begin
    held <= (stall === 1'b1) && (rst === 1'b0);
    flags_before <= flags;
  end

  always @(negedge clk) begin
    if (held && rst === 1'b0) begin
      pce_grade_check_pkg::checks++;
      if (flags !== flags_before) begin
        $error("grade check: stage flags of %m changed in a stall (%b to %b)", flags_before, flags);
      end
    end
  end
endmodule

bind pce_clock_gate pce_gate_reset_check u_grade_gate_check (
  .clk(clk), .enable(enable), .scan_en(scan_en));

bind pce_tile pce_tile_window_check u_grade_tile_window (
  .clk(clk), .rst_n(rst_n), .test_mode(test_mode));

bind pce_tile pce_tile_stall_check u_grade_stall_check (
  .clk(clk), .rst(rst), .stall(stall), .flags({v3_idx, v3_ref, v3_act, v4}));
