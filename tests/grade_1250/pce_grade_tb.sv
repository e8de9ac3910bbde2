// Test-mode and reset runs of the 1.25 GHz grade's own bench. The checks
// themselves are the bound checks of pce_grade_checks.sv; this bench drives
// the engine into the states they judge and fails if they judged nothing.

module pce_grade_tb;

  import pce_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int TEST_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic dma_valid = 1'b0;
  logic dma_ready;
  logic dma_kind = 1'b0;
  logic [BEAT_BITS-1:0] dma_data = '0;
  logic drn_valid;
  logic drn_ready = 1'b1;
  logic drn_last;
  logic [BEAT_BITS-1:0] drn_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  pce_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .dma_valid, .dma_ready, .dma_kind, .dma_data,
    .drn_valid, .drn_ready, .drn_last, .drn_data,
    .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr, .irq,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  string test_name = "reset_gates";
  int seed = 1;

  // clocks: clk at the run's period, pclk at 200 MHz with a drifting phase
  real period_ns = 0.8;
  initial begin : core_clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(1.337);
    forever begin
      pclk = 1'b1;
      #(2.5) pclk = 1'b0;
      #(2.5);
    end
  end

  initial begin : watchdog
    #(20000.0);
    $display("BENCH FAIL: watchdog, test %s did not finish", test_name);
    $fatal(1, "watchdog");
  end

  // both resets for their minimum lengths, then released
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
    join
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // random traffic on every input but the clocks and test_mode
  task automatic noise(input int cycles, input bit with_reset);
    repeat (cycles) begin
      @(negedge clk);
      dma_valid = 1'($urandom);
      dma_kind = 1'($urandom);
      for (int w = 0; w < BEAT_BITS; w += 32) dma_data[w +: 32] = $urandom;
      drn_ready = 1'($urandom);
      scan_en = ($urandom % 4) != 0;
      scan_in = ENGINE_CHAINS'({$urandom, $urandom});
      if (with_reset) rst_n = ($urandom % 8) != 0;
    end
  endtask

  task automatic finish_checks(input int unsigned least);
    if (pce_grade_check_pkg::checks < least) begin
      $error("grade bench: only %0d checks were made in test %s, %0d expected at least",
             pce_grade_check_pkg::checks, test_name, least);
      $display("BENCH FAIL");
    end else begin
      $display("grade bench: %0d checks made in test %s", pce_grade_check_pkg::checks, test_name);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      // the functional clock gates during two core resets, the second with
      // DMA and drain traffic on the pins
      "reset_gates": begin
        reset_both();
        repeat (20) @(posedge clk);
        @(negedge clk) rst_n = 1'b0;
        noise(CORE_RESET_CYCLES, 1'b0);
        @(negedge clk) begin
          rst_n = 1'b1;
          scan_en = 1'b0;
          dma_valid = 1'b0;
        end
        repeat (40) @(posedge clk);
        finish_checks(1000);
      end
      // the macros in test mode, with scan shift and capture, random pins and
      // core reset pulses that test mode holds off
      "test_mode": begin
        reset_both();
        @(negedge clk) test_mode = 1'b1;
        noise(TEST_CYCLES, 1'b1);
        @(negedge clk) begin
          rst_n = 1'b1;
          scan_en = 1'b0;
          dma_valid = 1'b0;
          test_mode = 1'b0;
        end
        reset_both();
        finish_checks(1000);
      end
      default: begin
        $error("grade bench: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
