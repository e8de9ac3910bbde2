// Buffer loader

module pce_loader
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 init,
  input  logic [15:0]          cfg_blocks,
  input  logic [11:0]          cfg_in_groups,
  input  logic [6:0]           cfg_out_groups,
  input  logic [6:0]           chunk_groups,
  input  logic [4:0]           segment_passes,
  input  logic                 dma_valid,
  output logic                 dma_ready,
  input  logic                 dma_kind,
  input  logic [BEAT_BITS-1:0] dma_data,
  input  logic                 issue_bank,
  input  logic                 handover,
  input  logic                 write_hold,
  output logic                 segment_ready,
  output logic [1:0]           ibuf_write,
  output logic [BUF_ADDR-1:0]  ibuf_write_address,
  output logic [63:0]          ibuf_write_data,
  output logic [1:0]           abuf_write,
  output logic [BUF_ADDR-1:0]  abuf_write_address,
  output logic [63:0]          abuf_write_data
);

  // link
  logic                 link_open;
  logic                 link_open_next;
  logic [3:0]           link_beat;
  logic                 link_pass_end;
  logic                 link_final;
  logic                 ibuf_push;
  logic                 abuf_push;
  logic [6:0]           link_groups;
  logic                 link_layer_last;

  // holding buffers
  logic                 ibuf_filled;
  logic                 abuf_filled;
  logic                 ibuf_room;
  logic                 abuf_room;
  logic                 ibuf_pop;
  logic                 abuf_pop;
  logic [BEAT_BITS-1:0] ibuf_head;
  logic [BEAT_BITS-1:0] abuf_head;

  // index writer
  logic                 ibuf_active;
  logic [5:0]           ibuf_word;
  logic [BUF_ADDR-1:0]  ibuf_address;
  logic                 ibuf_bank;
  logic                 ibuf_full;
  logic                 ibuf_ready;
  logic                 ibuf_stage;
  logic                 ibuf_fire;
  logic                 ibuf_pass_end;
  logic                 ibuf_segment_end;
  logic                 ibuf_layer_end;
  logic                 ibuf_staged;
  logic                 ibuf_staged_bank;
  logic                 ibuf_staged_last;
  logic                 ibuf_stage_clk;
  logic [6:0]           ibuf_groups;
  logic                 ibuf_pass_segment_last;
  logic                 ibuf_pass_layer_last;

  // activation and codebook writer
  logic                 abuf_active;
  logic [3:0]           abuf_word;
  logic [1:0]           abuf_prefix;
  logic [BUF_ADDR-1:0]  abuf_address;
  logic                 abuf_bank;
  logic                 abuf_full;
  logic                 abuf_ready;
  logic                 abuf_stage;
  logic                 abuf_fire;
  logic                 abuf_pass_end;
  logic                 abuf_segment_end;
  logic                 abuf_layer_end;
  logic                 abuf_staged;
  logic                 abuf_staged_bank;
  logic                 abuf_staged_last;
  logic                 abuf_stage_clk;
  logic                 abuf_pass_segment_last;
  logic                 abuf_pass_layer_last;

  // link

  assign ibuf_push = dma_valid & dma_ready & ~dma_kind;
  assign abuf_push = dma_valid & dma_ready & dma_kind;

  pce_pass_count u_link_pass (
    .clk            (clk),
    .init           (init),
    .step           (ibuf_push & link_pass_end),
    .blocks         (cfg_blocks),
    .in_groups      (cfg_in_groups),
    .out_groups     (cfg_out_groups),
    .chunk_groups   (chunk_groups),
    .segment_passes (segment_passes),
    .groups         (link_groups),
    .first          (),
    .last           (),
    .block_last     (),
    .layer_last     (link_layer_last),
    .segment_last   (),
    .unit           ()
  );

  // count index beats to find the last beat of the stream
  assign link_pass_end = (link_beat == 4'((link_groups - 7'd1) >> 2));
  assign link_final = link_pass_end & link_layer_last;
  assign link_open_next = init | (link_open & ~(ibuf_push & link_final));

  always_ff @(posedge clk) begin
    if (init || (ibuf_push && link_pass_end)) begin
      link_beat <= 4'd0;
    end else if (ibuf_push) begin
      link_beat <= link_beat + 4'd1;
    end
  end

  // open the link only while both buffers keep room for one more beat
  always_ff @(posedge clk) begin
    if (rst) begin
      link_open <= 1'b0;
      dma_ready <= 1'b0;
    end else begin
      link_open <= link_open_next;
      dma_ready <= link_open_next & (init | (ibuf_room & abuf_room));
    end
  end

  // holding buffers

  pce_hold_buffer u_ibuf_hold (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (init),
    .push      (ibuf_push),
    .push_data (dma_data),
    .pop       (ibuf_pop),
    .filled    (ibuf_filled),
    .room_next (ibuf_room),
    .head      (ibuf_head)
  );

  pce_hold_buffer u_abuf_hold (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (init),
    .push      (abuf_push),
    .push_data (dma_data),
    .pop       (abuf_pop),
    .filled    (abuf_filled),
    .room_next (abuf_room),
    .head      (abuf_head)
  );

  // index writer

  pce_pass_count u_ibuf_pass (
    .clk            (clk),
    .init           (init),
    .step           (ibuf_stage & ibuf_pass_end),
    .blocks         (cfg_blocks),
    .in_groups      (cfg_in_groups),
    .out_groups     (cfg_out_groups),
    .chunk_groups   (chunk_groups),
    .segment_passes (segment_passes),
    .groups         (ibuf_groups),
    .first          (),
    .last           (),
    .block_last     (),
    .layer_last     (ibuf_pass_layer_last),
    .segment_last   (ibuf_pass_segment_last),
    .unit           ()
  );

  // drop the padding words after the last group of a pass
  assign ibuf_pass_end = ({1'b0, ibuf_word} + 7'd1 == ibuf_groups);
  assign ibuf_segment_end = ibuf_pass_end & ibuf_pass_segment_last;
  assign ibuf_layer_end = ibuf_pass_end & ibuf_pass_layer_last;

  assign ibuf_fire = ibuf_staged & (ibuf_staged_bank != issue_bank) & ~write_hold;
  assign ibuf_stage = ibuf_active & ibuf_filled & (~ibuf_staged | ibuf_fire);
  assign ibuf_pop = ibuf_stage & (ibuf_pass_end | (ibuf_word[1:0] == 2'd3));

  // count the segment as written once its last word is staged in a free bank
  assign ibuf_ready = ibuf_full
                    | (ibuf_staged & ibuf_staged_last & (ibuf_staged_bank != issue_bank))
                    | (ibuf_stage & ibuf_segment_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      ibuf_active <= 1'b0;
      ibuf_staged <= 1'b0;
      ibuf_full <= 1'b0;
    end else if (init) begin
      ibuf_active <= 1'b1;
      ibuf_staged <= 1'b0;
      ibuf_full <= 1'b1;
    end else begin
      if (ibuf_stage && ibuf_layer_end) ibuf_active <= 1'b0;
      ibuf_staged <= ibuf_stage | (ibuf_staged & ~ibuf_fire);
      ibuf_full <= ~handover & (ibuf_full | (ibuf_fire & ibuf_staged_last));
    end
  end

  // segment 0 holds no index words, so the index writer starts in bank 1
  always_ff @(posedge clk) begin
    if (init) begin
      ibuf_word <= 6'd0;
      ibuf_address <= '0;
      ibuf_bank <= 1'b1;
    end else if (ibuf_stage) begin
      ibuf_word <= ibuf_pass_end ? 6'd0 : ibuf_word + 6'd1;
      ibuf_address <= ibuf_segment_end ? '0 : ibuf_address + 1'b1;
      if (ibuf_segment_end) ibuf_bank <= ~ibuf_bank;
    end
  end

  pce_clock_gate u_ibuf_stage_gate (
    .clk       (clk),
    .enable    (rst | ibuf_stage),
    .scan_en   (scan_en),
    .gated_clk (ibuf_stage_clk)
  );

  always_ff @(posedge ibuf_stage_clk) begin
    ibuf_write_data <= ibuf_head[64*ibuf_word[1:0] +: 64];
    ibuf_write_address <= ibuf_address;
    ibuf_staged_bank <= ibuf_bank;
    ibuf_staged_last <= ibuf_segment_end;
  end

  assign ibuf_write[0] = ibuf_fire & ~ibuf_staged_bank;
  assign ibuf_write[1] = ibuf_fire & ibuf_staged_bank;

  // activation and codebook writer

  pce_pass_count u_abuf_pass (
    .clk            (clk),
    .init           (init),
    .step           (abuf_stage & abuf_pass_end & (abuf_prefix == 2'd0)),
    .blocks         (cfg_blocks),
    .in_groups      (cfg_in_groups),
    .out_groups     (cfg_out_groups),
    .chunk_groups   (chunk_groups),
    .segment_passes (segment_passes),
    .groups         (),
    .first          (),
    .last           (),
    .block_last     (),
    .layer_last     (abuf_pass_layer_last),
    .segment_last   (abuf_pass_segment_last),
    .unit           ()
  );

  // twelve words a pass, the two prefix passes fill segment 0
  assign abuf_pass_end = (abuf_word == 4'd11);
  assign abuf_segment_end = abuf_pass_end
                          & (abuf_prefix[0] | ((abuf_prefix == 2'd0) & abuf_pass_segment_last));
  assign abuf_layer_end = abuf_pass_end & (abuf_prefix == 2'd0) & abuf_pass_layer_last;

  assign abuf_fire = abuf_staged & (abuf_staged_bank != issue_bank) & ~write_hold;
  assign abuf_stage = abuf_active & abuf_filled & (~abuf_staged | abuf_fire);
  assign abuf_pop = abuf_stage & (abuf_word[1:0] == 2'd3);

  assign abuf_ready = abuf_full
                    | (abuf_staged & abuf_staged_last & (abuf_staged_bank != issue_bank))
                    | (abuf_stage & abuf_segment_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      abuf_active <= 1'b0;
      abuf_staged <= 1'b0;
      abuf_full <= 1'b0;
    end else if (init) begin
      abuf_active <= 1'b1;
      abuf_staged <= 1'b0;
      abuf_full <= 1'b0;
    end else begin
      if (abuf_stage && abuf_layer_end) abuf_active <= 1'b0;
      abuf_staged <= abuf_stage | (abuf_staged & ~abuf_fire);
      abuf_full <= ~handover & (abuf_full | (abuf_fire & abuf_staged_last));
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      abuf_word <= 4'd0;
      abuf_prefix <= 2'b10;
      abuf_address <= '0;
      abuf_bank <= 1'b0;
    end else if (abuf_stage) begin
      abuf_word <= abuf_pass_end ? 4'd0 : abuf_word + 4'd1;
      if (abuf_pass_end) abuf_prefix <= abuf_prefix >> 1;
      abuf_address <= abuf_segment_end ? '0 : abuf_address + 1'b1;
      if (abuf_segment_end) abuf_bank <= ~abuf_bank;
    end
  end

  pce_clock_gate u_abuf_stage_gate (
    .clk       (clk),
    .enable    (rst | abuf_stage),
    .scan_en   (scan_en),
    .gated_clk (abuf_stage_clk)
  );

  always_ff @(posedge abuf_stage_clk) begin
    abuf_write_data <= abuf_head[64*abuf_word[1:0] +: 64];
    abuf_write_address <= abuf_address;
    abuf_staged_bank <= abuf_bank;
    abuf_staged_last <= abuf_segment_end;
  end

  assign abuf_write[0] = abuf_fire & ~abuf_staged_bank;
  assign abuf_write[1] = abuf_fire & abuf_staged_bank;

  // hand-over

  assign segment_ready = ibuf_ready & abuf_ready;

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // check that the issue takes only a segment that both writers finished
  property handover_complete;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
      handover |-> (ibuf_full | (ibuf_fire & ibuf_staged_last))
                && (abuf_full | (abuf_fire & abuf_staged_last));
  endproperty
  assert property (handover_complete);

endmodule
