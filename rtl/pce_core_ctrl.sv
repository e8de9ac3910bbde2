// Core start and completion control

module pce_core_ctrl (
  input  logic        clk,
  input  logic        rst,

  // handshake with the APB block
  input  logic        start_request,
  output logic        ack,
  output logic        busy,
  output logic        done,

  // configuration held by the APB block while the request is pending
  input  logic [15:0] apb_blocks,
  input  logic [11:0] apb_in_groups,
  input  logic [6:0]  apb_out_groups,
  input  logic [6:0]  apb_chunk,

  // layer
  output logic        start,
  output logic [15:0] cfg_blocks,
  output logic [11:0] cfg_in_groups,
  output logic [6:0]  cfg_out_groups,
  output logic [6:0]  cfg_chunk,
  input  logic        feed_idle,
  input  logic        accum_idle,
  input  logic        drain_idle
);

  logic request_sync;
  logic start_q;
  logic armed;
  logic accept;
  logic finished;

  pce_sync u_request_sync (.clk(clk), .rst(rst), .d(start_request), .q(request_sync));

  // Accept only a request that rises after the reset, so that a request
  // left over from before the reset is never taken.
  assign accept = request_sync & armed & ~ack & ~busy;
  assign finished = busy & ~start_q & feed_idle & accum_idle & drain_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= accept;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Mask the pulse with the reset, which can rise at the edge that accepts.
  assign start = start_q & ~rst;

  // The APB block holds its registers while the request is pending, so
  // they can be copied here without a synchronizer.
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_blocks <= apb_blocks;
      cfg_in_groups <= apb_in_groups;
      cfg_out_groups <= apb_out_groups;
      cfg_chunk <= apb_chunk;
    end
  end

endmodule
