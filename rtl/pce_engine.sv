// Bluefin-PCE engine

module pce_engine
  import pce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // load link
  input  logic                       dma_valid,
  output logic                       dma_ready,
  input  logic                       dma_kind,
  input  logic [BEAT_BITS-1:0]       dma_data,

  // drain link
  output logic                       drn_valid,
  input  logic                       drn_ready,
  output logic                       drn_last,
  output logic [BEAT_BITS-1:0]       drn_data,

  // APB
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [11:0]                paddr,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,
  output logic                       irq,

  // test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [ENGINE_CHAINS-1:0]   scan_in,
  output logic [ENGINE_CHAINS-1:0]   scan_out
);

  logic                      core_rst;
  logic                      feed_dma_ready;
  logic                      drain_valid;
  logic                      prst;

  logic                      start_request;
  logic                      core_ack;
  logic                      core_busy;
  logic                      core_done;
  logic [15:0]               apb_blocks;
  logic [11:0]               apb_in_groups;
  logic [6:0]                apb_out_groups;
  logic [6:0]                apb_chunk;

  logic                      start;
  logic [15:0]               cfg_blocks;
  logic [11:0]               cfg_in_groups;
  logic [6:0]                cfg_out_groups;
  logic [6:0]                cfg_chunk;
  logic                      feed_idle;
  logic                      accum_idle;
  logic                      drain_idle;

  logic                      stall_q;
  logic                      drain_unit_done;
  logic                      bc_idx_valid;
  logic [IDX_BITS-1:0]       bc_idx_word;
  logic                      bc_idx_bank;
  logic                      bc_ref_valid;
  logic [3:0]                bc_ref_entry;
  logic                      bc_ref_bank;
  logic [LANE_BYTES-1:0]     bc_ref_data;
  logic [TILES-1:0]          bc_act_load;
  logic [2*LANE_BYTES-1:0]   bc_act_word;
  logic                      tag_valid;
  logic [5:0]                tag_group;
  logic [1:0]                tag_unit;
  logic                      tag_first;
  logic                      tag_last;
  logic                      tag_block_last;
  logic [TILES*PSUM_PORT-1:0] psum_data;

  logic                      drain_read;
  logic [ACC_ADDR-1:0]       drain_address;
  logic                      read_port_busy;
  logic [ACC_WORD-1:0]       read_data;
  logic                      result_valid;
  logic [5:0]                result_group;
  logic [1:0]                result_unit;
  logic                      result_last;
  logic                      result_block_last;
  logic [ACC_WORD-1:0]       result_data;

  // synchronize the resets
  pce_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  pce_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (prst)
  );

  // APB registers, pclk domain
  pce_apb u_apb (
    .pclk           (pclk),
    .prst           (prst),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .start_request  (start_request),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .core_reset     (core_rst),
    .cfg_blocks     (apb_blocks),
    .cfg_in_groups  (apb_in_groups),
    .cfg_out_groups (apb_out_groups),
    .cfg_chunk      (apb_chunk)
  );

  // start and completion, clk domain
  pce_core_ctrl u_core_ctrl (
    .clk            (clk),
    .rst            (core_rst),
    .start_request  (start_request),
    .ack            (core_ack),
    .busy           (core_busy),
    .done           (core_done),
    .apb_blocks     (apb_blocks),
    .apb_in_groups  (apb_in_groups),
    .apb_out_groups (apb_out_groups),
    .apb_chunk      (apb_chunk),
    .start          (start),
    .cfg_blocks     (cfg_blocks),
    .cfg_in_groups  (cfg_in_groups),
    .cfg_out_groups (cfg_out_groups),
    .cfg_chunk      (cfg_chunk),
    .feed_idle      (feed_idle),
    .accum_idle     (accum_idle),
    .drain_idle     (drain_idle)
  );

  // loader, issue and broadcast
  pce_feed u_feed (
    .clk             (clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .start           (start),
    .cfg_blocks      (cfg_blocks),
    .cfg_in_groups   (cfg_in_groups),
    .cfg_out_groups  (cfg_out_groups),
    .cfg_chunk       (cfg_chunk),
    .feed_idle       (feed_idle),
    .dma_valid       (dma_valid),
    .dma_ready       (feed_dma_ready),
    .dma_kind        (dma_kind),
    .dma_data        (dma_data),
    .stall_q         (stall_q),
    .drain_unit_done (drain_unit_done),
    .bc_idx_valid    (bc_idx_valid),
    .bc_idx_word     (bc_idx_word),
    .bc_idx_bank     (bc_idx_bank),
    .bc_ref_valid    (bc_ref_valid),
    .bc_ref_entry    (bc_ref_entry),
    .bc_ref_bank     (bc_ref_bank),
    .bc_ref_data     (bc_ref_data),
    .bc_act_load     (bc_act_load),
    .bc_act_word     (bc_act_word),
    .tag_valid       (tag_valid),
    .tag_group       (tag_group),
    .tag_unit        (tag_unit),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .tag_block_last  (tag_block_last)
  );

  // compute tiles
  pce_tile u_tile0 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[0]),
    .act_data  (bc_act_word[LANE_BYTES*0 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*0 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  pce_tile u_tile1 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[1]),
    .act_data  (bc_act_word[LANE_BYTES*1 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*1 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  pce_tile u_tile2 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[2]),
    .act_data  (bc_act_word[LANE_BYTES*0 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*2 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  pce_tile u_tile3 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[3]),
    .act_data  (bc_act_word[LANE_BYTES*1 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*3 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  pce_tile u_tile4 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[4]),
    .act_data  (bc_act_word[LANE_BYTES*0 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*4 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  pce_tile u_tile5 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[5]),
    .act_data  (bc_act_word[LANE_BYTES*1 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*5 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  pce_tile u_tile6 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[6]),
    .act_data  (bc_act_word[LANE_BYTES*0 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*6 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  pce_tile u_tile7 (
    .clk       (clk),
    .rst_n     (~core_rst),
    .stall     (stall_q),
    .idx_valid (bc_idx_valid),
    .idx_word  (bc_idx_word),
    .idx_bank  (bc_idx_bank),
    .ref_valid (bc_ref_valid),
    .ref_entry (bc_ref_entry),
    .ref_bank  (bc_ref_bank),
    .ref_data  (bc_ref_data),
    .act_load  (bc_act_load[7]),
    .act_data  (bc_act_word[LANE_BYTES*1 +: LANE_BYTES]),
    .psum_data (psum_data[PSUM_PORT*7 +: PSUM_PORT]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // accumulator, e6 to e8
  pce_accum u_accum (
    .clk               (clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .stall_q           (stall_q),
    .tag_valid         (tag_valid),
    .tag_group         (tag_group),
    .tag_unit          (tag_unit),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_block_last    (tag_block_last),
    .psum_data         (psum_data),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .read_port_busy    (read_port_busy),
    .read_data         (read_data),
    .result_valid      (result_valid),
    .result_group      (result_group),
    .result_unit       (result_unit),
    .result_last       (result_last),
    .result_block_last (result_block_last),
    .result_data       (result_data),
    .accum_idle        (accum_idle)
  );

  // drain FIFO and link
  pce_drain u_drain (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .start             (start),
    .cfg_blocks        (cfg_blocks),
    .cfg_out_groups    (cfg_out_groups),
    .cfg_chunk         (cfg_chunk),
    .result_valid      (result_valid),
    .result_group      (result_group),
    .result_unit       (result_unit),
    .result_last       (result_last),
    .result_block_last (result_block_last),
    .result_data       (result_data),
    .read_port_busy    (read_port_busy),
    .read_data         (read_data),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_unit_done   (drain_unit_done),
    .drain_idle        (drain_idle),
    .drn_valid         (drain_valid),
    .drn_ready         (drn_ready),
    .drn_last          (drn_last),
    .drn_data          (drn_data)
  );

  // Mask both links in the first cycle of a core reset, because their
  // registers still hold the values from before the reset edge.
  assign dma_ready = feed_dma_ready & ~core_rst;
  assign drn_valid = drain_valid & ~core_rst;

  // Chains are stitched after placement, so the pclk chain is tied off here.
  assign scan_out[ENGINE_CHAINS-1] = 1'b0;

endmodule
