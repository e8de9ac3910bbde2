// Bluefin-PCE engine testbench

module pce_engine_tb;

  import pce_pkg::*;
  import pce_tb_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_IN_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_OUT_GROUPS = 12'h018;
  localparam logic [11:0] ADDR_CHUNK = 12'h01C;
  localparam logic [31:0] ID_VALUE = {24'h504345, 8'(LANES)};

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int PENDING = 2;
  localparam int CORE_RESET = 3;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int CASE_DMA_MAX = 8192;
  localparam int CASE_DRAIN_MAX = 2048;

  typedef struct packed {
    beat_t beat;
    int    layer;
    int    index;
    int    gap;
    int    serial;
  } dma_item_t;

  typedef struct packed {
    beat_t beat;
    int    layer;
    int    index;
    int    hold;
    int    serial;
  } drain_item_t;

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

  // run state
  int errors = 0;
  int mismatch_reports = 0;
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  pce_layer layers[$];
  int open_layer = 0;
  dma_item_t dma_queue[$];
  drain_item_t drain_queue[$];
  int serial_count = 0;
  bench_random noise = new(1);
  longint dma_beats_moved = 0;
  longint dma_starved_cycles = 0;
  longint drain_beats_moved = 0;
  longint drain_blocked_cycles = 0;

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;

  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start pclk at an odd offset so that its phase drifts against clk.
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
    $display("[%0.3f ns] %0d DMA beats, %0d cycles with dma_ready and no beat offered", $realtime,
             dma_beats_moved, dma_starved_cycles);
    $display("[%0.3f ns] %0d drain beats, %0d cycles with a drain beat held back", $realtime,
             drain_beats_moved, drain_blocked_cycles);
    $display("[%0.3f ns] %0d layers, %0d errors", $realtime, layers.size(), errors);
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

  real watchdog_us = 100.0;

  initial begin : watchdog
    void'($value$plusargs("timeout_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s did not finish within %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Core reset pin and link state

  longint clk_cycle = 0;
  realtime clk_edge_time = 0.0;
  int core_reset_left = 80;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_judge = 1'b0;
  bit core_flushed = 1'b0;
  int core_flush_count = 0;
  int core_release_count = 0;

  logic dma_ready_seen = 1'b0;
  bit dma_reload = 1'b0;
  bit dma_poison = 1'b0;
  int dma_serial_loaded = -1;
  int dma_gap_left = 0;
  bit dma_ready_reported = 1'b0;

  logic drn_valid_seen = 1'b0;
  logic drn_last_seen = 1'b0;
  logic [BEAT_BITS-1:0] drn_data_seen = '0;
  int drain_serial_loaded = -1;
  int drn_hold_left = 0;
  bit drain_unexpected_reported = 1'b0;
  bit drn_valid_x_reported = 1'b0;
  logic [ACC_WORD-1:0] got_word = '0;
  logic [ACC_WORD-1:0] expected_word = '0;

  int apb_reset_left = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_pin_high = 1'b0;
  bit apb_judge = 1'b0;
  int apb_release_count = 0;
  bit irq_en_model = 1'b0;
  int irq_en_age = 0;
  bit pready_reported = 1'b0;
  bit irq_reported = 1'b0;
  realtime apb_free_time = -1.0;
  int apb_initial_cycles = 16;

  // resets placed relative to a START write, in clk cycles
  bit sweep_armed = 1'b0;
  int sweep_offset = 0;
  longint sweep_at = 0;
  bit sweep_core = 1'b0;
  bit sweep_apb = 1'b0;
  bit armed_core = 1'b0;
  bit armed_apb = 1'b0;
  longint start_done_cycle = 0;

  always @(posedge clk) begin
    clk_cycle++;
    clk_edge_time = $realtime;
  end

  function automatic bit core_grace();
    return rst_n === 1'b0 && core_low_edges < 4;
  endfunction

  function automatic bit core_in_reset();
    return rst_n === 1'b0 && core_low_edges >= 4;
  endfunction

  // a held drain beat must stay only while no reset is near
  function automatic bit core_steady();
    return core_judge && rst_n === 1'b1 && core_high_edges >= 3;
  endfunction

  function automatic bit dma_held(dma_item_t item);
    pce_layer layer = layers[item.layer];
    return layer.dma_hold_from >= 0 && item.index >= layer.dma_hold_from;
  endfunction

  function automatic bit drain_held(drain_item_t item);
    pce_layer layer = layers[item.layer];
    return layer.drain_hold_from >= 0 && item.index >= layer.drain_hold_from;
  endfunction

  function automatic void advance_open_layer();
    while (open_layer < layers.size() &&
           (layers[open_layer].dropped ||
            (layers[open_layer].beats_accepted == layers[open_layer].dma.size() &&
             layers[open_layer].drains_taken == layers[open_layer].drain.size())))
      open_layer++;
  endfunction

  // whether dma_ready may be 1 now, and why not
  function automatic bit dma_may_be_ready(output string reason);
    bit earlier_busy = 1'b0;
    if (core_in_reset()) begin
      reason = "while the core is in reset";
      return 1'b0;
    end
    for (int i = open_layer; i < layers.size(); i++) begin
      pce_layer layer = layers[i];
      if (layer.dropped) continue;
      if (layer.beats_accepted < layer.dma.size()) begin
        if (!layer.start_written) begin
          reason = $sformatf("before the START of layer %0d %s", i, layer.name);
          return 1'b0;
        end
        if (earlier_busy) begin
          reason = $sformatf("for layer %0d %s before the layer ahead has drained", i, layer.name);
          return 1'b0;
        end
        return 1'b1;
      end
      if (layer.drains_taken < layer.drain.size()) earlier_busy = 1'b1;
    end
    reason = "after the last beat of the last started layer";
    return 1'b0;
  endfunction

  // drop every layer that the core reset lost
  function automatic void flush_core();
    for (int i = open_layer; i < layers.size(); i++) begin
      pce_layer layer = layers[i];
      if (layer.dropped || layer.drains_taken == layer.drain.size()) continue;
      layer.dropped = 1'b1;
      note($sformatf("layer %0d %s dropped by the core reset after %0d of %0d DMA beats and %0d of %0d drain beats",
                     i, layer.name, layer.beats_accepted, layer.dma.size(), layer.drains_taken,
                     layer.drain.size()));
    end
    dma_queue.delete();
    drain_queue.delete();
    dma_reload = 1'b1;
    drn_hold_left = 0;
    advance_open_layer();
  endfunction

  function automatic void drop_layer(pce_layer layer);
    dma_item_t kept_dma[$];
    drain_item_t kept_drain[$];
    foreach (dma_queue[i]) if (dma_queue[i].layer != layer.id) kept_dma.push_back(dma_queue[i]);
    foreach (drain_queue[i]) if (drain_queue[i].layer != layer.id) kept_drain.push_back(drain_queue[i]);
    dma_queue = kept_dma;
    drain_queue = kept_drain;
    layer.dropped = 1'b1;
    dma_reload = 1'b1;
    advance_open_layer();
  endfunction

  // report the first field of a beat that differs
  function automatic void report_mismatch(drain_item_t item, beat_t got);
    pce_layer layer = layers[item.layer];
    int unit = layer.drain_unit[item.index];
    int group = layer.drain_group[item.index];
    int beat = item.index % WORD_BEATS;
    logic [ACC_WORD-1:0] seen = expected_word;
    string where;
    for (int j = 0; j <= beat; j++) seen[BEAT_BITS*j +: BEAT_BITS] = got_word[BEAT_BITS*j +: BEAT_BITS];
    where = $sformatf("layer %0d %s, unit %0d (block %0d, chunk %0d), group %0d, beat %0d",
                      item.layer, layer.name, unit, unit / layer.chunks, unit % layer.chunks, group, beat);
    mismatch_reports++;
    if (mismatch_reports > 3) begin
      fail($sformatf("drain mismatch in %s", where));
      return;
    end
    if (got[BEAT_BITS] !== item.beat[BEAT_BITS])
      fail($sformatf("drain mismatch in %s: drn_last expected %b, got %b", where,
                     item.beat[BEAT_BITS], got[BEAT_BITS]));
    for (int t = 0; t < TILES; t++)
      for (int o = 0; o < OUTS; o++) begin
        int offset = field_offset(t, o);
        logic [ACC_BITS-1:0] want = expected_word[offset +: ACC_BITS];
        logic [ACC_BITS-1:0] have = seen[offset +: ACC_BITS];
        if (offset + ACC_BITS <= BEAT_BITS * beat || offset >= BEAT_BITS * (beat + 1)) continue;
        if (want !== have) begin
          fail($sformatf("drain mismatch in %s: pixel %0d, channel %0d: expected %0d (0x%06x), got %0d (0x%06x)",
                         where, t, 4 * group + o, $signed(want), want, $signed(have), have));
          $display("    expected %064x", item.beat[BEAT_BITS-1:0]);
          $display("    got      %064x", got[BEAT_BITS-1:0]);
          return;
        end
      end
  endfunction

  function automatic void check_drain_beat(beat_t got);
    drain_item_t item;
    pce_layer layer;
    int beat;
    int unit;
    if (drain_queue.size() == 0) begin
      fail($sformatf("drain beat taken with no result expected: last %b data %064x",
                     got[BEAT_BITS], got[BEAT_BITS-1:0]));
      return;
    end
    item = drain_queue.pop_front();
    layer = layers[item.layer];
    beat = item.index % WORD_BEATS;
    got_word[BEAT_BITS*beat +: BEAT_BITS] = got[BEAT_BITS-1:0];
    expected_word[BEAT_BITS*beat +: BEAT_BITS] = item.beat[BEAT_BITS-1:0];
    if (beat == 0)
      for (int j = 1; j < WORD_BEATS; j++)
        if (item.index + j < layer.drain.size())
          expected_word[BEAT_BITS*j +: BEAT_BITS] = layer.drain[item.index + j][BEAT_BITS-1:0];
    if (got !== item.beat) report_mismatch(item, got);
    layer.drains_taken++;
    unit = layer.drain_unit[item.index];
    if (beat == 0 && layer.drain_group[item.index] == 0) begin
      layer.block_first_cycle[unit / layer.chunks] = clk_cycle;
      layer.block_first_time[unit / layer.chunks] = clk_edge_time;
    end
    if (layer.drains_taken == layer.drain.size()) advance_open_layer();
  endfunction

  // beats that moved at the edge just passed
  function automatic void take_beats();
    if (!core_judge) return;
    if (dma_valid === 1'b1 && dma_ready_seen === 1'b1) begin
      if (dma_poison && dma_queue.size() == 0) begin
        fail("DMA beat accepted after the last beat of every started layer");
      end else if (dma_queue.size() == 0) begin
        fail("DMA beat accepted with none offered");
      end else begin
        dma_item_t item = dma_queue.pop_front();
        layers[item.layer].beats_accepted++;
        dma_beats_moved++;
        advance_open_layer();
      end
    end
    if (dma_valid !== 1'b1 && dma_ready_seen === 1'b1) dma_starved_cycles++;
    if (drn_valid_seen === 1'b1 && drn_ready !== 1'b1) drain_blocked_cycles++;
    if (drn_valid_seen === 1'b1 && drn_ready === 1'b1) begin
      drain_beats_moved++;
      check_drain_beat({drn_last_seen, drn_data_seen});
    end else if (drn_valid_seen === 1'b1 && core_steady()) begin
      if (drn_valid !== 1'b1)
        fail("drn_valid fell before the drain beat was taken");
      else if (drn_data !== drn_data_seen || drn_last !== drn_last_seen)
        fail("drain beat changed before it was taken");
    end
  endfunction

  function automatic void check_and_drive_dma();
    string reason;
    bit moved = dma_valid === 1'b1 && dma_ready_seen === 1'b1;
    dma_ready_seen = dma_ready;
    if (!core_judge) begin
      dma_valid = 1'b0;
      return;
    end

    // check the ready rule
    if (!core_grace()) begin
      if ($isunknown(dma_ready)) begin
        if (!dma_ready_reported) fail("dma_ready is X");
        dma_ready_reported = 1'b1;
      end else if (dma_ready && !dma_may_be_ready(reason)) begin
        if (!dma_ready_reported) fail($sformatf("dma_ready is 1 %s", reason));
        dma_ready_reported = 1'b1;
      end else if (!dma_ready) begin
        dma_ready_reported = 1'b0;
      end
    end

    // keep an offered beat until it moves
    if (dma_valid === 1'b1 && !moved && !dma_reload) return;
    dma_reload = 1'b0;
    if (dma_queue.size() > 0 && dma_queue[0].serial != dma_serial_loaded) begin
      dma_serial_loaded = dma_queue[0].serial;
      dma_gap_left = dma_queue[0].gap;
    end
    // a gap counts only the cycles in which the engine would take the beat
    if (dma_queue.size() > 0 && !dma_held(dma_queue[0])) begin
      if (dma_gap_left > 0) begin
        dma_valid = 1'b0;
        if (dma_ready_seen === 1'b1) dma_gap_left--;
      end else begin
        dma_valid = 1'b1;
        {dma_kind, dma_data} = dma_queue[0].beat;
      end
    end else if (dma_poison && dma_queue.size() == 0) begin
      dma_valid = 1'b1;
      dma_kind = 1'b0;
      dma_data = {8{32'hDEAD_BEEF}};
    end else begin
      dma_valid = 1'b0;
    end
  endfunction

  function automatic void check_and_drive_drain();
    drn_valid_seen = drn_valid;
    drn_data_seen = drn_data;
    drn_last_seen = drn_last;
    if (core_judge && !core_grace()) begin
      if ($isunknown(drn_valid)) begin
        if (!drn_valid_x_reported) fail("drn_valid is X");
        drn_valid_x_reported = 1'b1;
      end else if (drn_valid && core_in_reset()) begin
        if (!drain_unexpected_reported) fail("drn_valid is 1 while the core is in reset");
        drain_unexpected_reported = 1'b1;
      end else if (drn_valid && drain_queue.size() == 0) begin
        if (!drain_unexpected_reported)
          fail($sformatf("drn_valid is 1 with no result expected (last %b data %064x)", drn_last, drn_data));
        drain_unexpected_reported = 1'b1;
      end else if (!drn_valid) begin
        drain_unexpected_reported = 1'b0;
        drn_valid_x_reported = 1'b0;
      end
    end

    // hold the next expected beat back once it is offered
    if (drain_queue.size() > 0 && drain_queue[0].serial != drain_serial_loaded) begin
      drain_serial_loaded = drain_queue[0].serial;
      drn_hold_left = drain_queue[0].hold;
    end
    if (drain_queue.size() > 0 && drain_held(drain_queue[0])) begin
      drn_ready = 1'b0;
    end else if (drn_hold_left > 0 && drn_valid === 1'b1) begin
      drn_ready = 1'b0;
      drn_hold_left--;
    end else begin
      drn_ready = 1'b1;
    end
  endfunction

  always @(negedge clk) begin
    // account the edge that just passed
    if (rst_n === 1'b0) core_low_edges++;
    else core_high_edges++;
    if (!core_judge && rst_n === 1'b0 && core_low_edges >= 4) core_judge = 1'b1;

    take_beats();
    if (core_in_reset() && !core_flushed) begin
      flush_core();
      core_flushed = 1'b1;
      core_flush_count++;
    end
    check_and_drive_dma();
    check_and_drive_drain();

    // place a swept reset
    if (sweep_armed && clk_cycle >= sweep_at) begin
      sweep_armed = 1'b0;
      if (armed_core) core_reset_left = CORE_RESET_CYCLES;
      if (armed_apb) begin
        presetn = 1'b0;
        apb_reset_left = APB_RESET_CYCLES;
        irq_en_model = 1'b0;
      end
      note($sformatf("reset placed %0d clk cycles after the START write (core %b, APB %b)",
                     clk_cycle - start_done_cycle, armed_core, armed_apb));
    end

    // drive the reset pin
    if (core_reset_left > 0) begin
      if (rst_n !== 1'b0) begin
        core_low_edges = 0;
        core_flushed = 1'b0;
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      core_high_edges = 0;
      core_release_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // APB reset pin and port checks

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      if (apb_pin_high) apb_low_edges = 0;
      apb_low_edges++;
      apb_high_edges = 0;
      apb_pin_high = 1'b0;
      if (apb_reset_left > 0) apb_reset_left--;
      if (apb_initial_cycles > 0) apb_initial_cycles--;
    end else begin
      apb_high_edges++;
      apb_pin_high = 1'b1;
    end
  end

  always @(negedge pclk) begin
    bit in_reset;
    bit outside;

    // release the APB reset pin
    if (presetn === 1'b0 && apb_reset_left == 0 && apb_initial_cycles == 0) begin
      presetn = 1'b1;
      apb_release_count++;
    end

    if (!apb_judge && presetn === 1'b0 && !apb_pin_high && apb_low_edges >= 4) apb_judge = 1'b1;
    in_reset = (presetn === 1'b0 && !apb_pin_high && apb_low_edges >= 4) ||
               (presetn === 1'b1 && apb_high_edges <= 1);
    outside = presetn === 1'b1 && apb_high_edges >= 4;
    irq_en_age++;
    if (apb_judge) begin
      if (in_reset && pready !== 1'b0) begin
        if (!pready_reported) fail($sformatf("pready is %b during the APB reset", pready));
        pready_reported = 1'b1;
      end else if (outside && pready !== 1'b1) begin
        if (!pready_reported) fail($sformatf("pready is %b outside the APB reset", pready));
        pready_reported = 1'b1;
      end else begin
        pready_reported = 1'b0;
      end
      if (in_reset && irq !== 1'b0) begin
        if (!irq_reported) fail($sformatf("irq is %b during the APB reset", irq));
        irq_reported = 1'b1;
      end else if (outside && (irq !== 1'b0 && irq !== 1'b1)) begin
        if (!irq_reported) fail("irq is X");
        irq_reported = 1'b1;
      end else if (outside && !irq_en_model && irq_en_age >= 2 && irq !== 1'b0) begin
        if (!irq_reported) fail("irq is 1 while IRQ_EN is 0");
        irq_reported = 1'b1;
      end else begin
        irq_reported = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB transfers

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_BLOCKS: return "BLOCKS";
      ADDR_IN_GROUPS: return "IN_GROUPS";
      ADDR_OUT_GROUPS: return "OUT_GROUPS";
      ADDR_CHUNK: return "CHUNK";
      default: return $sformatf("0x%03x", addr);
    endcase
  endfunction

  // One transfer.  A START write that the port accepts marks its layer as
  // started before the completing edge, because the core may react within a
  // few clk cycles of that edge.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits,
                              input bit at_once = 1'b0, input int start_layer = -1);
    logic [31:0] noise_word;
    if (!at_once && $realtime != apb_free_time) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    noise_word = 32'(noise.next());
    pwdata = write ? wdata : noise_word;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      if (waits == 64) begin
        fail($sformatf("APB %s of %s waits on pready for 64 cycles", write ? "write" : "read",
                       register_name(addr)));
        break;
      end
      waits++;
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    if (write && addr == ADDR_CTRL && wdata[0] && error === 1'b0 && start_layer >= 0)
      layers[start_layer].start_written = 1'b1;
    @(posedge pclk);
    if (write && addr == ADDR_CTRL && wdata[0] && error === 1'b0) begin
      start_done_cycle = clk_cycle;
      if (sweep_core || sweep_apb) begin
        sweep_at = clk_cycle + sweep_offset;
        armed_core = sweep_core;
        armed_apb = sweep_apb;
        sweep_armed = 1'b1;
      end
    end
    if (write && addr == ADDR_CTRL && error === 1'b0) begin
      irq_en_model = wdata[1];
      irq_en_age = 0;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_free_time = $realtime;
    if (error !== 1'b0 && error !== 1'b1)
      fail($sformatf("pslverr is X on the APB %s of %s", write ? "write" : "read", register_name(addr)));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0,
                           input int start_layer = -1);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_transfer(1'b1, addr, data, rdata, error, waits, 1'b0, start_layer);
    if (error !== expect_error)
      fail($sformatf("APB write of 0x%08x to %s ends with pslverr %b, expected %b", data,
                     register_name(addr), error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB read of %s ends with pslverr %b, expected %b", register_name(addr), error,
                     expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads 0x%08x, expected 0x%08x", context_text, register_name(addr), data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:4] !== '0 || $isunknown(status))
      fail($sformatf("STATUS reads 0x%08x, undefined bits set", status));
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("BUSY %b DONE %b PENDING %b CORE_RESET %b", status[BUSY], status[DONE],
                     status[PENDING], status[CORE_RESET]);
  endfunction

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [3:0] mask, input logic [3:0] value, input int reads,
                             input string context_text, output logic [31:0] status);
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if ((status[3:0] & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: STATUS stays at %s", context_text, status_text(status)));
  endtask

  task automatic expect_status(input logic [3:0] value, input string context_text);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] !== value)
      fail($sformatf("%s: STATUS is %s, expected %s", context_text, status_text(status),
                     status_text({28'b0, value})));
  endtask

  task automatic check_irq(input logic expected, input string context_text);
    repeat (2) @(negedge pclk);
    if (irq !== expected) fail($sformatf("%s: irq is %b, expected %b", context_text, irq, expected));
  endtask

  // APB reset for the given pclk cycles, starting at a pclk falling edge
  task automatic apb_reset(input int cycles);
    int release_count = apb_release_count;
    @(negedge pclk);
    presetn = 1'b0;
    apb_reset_left = cycles;
    irq_en_model = 1'b0;
    wait (apb_release_count != release_count);
  endtask

  // Hold a STATUS read through an APB reset.  The port registers prdata
  // again in every cycle that waits on pready, and every STATUS field is
  // reset, so from the fourth low edge of presetn the read shows 0.
  task automatic read_through_apb_reset(input string context_text);
    int release_count = apb_release_count;
    int checked = 0;
    int waits = 0;
    bit wrong = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    apb_reset_left = APB_RESET_CYCLES;
    irq_en_model = 1'b0;

    // start the read once the port waits
    while (pready !== 1'b0 && waits < 8) begin
      waits++;
      @(negedge pclk);
    end
    if (pready !== 1'b0) fail($sformatf("%s: pready stays %b after presetn falls", context_text, pready));
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_STATUS;
    pwdata = 32'(noise.next());
    @(negedge pclk);
    penable = 1'b1;

    // every waiting cycle and the completing one
    waits = 0;
    while (!wrong) begin
      if (apb_low_edges >= 4) begin
        checked++;
        if (prdata !== 32'h0 || pslverr !== 1'b0) begin
          string phase = "in the reset";
          if (apb_release_count != release_count) phase = "after the release";
          fail($sformatf("%s: STATUS read held through the APB reset shows 0x%08x, pslverr %b, %s", context_text,
                         prdata, pslverr, phase));
          wrong = 1'b1;
        end
      end
      if (pready === 1'b1) break;
      if (waits == 64) begin
        fail($sformatf("%s: STATUS read held through the APB reset waits on pready for 64 cycles", context_text));
        break;
      end
      waits++;
      @(negedge pclk);
    end
    if (checked < 2 && !wrong) fail($sformatf("%s: only %0d cycles of the held read were checked", context_text, checked));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_free_time = $realtime;
    note($sformatf("%s: STATUS read held through the APB reset, %0d cycles checked", context_text, checked));
  endtask

  task automatic core_reset(input int cycles);
    int release_count = core_release_count;
    @(posedge clk);
    core_reset_left = cycles;
    wait (core_release_count != release_count);
  endtask

  // ---------------------------------------------------------------------------
  // Layers

  function automatic pce_layer own_layer(string name, int blocks, int in_groups, int out_groups, int chunk,
                                         bench_random source, bit saturating = 1'b0);
    pce_layer layer = new(name, blocks, in_groups, out_groups, chunk);
    beat_t check[$];
    string problem;
    if (saturating) layer.fill_saturating(source);
    else layer.fill_random(source);
    layer.build_stream(source);
    layer.build_reference();

    // cross-check the stream against the tensors
    problem = layer.stream_reference(check);
    if (problem != "") fail($sformatf("bench stream of %s: %s", layer.describe(), problem));
    else if (check.size() != layer.drain.size()) fail($sformatf("bench reference of %s differs in length", name));
    else foreach (check[i])
      if (check[i] !== layer.drain[i]) begin
        fail($sformatf("bench reference of %s: stream and tensors disagree at drain beat %0d", name, i));
        break;
      end

    // a clamping layer must reach both limits
    if (saturating) begin
      int high = 0;
      int low = 0;
      for (int i = 0; i < layer.drain.size(); i += WORD_BEATS) begin
        logic [ACC_WORD-1:0] word;
        for (int j = 0; j < WORD_BEATS; j++) word[BEAT_BITS*j +: BEAT_BITS] = layer.drain[i + j][BEAT_BITS-1:0];
        for (int t = 0; t < TILES; t++)
          for (int o = 0; o < OUTS; o++) begin
            if (word[field_offset(t, o) +: ACC_BITS] == 24'h7FFFFF) high++;
            if (word[field_offset(t, o) +: ACC_BITS] == 24'h800000) low++;
          end
      end
      note($sformatf("layer %s: %0d sums clamp high and %0d clamp low", name, high, low));
      if (high == 0 || low == 0) fail($sformatf("layer %s does not clamp at both limits", name));
    end
    return layer;
  endfunction

  logic [31:0] case_cfg [0:7];
  logic [259:0] case_dma [0:CASE_DMA_MAX-1];
  logic [259:0] case_drain [0:CASE_DRAIN_MAX-1];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // read a case of the C model and check it against the bench reference
  task automatic load_case(input string name, output pce_layer layer);
    string base = {cases_dir, "/", name};
    int dma_beats;
    int drain_beats;
    beat_t check[$];
    string problem;
    layer = null;
    if (!file_exists({base, ".cfg"}) || !file_exists({base, ".dma"}) || !file_exists({base, ".drn"})) begin
      fail($sformatf("case %s: missing %s.cfg, .dma or .drn", name, base));
      finish_run();
      layer = null;
      return;
    end
    foreach (case_cfg[i]) case_cfg[i] = '1;
    $readmemh({base, ".cfg"}, case_cfg);
    if (case_cfg[7] !== 32'(LANES) || case_cfg[0] == 0 || case_cfg[1] == 0 || case_cfg[2] == 0) begin
      fail($sformatf("case %s: configuration B %0d N %0d G %0d C %0d LANES %0d is not usable", name,
                     case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3], case_cfg[7]));
      finish_run();
      layer = null;
      return;
    end
    layer = new(name, case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3]);
    dma_beats = case_cfg[4];
    drain_beats = case_cfg[5];
    if (dma_beats != layer.stream_beats() || drain_beats != layer.drain_beats() ||
        case_cfg[6] != layer.compute_ops() || dma_beats >= CASE_DMA_MAX || drain_beats >= CASE_DRAIN_MAX) begin
      fail($sformatf("case %s: %0d DMA beats, %0d drain beats and %0d operations, expected %0d, %0d and %0d",
                     name, dma_beats, drain_beats, case_cfg[6], layer.stream_beats(), layer.drain_beats(),
                     layer.compute_ops()));
      finish_run();
      layer = null;
      return;
    end

    // read the streams, with a marker that shows short or long files
    for (int i = 0; i <= dma_beats; i++) case_dma[i] = {4'hF, 256'b0};
    for (int i = 0; i <= drain_beats; i++) case_drain[i] = {4'hF, 256'b0};
    $readmemh({base, ".dma"}, case_dma);
    $readmemh({base, ".drn"}, case_drain);
    if (case_dma[dma_beats][259:256] !== 4'hF || case_drain[drain_beats][259:256] !== 4'hF)
      fail($sformatf("case %s: a stream file has more lines than the configuration says", name));
    for (int i = 0; i < dma_beats; i++) begin
      if (case_dma[i][259:257] !== 3'b0) begin
        fail($sformatf("case %s: DMA line %0d is missing or malformed", name, i));
        finish_run();
        layer = null;
        return;
      end
      layer.push_beat(case_dma[i][256], case_dma[i][255:0], -3);
    end
    for (int i = 0; i < drain_beats; i++) begin
      if (case_drain[i][259:257] !== 3'b0) begin
        fail($sformatf("case %s: drain line %0d is missing or malformed", name, i));
        finish_run();
        layer = null;
        return;
      end
      layer.drain.push_back(case_drain[i][256:0]);
    end
    layer.build_drain_tags();

    // the model's drain must follow from its own load stream
    problem = layer.stream_reference(check);
    if (problem != "") fail($sformatf("case %s: %s", name, problem));
    else foreach (check[i])
      if (check[i] !== layer.drain[i]) begin
        fail($sformatf("case %s: drain beat %0d of the case differs from the bench reference", name, i));
        break;
      end
    note($sformatf("case %s loaded: %s, %0d DMA beats, %0d drain beats", name, layer.describe(), dma_beats,
                   drain_beats));
  endtask

  function automatic void queue_layer(pce_layer layer);
    layer.id = layers.size();
    layers.push_back(layer);
    foreach (layer.dma[i])
      dma_queue.push_back('{beat: layer.dma[i], layer: layer.id, index: i, gap: layer.dma_gap[i],
                            serial: serial_count++});
    foreach (layer.drain[i])
      drain_queue.push_back('{beat: layer.drain[i], layer: layer.id, index: i, hold: layer.drain_hold[i],
                              serial: serial_count++});
  endfunction

  task automatic configure(input pce_layer layer);
    reg_write(ADDR_BLOCKS, layer.blocks);
    reg_write(ADDR_IN_GROUPS, layer.in_groups);
    reg_write(ADDR_OUT_GROUPS, layer.out_groups);
    reg_write(ADDR_CHUNK, layer.chunk);
  endtask

  task automatic start_layer(input pce_layer layer);
    reg_write(ADDR_CTRL, {30'b0, irq_en_model, 1'b1}, 1'b0, layer.id);
    note($sformatf("layer %0d %s started: %0d DMA beats, %0d drain beats", layer.id, layer.describe(),
                   layer.dma.size(), layer.drain.size()));
  endtask

  task automatic run_layer(input pce_layer layer);
    configure(layer);
    queue_layer(layer);
    start_layer(layer);
  endtask

  task automatic wait_drained(input pce_layer layer);
    longint start = clk_cycle;
    longint limit = 8 * (layer.issue_cycles() + layer.drain.size()) + 4000;
    if (layer.dropped || layer.drains_taken == layer.drain.size()) return;
    foreach (layer.dma_gap[i]) limit += 2 * layer.dma_gap[i];
    foreach (layer.drain_hold[i]) limit += 2 * layer.drain_hold[i];
    while (!layer.dropped && layer.drains_taken < layer.drain.size()) begin
      @(negedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("layer %0d %s stuck: %0d of %0d DMA beats and %0d of %0d drain beats after %0d cycles",
                       layer.id, layer.name, layer.beats_accepted, layer.dma.size(), layer.drains_taken,
                       layer.drain.size(), limit));
        return;
      end
    end
    if (!layer.dropped)
      note($sformatf("layer %0d %s drained: %0d beats checked", layer.id, layer.name, layer.drain.size()));
  endtask

  // wait for DONE after the last layer
  task automatic wait_done(input string context_text);
    logic [31:0] status;
    wait_status(4'b0111, 4'b0010, 12, context_text, status);
  endtask

  task automatic print_throughput(input pce_layer layer, input string figure, input bit window);
    int first = (layer.blocks >= 3) ? 1 : 0;
    int last = (layer.blocks >= 3) ? layer.blocks - 1 : 1;
    longint macs;
    longint cycles;
    if (layer.blocks < 2 || layer.block_first_cycle[first] < 0 || layer.block_first_cycle[last] < 0) begin
      fail($sformatf("%s: no drain beats to time", figure));
      return;
    end
    macs = layer.macs(first, last - 1);
    cycles = layer.block_first_cycle[last] - layer.block_first_cycle[first];
    note($sformatf("%0d MACs in %0d cycles, blocks %0d to %0d", macs, cycles, first, last - 1));
    $display("FIGURE %s %0.3f", figure, real'(macs) / real'(cycles));
    if (window) begin
      $display("FIGURE workload_start_ns %0.3f", layer.block_first_time[first]);
      $display("FIGURE workload_end_ns %0.3f", layer.block_first_time[last]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    pce_layer layer;
    logic [31:0] id;
    load_case("workload", layer);
    if (layer == null) return;
    if (layer.blocks != 8 || layer.in_groups != 64 || layer.out_groups != 16)
      fail($sformatf("case workload is %s, not B=8 N=64 G=16", layer.describe()));
    reg_read(ADDR_ID, id);
    if (id !== ID_VALUE) fail($sformatf("ID reads 0x%08x, expected 0x%08x", id, ID_VALUE));
    run_layer(layer);
    wait_drained(layer);
    wait_done("after the workload");
    print_throughput(layer, "macs_per_cycle", 1'b1);
    $display("FIGURE lanes %0d", id[7:0]);
  endtask

  task automatic test_g64();
    pce_layer layer;
    load_case("g64", layer);
    if (layer == null) return;
    run_layer(layer);
    wait_drained(layer);
    wait_done("after g64");
    print_throughput(layer, "macs_per_cycle_g64", 1'b0);
  endtask

  // Every next START is written while the layer ahead still runs: that
  // layer's last DMA beat is held back until the START is in.
  task automatic test_layers();
    string names[5] = '{"small_g", "tiny", "mixed", "saturate", "chunks31"};
    pce_layer chain[5];
    logic [31:0] status;
    foreach (names[i]) begin
      load_case(names[i], chain[i]);
      if (chain[i] == null) return;
    end
    foreach (chain[i]) begin
      if (i < 4) chain[i].dma_hold_from = chain[i].dma.size() - 1;
      configure(chain[i]);
      queue_layer(chain[i]);
      start_layer(chain[i]);
      if (i > 0) begin
        expect_status(4'b0101, $sformatf("START of %s behind %s", chain[i].name, chain[i - 1].name));
        chain[i - 1].dma_hold_from = -1;
        wait_drained(chain[i - 1]);
      end
      wait_status(4'b0100, 4'b0000, 12, $sformatf("acceptance of %s", chain[i].name), status);
      if (i < 4) expect_status(4'b0001, $sformatf("%s running", chain[i].name));
    end
    wait_drained(chain[4]);
    wait_done("after the last layer");
  endtask

  function automatic pce_layer random_layer(bench_random source, int number);
    int blocks = source.range(1, 3);
    int in_groups = source.range(1, 8);
    int mode = source.range(0, 9);
    int wide_groups = source.range(32, 64);
    int wide_chunk = source.range(16, 31);
    int narrow_groups = source.range(1, 31);
    int large_chunk = source.range(narrow_groups, 64);
    int middle_groups = source.range(16, 31);
    int small_groups = source.range(2, 40);
    int small_chunk = source.range(1, small_groups - 1);
    bit no_chunk = source.chance(1, 2);
    int out_groups;
    int chunk;
    if (mode < 4) begin
      out_groups = wide_groups;
      chunk = wide_chunk;
    end else if (mode < 7) begin
      out_groups = narrow_groups;
      chunk = no_chunk ? 0 : large_chunk;
    end else if (mode < 9) begin
      out_groups = middle_groups;
      chunk = no_chunk ? 0 : out_groups;
    end else begin
      out_groups = small_groups;
      chunk = small_chunk;
    end
    return own_layer($sformatf("random%0d", number), blocks, in_groups, out_groups, chunk, source);
  endfunction

  task automatic test_random();
    bench_random source = new(64'(seed) * 1000003 + 17);
    pce_layer batch[$];
    logic [31:0] status;
    int count = 7;
    int gap_percent;
    int gap_permille;
    int hold_percent;
    int hold_permille;
    for (int i = 0; i < count; i++) begin
      pce_layer layer;
      if (seed % 2 == 0 && i == 3) layer = own_layer("clamp", 1, 136, 2, 0, source, 1'b1);
      else layer = random_layer(source, i);
      gap_percent = source.range(5, 35);
      gap_permille = source.range(0, 30);
      layer.random_gaps(source, gap_percent, gap_permille, 60);
      hold_percent = source.range(5, 40);
      hold_permille = source.range(0, 30);
      layer.random_holds(source, hold_percent, hold_permille, 100);
      // the START ahead stays pending until the layer before it is drained
      if (i >= 2) wait_drained(batch[i - 2]);
      wait_status(4'b0100, 4'b0000, 12, "PENDING before the next layer", status);
      run_layer(layer);
      batch.push_back(layer);
    end
    foreach (batch[i]) wait_drained(batch[i]);
    wait_done("after the random layers");
  endtask

  // Sweep DMA gaps over the beats of each pass and around every segment
  // hand-over, and drain holds over the cycles of a pass.
  int sweep_dma = 0;
  int sweep_handover = 0;
  int sweep_drain = 0;

  function automatic void place_stalls(pce_layer layer);
    int gap_lengths[7] = '{1, 2, 3, 5, 8, 13, 24};
    int hold_lengths[9] = '{1, 2, 3, 5, 8, 13, 21, 40, 70};
    int pass_first[$];
    int pass_beats[$];
    int segment = 0;
    int unit_first = 0;

    // beats of each pass, and the first beat of every segment
    for (int i = 0; i < layer.dma.size(); i++) begin
      int pass = layer.dma_pass[i];
      if (i == 0 || pass != layer.dma_pass[i - 1]) begin
        pass_first.push_back(i);
        pass_beats.push_back(0);
        if (layer.segment_of_pass(pass) != segment) begin
          int at = i + (sweep_handover % 9) - 4;
          segment = layer.segment_of_pass(pass);
          if (at >= 0 && at < layer.dma.size()) layer.dma_gap[at] = 2 + 4 * (sweep_handover % 5);
          sweep_handover++;
        end
      end
      pass_beats[pass_beats.size() - 1]++;
    end
    foreach (pass_first[p])
      if (p % 3 != 2) begin
        int at = pass_first[p] + sweep_dma % pass_beats[p];
        if (layer.dma_gap[at] == 0) layer.dma_gap[at] = gap_lengths[sweep_dma % 7];
        sweep_dma++;
      end

    // drain holds from the first beat of each unit
    for (int u = 0; u < layer.units; u++) begin
      int groups = layer.unit_groups(u);
      int span = (groups < 16) ? 16 : groups;
      int at = unit_first + sweep_drain % span;
      if (at < layer.drain_hold.size()) layer.drain_hold[at] = hold_lengths[sweep_drain % 9];
      sweep_drain++;
      unit_first += WORD_BEATS * groups;
    end
  endfunction

  task automatic test_stall_points();
    bench_random source = new(64'(seed) * 7 + 3);
    pce_layer layer;
    int shapes[6][4] = '{'{3, 4, 64, 22}, '{4, 5, 16, 0}, '{3, 4, 64, 22}, '{3, 2, 64, 22},
                         '{4, 5, 16, 0}, '{3, 4, 64, 22}};
    foreach (shapes[i]) begin
      layer = own_layer($sformatf("stall%0d", i), shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], source);
      place_stalls(layer);
      run_layer(layer);
      wait_drained(layer);
      wait_done($sformatf("after %s", layer.name));
    end
    note($sformatf("%0d pass gaps, %0d hand-over gaps and %0d drain holds placed", sweep_dma, sweep_handover,
                   sweep_drain));
  endtask

  task automatic test_core_reset();
    bench_random source = new(64'(seed) * 11 + 5);
    pce_layer first = own_layer("running", 3, 6, 16, 0, source);
    pce_layer second = own_layer("fresh", 2, 3, 24, 0, source);
    logic [31:0] status;
    int release_count;
    int flush_count;

    reg_write(ADDR_CTRL, 32'h2);
    run_layer(first);
    while (first.drains_taken < first.drain.size() / 3) @(negedge clk);

    // the next configuration is taken while the layer runs
    configure(second);
    expect_status(4'b0001, "mid-layer");

    note("core reset of 64 cycles");
    release_count = core_release_count;
    flush_count = core_flush_count;
    @(posedge clk);
    core_reset_left = CORE_RESET_CYCLES;
    wait (core_flush_count != flush_count);
    queue_layer(second);
    wait_status(4'b1111, 4'b1000, 8, "during the core reset", status);
    wait (core_release_count != release_count);

    // first pclk cycle after the pin rises
    reg_write(ADDR_CTRL, 32'h1, 1'b1);
    wait_status(4'b1000, 4'b0000, 8, "after the core reset", status);
    if (status[3:0] !== 4'b0000) fail($sformatf("after the core reset: STATUS is %s", status_text(status)));
    reg_expect(ADDR_CTRL, 32'h2, "after the core reset");
    reg_expect(ADDR_BLOCKS, second.blocks, "after the core reset");
    reg_expect(ADDR_IN_GROUPS, second.in_groups, "after the core reset");
    reg_expect(ADDR_OUT_GROUPS, second.out_groups, "after the core reset");
    reg_expect(ADDR_CHUNK, second.chunk, "after the core reset");
    repeat (20) @(negedge clk);

    start_layer(second);
    wait_drained(second);
    wait_done("after the fresh layer");
    check_irq(1'b1, "DONE with IRQ_EN");

    // resets that hit the stalled pipeline
    first = own_layer("starved", 2, 4, 64, 22, source);
    foreach (first.dma_pass[i])
      if (first.dma_pass[i] == first.segment_passes && first.dma_hold_from < 0) first.dma_hold_from = i;
    core_reset_when_stalled(first, "waiting for DMA data", source);
    first = own_layer("blocked", 3, 3, 20, 0, source);
    first.drain_hold[0] = 100000;
    core_reset_when_stalled(first, "waiting for the drain", source);
  endtask

  task automatic core_reset_when_stalled(input pce_layer layer, input string what, input bench_random source);
    pce_layer fresh = own_layer("fresh", 2, 2, 18, 0, source);
    longint last_change;
    int moved = -1;
    run_layer(layer);
    last_change = clk_cycle;

    // wait until both links stop moving
    while (clk_cycle - last_change < 400) begin
      @(negedge clk);
      if (layer.beats_accepted + layer.drains_taken != moved) begin
        moved = layer.beats_accepted + layer.drains_taken;
        last_change = clk_cycle;
      end
    end
    expect_status(4'b0001, $sformatf("layer %s", what));
    note($sformatf("core reset with the layer %s, after %0d of %0d DMA beats and %0d of %0d drain beats", what,
                   layer.beats_accepted, layer.dma.size(), layer.drains_taken, layer.drain.size()));
    core_reset(CORE_RESET_CYCLES);
    check_after_core_reset($sformatf("after the core reset of the layer %s", what));
    run_layer(fresh);
    wait_drained(fresh);
    wait_done("after the fresh layer");
  endtask

  task automatic test_apb_reset();
    bench_random source = new(64'(seed) * 13 + 1);
    pce_layer layer = own_layer("survivor", 4, 8, 16, 0, source);
    pce_layer after = own_layer("after", 1, 2, 5, 0, source);
    logic [31:0] data;
    logic error;
    int waits;

    layer.random_holds(source, 20, 10, 40);
    reg_write(ADDR_CTRL, 32'h2);
    run_layer(layer);
    while (layer.drains_taken < layer.drain.size() / 4) @(negedge clk);

    read_through_apb_reset("BUSY before the reset");

    // DONE stays 0 through the reset, whatever BUSY shows
    note("APB reset of 8 cycles");
    apb_reset(APB_RESET_CYCLES);
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, waits, 1'b1);
    if (waits == 0) fail("read of STATUS in the first cycle after the APB reset does not wait on pready");
    if (data[31:1] !== '0 || error !== 1'b0)
      fail($sformatf("read of STATUS in the first cycle after the APB reset: 0x%08x, pslverr %b", data, error));
    note($sformatf("first access after the APB reset waited %0d cycles", waits));
    reg_expect(ADDR_ID, ID_VALUE, "after the APB reset");

    // read STATUS at each of the first cycles after further resets
    for (int delay = 0; delay < 4; delay++) begin
      apb_reset(APB_RESET_CYCLES);
      repeat (delay) @(negedge pclk);
      apb_transfer(1'b0, ADDR_STATUS, '0, data, error, waits, 1'b1);
      if (layer.drains_taken < layer.drain.size() && (data[31:1] !== '0 || error !== 1'b0))
        fail($sformatf("read of STATUS %0d cycles after the APB reset: 0x%08x, pslverr %b", delay, data, error));
    end
    reg_expect(ADDR_CTRL, 32'h0, "after the APB reset");
    reg_expect(ADDR_BLOCKS, 32'h0, "after the APB reset");
    reg_expect(ADDR_IN_GROUPS, 32'h0, "after the APB reset");
    reg_expect(ADDR_OUT_GROUPS, 32'h0, "after the APB reset");
    reg_expect(ADDR_CHUNK, 32'h0, "after the APB reset");
    if (layer.drains_taken < layer.drain.size()) expect_status(4'b0001, "running layer after the APB reset");

    wait_drained(layer);
    wait_done("after the surviving layer");
    read_through_apb_reset("DONE before the reset");
    begin
      logic [31:0] status;
      wait_status(4'b0111, 4'b0010, 4, "DONE after the held read", status);
    end
    check_irq(1'b0, "DONE without IRQ_EN");
    reg_write(ADDR_CTRL, 32'h2);
    check_irq(1'b1, "DONE with IRQ_EN");

    // write first after a second reset
    apb_reset(APB_RESET_CYCLES);
    apb_transfer(1'b1, ADDR_BLOCKS, 32'd5, data, error, waits, 1'b1);
    if (waits == 0 || error !== 1'b0)
      fail($sformatf("write in the first cycle after the APB reset: %0d waits, pslverr %b", waits, error));
    reg_expect(ADDR_BLOCKS, 32'd5, "write after the APB reset");
    expect_status(4'b0010, "DONE after the second APB reset");
    check_irq(1'b0, "DONE after the APB reset");

    run_layer(after);
    wait_drained(after);
    wait_done("after the last layer");
  endtask

  // clk cycles from the START write to a STATUS read with BUSY 1
  task automatic measure_start_crossing(input bench_random source, output int cycles);
    pce_layer layer = own_layer("crossing", 1, 1, 1, 0, source);
    logic [31:0] status;
    layer.dma_hold_from = 0;
    run_layer(layer);
    cycles = -1;
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (status[BUSY]) begin
        cycles = int'(clk_cycle - start_done_cycle);
        break;
      end
    end
    if (cycles < 0) begin
      fail("BUSY never reads 1 after a START");
      cycles = 30;
    end
    layer.dma_hold_from = -1;
    wait_drained(layer);
    wait_done("after the crossing layer");
    note($sformatf("START to BUSY read: %0d clk cycles", cycles));
  endtask

  task automatic check_after_core_reset(input string context_text);
    logic [31:0] status;
    wait_status(4'b1000, 4'b0000, 8, context_text, status);
    if (status[3:0] !== 4'b0000) fail($sformatf("%s: STATUS is %s", context_text, status_text(status)));
    repeat (16) @(negedge clk);
    expect_status(4'b0000, context_text);
  endtask

  // Layer A runs with its last drain beat held and layer B waits behind it
  // with its START pending.  The APB reset falls the given number of pclk
  // cycles after the release of that beat, which ends A (negative: before).
  // B must then run completely or not at all.
  task automatic pending_start_trial(input int offset, input bench_random source, output bit ran);
    pce_layer ahead = own_layer($sformatf("ahead%0d", offset), 1, 2, 3, 0, source);
    pce_layer pending = own_layer($sformatf("pending%0d", offset), 1, 3, 5, 2, source);
    string context_text = $sformatf("APB reset %0d pclk cycles from the end of the layer ahead", offset);
    int apb_count;

    ahead.drain_hold_from = ahead.drain.size() - 1;
    run_layer(ahead);
    while (ahead.drains_taken < ahead.drain.size() - 1 || drn_valid !== 1'b1) @(negedge clk);
    configure(pending);
    queue_layer(pending);
    start_layer(pending);
    expect_status(4'b0101, $sformatf("%s: START behind the held layer", context_text));

    // place the reset and the end of A
    apb_count = apb_release_count;
    @(negedge pclk);
    if (offset < 0) begin
      presetn = 1'b0;
      apb_reset_left = APB_RESET_CYCLES;
      irq_en_model = 1'b0;
      repeat (-offset) @(negedge pclk);
      ahead.drain_hold_from = -1;
    end else begin
      ahead.drain_hold_from = -1;
      repeat (offset) @(negedge pclk);
      presetn = 1'b0;
      apb_reset_left = APB_RESET_CYCLES;
      irq_en_model = 1'b0;
    end
    wait (apb_release_count != apb_count);
    repeat (4) @(negedge pclk);
    wait_drained(ahead);
    repeat (200) @(negedge clk);

    // judge B
    ran = pending.beats_accepted > 0;
    if (ran) begin
      wait_drained(pending);
      wait_done($sformatf("%s: after the pending layer", context_text));
    end else begin
      expect_status(4'b0010, $sformatf("%s: pending layer not run", context_text));
      repeat (200) @(negedge clk);
      if (pending.beats_accepted != 0)
        fail($sformatf("%s: the pending layer took a DMA beat after STATUS showed it dropped", context_text));
      drop_layer(pending);
    end
    if (ran) note($sformatf("%s: pending layer ran", context_text));
    else note($sformatf("%s: pending layer not run", context_text));
    reg_expect(ADDR_BLOCKS, 32'h0, context_text);
    reg_expect(ADDR_OUT_GROUPS, 32'h0, context_text);
  endtask

  task automatic test_reset_cross();
    bench_random source = new(64'(seed) * 17 + 9);
    pce_layer layer;
    pce_layer tiny;
    logic [31:0] status;
    int crossing;
    int release_count;
    int apb_count;

    measure_start_crossing(source, crossing);

    // core reset at every offset
    for (int offset = 0; offset <= crossing + 2; offset++) begin
      layer = own_layer($sformatf("core%0d", offset), 1, 1, 1, 0, source);
      release_count = core_release_count;
      queue_layer(layer);
      sweep_core = 1'b1;
      sweep_offset = offset;
      start_layer(layer);
      sweep_core = 1'b0;
      wait (core_release_count != release_count);
      check_after_core_reset($sformatf("core reset %0d cycles after START", offset));
      tiny = own_layer("tiny", 1, 1, 1, 0, source);
      queue_layer(tiny);
      start_layer(tiny);
      wait_drained(tiny);
      wait_done("after the core reset trial");
    end

    // APB reset at every offset, with the START pending
    for (int offset = 0; offset <= crossing + 2; offset++) begin
      bit ran;
      layer = own_layer($sformatf("apb%0d", offset), 1, 2, 3, 2, source);
      configure(layer);
      queue_layer(layer);
      apb_count = apb_release_count;
      sweep_apb = 1'b1;
      sweep_offset = offset;
      start_layer(layer);
      sweep_apb = 1'b0;
      wait (apb_release_count != apb_count);
      repeat (4) @(negedge pclk);
      wait_status(4'b0100, 4'b0000, 8, $sformatf("APB reset %0d cycles after START", offset), status);
      ran = status[BUSY] || status[DONE] || layer.beats_accepted > 0;
      if (ran) begin
        note($sformatf("layer %s ran through the APB reset", layer.name));
        wait_drained(layer);
      end else begin
        note($sformatf("layer %s was dropped by the APB reset", layer.name));
        drop_layer(layer);
      end
      reg_expect(ADDR_BLOCKS, 32'h0, "after the APB reset");
      reg_expect(ADDR_OUT_GROUPS, 32'h0, "after the APB reset");
      tiny = own_layer("tiny", 1, 1, 1, 0, source);
      run_layer(tiny);
      wait_drained(tiny);
      wait_done("after the APB reset trial");
    end

    // both resets at once
    for (int trial = 0; trial < 3; trial++) begin
      int offset;
      offset = source.range(0, crossing);
      layer = own_layer($sformatf("both%0d", trial), 1, 2, 3, 2, source);
      configure(layer);
      queue_layer(layer);
      release_count = core_release_count;
      apb_count = apb_release_count;
      sweep_core = 1'b1;
      sweep_apb = 1'b1;
      sweep_offset = offset;
      start_layer(layer);
      sweep_core = 1'b0;
      sweep_apb = 1'b0;
      wait (core_release_count != release_count && apb_release_count != apb_count);
      check_after_core_reset($sformatf("both resets %0d cycles after START", offset));
      reg_expect(ADDR_CTRL, 32'h0, "after both resets");
      reg_expect(ADDR_BLOCKS, 32'h0, "after both resets");
      reg_expect(ADDR_IN_GROUPS, 32'h0, "after both resets");
      tiny = own_layer("tiny", 1, 1, 1, 0, source);
      run_layer(tiny);
      wait_drained(tiny);
      wait_done("after both resets");
    end

    // APB reset around the end of a layer, with the next START pending
    begin
      int ran_count = 0;
      int dropped_count = 0;
      for (int offset = -8; offset <= 3; offset++) begin
        bit ran;
        pending_start_trial(offset, source, ran);
        if (ran) ran_count++;
        else dropped_count++;
      end
      note($sformatf("pending START through an APB reset: %0d offsets, layer ran in %0d, not run in %0d",
                     ran_count + dropped_count, ran_count, dropped_count));
      if (ran_count == 0 || dropped_count == 0) fail("the pending START sweep reached only one outcome");
      tiny = own_layer("tiny", 1, 1, 1, 0, source);
      run_layer(tiny);
      wait_drained(tiny);
      wait_done("after the pending START sweep");
    end
  endtask

  // Time a layer in unequal chunks.  With N >= S the first segment of every
  // block holds S * (Cm - G_last) more index words than the segment before it
  // has operations, and the issue waits for exactly those.
  task automatic unequal_layer(input int blocks, input int in_groups, input int out_groups, input int chunk,
                               input bench_random source, output pce_layer layer);
    int last_groups;
    longint lost;
    longint expected_cycles;
    longint cycles;
    layer = own_layer($sformatf("unequal_n%0d", in_groups), blocks, in_groups, out_groups, chunk, source);
    last_groups = out_groups - (layer.chunks - 1) * layer.chunk_groups;
    lost = longint'(layer.segment_passes) * (layer.chunk_groups - last_groups);
    run_layer(layer);
    wait_drained(layer);
    wait_done($sformatf("after %s", layer.name));

    // compare the steady blocks
    cycles = layer.block_first_cycle[blocks - 1] - layer.block_first_cycle[1];
    expected_cycles = longint'(blocks - 2) * (longint'(in_groups) * out_groups + lost);
    note($sformatf("%s: %0d cycles for blocks 1 to %0d, %0d expected with %0d lost a block (S %0d, chunks of %0d and %0d)",
                   layer.describe(), cycles, blocks - 2, expected_cycles, lost, layer.segment_passes,
                   layer.chunk_groups, last_groups));
    if (cycles < expected_cycles - 2 || cycles > expected_cycles + 2)
      fail($sformatf("%s: %0d cycles for blocks 1 to %0d, expected %0d", layer.describe(), cycles, blocks - 2,
                     expected_cycles));
  endtask

  task automatic test_unequal();
    bench_random source = new(64'(seed) * 23 + 11);
    pce_layer layer;

    // G = 33 splits only into 17 and 16, and N = S = 15 loses the largest share
    unequal_layer(6, 15, 33, 17, source, layer);
    print_throughput(layer, "macs_per_cycle_unequal", 1'b0);

    // the same G, and G = 47 in 24 and 23, at N = 64
    unequal_layer(3, 64, 33, 17, source, layer);
    unequal_layer(3, 64, 47, 24, source, layer);
  endtask

  task automatic test_idle();
    pce_layer layer;
    realtime start;
    load_case("tiny", layer);
    if (layer == null) return;
    configure(layer);
    reg_write(ADDR_CTRL, 32'h2);
    @(posedge clk);
    start = $realtime;
    repeat (2000) @(posedge clk);
    $display("FIGURE idle_start_ns %0.3f", start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    expect_status(4'b0000, "after the idle window");
    queue_layer(layer);
    start_layer(layer);
    wait_drained(layer);
    wait_done("after tiny");
    check_irq(1'b1, "DONE with IRQ_EN");
  endtask

  task automatic check_registers(input logic [31:0] ctrl, input logic [31:0] config_values[4],
                                 input string context_text);
    reg_expect(ADDR_ID, ID_VALUE, context_text);
    reg_expect(ADDR_CTRL, ctrl, context_text);
    reg_expect(ADDR_BLOCKS, config_values[0], context_text);
    reg_expect(ADDR_IN_GROUPS, config_values[1], context_text);
    reg_expect(ADDR_OUT_GROUPS, config_values[2], context_text);
    reg_expect(ADDR_CHUNK, config_values[3], context_text);
  endtask

  task automatic test_apb_errors();
    bench_random source = new(64'(seed) * 19 + 7);
    logic [11:0] config_addr[4] = '{ADDR_BLOCKS, ADDR_IN_GROUPS, ADDR_OUT_GROUPS, ADDR_CHUNK};
    logic [31:0] config_mask[4] = '{32'hFFFF, 32'hFFF, 32'h7F, 32'h7F};
    logic [31:0] values[4] = '{0, 0, 0, 0};
    logic [11:0] unmapped[8] = '{12'h00C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] unaligned[8] = '{12'h001, 12'h002, 12'h007, 12'h009, 12'h011, 12'h016, 12'h01B, 12'h01F};
    int invalid[7][4] = '{'{0, 1, 1, 0}, '{1, 0, 1, 0}, '{1, 1, 0, 0}, '{1, 1, 65, 0}, '{1, 1, 127, 0},
                          '{1, 1, 4, 65}, '{1, 1, 4, 127}};
    logic [31:0] data;
    logic [31:0] status;
    pce_layer held;
    pce_layer pending;
    pce_layer edge_layer;

    note("reset values");
    check_registers(32'h0, values, "reset value");
    expect_status(4'b0000, "reset value");

    note("read and write behaviour");
    foreach (config_addr[i]) begin
      logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
      foreach (patterns[j]) begin
        reg_write(config_addr[i], patterns[j]);
        reg_expect(config_addr[i], patterns[j] & config_mask[i], "read back");
      end
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h2, "CTRL with START 0");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared");
    reg_write(ADDR_CTRL, 32'h2);
    values = '{32'd3, 32'd2, 32'd9, 32'd5};
    foreach (config_addr[i]) reg_write(config_addr[i], values[i]);

    note("refused addresses and writes");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (unaligned[i]) begin
      reg_read(unaligned[i], data, 1'b1);
      reg_write(unaligned[i], 32'hFFFF_FFFF, 1'b1);
    end
    reg_write(ADDR_ID, 32'h0, 1'b1);
    reg_write(ADDR_STATUS, 32'hF, 1'b1);
    check_registers(32'h2, values, "after refused writes");
    expect_status(4'b0000, "after refused writes");

    note("refused START");
    foreach (invalid[i]) begin
      foreach (config_addr[j]) reg_write(config_addr[j], invalid[i][j]);
      reg_write(ADDR_CTRL, 32'h1, 1'b1);
      reg_expect(ADDR_CTRL, 32'h2, "refused START");
      expect_status(4'b0000, $sformatf("START refused with B %0d N %0d G %0d C %0d", invalid[i][0],
                                       invalid[i][1], invalid[i][2], invalid[i][3]));
    end
    repeat (20) @(negedge clk);

    note("largest G and C");
    edge_layer = own_layer("edge", 1, 1, 64, 64, source);
    run_layer(edge_layer);
    wait_drained(edge_layer);
    wait_done("after G 64 C 64");
    check_irq(1'b1, "DONE with IRQ_EN");
    reg_write(ADDR_CTRL, 32'h0);
    check_irq(1'b0, "DONE without IRQ_EN");
    reg_write(ADDR_CTRL, 32'h2);
    check_irq(1'b1, "DONE with IRQ_EN again");

    note("writes while PENDING");
    held = own_layer("held", 1, 3, 8, 0, source);
    pending = own_layer("pending", 2, 2, 17, 0, source);
    held.dma_hold_from = 0;
    run_layer(held);
    wait_status(4'b0101, 4'b0001, 12, "held layer accepted", status);
    check_irq(1'b0, "DONE cleared by the next start");
    configure(pending);
    queue_layer(pending);
    start_layer(pending);
    expect_status(4'b0101, "START behind a running layer");
    foreach (config_addr[i]) reg_write(config_addr[i], 32'h1, 1'b1);
    reg_write(ADDR_CTRL, 32'h3, 1'b1);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written while PENDING");
    reg_write(ADDR_CTRL, 32'h2);
    check_registers(32'h2, '{pending.blocks, pending.in_groups, pending.out_groups, pending.chunk},
                    "after refused writes while PENDING");
    expect_status(4'b0101, "after refused writes while PENDING");
    held.dma_hold_from = -1;
    wait_drained(held);
    wait_drained(pending);
    wait_done("after the pending layer");
    check_irq(1'b1, "DONE with IRQ_EN");

    note("START while CORE_RESET");
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_status(4'b1000, 4'b1000, 10, "CORE_RESET during the core reset", status);
        reg_write(ADDR_CTRL, 32'h3, 1'b1);
      end
    join
    check_after_core_reset("after the core reset");
    check_irq(1'b0, "DONE cleared by the core reset");
    reg_expect(ADDR_CTRL, 32'h2, "after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    noise = new(64'(seed) + 99);
    note($sformatf("test %s, seed %0d", test_name, seed));

    // both resets from time 0
    wait (core_release_count > 0 && apb_release_count > 0);
    repeat (4) @(negedge pclk);
    note("resets released");

    case (test_name)
      "workload": test_workload();
      "g64": test_g64();
      "layers": test_layers();
      "random": test_random();
      "stall_points": test_stall_points();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_cross": test_reset_cross();
      "unequal": test_unequal();
      "idle": test_idle();
      "apb_errors": test_apb_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // offer a beat that no layer owns
    dma_poison = 1'b1;
    repeat (40) @(negedge clk);
    for (int i = 0; i < layers.size(); i++)
      if (!layers[i].dropped && (layers[i].beats_accepted != layers[i].dma.size() ||
                                 layers[i].drains_taken != layers[i].drain.size()))
        fail($sformatf("layer %0d %s ends with %0d of %0d DMA beats and %0d of %0d drain beats", i,
                       layers[i].name, layers[i].beats_accepted, layers[i].dma.size(), layers[i].drains_taken,
                       layers[i].drain.size()));
    finish_run();
  end

endmodule
