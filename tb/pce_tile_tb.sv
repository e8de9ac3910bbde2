// Bluefin-PCE tile testbench

module pce_tile_tb;

  import pce_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int RESET_CYCLES = 8;

  typedef struct packed {
    logic                  idx_valid;
    logic [IDX_BITS-1:0]   idx_word;
    logic                  idx_bank;
    logic                  ref_valid;
    logic [3:0]            ref_entry;
    logic                  ref_bank;
    logic [LANE_BYTES-1:0] ref_data;
    logic                  act_load;
    logic [LANE_BYTES-1:0] act_data;
  } tile_op_t;

  // tile ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic idx_valid = 1'b0;
  logic [IDX_BITS-1:0] idx_word = '0;
  logic idx_bank = 1'b0;
  logic ref_valid = 1'b0;
  logic [3:0] ref_entry = '0;
  logic ref_bank = 1'b0;
  logic [LANE_BYTES-1:0] ref_data = '0;
  logic act_load = 1'b0;
  logic [LANE_BYTES-1:0] act_data = '0;
  logic [PSUM_PORT-1:0] psum_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  pce_tile dut (
    .clk,
    .rst_n,
    .stall,
    .idx_valid,
    .idx_word,
    .idx_bank,
    .ref_valid,
    .ref_entry,
    .ref_bank,
    .ref_data,
    .act_load,
    .act_data,
    .psum_data,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // run state
  string test_name = "random";
  int seed = 1;
  longint op_target = 30000;
  int stall_max = 12;
  int stall_percent = 15;
  int errors = 0;
  longint cycle_count = 0;
  longint ops_taken = 0;
  longint sums_checked = 0;
  longint holds_checked = 0;
  longint stall_cycles = 0;
  bit judging = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock, verdict and watchdog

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

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    note($sformatf("%0d cycles, %0d operations taken, %0d stalled cycles", cycle_count, ops_taken,
                   stall_cycles));
    note($sformatf("%0d sums compared, %0d holds checked, %0d errors", sums_checked, holds_checked,
                   errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    note($sformatf("ERROR: %s", message));
    if (errors >= ERROR_LIMIT) begin
      note($sformatf("stopping after %0d errors", errors));
      finish_run();
    end
  endfunction

  real watchdog_us = 200.0;

  initial begin : watchdog
    void'($value$plusargs("timeout_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s did not finish within %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Random source

  // xorshift, so that every simulator draws the same stream
  class bench_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5EED_0001;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit coin();
      return next() % 2 == 1;
    endfunction

    function logic [IDX_BITS-1:0] index_word();
      logic [IDX_BITS-1:0] word;
      for (int i = 0; i < IDX_BITS; i += 32) word[i +: 32] = next();
      return word;
    endfunction

    function logic [LANE_BYTES-1:0] bytes();
      logic [LANE_BYTES-1:0] value;
      for (int i = 0; i < LANE_BYTES; i += 32) value[i +: 32] = next();
      return value;
    endfunction

    // every field random, valid flags included
    function tile_op_t noise();
      tile_op_t op;
      op.idx_valid = coin();
      op.idx_word = index_word();
      op.idx_bank = coin();
      op.ref_valid = coin();
      op.ref_entry = 4'(next());
      op.ref_bank = coin();
      op.ref_data = bytes();
      op.act_load = coin();
      op.act_data = bytes();
      return op;
    endfunction

    // random data with no valid flag
    function tile_op_t idle();
      tile_op_t op = noise();
      op.idx_valid = 1'b0;
      op.ref_valid = 1'b0;
      op.act_load = 1'b0;
      return op;
    endfunction

    function tile_op_t compute(logic bank, logic [IDX_BITS-1:0] word);
      tile_op_t op = idle();
      op.idx_valid = 1'b1;
      op.idx_bank = bank;
      op.idx_word = word;
      return op;
    endfunction

    function tile_op_t refresh(logic bank, int entry);
      tile_op_t op = idle();
      op.ref_valid = 1'b1;
      op.ref_bank = bank;
      op.ref_entry = 4'(entry);
      return op;
    endfunction

    function tile_op_t load();
      tile_op_t op = idle();
      op.act_load = 1'b1;
      return op;
    endfunction

    // any legal mix of the three parts
    function tile_op_t legal_mix();
      tile_op_t op = noise();
      if (op.idx_valid && op.ref_valid && op.idx_bank == op.ref_bank) op.ref_bank = !op.idx_bank;
      if (op.act_load && op.ref_valid && op.ref_entry == 0) op.act_load = 1'b0;
      return op;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reference model of the tile ports

  class tile_model;
    int table_value [2][LANES][ENTRIES];
    bit table_known [2][LANES][ENTRIES];
    int act_next_value [LANES];
    int act_cur_value [LANES];
    bit act_next_known [LANES];
    bit act_cur_known [LANES];
    tile_op_t input_stage;
    bit sum_stage_valid;
    bit sum_stage_known;
    logic [PSUM_PORT-1:0] sum_stage;
    logic [PSUM_PORT-1:0] psum_expected;
    bit psum_known;
    bit rst_n_seen;
    bit reset_edge;
    int undefined_reads;

    function new();
      input_stage = '0;
      sum_stage_valid = 1'b0;
      sum_stage_known = 1'b0;
      sum_stage = '0;
      psum_expected = '0;
      psum_known = 1'b0;
      rst_n_seen = 1'b1;
      reset_edge = 1'b0;
      undefined_reads = 0;
      foreach (table_value[b, l, e]) table_value[b][l][e] = 0;
      foreach (act_next_value[l]) begin
        act_next_value[l] = 0;
        act_cur_value[l] = 0;
      end
      forget();
    endfunction

    // the reset leaves the table and the activations undefined
    function void forget();
      foreach (table_known[b, l, e]) table_known[b][l][e] = 1'b0;
      foreach (act_next_known[l]) begin
        act_next_known[l] = 1'b0;
        act_cur_known[l] = 1'b0;
      end
    endfunction

    // sums of an index word over one bank as the table stands
    function logic [PSUM_PORT-1:0] sums(logic bank, logic [IDX_BITS-1:0] word, output bit known);
      logic [PSUM_PORT-1:0] result = '0;
      known = 1'b1;
      for (int o = 0; o < OUTS; o++) begin
        int total = 0;
        for (int l = 0; l < LANES; l++) begin
          int entry = int'(word[4*(LANES*o + l) +: 4]);
          total += table_value[bank][l][entry];
          if (!table_known[bank][l][entry]) known = 1'b0;
        end
        result[PSUM_BITS*o +: PSUM_BITS] = PSUM_BITS'(total);
      end
      return result;
    endfunction

    // writes of the operation in the input stage, repeated at every edge
    function void writes(tile_op_t op);
      int next_value [LANES] = act_next_value;
      int cur_value [LANES] = act_cur_value;
      bit next_known [LANES] = act_next_known;
      bit cur_known [LANES] = act_cur_known;
      for (int l = 0; l < LANES; l++) begin
        if (op.act_load) begin
          next_value[l] = int'($signed(op.act_data[8*l +: 8]));
          next_known[l] = 1'b1;
        end
        if (op.ref_valid) begin
          int held = op.ref_entry == 0 ? act_next_value[l] : act_cur_value[l];
          bit held_known = op.ref_entry == 0 ? act_next_known[l] : act_cur_known[l];
          table_value[op.ref_bank][l][op.ref_entry] = int'($signed(op.ref_data[8*l +: 8])) * held;
          table_known[op.ref_bank][l][op.ref_entry] = held_known;
          if (op.ref_entry == 0) begin
            cur_value[l] = act_next_value[l];
            cur_known[l] = act_next_known[l];
          end
        end
      end
      act_next_value = next_value;
      act_cur_value = cur_value;
      act_next_known = next_known;
      act_cur_known = cur_known;
    endfunction

    // one rising edge; returns 1 when the edge completes a compute operation
    function bit step(tile_op_t inputs, logic stall, logic rst_n, logic test_mode);
      bit in_reset = rst_n_seen == 1'b0 && test_mode !== 1'b1;
      bit advancing = stall === 1'b0;
      bit completed = 1'b0;
      reset_edge = test_mode !== 1'b1 && (rst_n_seen == 1'b0 || rst_n !== 1'b1);
      rst_n_seen = rst_n === 1'b1;
      if (in_reset) begin
        input_stage.idx_valid = 1'b0;
        input_stage.ref_valid = 1'b0;
        input_stage.act_load = 1'b0;
        sum_stage_valid = 1'b0;
        psum_known = 1'b0;
        forget();
        return 1'b0;
      end
      if (advancing) begin
        if (sum_stage_valid) begin
          psum_expected = sum_stage;
          psum_known = sum_stage_known;
          completed = 1'b1;
        end
        sum_stage_valid = input_stage.idx_valid;
        if (input_stage.idx_valid) begin
          bit known;
          sum_stage = sums(input_stage.idx_bank, input_stage.idx_word, known);
          sum_stage_known = known;
          if (!known) undefined_reads++;
        end
      end
      writes(input_stage);
      if (advancing) input_stage = inputs;
      return completed;
    endfunction
  endclass

  bench_random rng = new(1);
  tile_model model = new();
  logic [PSUM_PORT-1:0] psum_seen = '0;

  function automatic string sums_text(logic [PSUM_PORT-1:0] sums);
    string text = "";
    for (int o = 0; o < OUTS; o++)
      text = {text, $sformatf(" %0d", $signed(sums[PSUM_BITS*o +: PSUM_BITS]))};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle check

  bit edge_completed = 1'b0;
  bit edge_stalled = 1'b0;
  bit edge_in_reset = 1'b0;

  // step the model at the rising edge; the bench changes inputs only at falling edges
  always @(posedge clk) begin : model_step
    edge_stalled = stall === 1'b1;
    edge_completed = model.step({idx_valid, idx_word, idx_bank, ref_valid, ref_entry, ref_bank, ref_data,
                                 act_load, act_data}, stall, rst_n, test_mode);
    edge_in_reset = model.reset_edge;
  end

  always @(negedge clk) begin : port_check
    cycle_count++;
    if (edge_stalled) stall_cycles++;
    if (model.undefined_reads > 0) begin
      fail("bench: a compute operation reads an undefined table entry");
      model.undefined_reads = 0;
    end
    // psum_data is free while rst_n or the tile's own reset register is low
    if (judging && !edge_in_reset) begin
      if (edge_completed && model.psum_known) begin
        sums_checked++;
        if (psum_data !== model.psum_expected)
          fail($sformatf("psum_data after a completing edge: expected%s, got%s",
                         sums_text(model.psum_expected), sums_text(psum_data)));
      end else if (!edge_completed) begin
        holds_checked++;
        if (psum_data !== psum_seen)
          fail($sformatf("psum_data changed at an edge that completes no compute: was%s, now%s (stall %b)",
                         sums_text(psum_seen), sums_text(psum_data), edge_stalled));
      end
    end
    psum_seen = psum_data;
  end

  task automatic cycle();
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus

  function automatic void drive(tile_op_t op);
    {idx_valid, idx_word, idx_bank, ref_valid, ref_entry, ref_bank, ref_data, act_load, act_data} = op;
    scan_in = TILE_CHAINS'(rng.next());
  endfunction

  function automatic bit legal(tile_op_t op);
    if (op.idx_valid && op.ref_valid && op.idx_bank == op.ref_bank) return 1'b0;
    if (op.act_load && op.ref_valid && op.ref_entry == 0) return 1'b0;
    return 1'b1;
  endfunction

  // hold the tile with random inputs
  task automatic stall_for(int cycles);
    stall = 1'b1;
    repeat (cycles) begin
      drive(rng.noise());
      cycle();
    end
    stall = 1'b0;
  endtask

  task automatic random_stall();
    if (rng.chance(stall_percent)) stall_for(1 + rng.below(stall_max));
  endtask

  // present one operation at an advancing edge
  task automatic take(tile_op_t op);
    if (!legal(op)) fail("bench: illegal operation generated");
    stall = 1'b0;
    drive(op);
    cycle();
    ops_taken++;
  endtask

  task automatic issue(tile_op_t op);
    random_stall();
    take(op);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) take(rng.idle());
  endtask

  // let every operation in flight complete
  task automatic settle();
    idle(4);
  endtask

  task automatic reset_tile(int low_cycles);
    stall = 1'b0;
    rst_n = 1'b0;
    repeat (low_cycles) begin
      drive(rng.idle());
      cycle();
    end
    rst_n = 1'b1;
    repeat (3) begin
      drive(rng.idle());
      cycle();
    end
  endtask

  // load activations and refresh every entry of both banks
  task automatic fill_table();
    for (int b = 0; b < 2; b++) begin
      issue(rng.load());
      issue(rng.idle());
      for (int e = 0; e < ENTRIES; e++) issue(rng.refresh(b == 1, e));
    end
  endtask

  int word_tries = 64;

  // an index word whose sums differ from what psum_data shows
  function automatic logic [IDX_BITS-1:0] fresh_word(logic bank, output logic [PSUM_PORT-1:0] sums,
                                                       input logic [PSUM_PORT-1:0] avoid = '0);
    logic [IDX_BITS-1:0] word;
    bit known;
    int tries = 0;
    do begin
      word = rng.index_word();
      sums = model.sums(bank, word, known);
      tries++;
    end while (!(known && sums !== model.psum_expected && sums !== avoid) && tries < word_tries);
    if (tries >= word_tries) fail("bench: no index word gives new sums");
    return word;
  endfunction

  function automatic void expect_sums(logic [PSUM_PORT-1:0] sums, string what);
    if (psum_data !== sums)
      fail($sformatf("%s: expected%s, got%s", what, sums_text(sums), sums_text(psum_data)));
  endfunction

  // ---------------------------------------------------------------------------
  // Random operation streams

  bit pass_bank = 1'b0;

  // passes as the engine issues them: read one bank, refresh the other
  task automatic run_passes(int passes);
    repeat (passes) begin
      int groups = 1 + rng.below(24);
      int load_at = 1 + 2 * rng.below(4);
      int ops = groups > ENTRIES ? groups : ENTRIES;
      for (int i = 0; i < ops; i++) begin
        tile_op_t op = rng.idle();
        if (i < groups) begin
          op.idx_valid = 1'b1;
          op.idx_bank = pass_bank;
        end
        if (i < ENTRIES) begin
          op.ref_valid = 1'b1;
          op.ref_bank = !pass_bank;
          op.ref_entry = 4'(i);
        end
        op.act_load = i == load_at;
        issue(op);
      end
      pass_bank = !pass_bank;
    end
  endtask

  // any legal mix of the three parts
  task automatic run_free(int ops);
    repeat (ops) issue(rng.legal_mix());
  endtask

  task automatic run_single_kind(int ops);
    int kind = rng.below(2);
    repeat (ops) begin
      if (kind == 0) issue(rng.refresh(rng.coin(), rng.below(ENTRIES)));
      else issue(rng.load());
    end
  endtask

  task automatic test_random();
    longint next_report = 2000;
    note($sformatf("random: %0d operations, stalls of 1 to %0d cycles before %0d%% of them", op_target,
                   stall_max, stall_percent));
    fill_table();
    while (ops_taken < op_target) begin
      int choice = rng.below(20);
      if (choice < 8) run_passes(1 + rng.below(3));
      else if (choice < 14) run_free(10 + rng.below(60));
      else if (choice < 16) idle(10 + rng.below(150));
      else if (choice < 18) run_single_kind(5 + rng.below(30));
      else stall_for(20 + rng.below(60));
      if (ops_taken >= next_report) begin
        note($sformatf("random: %0d operations, %0d sums compared", ops_taken, sums_checked));
        next_report += 2000;
      end
    end
    settle();
    if (sums_checked < op_target / 4)
      fail($sformatf("only %0d sums were compared", sums_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Directed checks

  // psum_data holds through idle time, stalls, refresh-only and load-only runs
  task automatic check_holds();
    logic [PSUM_PORT-1:0] sums;
    logic [IDX_BITS-1:0] word;
    note("holds: idle, stalled, refresh-only and load-only stretches");
    word = fresh_word(1'b0, sums);
    take(rng.compute(1'b0, word));
    settle();
    expect_sums(sums, "holds: first compute");
    idle(300);
    stall_for(150);
    for (int i = 0; i < 40; i++) issue(rng.refresh(i % 2 == 1, rng.below(ENTRIES)));
    for (int i = 0; i < 20; i++) issue(rng.load());
    for (int i = 0; i < 20; i++) begin
      take(rng.refresh(1'b1, 1 + rng.below(ENTRIES - 1)));
      stall_for(1 + rng.below(4));
    end
    idle(100);
    expect_sums(sums, "holds: after the stretches");
  endtask

  // a compute alone reaches an idle tile after a long idle time
  task automatic check_compute_after_idle();
    logic [PSUM_PORT-1:0] sums;
    logic [PSUM_PORT-1:0] sums_second;
    logic [IDX_BITS-1:0] word;
    logic [IDX_BITS-1:0] word_second;
    logic bank;

    note("compute after idle: plain");
    bank = 1'b1;
    idle(200);
    word = fresh_word(bank, sums);
    take(rng.compute(bank, word));
    idle(2);
    expect_sums(sums, "compute after idle, plain");

    note("compute after idle: stalled in flight");
    bank = 1'b0;
    idle(200);
    word = fresh_word(bank, sums);
    take(rng.compute(bank, word));
    stall_for(5);
    take(rng.idle());
    stall_for(3);
    take(rng.idle());
    expect_sums(sums, "compute after idle, stalled in flight");

    note("compute after idle: stall held through the idle time");
    bank = 1'b1;
    stall_for(200);
    word = fresh_word(bank, sums);
    take(rng.compute(bank, word));
    idle(2);
    expect_sums(sums, "compute after idle, stall held before");

    note("compute after idle: two in a row");
    idle(200);
    word = fresh_word(1'b0, sums);
    take(rng.compute(1'b0, word));
    word_second = fresh_word(1'b1, sums_second, sums);
    take(rng.compute(1'b1, word_second));
    take(rng.idle());
    expect_sums(sums, "compute after idle, first of two");
    take(rng.idle());
    expect_sums(sums_second, "compute after idle, second of two");
    idle(20);
  endtask

  // only the named entry of a bank is written
  task automatic check_partial_refresh();
    for (int round = 0; round < 8; round++) begin
      logic bank = round % 2 == 1;
      bit refreshed [ENTRIES];
      int kept [$];
      int written [$];
      int count = 1 + rng.below(6);
      note($sformatf("partial refresh: round %0d, bank %0d", round, bank));

      // refresh a few entries with new data
      foreach (refreshed[e]) refreshed[e] = 1'b0;
      if (round >= 4) begin
        issue(rng.load());
        issue(rng.idle());
      end
      while (count > 0) begin
        int entry = round < 4 ? 1 + rng.below(ENTRIES - 1) : rng.below(ENTRIES);
        if (!refreshed[entry]) begin
          refreshed[entry] = 1'b1;
          count--;
          issue(rng.refresh(bank, entry));
        end
      end
      foreach (refreshed[e]) begin
        if (refreshed[e]) written.push_back(e);
        else kept.push_back(e);
      end

      // read the entries that were not written, then the ones that were
      for (int i = 0; i < 12; i++) begin
        logic [IDX_BITS-1:0] word;
        for (int n = 0; n < OUTS * LANES; n++)
          word[4*n +: 4] = 4'(kept[rng.below(kept.size())]);
        issue(rng.compute(bank, word));
      end
      for (int i = 0; i < 4; i++) begin
        logic [IDX_BITS-1:0] word;
        for (int n = 0; n < OUTS * LANES; n++)
          word[4*n +: 4] = 4'(written[rng.below(written.size())]);
        issue(rng.compute(bank, word));
      end
      settle();
    end
  endtask

  // put two computes and a refresh in flight and hold them with stall
  task automatic start_in_flight(output logic [PSUM_PORT-1:0] sums,
                                 output logic [PSUM_PORT-1:0] sums_second);
    logic [IDX_BITS-1:0] word;
    logic [IDX_BITS-1:0] word_second;
    tile_op_t op;
    word = fresh_word(1'b0, sums);
    word_second = fresh_word(1'b1, sums_second, sums);
    op = rng.compute(1'b1, word_second);
    take(rng.compute(1'b0, word));
    op.ref_valid = 1'b1;
    op.ref_bank = 1'b0;
    op.ref_entry = 4'(3);
    take(op);
    stall_for(3);
    stall = 1'b1;
  endtask

  // a reset drops operations in flight whatever stall is
  task automatic check_reset_drops();
    for (int round = 0; round < 3; round++) begin
      logic [PSUM_PORT-1:0] sums;
      logic [PSUM_PORT-1:0] sums_second;
      logic [PSUM_PORT-1:0] held;
      string stall_text = "held at 1";
      if (round > 0) stall_text = "random after the first two edges";
      note($sformatf("reset in flight: round %0d, stall %s during the reset", round, stall_text));
      fill_table();
      settle();
      start_in_flight(sums, sums_second);

      // reset while stalled; the first two low edges stay stalled
      rst_n = 1'b0;
      for (int k = 0; k < RESET_CYCLES; k++) begin
        stall = round == 0 || k < 2 ? 1'b1 : rng.coin();
        drive(rng.idle());
        cycle();
      end
      rst_n = 1'b1;
      stall = 1'b1;
      repeat (3) begin
        drive(rng.idle());
        cycle();
      end

      // no sums appear once the reset has ended
      held = psum_data;
      stall = 1'b0;
      idle(50);
      expect_sums(held, "after a reset with operations in flight");
      if (psum_data === sums || psum_data === sums_second)
        fail("the sums of an operation dropped by the reset appeared");

      // normal operation after a refill
      fill_table();
      run_passes(2);
      run_free(40);
      settle();
    end
  endtask

  // test_mode keeps operations in flight through a reset pulse
  task automatic check_test_mode();
    for (int round = 0; round < 2; round++) begin
      logic [PSUM_PORT-1:0] sums;
      logic [PSUM_PORT-1:0] sums_second;
      logic [PSUM_PORT-1:0] sums_after;
      logic [IDX_BITS-1:0] word;
      note($sformatf("test_mode: round %0d", round));
      fill_table();
      settle();
      start_in_flight(sums, sums_second);

      // pulse rst_n with test_mode at 1
      test_mode = 1'b1;
      stall_for(2);
      stall = 1'b1;
      rst_n = 1'b0;
      repeat (RESET_CYCLES) begin
        drive(rng.idle());
        cycle();
      end
      rst_n = 1'b1;
      stall_for(3);
      test_mode = 1'b0;
      stall_for(2 + round);

      // release the stall: both sums appear, and the table is kept
      take(rng.idle());
      expect_sums(sums, "first compute held through a reset in test mode");
      take(rng.idle());
      expect_sums(sums_second, "second compute held through a reset in test mode");
      word = fresh_word(1'b1, sums_after);
      take(rng.compute(1'b1, word));
      idle(2);
      expect_sums(sums_after, "compute after the reset in test mode");
      run_free(40);
      settle();
    end
  endtask

  task automatic test_directed();
    fill_table();
    settle();
    check_holds();
    check_compute_after_idle();
    check_partial_refresh();
    check_reset_drops();
    check_test_mode();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ops=%d", op_target));
    void'($value$plusargs("stall_max=%d", stall_max));
    rng = new(seed);
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));

    // judge psum_data only once the reset has acted
    reset_tile(RESET_CYCLES);
    judging = 1'b1;
    note("reset released");

    case (test_name)
      "random": test_random();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  end

endmodule
