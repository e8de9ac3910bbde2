// Engine feed side

module pce_feed
  import pce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic                    scan_en,
  // layer configuration
  input  logic                    start,
  input  logic [15:0]             cfg_blocks,
  input  logic [11:0]             cfg_in_groups,
  input  logic [6:0]              cfg_out_groups,
  input  logic [6:0]              cfg_chunk,
  output logic                    feed_idle,
  // load link
  input  logic                    dma_valid,
  output logic                    dma_ready,
  input  logic                    dma_kind,
  input  logic [255:0]            dma_data,
  // stall
  output logic                    stall_q,
  input  logic                    drain_unit_done,
  // broadcast
  output logic                    bc_idx_valid,
  output logic [IDX_BITS-1:0]     bc_idx_word,
  output logic                    bc_idx_bank,
  output logic                    bc_ref_valid,
  output logic [3:0]              bc_ref_entry,
  output logic                    bc_ref_bank,
  output logic [LANE_BYTES-1:0]   bc_ref_data,
  output logic [TILES-1:0]        bc_act_load,
  output logic [2*LANE_BYTES-1:0] bc_act_word,
  // operation tag at e5
  output logic                    tag_valid,
  output logic [5:0]              tag_group,
  output logic [1:0]              tag_unit,
  output logic                    tag_first,
  output logic                    tag_last,
  output logic                    tag_block_last
);

  logic [1:0]          setup;
  logic                init;
  logic [6:0]          chunk_groups;
  logic [4:0]          segment_passes;
  logic                pipeline_idle;

  logic                segment_ready;
  logic                issue_bank;
  logic                handover;
  logic                write_hold;

  logic [1:0]          ibuf_read;
  logic [BUF_ADDR-1:0] ibuf_read_address;
  logic [1:0][63:0]    ibuf_read_data;
  logic [1:0]          ibuf_write;
  logic [BUF_ADDR-1:0] ibuf_write_address;
  logic [63:0]         ibuf_write_data;
  logic [1:0]          abuf_read;
  logic [BUF_ADDR-1:0] abuf_read_address;
  logic [1:0][63:0]    abuf_read_data;
  logic [1:0]          abuf_write;
  logic [BUF_ADDR-1:0] abuf_write_address;
  logic [63:0]         abuf_write_data;
  logic                ibuf_flight;
  logic                abuf_flight;
  logic                flight_bank;

  // layer set-up

  // passes of a segment, min(floor(256 / Cm), 21)
  function automatic logic [4:0] passes_for(input logic [6:0] groups);
    if (groups <= 7'd12) return 5'd21;
    else if (groups <= 7'd13) return 5'd19;
    else if (groups <= 7'd14) return 5'd18;
    else if (groups <= 7'd15) return 5'd17;
    else if (groups <= 7'd16) return 5'd16;
    else if (groups <= 7'd17) return 5'd15;
    else if (groups <= 7'd18) return 5'd14;
    else if (groups <= 7'd19) return 5'd13;
    else if (groups <= 7'd21) return 5'd12;
    else if (groups <= 7'd23) return 5'd11;
    else if (groups <= 7'd25) return 5'd10;
    else if (groups <= 7'd28) return 5'd9;
    else if (groups <= 7'd32) return 5'd8;
    else if (groups <= 7'd36) return 5'd7;
    else if (groups <= 7'd42) return 5'd6;
    else if (groups <= 7'd51) return 5'd5;
    else return 5'd4;
  endfunction

  // derive Cm at the start, S one cycle later, then load the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 2'd0;
    end else begin
      setup <= {setup[0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (cfg_chunk == 7'd0 || cfg_chunk >= cfg_out_groups) begin
        chunk_groups <= cfg_out_groups;
      end else begin
        chunk_groups <= cfg_chunk;
      end
    end
    if (setup[0]) segment_passes <= passes_for(chunk_groups);
  end

  assign init = setup[1];
  assign feed_idle = pipeline_idle & ~start & (setup == 2'd0);

  // loader and issue

  pce_loader u_loader (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .init               (init),
    .cfg_blocks         (cfg_blocks),
    .cfg_in_groups      (cfg_in_groups),
    .cfg_out_groups     (cfg_out_groups),
    .chunk_groups       (chunk_groups),
    .segment_passes     (segment_passes),
    .dma_valid          (dma_valid),
    .dma_ready          (dma_ready),
    .dma_kind           (dma_kind),
    .dma_data           (dma_data),
    .issue_bank         (issue_bank),
    .handover           (handover),
    .write_hold         (write_hold),
    .segment_ready      (segment_ready),
    .ibuf_write         (ibuf_write),
    .ibuf_write_address (ibuf_write_address),
    .ibuf_write_data    (ibuf_write_data),
    .abuf_write         (abuf_write),
    .abuf_write_address (abuf_write_address),
    .abuf_write_data    (abuf_write_data)
  );

  pce_issue u_issue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init              (init),
    .cfg_blocks        (cfg_blocks),
    .cfg_in_groups     (cfg_in_groups),
    .cfg_out_groups    (cfg_out_groups),
    .chunk_groups      (chunk_groups),
    .segment_passes    (segment_passes),
    .pipeline_idle     (pipeline_idle),
    .segment_ready     (segment_ready),
    .issue_bank        (issue_bank),
    .handover          (handover),
    .write_hold        (write_hold),
    .ibuf_read         (ibuf_read),
    .ibuf_read_address (ibuf_read_address),
    .ibuf_read_data    (ibuf_read_data),
    .abuf_read         (abuf_read),
    .abuf_read_address (abuf_read_address),
    .abuf_read_data    (abuf_read_data),
    .ibuf_flight       (ibuf_flight),
    .abuf_flight       (abuf_flight),
    .flight_bank       (flight_bank),
    .stall_q           (stall_q),
    .drain_unit_done   (drain_unit_done),
    .bc_idx_valid      (bc_idx_valid),
    .bc_idx_word       (bc_idx_word),
    .bc_idx_bank       (bc_idx_bank),
    .bc_ref_valid      (bc_ref_valid),
    .bc_ref_entry      (bc_ref_entry),
    .bc_ref_bank       (bc_ref_bank),
    .bc_ref_data       (bc_ref_data),
    .bc_act_load       (bc_act_load),
    .bc_act_word       (bc_act_word),
    .tag_valid         (tag_valid),
    .tag_group         (tag_group),
    .tag_unit          (tag_unit),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_block_last    (tag_block_last)
  );

  // buffers

  pce_sram_sp u_ibuf0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read          (ibuf_read[0]),
    .read_address  (ibuf_read_address),
    .write         (ibuf_write[0]),
    .write_address (ibuf_write_address),
    .write_data    (ibuf_write_data),
    .read_data     (ibuf_read_data[0])
  );

  pce_sram_sp u_ibuf1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read          (ibuf_read[1]),
    .read_address  (ibuf_read_address),
    .write         (ibuf_write[1]),
    .write_address (ibuf_write_address),
    .write_data    (ibuf_write_data),
    .read_data     (ibuf_read_data[1])
  );

  pce_sram_sp u_abuf0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read          (abuf_read[0]),
    .read_address  (abuf_read_address),
    .write         (abuf_write[0]),
    .write_address (abuf_write_address),
    .write_data    (abuf_write_data),
    .read_data     (abuf_read_data[0])
  );

  pce_sram_sp u_abuf1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read          (abuf_read[1]),
    .read_address  (abuf_read_address),
    .write         (abuf_write[1]),
    .write_address (abuf_write_address),
    .write_data    (abuf_write_data),
    .read_data     (abuf_read_data[1])
  );

  // hand-over checks

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // check that a bank is never read and written at one edge
  property bank_owned_once (logic read, logic write);
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) !(read && write);
  endproperty
  assert property (bank_owned_once(ibuf_read[0], ibuf_write[0]));
  assert property (bank_owned_once(ibuf_read[1], ibuf_write[1]));
  assert property (bank_owned_once(abuf_read[0], abuf_write[0]));
  assert property (bank_owned_once(abuf_read[1], abuf_write[1]));

  // check that the loader waits while the word in flight is held on a macro output
  property flight_kept (logic flight, logic [1:0] write);
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (flight && stall_q) |-> !write[flight_bank];
  endproperty
  assert property (flight_kept(ibuf_flight, ibuf_write));
  assert property (flight_kept(abuf_flight, abuf_write));

endmodule
