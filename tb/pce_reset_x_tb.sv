// Reset check from an unknown start

module pce_reset_x_tb;

  import pce_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic dma_valid;
  logic dma_ready;
  logic dma_kind;
  logic [BEAT_BITS-1:0] dma_data;
  logic drn_valid;
  logic drn_ready;
  logic drn_last;
  logic [BEAT_BITS-1:0] drn_data;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [ENGINE_CHAINS-1:0] scan_in;
  logic [ENGINE_CHAINS-1:0] scan_out;

  int errors = 0;

  pce_engine dut (.*);

  // clocks at the functional periods, pclk drifting against clk
  always #0.4445 clk = ~clk;

  initial begin
    #1.337;
    forever #2.5 pclk = ~pclk;
  end

  // report an unknown control output
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      $error("%s is unknown at %0t ns after both resets", name, $time);
    end
  endtask

  initial begin
    // hold inputs at known values and both resets low, the design unknown
    rst_n = 1'b0;
    presetn = 1'b0;
    dma_valid = 1'b0;
    dma_kind = 1'b0;
    dma_data = '0;
    drn_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset check: both resets low for their minimum lengths");

    // release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn = 1'b1;
      end
    join

    // let the synchronizers pass the release
    repeat (4) @(posedge pclk);
    $display("reset check: watching control outputs for %0d clk cycles", WATCH_CYCLES);

    // watch every control output
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      expect_known("dma_ready", dma_ready);
      expect_known("drn_valid", drn_valid);
      if (drn_valid === 1'b1) expect_known("drn_last", drn_last);
      expect_known("pready", pready);
      expect_known("pslverr", pslverr);
      expect_known("irq", irq);
      expect_known("scan_out", ^scan_out);
    end

    // read STATUS and ID through the port
    foreach (paddr_list[index]) begin
      @(negedge pclk);
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = paddr_list[index];
      @(negedge pclk);
      penable = 1'b1;
      do @(negedge pclk); while (pready !== 1'b1);
      expect_known("prdata", ^prdata);
      expect_known("pslverr", pslverr);
      $display("reset check: read 0x%03h = 0x%08h", paddr, prdata);
      psel = 1'b0;
      penable = 1'b0;
    end

    if (errors == 0) begin
      $display("reset check: no control output unknown");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  logic [11:0] paddr_list [2] = '{12'h000, 12'h008};

  // end a stuck run
  initial begin
    #20000;
    $display("BENCH FAIL");
    $fatal(1, "reset check: time-out");
  end

endmodule
