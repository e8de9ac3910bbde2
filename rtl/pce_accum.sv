// Accumulator

module pce_accum
  import pce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     scan_en,

  // e5 operation
  input  logic                     stall_q,
  input  logic                     tag_valid,
  input  logic [5:0]               tag_group,
  input  logic [1:0]               tag_unit,
  input  logic                     tag_first,
  input  logic                     tag_last,
  input  logic                     tag_block_last,
  input  logic [TILES*PSUM_PORT-1:0] psum_data,

  // drain read-back
  input  logic                     drain_read,
  input  logic [ACC_ADDR-1:0]      drain_address,
  output logic                     read_port_busy,
  output logic [ACC_WORD-1:0]      read_data,

  // e7 result
  output logic                     result_valid,
  output logic [5:0]               result_group,
  output logic [1:0]               result_unit,
  output logic                     result_last,
  output logic                     result_block_last,
  output logic [ACC_WORD-1:0]      result_data,
  output logic                     accum_idle
);

  localparam int COLUMN_BITS = ACC_WORD / 4;

  logic                 advance;
  logic                 valid_e6;
  logic [5:0]           group_e6;
  logic [1:0]           unit_e6;
  logic                 first_e6;
  logic                 last_e6;
  logic                 block_last_e6;
  logic                 column_enable;
  logic                 read_enable;
  logic [ACC_ADDR-1:0]  read_address;
  logic                 write_enable;
  logic [ACC_ADDR-1:0]  write_address;

  // take e5 on an advancing edge
  assign advance = tag_valid & ~stall_q;
  assign read_port_busy = advance & ~tag_first;

  // select the read address
  assign read_enable = read_port_busy | drain_read;
  assign read_address = read_port_busy ? {tag_unit[0], tag_group} : drain_address;

  // step the valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e6 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_e6 <= advance;
      result_valid <= valid_e6;
    end
  end

  // hold the tags with their sums
  always_ff @(posedge clk) begin
    if (advance) begin
      group_e6 <= tag_group;
      unit_e6 <= tag_unit;
      first_e6 <= tag_first;
      last_e6 <= tag_last;
      block_last_e6 <= tag_block_last;
    end
    if (valid_e6) begin
      result_group <= group_e6;
      result_unit <= unit_e6;
      result_last <= last_e6;
      result_block_last <= block_last_e6;
    end
  end

  // write e7 at e8
  assign write_enable = result_valid;
  assign write_address = {result_unit[0], result_group};

  // open the column gates for e6 and e7
  assign column_enable = advance | valid_e6 | rst;
  assign accum_idle = ~valid_e6 & ~result_valid;

  // column slices, tiles c and c+4
  pce_accum_slice #(
    .COLUMN (0)
  ) u_slice0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .column_enable (column_enable),
    .psum_row0     (psum_data[PSUM_PORT*0 +: PSUM_PORT]),
    .psum_row1     (psum_data[PSUM_PORT*4 +: PSUM_PORT]),
    .first_pass    (first_e6),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .sum_data      (result_data[COLUMN_BITS*0 +: COLUMN_BITS]),
    .read_data     (read_data[COLUMN_BITS*0 +: COLUMN_BITS])
  );

  pce_accum_slice #(
    .COLUMN (1)
  ) u_slice1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .column_enable (column_enable),
    .psum_row0     (psum_data[PSUM_PORT*1 +: PSUM_PORT]),
    .psum_row1     (psum_data[PSUM_PORT*5 +: PSUM_PORT]),
    .first_pass    (first_e6),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .sum_data      (result_data[COLUMN_BITS*1 +: COLUMN_BITS]),
    .read_data     (read_data[COLUMN_BITS*1 +: COLUMN_BITS])
  );

  pce_accum_slice #(
    .COLUMN (2)
  ) u_slice2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .column_enable (column_enable),
    .psum_row0     (psum_data[PSUM_PORT*2 +: PSUM_PORT]),
    .psum_row1     (psum_data[PSUM_PORT*6 +: PSUM_PORT]),
    .first_pass    (first_e6),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .sum_data      (result_data[COLUMN_BITS*2 +: COLUMN_BITS]),
    .read_data     (read_data[COLUMN_BITS*2 +: COLUMN_BITS])
  );

  pce_accum_slice #(
    .COLUMN (3)
  ) u_slice3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .column_enable (column_enable),
    .psum_row0     (psum_data[PSUM_PORT*3 +: PSUM_PORT]),
    .psum_row1     (psum_data[PSUM_PORT*7 +: PSUM_PORT]),
    .first_pass    (first_e6),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .sum_data      (result_data[COLUMN_BITS*3 +: COLUMN_BITS]),
    .read_data     (read_data[COLUMN_BITS*3 +: COLUMN_BITS])
  );

  // Keep the previous write for the check below only. A word must not be
  // read at the edge that writes it or at the next one.
  logic                 previous_write_enable;
  logic [ACC_ADDR-1:0]  previous_write_address;

  always_ff @(posedge clk) begin
    previous_write_enable <= write_enable & ~rst;
    previous_write_address <= write_address;
  end

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && read_enable) begin
      assert (!(write_enable && write_address == read_address));
      assert (!(previous_write_enable && previous_write_address == read_address));
    end
  end

  // check the shared read port
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(read_port_busy && drain_read));
    end
  end

endmodule
