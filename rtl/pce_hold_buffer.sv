// Loader holding buffer

module pce_hold_buffer
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 push,
  input  logic [BEAT_BITS-1:0] push_data,
  input  logic                 pop,
  output logic                 filled,
  output logic                 room_next,
  output logic [BEAT_BITS-1:0] head
);

  localparam int DEPTH = 4;

  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic [DEPTH-1:0]     entry_clk;
  logic [BEAT_BITS-1:0] entry [DEPTH];

  assign filled = (count != 3'd0);
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign room_next = (count_next < 3'(DEPTH));
  assign head = entry[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) write_pointer <= write_pointer + 2'd1;
      if (pop) read_pointer <= read_pointer + 2'd1;
      count <= count_next;
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (push & (write_pointer == 2'(e)))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge entry_clk[e]) begin
      beat <= push_data;
    end

    assign entry[e] = beat;
  end

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  property no_overflow;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) push |-> (count != 3'(DEPTH)) || pop;
  endproperty
  assert property (no_overflow);

  property no_underflow;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) pop |-> filled;
  endproperty
  assert property (no_underflow);

endmodule
