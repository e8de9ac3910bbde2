// Reset synchronizer

module pce_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // sample the pin in this domain
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Gate with test_mode after the flops, because these flops sit on the
  // scan chains and would otherwise pulse the reset during shift.
  assign reset = ~stage2 & ~test_mode;

endmodule
