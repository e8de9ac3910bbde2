// Buffer macro with its clock gate

module pce_sram_sp
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                read,
  input  logic [BUF_ADDR-1:0] read_address,
  input  logic                write,
  input  logic [BUF_ADDR-1:0] write_address,
  input  logic [63:0]         write_data,
  output logic [63:0]         read_data
);

  logic enable;
  logic macro_clk;

  // clock the macro only on its own accesses, so a held read keeps its output
  assign enable = ~test_mode & (read | write);

  pce_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (write ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
