// Accumulator memory macro

module pce_sram_1r1w
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                read_enable,
  input  logic [ACC_ADDR-1:0] read_address,
  output logic [63:0]         read_data,
  input  logic                write_enable,
  input  logic [ACC_ADDR-1:0] write_address,
  input  logic [63:0]         write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .wen_in    (write_enable & ~test_mode),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
