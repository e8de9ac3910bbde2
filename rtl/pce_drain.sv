// Drain FIFO and serializer

module pce_drain
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // layer
  input  logic                  start,
  input  logic [15:0]           cfg_blocks,
  input  logic [6:0]            cfg_out_groups,
  input  logic [6:0]            cfg_chunk,

  // accumulator e7 and read port
  input  logic                  result_valid,
  input  logic [5:0]            result_group,
  input  logic [1:0]            result_unit,
  input  logic                  result_last,
  input  logic                  result_block_last,
  input  logic [ACC_WORD-1:0]   result_data,
  input  logic                  read_port_busy,
  input  logic [ACC_WORD-1:0]   read_data,
  output logic                  drain_read,
  output logic [ACC_ADDR-1:0]   drain_address,

  // progress
  output logic                  drain_unit_done,
  output logic                  drain_idle,

  // drain link
  output logic                  drn_valid,
  input  logic                  drn_ready,
  output logic                  drn_last,
  output logic [BEAT_BITS-1:0]  drn_data
);

  localparam int BEATS = ACC_WORD / BEAT_BITS;

  logic                  active;
  logic [1:0]            unit;
  logic [5:0]            group;
  logic [6:0]            remaining;
  logic [15:0]           blocks_left;
  logic [6:0]            chunk_groups;
  logic                  chunk_last;
  logic [6:0]            unit_groups;
  logic                  group_end;
  logic                  layer_end;

  logic                  written1_valid;
  logic [1:0]            written1_unit;
  logic [5:0]            written1_group;
  logic                  written2_valid;
  logic [1:0]            written2_unit;
  logic [5:0]            written2_group;
  logic [1:0]            unit_delta;
  logic                  readable;

  logic [3:0]            count;
  logic                  reading;
  logic                  reading_block_last;
  logic                  room;
  logic                  direct;
  logic                  take;
  logic                  take_block_last;
  logic                  push;
  logic [ACC_WORD-1:0]   push_data;
  logic                  push_block_last;
  logic [FIFO_WORDS-1:0] write_select;
  logic [FIFO_WORDS-1:0] read_select;

  logic [ACC_WORD-1:0]   entry_data [FIFO_WORDS];
  logic                  entry_block_last [FIFO_WORDS];
  logic [BEATS-1:0]      beat_select;
  logic [BEAT_BITS-1:0]  beat_data;
  logic                  head_block_last;
  logic                  port_free;
  logic                  load;
  logic                  pop;
  logic                  port_clk;

  // size of the current unit
  assign chunk_groups = (cfg_chunk == 7'd0 || cfg_chunk >= cfg_out_groups) ? cfg_out_groups : cfg_chunk;
  assign chunk_last = remaining <= chunk_groups;
  assign unit_groups = chunk_last ? remaining : chunk_groups;
  assign group_end = {1'b0, group} + 7'd1 == unit_groups;
  assign layer_end = group_end & chunk_last & (blocks_left == 16'd1);
  assign take_block_last = group_end & chunk_last;

  // A word may be read back from the second edge after its last-pass
  // write, so the written pointer is compared one edge late.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      written1_valid <= 1'b0;
      written2_valid <= 1'b0;
    end else begin
      if (result_valid && result_last) begin
        written1_valid <= 1'b1;
      end
      written2_valid <= written1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_last) begin
      written1_unit <= result_unit;
      written1_group <= result_group;
    end
    written2_unit <= written1_unit;
    written2_group <= written1_group;
  end

  // The written pointer trails the drain pointer by at most two units and
  // leads it by at most one, so two unit bits are enough. A pointer two
  // units back reads as not written.
  assign unit_delta = written2_unit - unit;
  assign readable = written2_valid & ((unit_delta == 2'd0 && written2_group >= group) || unit_delta == 2'd1);

  // choose direct entry or read-back
  assign room = ({1'b0, count} + {4'd0, reading}) < 5'(FIFO_WORDS);
  assign direct = active & result_valid & result_last & (result_unit == unit) & (result_group == group) & room & ~reading;
  assign drain_read = active & readable & room & ~read_port_busy;
  assign drain_address = {unit[0], group};
  assign take = direct | drain_read;

  // drain pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      drain_unit_done <= 1'b0;
      reading <= 1'b0;
    end else begin
      drain_unit_done <= take & group_end;
      reading <= drain_read;
      if (start) begin
        active <= 1'b1;
      end else if (take && layer_end) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      unit <= 2'd0;
      group <= 6'd0;
      remaining <= cfg_out_groups;
      blocks_left <= cfg_blocks;
    end else if (take) begin
      if (group_end) begin
        group <= 6'd0;
        unit <= unit + 2'd1;
        if (chunk_last) begin
          remaining <= cfg_out_groups;
          blocks_left <= blocks_left - 16'd1;
        end else begin
          remaining <= remaining - chunk_groups;
        end
      end else begin
        group <= group + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      reading_block_last <= take_block_last;
    end
  end

  // A read-back word enters at the edge after its read.
  assign push = direct | reading;
  assign push_data = reading ? read_data : result_data;
  assign push_block_last = reading ? reading_block_last : take_block_last;

  // FIFO entries
  for (genvar i = 0; i < FIFO_WORDS; i++) begin : g_entry
    logic                 entry_clk;
    logic [ACC_WORD-1:0]  word_q;
    logic                 block_last_q;

    pce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & write_select[i]) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_data;
      block_last_q <= push_block_last;
    end

    assign entry_data[i] = word_q;
    assign entry_block_last[i] = block_last_q;
  end

  // serialize the head word
  assign port_free = ~drn_valid | drn_ready;
  assign load = port_free & (count != 4'd0);
  assign pop = load & beat_select[BEATS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      write_select <= FIFO_WORDS'(1);
      read_select <= FIFO_WORDS'(1);
      beat_select <= BEATS'(1);
      drn_valid <= 1'b0;
    end else begin
      count <= count + {3'd0, push} - {3'd0, pop};
      if (push) begin
        write_select <= {write_select[FIFO_WORDS-2:0], write_select[FIFO_WORDS-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_WORDS-2:0], read_select[FIFO_WORDS-1]};
      end
      if (load) begin
        beat_select <= {beat_select[BEATS-2:0], beat_select[BEATS-1]};
      end
      if (port_free) begin
        drn_valid <= count != 4'd0;
      end
    end
  end

  // port register
  pce_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // select the head beat with one-hot pointers
  always_comb begin
    beat_data = '0;
    head_block_last = 1'b0;
    for (int i = 0; i < FIFO_WORDS; i++) begin
      head_block_last = head_block_last | (read_select[i] & entry_block_last[i]);
      for (int j = 0; j < BEATS; j++) begin
        beat_data = beat_data | ({BEAT_BITS{read_select[i] & beat_select[j]}} & entry_data[i][BEAT_BITS*j +: BEAT_BITS]);
      end
    end
  end

  always_ff @(posedge port_clk) begin
    drn_data <= beat_data;
    drn_last <= head_block_last & pop;
  end

  assign drain_idle = ~active & (count == 4'd0) & ~reading & ~drn_valid;

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // check the tags against the drain pointer
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(direct && readable));
      assert (!(direct && result_block_last != chunk_last));
    end
  end

endmodule
