// Engine bench layers and reference

package pce_tb_pkg;

  import pce_pkg::*;

  localparam int WORD_BEATS = 3;
  localparam int MACS_PER_OP = TILES * OUTS * LANES;

  // bit 256 is dma_kind on the load link and drn_last on the drain link
  typedef logic [BEAT_BITS:0] beat_t;

  // xorshift source, the same in every simulator
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      value = value % 64'(high - low + 1);
      return low + int'(value[31:0]);
    endfunction

    function bit chance(int numerator, int denominator);
      bit [63:0] value;
      value = next();
      value = value % 64'(denominator);
      return value < 64'(numerator);
    endfunction

    function logic [BEAT_BITS-1:0] beat();
      logic [BEAT_BITS-1:0] value;
      for (int i = 0; i < BEAT_BITS / 64; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  function automatic int sat24(int value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return value;
  endfunction

  function automatic int signed_byte(logic [7:0] value);
    return int'($signed(value));
  endfunction

  // bit offset of pixel t, output o in a 768-bit accumulator word
  function automatic int field_offset(int tile, int out);
    return 192 * (tile % 4) + ACC_BITS * (4 * (tile / 4) + out);
  endfunction

  class pce_layer;
    string name;
    int id;

    // dimensions
    int blocks;
    int in_groups;
    int out_groups;
    int chunk;
    int chunk_groups;
    int chunks;
    int units;
    int passes;
    int segment_passes;
    int channels;

    // tensors
    int act[];
    int codebook[];
    int weight_index[];

    // streams, with the bench's gaps and holds
    beat_t dma[$];
    int dma_pass[$];
    int dma_gap[$];
    beat_t drain[$];
    int drain_unit[$];
    int drain_group[$];
    int drain_hold[$];

    // run state
    int dma_hold_from;
    int drain_hold_from;
    int beats_accepted;
    int drains_taken;
    bit start_written;
    bit dropped;
    longint block_first_cycle[];
    realtime block_first_time[];

    function new(string name, int blocks, int in_groups, int out_groups, int chunk);
      this.name = name;
      this.blocks = blocks;
      this.in_groups = in_groups;
      this.out_groups = out_groups;
      this.chunk = chunk;
      chunk_groups = (chunk == 0 || chunk >= out_groups) ? out_groups : chunk;
      chunks = (out_groups + chunk_groups - 1) / chunk_groups;
      units = blocks * chunks;
      passes = units * in_groups;
      segment_passes = 256 / chunk_groups;
      if (segment_passes > MAX_SEGMENT_PASSES) segment_passes = MAX_SEGMENT_PASSES;
      channels = LANES * in_groups;
      id = -1;
      dma_hold_from = -1;
      drain_hold_from = -1;
      beats_accepted = 0;
      drains_taken = 0;
      start_written = 0;
      dropped = 0;
      block_first_cycle = new[blocks];
      block_first_time = new[blocks];
      foreach (block_first_cycle[b]) begin
        block_first_cycle[b] = -1;
        block_first_time[b] = 0.0;
      end
    endfunction

    function string describe();
      return $sformatf("%s (B=%0d N=%0d G=%0d C=%0d)", name, blocks, in_groups, out_groups, chunk);
    endfunction

    function int unit_groups(int unit);
      int first = (unit % chunks) * chunk_groups;
      int last = first + chunk_groups;
      if (last > out_groups) last = out_groups;
      return last - first;
    endfunction

    function int stream_beats();
      int total = WORD_BEATS * (passes + 2);
      for (int q = 0; q < passes; q++) total += (unit_groups(q / in_groups) + 3) / 4;
      return total;
    endfunction

    function int drain_beats();
      return WORD_BEATS * blocks * out_groups;
    endfunction

    function int compute_ops();
      return blocks * in_groups * out_groups;
    endfunction

    // issue cycles without stalls, for time-outs
    function int issue_cycles();
      int total = 32;
      for (int q = 0; q < passes; q++) begin
        int groups = unit_groups(q / in_groups);
        total += (groups < 16 && q != passes - 1) ? 16 : groups;
      end
      return total;
    endfunction

    function int segment_of_pass(int pass);
      return (pass < 0) ? 0 : 1 + pass / segment_passes;
    endfunction

    // draw tensors
    function void fill_random(bench_random source);
      act = new[blocks * TILES * channels];
      codebook = new[channels * ENTRIES];
      weight_index = new[4 * out_groups * channels];
      foreach (act[i]) act[i] = source.range(-128, 127);
      foreach (codebook[i]) codebook[i] = source.range(-128, 127);
      foreach (weight_index[i]) weight_index[i] = source.range(0, 15);
    endfunction

    // Draw extremes that clamp both ways: channel pattern oc mod 4 picks
    // negative, positive, late-reversing or random products.
    function void fill_saturating(bench_random source);
      act = new[blocks * TILES * channels];
      codebook = new[channels * ENTRIES];
      weight_index = new[4 * out_groups * channels];
      foreach (act[i]) act[i] = ((i / channels) % 2 == 0) ? -128 : 127;
      foreach (codebook[i]) codebook[i] = ((i % ENTRIES) < 8) ? -128 : 127;
      for (int oc = 0; oc < 4 * out_groups; oc++) begin
        for (int ic = 0; ic < channels; ic++) begin
          int low;
          int high;
          int any;
          low = source.range(0, 7);
          high = source.range(8, 15);
          any = source.range(0, 15);
          case (oc % 4)
            0: weight_index[oc * channels + ic] = low;
            1: weight_index[oc * channels + ic] = high;
            2: weight_index[oc * channels + ic] = (ic < channels - 4 * LANES) ? low : high;
            default: weight_index[oc * channels + ic] = any;
          endcase
        end
      end
    endfunction

    function int act_of(int block, int tile, int ic);
      return act[(block * TILES + tile) * channels + ic];
    endfunction

    function int weight_of(int oc, int ic);
      return codebook[ic * ENTRIES + weight_index[oc * channels + ic]];
    endfunction

    // Beat builders are pure: they fill the fields of a pass into a padding
    // beat that the caller has drawn.
    function logic [BEAT_BITS-1:0] act_beat(int pass, logic [BEAT_BITS-1:0] padding);
      logic [BEAT_BITS-1:0] value = padding;
      int unit = pass / in_groups;
      int n = pass % in_groups;
      int block = unit / chunks;
      for (int x = 0; x < TILES; x++)
        for (int l = 0; l < LANES; l++)
          value[32*x + 8*l +: 8] = 8'(act_of(block, x, LANES * n + l));
      return value;
    endfunction

    function logic [BEAT_BITS-1:0] codebook_beat(int pass, int half, logic [BEAT_BITS-1:0] padding);
      logic [BEAT_BITS-1:0] value = padding;
      int n = pass % in_groups;
      for (int x = 0; x < 8; x++)
        for (int l = 0; l < LANES; l++)
          value[32*x + 8*l +: 8] = 8'(codebook[(LANES * n + l) * ENTRIES + 8 * half + x]);
      return value;
    endfunction

    function logic [IDX_BITS-1:0] index_word(int pass, int group, logic [IDX_BITS-1:0] padding);
      logic [IDX_BITS-1:0] value = padding;
      int unit = pass / in_groups;
      int n = pass % in_groups;
      int first_group = (unit % chunks) * chunk_groups;
      for (int o = 0; o < OUTS; o++)
        for (int l = 0; l < LANES; l++)
          value[4 * (LANES * o + l) +: 4] =
            4'(weight_index[(4 * (first_group + group) + o) * channels + LANES * n + l]);
      return value;
    endfunction

    function void push_beat(logic kind, logic [BEAT_BITS-1:0] data, int pass);
      dma.push_back({kind, data});
      dma_pass.push_back(pass);
      dma_gap.push_back(0);
    endfunction

    // Build the load stream.  Every beat draws its padding first and in the
    // same way, so that all simulators see the same stream.
    function void build_stream(bench_random source);
      logic [BEAT_BITS-1:0] padding;
      dma.delete();
      dma_pass.delete();
      dma_gap.delete();
      for (int p = -2; p < passes; p++) begin
        padding = source.beat();
        push_beat(1'b1, (p + 2 < passes) ? act_beat(p + 2, padding) : padding, p);
        for (int h = 0; h < 2; h++) begin
          padding = source.beat();
          push_beat(1'b1, (p + 1 >= 0 && p + 1 < passes) ? codebook_beat(p + 1, h, padding) : padding, p);
        end
        if (p >= 0) begin
          int groups = unit_groups(p / in_groups);
          for (int w = 0; w < groups; w += 4) begin
            padding = source.beat();
            for (int i = 0; i < 4; i++)
              if (w + i < groups) padding[64*i +: 64] = index_word(p, w + i, padding[64*i +: 64]);
            push_beat(1'b0, padding, p);
          end
        end
      end
    endfunction

    // unit and group of every drain beat
    function void build_drain_tags();
      drain_unit.delete();
      drain_group.delete();
      drain_hold.delete();
      for (int u = 0; u < units; u++)
        for (int g = 0; g < unit_groups(u); g++)
          for (int j = 0; j < WORD_BEATS; j++) begin
            drain_unit.push_back(u);
            drain_group.push_back((u % chunks) * chunk_groups + g);
            drain_hold.push_back(0);
          end
    endfunction

    function void push_word(logic [ACC_WORD-1:0] word, bit block_end);
      for (int j = 0; j < WORD_BEATS; j++)
        drain.push_back({block_end && j == WORD_BEATS - 1, word[BEAT_BITS*j +: BEAT_BITS]});
    endfunction

    // expected drain from the tensors, summed in channel-group order
    function void build_reference();
      drain.delete();
      for (int u = 0; u < units; u++) begin
        int block = u / chunks;
        int k = u % chunks;
        int groups = unit_groups(u);
        for (int g = 0; g < groups; g++) begin
          logic [ACC_WORD-1:0] word = '0;
          for (int t = 0; t < TILES; t++)
            for (int o = 0; o < OUTS; o++) begin
              int oc = 4 * (k * chunk_groups + g) + o;
              int sum = 0;
              for (int n = 0; n < in_groups; n++) begin
                int psum = 0;
                for (int l = 0; l < LANES; l++)
                  psum += act_of(block, t, LANES * n + l) * weight_of(oc, LANES * n + l);
                sum = (n == 0) ? psum : sat24(sum + psum);
              end
              word[field_offset(t, o) +: ACC_BITS] = ACC_BITS'(sum);
            end
          push_word(word, k == chunks - 1 && g == groups - 1);
        end
      end
      build_drain_tags();
    endfunction

    // Expected drain from the load stream alone, as the engine sees it.
    // Returns an empty string, or what is wrong with the stream.
    function string stream_reference(ref beat_t result[$]);
      int act_at[];
      int codebook_at[];
      int index_at[];
      int position = 0;
      result.delete();
      act_at = new[passes];
      codebook_at = new[passes];
      index_at = new[passes];
      for (int p = -2; p < passes; p++) begin
        int beats = (p >= 0) ? WORD_BEATS + (unit_groups(p / in_groups) + 3) / 4 : WORD_BEATS;
        if (position + beats > dma.size())
          return $sformatf("stream ends in pass %0d at beat %0d", p, dma.size());
        for (int j = 0; j < beats; j++)
          if (dma[position + j][BEAT_BITS] !== (j < WORD_BEATS))
            return $sformatf("beat %0d of pass %0d has dma_kind %b", position + j, p,
                             dma[position + j][BEAT_BITS]);
        if (p + 2 < passes) act_at[p + 2] = position;
        if (p + 1 >= 0 && p + 1 < passes) codebook_at[p + 1] = position + 1;
        if (p >= 0) index_at[p] = position + WORD_BEATS;
        position += beats;
      end
      if (position != dma.size())
        return $sformatf("stream has %0d beats, the layer takes %0d", dma.size(), position);

      for (int u = 0; u < units; u++) begin
        int k = u % chunks;
        int groups = unit_groups(u);
        for (int g = 0; g < groups; g++) begin
          logic [ACC_WORD-1:0] word = '0;
          for (int t = 0; t < TILES; t++)
            for (int o = 0; o < OUTS; o++) begin
              int sum = 0;
              for (int n = 0; n < in_groups; n++) begin
                int q = u * in_groups + n;
                logic [BEAT_BITS-1:0] acts = dma[act_at[q]][BEAT_BITS-1:0];
                logic [BEAT_BITS-1:0] indices = dma[index_at[q] + g / 4][BEAT_BITS-1:0];
                int psum = 0;
                for (int l = 0; l < LANES; l++) begin
                  int entry = int'(indices[64 * (g % 4) + 4 * (LANES * o + l) +: 4]);
                  logic [BEAT_BITS-1:0] book = dma[codebook_at[q] + entry / 8][BEAT_BITS-1:0];
                  psum += signed_byte(acts[32*t + 8*l +: 8]) *
                          signed_byte(book[32 * (entry % 8) + 8*l +: 8]);
                end
                sum = (n == 0) ? psum : sat24(sum + psum);
              end
              word[field_offset(t, o) +: ACC_BITS] = ACC_BITS'(sum);
            end
          for (int j = 0; j < WORD_BEATS; j++)
            result.push_back({k == chunks - 1 && g == groups - 1 && j == WORD_BEATS - 1,
                              word[BEAT_BITS*j +: BEAT_BITS]});
        end
      end
      return "";
    endfunction

    // DMA gaps: each beat waits with valid low for its gap first
    function void random_gaps(bench_random source, int percent, int long_permille, int long_max);
      foreach (dma_gap[i]) dma_gap[i] = draw_wait(source, percent, long_permille, long_max);
    endfunction

    // drain backpressure: ready stays low for a beat's hold before it is taken
    function void random_holds(bench_random source, int percent, int long_permille, int long_max);
      foreach (drain_hold[i]) drain_hold[i] = draw_wait(source, percent, long_permille, long_max);
    endfunction

    function int draw_wait(bench_random source, int percent, int long_permille, int long_max);
      int short_wait;
      int long_wait;
      bit short_hit;
      bit long_hit;
      short_wait = source.range(1, 4);
      long_wait = source.range(8, long_max);
      short_hit = source.chance(percent, 100);
      long_hit = source.chance(long_permille, 1000);
      return long_hit ? long_wait : short_hit ? short_wait : 0;
    endfunction

    function longint macs(int first_block, int last_block);
      return longint'(last_block - first_block + 1) * in_groups * out_groups * MACS_PER_OP;
    endfunction
  endclass

endpackage
