// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_ENGINE
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CLK_DOMAIN = 0;
  localparam int PCLK_DOMAIN = 1;

  // hold shift mode
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] clk_bits = '0;
  logic [CHAINS-1:0] pclk_bits = '0;
  logic [CHAINS-1:0] pclk_chains = '0;
  wire  [CHAINS-1:0] scan_in = (clk_bits & ~pclk_chains) | (pclk_bits & pclk_chains);
  wire  [CHAINS-1:0] scan_out;

  // run settings and results
  int cycles = 0;
  int seed = 1;
  string expect_file = "";
  string trace_file = "";
  int trace = 0;
  int length [CHAINS];
  bit inverted [CHAINS];
  int domain [CHAINS];
  bit [31:0] state [CHAINS];
  // Sent bits are kept in one flat array, indexed by cycle and chain. An
  // array of queues lost track of its chains in Verilator 5.046, which
  // pushed every chain's bits into the first queue.
  bit sent [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed = 0;
  int domains_done = 0;
  bit configured = 1'b0;
  string polarity;

  // both clocks at 10 ns, pclk a quarter period behind clk
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

`ifdef SCAN_ENGINE
  pce_engine dut (
    .clk,
    .pclk,
    .rst_n(1'b1),
    .presetn(1'b1),
    .dma_valid(1'b0),
    .dma_ready(),
    .dma_kind(1'b0),
    .dma_data(256'd0),
    .drn_valid(),
    .drn_ready(1'b0),
    .drn_last(),
    .drn_data(),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .irq(),
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );
`else
  pce_tile dut (
    .clk,
    .rst_n(1'b1),
    .stall(1'b0),
    .idx_valid(1'b0),
    .idx_word(64'd0),
    .idx_bank(1'b0),
    .ref_valid(1'b0),
    .ref_entry(4'd0),
    .ref_bank(1'b0),
    .ref_data(32'd0),
    .act_load(1'b0),
    .act_data(32'd0),
    .psum_data(),
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );
`endif

  function automatic bit [31:0] xorshift(input bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // drive each chain of one domain a quarter period before its rising edge,
  // and sample one nanosecond before the edge
  task automatic shift(input int shift_domain, input realtime phase);
    #(phase);
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != shift_domain) continue;
        state[chain] = xorshift(state[chain]);
        sent[step * CHAINS + chain] = state[chain][0];
        if (shift_domain == PCLK_DOMAIN) pclk_bits[chain] = state[chain][0];
        else clk_bits[chain] = state[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != shift_domain || length[chain] < 0 || step < length[chain]) continue;
        compared[chain]++;
        if (scan_out[chain] !== (sent[(step - length[chain]) * CHAINS + chain] ^ inverted[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = step;
          mismatches[chain]++;
        end
      end
      $fdisplay(trace, "%0d %0d %b %b", shift_domain, step, scan_in, scan_out);
      if (shift_domain == CLK_DOMAIN && step % 1000 == 999) $display("shifted %0d of %0d cycles", step + 1, cycles);
      #6;
    end
  endtask

  // shift both domains once the chains are known
  initial begin
    wait (configured);
    shift(CLK_DOMAIN, 0.0);
    domains_done++;
  end

  initial begin
    wait (configured);
    shift(PCLK_DOMAIN, 2.5);
    domains_done++;
  end

  // read the derived chains, one line each: length, inversion, domain
  task automatic read_expectation();
    int handle;
    int fields;
    handle = $fopen(expect_file, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", expect_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(handle, "%d %d %d\n", length[chain], inverted[chain], domain[chain]);
      if (fields != 3) $fatal(1, "SCAN FAIL: %s has no line for chain %0d", expect_file, chain);
      pclk_chains[chain] = (domain[chain] == PCLK_DOMAIN);
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1)) ^ seed;
      if (state[chain] == 0) state[chain] = 1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("expect=%s", expect_file)
        || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "SCAN FAIL: +cycles, +expect and +trace are required");
    void'($value$plusargs("seed=%d", seed));
    read_expectation();
    sent = new[cycles * CHAINS];
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "SCAN FAIL: cannot write %s", trace_file);
    $display("shifting %0d chains for %0d cycles with test_mode and scan_en at 1", CHAINS, cycles);

    configured = 1'b1;
    wait (domains_done == 2);
    $fclose(trace);

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: no derived length, not compared", chain);
        failed++;
      end else if (compared[chain] == 0 || mismatches[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end else begin
        polarity = inverted[chain] ? "inverted" : "not inverted";
        $display("chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain], polarity,
                 compared[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
