// Behavioural model of the buffer macro

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  logic        unknown;
  logic        two_state;

  // tell four-state from two-state simulation, x == x is 1 only in two states
  assign unknown = 1'bx;
  assign two_state = (unknown == unknown);

  // write through, read, or spoil the output on an edge without enable
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= ~rd_out ^ {64{~two_state}};
    end
  end

endmodule
