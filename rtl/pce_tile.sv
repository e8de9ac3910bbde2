// Compute tile

module pce_tile
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic                   idx_valid,
  input  logic [IDX_BITS-1:0]    idx_word,
  input  logic                   idx_bank,
  input  logic                   ref_valid,
  input  logic [3:0]             ref_entry,
  input  logic                   ref_bank,
  input  logic [LANE_BYTES-1:0]  ref_data,
  input  logic                   act_load,
  input  logic [LANE_BYTES-1:0]  act_data,
  output logic [PSUM_PORT-1:0]   psum_data,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int BANKS = 2;
  localparam int SIGN_BITS = PSUM_BITS - PROD_BITS;

  // Reset register
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q & ~test_mode;

  // Stage valid flags
  logic v3_idx;
  logic v3_ref;
  logic v3_act;
  logic v4;

  // Root clock gate
  logic root_enable;
  logic root_clk;

  assign root_enable = rst | idx_valid | ref_valid | act_load | v3_idx | v3_ref | v3_act | v4;

  pce_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      v3_idx <= 1'b0;
      v3_ref <= 1'b0;
      v3_act <= 1'b0;
      v4 <= 1'b0;
    end else if (!stall) begin
      v3_idx <= idx_valid;
      v3_ref <= ref_valid;
      v3_act <= act_load;
      v4 <= v3_idx;
    end
  end

  // E3 index register
  logic                idx_clk;
  logic [IDX_BITS-1:0] idx_word_q;
  logic                idx_bank_q;

  pce_clock_gate u_idx_gate (
    .clk       (root_clk),
    .enable    (rst | (~stall & idx_valid)),
    .scan_en   (scan_en),
    .gated_clk (idx_clk)
  );

  always_ff @(posedge idx_clk) begin
    idx_word_q <= idx_word;
    idx_bank_q <= idx_bank;
  end

  // E3 refresh register
  logic                  ref_clk;
  logic [3:0]            ref_entry_q;
  logic                  ref_bank_q;
  logic [LANE_BYTES-1:0] ref_data_q;

  pce_clock_gate u_ref_gate (
    .clk       (root_clk),
    .enable    (rst | (~stall & ref_valid)),
    .scan_en   (scan_en),
    .gated_clk (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_entry_q <= ref_entry;
    ref_bank_q <= ref_bank;
    ref_data_q <= ref_data;
  end

  // E3 activation register
  logic                  act_clk;
  logic [LANE_BYTES-1:0] act_data_q;

  pce_clock_gate u_act_gate (
    .clk       (root_clk),
    .enable    (rst | (~stall & act_load)),
    .scan_en   (scan_en),
    .gated_clk (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_data_q <= act_data;
  end

  // Activation registers
  logic                  act_next_clk;
  logic                  act_cur_clk;
  logic                  first_entry;
  logic [LANE_BYTES-1:0] act_next;
  logic [LANE_BYTES-1:0] act_cur;

  assign first_entry = (ref_entry_q == 4'd0);

  pce_clock_gate u_act_next_gate (
    .clk       (root_clk),
    .enable    (rst | v3_act),
    .scan_en   (scan_en),
    .gated_clk (act_next_clk)
  );

  always_ff @(posedge act_next_clk) begin
    act_next <= act_data_q;
  end

  pce_clock_gate u_act_cur_gate (
    .clk       (root_clk),
    .enable    (rst | (v3_ref & first_entry)),
    .scan_en   (scan_en),
    .gated_clk (act_cur_clk)
  );

  always_ff @(posedge act_cur_clk) begin
    act_cur <= act_next;
  end

  // Refresh products
  logic [LANES-1:0][PROD_BITS-1:0] product;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [7:0] act_byte;
      logic signed [7:0] code_byte;
      logic signed [PROD_BITS-1:0] lane_product;
      act_byte = first_entry ? act_next[8*l +: 8] : act_cur[8*l +: 8];
      code_byte = ref_data_q[8*l +: 8];
      lane_product = act_byte * code_byte;
      product[l] = lane_product;
    end
  end

  // Product table
  logic [BANKS-1:0][ENTRIES-1:0][LANES-1:0][PROD_BITS-1:0] table_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                            entry_clk;
      logic [LANES-1:0][PROD_BITS-1:0] entry_q;

      // Writes are not frozen by the stall. A held refresh rewrites the same product.
      pce_clock_gate u_entry_gate (
        .clk       (root_clk),
        .enable    (rst | (v3_ref & (ref_bank_q == b) & (ref_entry_q == e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= product;
      end

      assign table_data[b][e] = entry_q;
    end
  end

  // Table read ports
  logic [OUTS-1:0][LANES-1:0][PROD_BITS-1:0] read_data;

  always_comb begin
    for (int o = 0; o < OUTS; o++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [3:0]           index;
        logic [PROD_BITS-1:0] bank0_word;
        logic [PROD_BITS-1:0] bank1_word;
        index = idx_word_q[4*(LANES*o + l) +: 4];
        bank0_word = table_data[0][index][l];
        bank1_word = table_data[1][index][l];
        read_data[o][l] = idx_bank_q ? bank1_word : bank0_word;
      end
    end
  end

  // E4 product register
  logic                                      e4_clk;
  logic [OUTS-1:0][LANES-1:0][PROD_BITS-1:0] product_q;

  pce_clock_gate u_e4_gate (
    .clk       (root_clk),
    .enable    (rst | (~stall & v3_idx)),
    .scan_en   (scan_en),
    .gated_clk (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    product_q <= read_data;
  end

  // Partial sums
  logic [OUTS-1:0][PSUM_BITS-1:0] psum;

  always_comb begin
    for (int o = 0; o < OUTS; o++) begin
      psum[o] = '0;
      for (int l = 0; l < LANES; l++) begin
        psum[o] = psum[o] + {{SIGN_BITS{product_q[o][l][PROD_BITS-1]}}, product_q[o][l]};
      end
    end
  end

  // E5 partial-sum register
  logic                           e5_clk;
  logic [OUTS-1:0][PSUM_BITS-1:0] psum_q;

  pce_clock_gate u_e5_gate (
    .clk       (root_clk),
    .enable    (rst | (~stall & v4)),
    .scan_en   (scan_en),
    .gated_clk (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    psum_q <= psum;
  end

  assign psum_data = psum_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
