// Register file gate bench of release 1.6

module pce_gate_tb;

  import pce_pkg::*;
  import pce_tb_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_IN_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_OUT_GROUPS = 12'h018;
  localparam logic [11:0] ADDR_CHUNK = 12'h01C;

  localparam int BUSY = 0;
  localparam int PENDING = 2;

  localparam int CORE_RESET_CYCLES = 80;
  localparam int APB_RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;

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
  string test_name = "pass_ends";
  int seed = 1;

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns = 0.8;

  initial begin : core_clock
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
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
    #(100_000.0);
    fail($sformatf("watchdog: test %s did not finish within 100 us", test_name));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Load and drain links, driven and sampled at the falling edge of clk

  int clk_cycle = 0;
  beat_t dma_beats[$];
  int dma_owner[$];
  beat_t expected[$];
  int expected_owner[$];
  pce_layer layers[$];
  logic dma_ready_seen = 1'b0;
  logic drn_valid_seen = 1'b0;
  beat_t drn_beat_seen = '0;
  bit drain_open = 1'b1;
  int held_cycles = 0;
  int stray_beats = 0;
  bit spoiled[int];

  always @(posedge clk) clk_cycle++;

  // Compare a drained beat with the next expected one. Only the first
  // mismatch of a layer is reported, with the group that it belongs to.
  function automatic void check_beat(beat_t beat);
    pce_layer layer;
    int index;
    if (expected.size() == 0) begin
      fail($sformatf("drain beat 0x%065x arrives with no layer due", beat));
      return;
    end
    layer = layers[expected_owner.pop_front()];
    index = layer.drains_taken;
    if (beat !== expected.pop_front() && !spoiled.exists(layer.id)) begin
      spoiled[layer.id] = 1'b1;
      fail($sformatf("layer %s: drain beat %0d (unit %0d, group %0d, beat %0d of the word) differs from the reference",
                     layer.name, index, layer.drain_unit[index], layer.drain_group[index], index % WORD_BEATS));
    end
    layer.drains_taken++;
  endfunction

  always @(negedge clk) begin
    // beats that moved at the edge just passed
    if (dma_valid === 1'b1 && dma_ready_seen === 1'b1) begin
      void'(dma_beats.pop_front());
      if (dma_owner[0] < 0) stray_beats++;
      else layers[dma_owner[0]].beats_accepted++;
      void'(dma_owner.pop_front());
    end
    if (drn_valid_seen === 1'b1 && drn_ready === 1'b1) check_beat(drn_beat_seen);
    if (drn_valid_seen === 1'b1 && drn_ready === 1'b0) held_cycles++;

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
  // APB transfers

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge pclk);
    end
    read_data = prdata;
    if (pready !== 1'b1) fail($sformatf("APB transfer at 0x%03x waits on pready for 64 cycles", addr));
    else if (pslverr !== 1'b0) fail($sformatf("APB transfer at 0x%03x ends with pslverr %b", addr, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [3:0] mask, input logic [3:0] value, input string context_text);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status[3:0] & mask) === value) return;
    end
    fail($sformatf("%s: STATUS stays at 0x%x", context_text, status[3:0]));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Layers

  // Draw a layer, and check the bench's reference against the stream the
  // engine will see.
  function automatic pce_layer make_layer(string name, int blocks, int in_groups, int out_groups, int chunk,
                                          bench_random source);
    pce_layer layer = new(name, blocks, in_groups, out_groups, chunk);
    beat_t check[$];
    string problem;
    layer.fill_random(source);
    layer.build_stream(source);
    layer.build_reference();
    problem = layer.stream_reference(check);
    if (problem != "") fail($sformatf("bench stream of %s: %s", layer.describe(), problem));
    else if (check.size() != layer.drain.size()) fail($sformatf("bench reference of %s differs in length", name));
    else foreach (check[i])
      if (check[i] !== layer.drain[i]) begin
        fail($sformatf("bench reference of %s: stream and tensors disagree at drain beat %0d", name, i));
        break;
      end
    layer.id = layers.size();
    layers.push_back(layer);
    return layer;
  endfunction

  task automatic configure(input pce_layer layer);
    reg_write(ADDR_BLOCKS, layer.blocks);
    reg_write(ADDR_IN_GROUPS, layer.in_groups);
    reg_write(ADDR_OUT_GROUPS, layer.out_groups);
    reg_write(ADDR_CHUNK, layer.chunk);
  endtask

  // queue the layer's beats behind those of the layers before it
  function automatic void queue_layer(pce_layer layer);
    foreach (layer.dma[i]) begin
      dma_beats.push_back(layer.dma[i]);
      dma_owner.push_back(layer.id);
    end
    foreach (layer.drain[i]) begin
      expected.push_back(layer.drain[i]);
      expected_owner.push_back(layer.id);
    end
  endfunction

  task automatic start_layer(input pce_layer layer);
    configure(layer);
    queue_layer(layer);
    reg_write(ADDR_CTRL, 32'h1);
    note($sformatf("%s started: %0d DMA beats, %0d drain beats, %0d issue cycles", layer.describe(),
                   layer.dma.size(), layer.drain.size(), layer.issue_cycles()));
  endtask

  task automatic wait_drained(input pce_layer layer);
    int limit = clk_cycle + 8 * (layer.issue_cycles() + layer.drain.size()) + 4000;
    while (layer.drains_taken < layer.drain.size() && clk_cycle < limit) @(negedge clk);
    if (layer.drains_taken < layer.drain.size()) begin
      fail($sformatf("layer %s stuck: %0d of %0d DMA beats and %0d of %0d drain beats", layer.name,
                     layer.beats_accepted, layer.dma.size(), layer.drains_taken, layer.drain.size()));
      finish_run();
    end
    if (!spoiled.exists(layer.id))
      note($sformatf("%s drained: %0d beats equal to the reference", layer.name, layer.drain.size()));
  endtask

  // run one layer alone and wait until the core is idle again
  task automatic run_alone(input pce_layer layer);
    start_layer(layer);
    wait_drained(layer);
    wait_status(4'b0101, 4'b0000, $sformatf("end of %s", layer.name));
  endtask

  // Hold the drain link in stretches. Each is a pair of counts: the drain
  // beat of the layer from which drn_ready is low, and for how many cycles.
  task automatic hold_drain(input pce_layer layer, input int stretches[$]);
    for (int i = 0; i + 1 < stretches.size(); i += 2) begin
      while (layer.drains_taken < stretches[i]) @(negedge clk);
      note($sformatf("%s: drn_ready low for %0d cycles from drain beat %0d, at DMA beat %0d of %0d", layer.name,
                     stretches[i + 1], layer.drains_taken, layer.beats_accepted, layer.dma.size()));
      drain_open = 1'b0;
      repeat (stretches[i + 1]) @(negedge clk);
      drain_open = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // At G < 16 every pass but the last is padded to 16 operations, so the
  // last compute operation of each pass is followed by operations with no
  // read and no write. Each layer has several passes a unit, so that the
  // operation also reads.
  task automatic test_pass_ends();
    bench_random source = new(64'(seed) * 31 + 5);
    int shapes[4][4] = '{'{2, 4, 1, 0}, '{2, 3, 5, 0}, '{1, 5, 12, 0}, '{2, 2, 15, 0}};
    foreach (shapes[i])
      run_alone(make_layer($sformatf("padded%0d", i), shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], source));
  endtask

  // Each START is written while the layer ahead runs, so the core accepts it
  // in the cycle after that layer ends, and the new layer's beats wait on the
  // link already.
  task automatic test_layer_ends();
    bench_random source = new(64'(seed) * 37 + 11);
    int shapes[5][4] = '{'{2, 4, 24, 0}, '{3, 4, 9, 0}, '{1, 2, 64, 22}, '{3, 3, 13, 0}, '{1, 1, 1, 0}};
    pce_layer chain[5];
    logic [31:0] status;
    foreach (shapes[i])
      chain[i] = make_layer($sformatf("chain%0d", i), shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], source);
    start_layer(chain[0]);
    for (int i = 1; i < 5; i++) begin
      int last_drain_cycle;
      wait_status(4'b0101, 4'b0001, $sformatf("acceptance of %s", chain[i - 1].name));
      start_layer(chain[i]);
      reg_read(ADDR_STATUS, status);
      if (status[3:0] !== 4'b0101)
        fail($sformatf("START of %s is not pending behind %s (STATUS 0x%x)", chain[i].name, chain[i - 1].name,
                       status[3:0]));
      wait_drained(chain[i - 1]);
      last_drain_cycle = clk_cycle;
      while (chain[i].beats_accepted == 0 && clk_cycle < last_drain_cycle + 200) @(negedge clk);
      note($sformatf("%s takes its first DMA beat %0d cycles after the last drain beat of %s", chain[i].name,
                     clk_cycle - last_drain_cycle, chain[i - 1].name));
    end
    wait_drained(chain[4]);
    wait_status(4'b0101, 4'b0000, "end of the chain");
  endtask

  // Stretches of drn_ready low while a layer computes. The first fills the
  // FIFO, so that later words wait in the register files, and each later one
  // falls while those words are read back.
  task automatic test_readback(input int blocks, input int in_groups, input int out_groups, input int chunk,
                               input int stretches[$]);
    bench_random source = new(64'(seed) * 41 + out_groups);
    pce_layer layer = make_layer($sformatf("readback_g%0d", out_groups), blocks, in_groups, out_groups, chunk,
                                 source);
    held_cycles = 0;
    start_layer(layer);
    hold_drain(layer, stretches);
    wait_drained(layer);
    note($sformatf("%s: %0d cycles with a drain beat held back", layer.name, held_cycles));
    wait_status(4'b0101, 4'b0000, $sformatf("end of %s", layer.name));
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
      "pass_ends": test_pass_ends();
      "layer_ends": test_layer_ends();
      "readback_g10": test_readback(6, 4, 10, 0, '{15, 70, 27, 40, 36, 55});
      "readback_g64": test_readback(2, 4, 64, 22, '{30, 60, 45, 45, 55, 50, 300, 60});
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // offer a beat that no layer owns
    dma_beats.push_back('1);
    dma_owner.push_back(-1);
    repeat (40) @(negedge clk);
    if (stray_beats != 0) fail("a beat that belongs to no layer is taken");
    foreach (layers[i])
      if (layers[i].beats_accepted != layers[i].dma.size() || layers[i].drains_taken != layers[i].drain.size())
        fail($sformatf("layer %s ends with %0d of %0d DMA beats and %0d of %0d drain beats", layers[i].name,
                       layers[i].beats_accepted, layers[i].dma.size(), layers[i].drains_taken, layers[i].drain.size()));
    finish_run();
  end

endmodule
