// Accumulator column slice

module pce_accum_slice
  import pce_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    column_enable,
  input  logic [PSUM_PORT-1:0]    psum_row0,
  input  logic [PSUM_PORT-1:0]    psum_row1,
  input  logic                    first_pass,
  input  logic                    read_enable,
  input  logic [ACC_ADDR-1:0]     read_address,
  input  logic                    write_enable,
  input  logic [ACC_ADDR-1:0]     write_address,
  output logic [3*64-1:0]         sum_data,
  output logic [3*64-1:0]         read_data
);

  localparam int SUMS = 2 * OUTS;

  logic                  column_clk;
  logic [PSUM_BITS-1:0]  psum_q [SUMS];

  // gate e6 and e7
  pce_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_enable),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  // capture e6, sums 0 to 3 from row 0
  always_ff @(posedge column_clk) begin
    for (int o = 0; o < OUTS; o++) begin
      psum_q[o] <= psum_row0[PSUM_BITS*o +: PSUM_BITS];
      psum_q[OUTS+o] <= psum_row1[PSUM_BITS*o +: PSUM_BITS];
    end
  end

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    logic [ACC_BITS:0]   extended;
    logic [ACC_BITS:0]   total;
    logic [ACC_BITS-1:0] sum_next;

    // add with one guard bit
    assign extended = {{(ACC_BITS + 1 - PSUM_BITS){psum_q[s][PSUM_BITS-1]}}, psum_q[s]};
    assign total = {read_data[ACC_BITS*s + ACC_BITS - 1], read_data[ACC_BITS*s +: ACC_BITS]} + extended;

    // clamp on overflow
    always_comb begin
      if (first_pass) begin
        sum_next = extended[ACC_BITS-1:0];
      end else if (total[ACC_BITS] != total[ACC_BITS-1]) begin
        sum_next = {total[ACC_BITS], {(ACC_BITS - 1){~total[ACC_BITS]}}};
      end else begin
        sum_next = total[ACC_BITS-1:0];
      end
    end

    // capture e7
    always_ff @(posedge column_clk) begin
      sum_data[ACC_BITS*s +: ACC_BITS] <= sum_next;
    end
  end

  // Name the wrappers after their place in the whole array (u_acc0 to
  // u_acc11), which the floorplan uses.
  case (COLUMN)
    0: begin : g_macros
      pce_sram_1r1w u_acc0 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
      pce_sram_1r1w u_acc1 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
      pce_sram_1r1w u_acc2 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
    end
    1: begin : g_macros
      pce_sram_1r1w u_acc3 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
      pce_sram_1r1w u_acc4 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
      pce_sram_1r1w u_acc5 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
    end
    2: begin : g_macros
      pce_sram_1r1w u_acc6 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
      pce_sram_1r1w u_acc7 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
      pce_sram_1r1w u_acc8 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
    end
    default: begin : g_macros
      pce_sram_1r1w u_acc9 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[0 +: 64]),
                            .write_enable, .write_address, .write_data(sum_data[0 +: 64]));
      pce_sram_1r1w u_acc10 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[64 +: 64]),
                             .write_enable, .write_address, .write_data(sum_data[64 +: 64]));
      pce_sram_1r1w u_acc11 (.clk, .test_mode, .read_enable, .read_address, .read_data(read_data[128 +: 64]),
                             .write_enable, .write_address, .write_data(sum_data[128 +: 64]));
    end
  endcase

endmodule
