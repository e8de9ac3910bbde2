// Register file bench of release 1.4

module pce_regfile_tb;

  import pce_pkg::*;
  import pce_tb_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_IN_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_OUT_GROUPS = 12'h018;
  localparam logic [11:0] ADDR_CHUNK = 12'h01C;

  localparam int CORE_RESET_CYCLES = 80;
  localparam int APB_RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;

  // One unit of 64 words in one pass, so that every operation writes its
  // word once and reads nothing. The drain holds FIFO_WORDS of them and the
  // rest wait in the register files for read-back.
  localparam int GROUPS = 64;

  // Test-mode windows open at these clk cycles after the last DMA beat and
  // all close at WINDOW_END, after the last write of the layer.
  localparam int FIRST_OFFSET = 32;
  localparam int LAST_OFFSET = 104;
  localparam int OFFSET_STEP = 8;
  localparam int WINDOW_END = 120;

  // engine ports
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
    .clk,
    .rst_n,
    .pclk,
    .presetn,
    .dma_valid,
    .dma_ready,
    .dma_kind,
    .dma_data,
    .drn_valid,
    .drn_ready,
    .drn_last,
    .drn_data,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .prdata,
    .pready,
    .pslverr,
    .irq,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  int errors = 0;
  string test_name = "write_in_test_mode";
  int seed = 1;

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns = 0.889;

  initial begin : core_clock
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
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

  // ---------------------------------------------------------------------------
  // Verdict

  function automatic void finish_run();
    $display("[%0.3f ns] %0d errors", $realtime, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("[%0.3f ns] stopping after %0d errors", $realtime, errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  initial begin : watchdog
    #(200_000.0);
    fail($sformatf("watchdog: test %s did not finish within 200 us", test_name));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Load and drain links, driven and sampled at the falling edge of clk

  int clk_cycle = 0;
  beat_t dma_beats[$];
  int dma_taken = 0;
  logic dma_ready_seen = 1'b0;
  logic drn_valid_seen = 1'b0;
  beat_t drn_beat_seen = '0;
  bit drain_open = 1'b1;
  beat_t drained[$];

  always @(posedge clk) clk_cycle++;

  always @(negedge clk) begin
    // beats that moved at the edge just passed
    if (dma_valid === 1'b1 && dma_ready_seen === 1'b1) begin
      void'(dma_beats.pop_front());
      dma_taken++;
    end
    if (drn_valid_seen === 1'b1 && drn_ready === 1'b1) drained.push_back(drn_beat_seen);

    // sample and drive for the next edge
    dma_ready_seen = dma_ready;
    drn_valid_seen = drn_valid;
    drn_beat_seen = {drn_last, drn_data};
    if (dma_beats.size() > 0) begin
      dma_valid = 1'b1;
      {dma_kind, dma_data} = dma_beats[0];
    end else begin
      dma_valid = 1'b0;
    end
    drn_ready = drain_open;
  end

  // ---------------------------------------------------------------------------
  // APB writes

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge pclk);
    end
    if (pready !== 1'b1) fail($sformatf("APB write to 0x%03x waits on pready for 64 cycles", addr));
    else if (pslverr !== 1'b0) fail($sformatf("APB write of 0x%08x to 0x%03x ends with pslverr %b", data, addr, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Layers

  function automatic logic [ACC_WORD-1:0] word_of(beat_t beats[$], int word);
    logic [ACC_WORD-1:0] value;
    for (int j = 0; j < WORD_BEATS; j++) value[BEAT_BITS*j +: BEAT_BITS] = beats[WORD_BEATS*word + j][BEAT_BITS-1:0];
    return value;
  endfunction

  // Run one layer. With a window, the drain is held from the START, test_mode
  // is 1 from offset to WINDOW_END clk cycles after the last DMA beat, and the
  // drain opens four cycles later.
  task automatic run_layer(input pce_layer layer, input bit window, input int offset);
    int last_beat_cycle;
    int limit;
    drained.delete();
    dma_taken = 0;
    drain_open = !window;
    reg_write(ADDR_BLOCKS, layer.blocks);
    reg_write(ADDR_IN_GROUPS, layer.in_groups);
    reg_write(ADDR_OUT_GROUPS, layer.out_groups);
    reg_write(ADDR_CHUNK, layer.chunk);
    foreach (layer.dma[i]) dma_beats.push_back(layer.dma[i]);
    reg_write(ADDR_CTRL, 32'h1);

    // wait for the last DMA beat
    limit = clk_cycle + 4000;
    while (dma_taken < layer.dma.size() && clk_cycle < limit) @(negedge clk);
    if (dma_taken < layer.dma.size()) begin
      fail($sformatf("layer %s takes %0d of %0d DMA beats", layer.name, dma_taken, layer.dma.size()));
      finish_run();
    end
    last_beat_cycle = clk_cycle;

    // place the test-mode window
    if (window) begin
      while (clk_cycle < last_beat_cycle + offset) @(negedge clk);
      test_mode = 1'b1;
      while (clk_cycle < last_beat_cycle + WINDOW_END) @(negedge clk);
      test_mode = 1'b0;
      repeat (4) @(negedge clk);
      drain_open = 1'b1;
    end

    // wait for the drain
    limit = clk_cycle + 4000;
    while (drained.size() < layer.drain.size() && clk_cycle < limit) @(negedge clk);
    if (drained.size() < layer.drain.size()) begin
      fail($sformatf("layer %s returns %0d of %0d drain beats", layer.name, drained.size(), layer.drain.size()));
      finish_run();
    end
    repeat (40) @(negedge clk);
    if (drained.size() != layer.drain.size())
      fail($sformatf("layer %s returns %0d drain beats, expected %0d", layer.name, drained.size(),
                     layer.drain.size()));
    foreach (layer.drain[i])
      if (drained[i][BEAT_BITS] !== layer.drain[i][BEAT_BITS]) begin
        fail($sformatf("layer %s: drn_last of beat %0d is %b, expected %b", layer.name, i, drained[i][BEAT_BITS],
                       layer.drain[i][BEAT_BITS]));
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Test mode holds the macros disabled (specification, Clocks, resets and
  // modes), so a write that falls in a test-mode window is lost and the word
  // keeps what the layer before left there. Each trial runs a layer in
  // functional mode, then one of the same shape with other data whose tail
  // falls in a window. Every word drained from the second layer must be its
  // own or the first layer's.
  task automatic test_write_in_test_mode();
    bench_random source = new(64'(seed) + 7);
    int trials_stale = 0;
    int trials_clean = 0;
    int stale_total = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset += OFFSET_STEP) begin
      pce_layer earlier = new($sformatf("earlier%0d", offset), 1, 1, GROUPS, 0);
      pce_layer window = new($sformatf("window%0d", offset), 1, 1, GROUPS, 0);
      int own = 0;
      int stale = 0;
      int other = 0;
      earlier.fill_random(source);
      earlier.build_stream(source);
      earlier.build_reference();
      window.fill_random(source);
      window.build_stream(source);
      window.build_reference();

      // the first layer must drain exactly
      run_layer(earlier, 1'b0, 0);
      for (int g = 0; g < GROUPS; g++)
        if (word_of(drained, g) !== word_of(earlier.drain, g)) begin
          fail($sformatf("layer %s, group %0d: drained word differs from the reference", earlier.name, g));
          break;
        end

      // classify every word of the second
      run_layer(window, 1'b1, offset);
      for (int g = 0; g < GROUPS; g++) begin
        logic [ACC_WORD-1:0] got = word_of(drained, g);
        if (got === word_of(window.drain, g)) begin
          own++;
        end else if (got === word_of(earlier.drain, g)) begin
          stale++;
        end else begin
          other++;
          if (other == 1) fail($sformatf("window at %0d cycles, group %0d: the word is neither the layer's nor the one before it",
                                         offset, g));
        end
      end
      note($sformatf("window at %0d cycles after the last DMA beat: %0d words written, %0d kept, %0d other",
                     offset, own, stale, other));
      if (stale > 0) trials_stale++;
      if (stale == 0 && other == 0) trials_clean++;
      stale_total += stale;
    end

    note($sformatf("%0d windows kept words (%0d words), %0d fell after the last write", trials_stale, stale_total,
                   trials_clean));
    if (trials_stale == 0) fail("no window kept a word, so no write fell in test mode");
    if (trials_clean == 0) fail("every window kept words, so none fell after the last write");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("test %s, seed %0d", test_name, seed));

    // both resets from time 0
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    while (clk_cycle < CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
    note("resets released");

    case (test_name)
      "write_in_test_mode": test_write_in_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
