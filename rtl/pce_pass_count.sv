// Compute pass counter

module pce_pass_count (
  input  logic        clk,
  input  logic        init,
  input  logic        step,
  input  logic [15:0] blocks,
  input  logic [11:0] in_groups,
  input  logic [6:0]  out_groups,
  input  logic [6:0]  chunk_groups,
  input  logic [4:0]  segment_passes,
  output logic [6:0]  groups,
  output logic        first,
  output logic        last,
  output logic        block_last,
  output logic        layer_last,
  output logic        segment_last,
  output logic [1:0]  unit
);

  logic [11:0] groups_left;
  logic [15:0] blocks_left;
  logic        block_final;
  logic [6:0]  chunk_remaining;
  logic [6:0]  chunk_next;
  logic        single_chunk;
  logic [4:0]  passes_left;
  logic        segment_full;

  assign single_chunk = (chunk_groups == out_groups);
  assign chunk_next = chunk_remaining - chunk_groups;

  assign groups = block_last ? chunk_remaining : chunk_groups;
  assign layer_last = last & block_last & block_final;
  assign segment_last = segment_full | layer_last;

  always_ff @(posedge clk) begin
    if (init) begin
      groups_left <= in_groups - 12'd1;
      first <= 1'b1;
      last <= (in_groups == 12'd1);
      chunk_remaining <= out_groups;
      block_last <= single_chunk;
      blocks_left <= blocks - 16'd1;
      block_final <= (blocks == 16'd1);
      unit <= 2'd0;
      passes_left <= segment_passes - 5'd1;
      segment_full <= (segment_passes == 5'd1);
    end else if (step) begin
      // count input-channel groups down
      first <= last;
      if (last) begin
        groups_left <= in_groups - 12'd1;
        last <= (in_groups == 12'd1);
      end else begin
        groups_left <= groups_left - 12'd1;
        last <= (groups_left == 12'd1);
      end

      // move to the next chunk or block at the end of a unit
      if (last) begin
        unit <= unit + 2'd1;
        if (block_last) begin
          chunk_remaining <= out_groups;
          block_last <= single_chunk;
          blocks_left <= blocks_left - 16'd1;
          block_final <= (blocks_left == 16'd1);
        end else begin
          chunk_remaining <= chunk_next;
          block_last <= (chunk_next <= chunk_groups);
        end
      end

      // count passes of the segment
      if (segment_last) begin
        passes_left <= segment_passes - 5'd1;
        segment_full <= (segment_passes == 5'd1);
      end else begin
        passes_left <= passes_left - 5'd1;
        segment_full <= (passes_left == 5'd1);
      end
    end
  end

endmodule
