// Operation issue and broadcast

module pce_issue
  import pce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    init,
  input  logic [15:0]             cfg_blocks,
  input  logic [11:0]             cfg_in_groups,
  input  logic [6:0]              cfg_out_groups,
  input  logic [6:0]              chunk_groups,
  input  logic [4:0]              segment_passes,
  output logic                    pipeline_idle,
  // hand-over
  input  logic                    segment_ready,
  output logic                    issue_bank,
  output logic                    handover,
  output logic                    write_hold,
  // buffer reads
  output logic [1:0]              ibuf_read,
  output logic [BUF_ADDR-1:0]     ibuf_read_address,
  input  logic [1:0][63:0]        ibuf_read_data,
  output logic [1:0]              abuf_read,
  output logic [BUF_ADDR-1:0]     abuf_read_address,
  input  logic [1:0][63:0]        abuf_read_data,
  output logic                    ibuf_flight,
  output logic                    abuf_flight,
  output logic                    flight_bank,
  // stall
  output logic                    stall_q,
  input  logic                    drain_unit_done,
  // broadcast
  output logic                    bc_idx_valid,
  output logic [IDX_BITS-1:0]     bc_idx_word,
  output logic                    bc_idx_bank,
  output logic                    bc_ref_valid,
  output logic [3:0]              bc_ref_entry,
  output logic                    bc_ref_bank,
  output logic [LANE_BYTES-1:0]   bc_ref_data,
  output logic [TILES-1:0]        bc_act_load,
  output logic [2*LANE_BYTES-1:0] bc_act_word,
  // operation tag at e5
  output logic                    tag_valid,
  output logic [5:0]              tag_group,
  output logic [1:0]              tag_unit,
  output logic                    tag_first,
  output logic                    tag_last,
  output logic                    tag_block_last
);

  // next operation
  logic                issue_active;
  logic                handover_pending;
  logic [5:0]          operation;
  logic                operation_last;
  logic                operation_compute;
  logic                operation_refresh;
  logic                operation_act;
  logic                operation_abuf;
  logic [3:0]          abuf_offset;
  logic                advance;
  logic                pass_step;

  // current pass
  logic                pass_early;
  logic                pass_prefix;
  logic [6:0]          pass_groups;
  logic                pass_first;
  logic                pass_last;
  logic                pass_block_last;
  logic                pass_layer_last;
  logic                pass_segment_last;
  logic [1:0]          pass_unit;
  logic                pass_parity;
  logic [5:0]          pass_final_operation;
  logic [BUF_ADDR-1:0] ibuf_base;
  logic [BUF_ADDR-1:0] abuf_base;

  // following pass
  logic [6:0]          ahead_groups;
  logic                ahead_first;
  logic                ahead_last;
  logic                ahead_block_last;
  logic                ahead_layer_last;
  logic                ahead_segment_last;
  logic [1:0]          ahead_unit;
  logic                ahead_final;
  logic [6:0]          ahead_operations;

  // stall
  logic                stall_next;
  logic                next_exists;
  logic                next_opens_segment;
  logic                next_opens_unit;
  logic                unit_started;
  logic [1:0]          units_open;
  logic [1:0]          units_open_next;
  logic                release_hold;

  // e0 issue registers
  logic                e0_compute;
  logic                e0_refresh;
  logic                e0_act;
  logic                e0_abuf;
  logic [5:0]          e0_operation;
  logic                e0_parity;
  logic [1:0]          e0_unit;
  logic                e0_first;
  logic                e0_last;
  logic                e0_block_last;

  // e1, beside the buffer macros
  logic                e1_compute;
  logic                e1_refresh;
  logic                e1_act;
  logic                e1_abuf;
  logic [5:0]          e1_operation;
  logic                e1_parity;
  logic                e1_bank;
  logic [1:0]          e1_unit;
  logic                e1_first;
  logic                e1_last;
  logic                e1_block_last;
  logic [63:0]         ibuf_word;
  logic [63:0]         abuf_word;

  // e2 tag beside the broadcast registers
  logic [5:0]          e2_group;
  logic [1:0]          e2_unit;
  logic                e2_first;
  logic                e2_last;
  logic                e2_block_last;
  logic [LANE_BYTES-1:0] refresh_hold;

  // e3 and e4 tag
  logic                e3_valid;
  logic [5:0]          e3_group;
  logic [1:0]          e3_unit;
  logic                e3_first;
  logic                e3_last;
  logic                e3_block_last;
  logic                e4_valid;
  logic [5:0]          e4_group;
  logic [1:0]          e4_unit;
  logic                e4_first;
  logic                e4_last;
  logic                e4_block_last;

  logic                front_busy;
  logic                tag_busy;
  logic                issue_clk;
  logic                hold_clk;
  logic                tag_clk;

  // schedule

  pce_pass_count u_ahead (
    .clk            (clk),
    .init           (init),
    .step           (pass_step & ~pass_early),
    .blocks         (cfg_blocks),
    .in_groups      (cfg_in_groups),
    .out_groups     (cfg_out_groups),
    .chunk_groups   (chunk_groups),
    .segment_passes (segment_passes),
    .groups         (ahead_groups),
    .first          (ahead_first),
    .last           (ahead_last),
    .block_last     (ahead_block_last),
    .layer_last     (ahead_layer_last),
    .segment_last   (ahead_segment_last),
    .unit           (ahead_unit)
  );

  // decode the next operation of the current pass
  assign advance = issue_active & ~stall_q;
  assign operation_last = (operation == pass_final_operation);
  assign pass_step = advance & operation_last;
  assign operation_compute = ~pass_prefix & ({1'b0, operation} < pass_groups);
  assign operation_refresh = ~pass_early & ~pass_layer_last & (operation[5:4] == 2'd0);
  assign ahead_final = ~pass_early & ahead_layer_last;
  assign operation_act = ~pass_layer_last & ~ahead_final & (operation[5:3] == 3'd0) & operation[0];
  assign operation_abuf = operation_act | (operation_refresh & ~operation[0]);

  // address activation word (i-1)/2 at odd operation i and codebook word 4+i/2 at even i
  assign abuf_offset = operation[0] ? {2'd0, operation[2:1]} : {1'b0, operation[3:1]} + 4'd4;

  // pad every pass but the layer's last to 16 operations
  assign ahead_operations = (ahead_layer_last || ahead_groups > 7'd16) ? ahead_groups : 7'd16;

  always_ff @(posedge clk) begin
    if (init) begin
      operation <= 6'd0;
      pass_early <= 1'b1;
      pass_prefix <= 1'b1;
      pass_layer_last <= 1'b0;
      pass_segment_last <= 1'b0;
      pass_parity <= 1'b0;
      pass_final_operation <= 6'd15;
      ibuf_base <= '0;
      abuf_base <= '0;
    end else if (pass_step) begin
      operation <= 6'd0;
      pass_parity <= ~pass_parity;
      pass_early <= 1'b0;
      ibuf_base <= (pass_segment_last | pass_prefix) ? '0 : ibuf_base + BUF_ADDR'(pass_groups);
      abuf_base <= pass_segment_last ? '0 : abuf_base + BUF_ADDR'(12);
      if (pass_early) begin
        pass_segment_last <= 1'b1;
      end else begin
        pass_prefix <= 1'b0;
        pass_groups <= ahead_groups;
        pass_first <= ahead_first;
        pass_last <= ahead_last;
        pass_block_last <= ahead_block_last;
        pass_layer_last <= ahead_layer_last;
        pass_segment_last <= ahead_segment_last;
        pass_unit <= ahead_unit;
        pass_final_operation <= 6'(ahead_operations - 7'd1);
      end
    end else if (advance) begin
      operation <= operation + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      handover_pending <= 1'b0;
    end else if (init) begin
      issue_active <= 1'b1;
      handover_pending <= 1'b1;
    end else if (advance) begin
      if (operation_last && pass_layer_last) issue_active <= 1'b0;
      handover_pending <= operation_last & pass_segment_last;
    end
  end

  // hand-over and stall

  assign handover = advance & handover_pending;
  assign write_hold = release_hold & stall_q;

  // close the released banks to the loader until e2 takes the old segment's last operation
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_bank <= 1'b1;
      release_hold <= 1'b0;
    end else if (init) begin
      issue_bank <= 1'b1;
      release_hold <= 1'b0;
    end else begin
      if (handover) issue_bank <= ~issue_bank;
      release_hold <= handover | write_hold;
    end
  end

  // find the operation that the edge after this one would issue
  assign next_exists = advance ? ~(operation_last & pass_layer_last) : issue_active;
  assign next_opens_segment = advance ? (operation_last & pass_segment_last) : handover_pending;
  assign next_opens_unit = advance ? (operation_last & ~pass_early & ahead_first)
                                   : (~pass_prefix & pass_first & (operation == 6'd0));

  // count units started and not yet drained
  assign unit_started = advance & ~pass_prefix & pass_first & (operation == 6'd0);
  assign units_open_next = units_open + {1'b0, unit_started} - {1'b0, drain_unit_done};

  assign stall_next = init
                    | (next_exists & next_opens_segment & ~segment_ready)
                    | (next_exists & next_opens_unit & units_open_next[1]);

  always_ff @(posedge clk) begin
    if (rst || init) begin
      units_open <= 2'd0;
    end else begin
      units_open <= units_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // e0 to e2

  assign front_busy = issue_active
                    | e0_compute | e0_refresh | e0_act
                    | e1_compute | e1_refresh | e1_act
                    | bc_idx_valid | bc_ref_valid | (|bc_act_load);

  pce_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (rst | (~stall_q & front_busy)),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      e0_compute <= 1'b0;
      e0_refresh <= 1'b0;
      e0_act <= 1'b0;
      e0_abuf <= 1'b0;
      e1_compute <= 1'b0;
      e1_refresh <= 1'b0;
      e1_act <= 1'b0;
      e1_abuf <= 1'b0;
      bc_idx_valid <= 1'b0;
      bc_ref_valid <= 1'b0;
      bc_act_load <= '0;
    end else begin
      e0_compute <= advance & operation_compute;
      e0_refresh <= advance & operation_refresh;
      e0_act <= advance & operation_act;
      e0_abuf <= advance & operation_abuf;
      e1_compute <= e0_compute;
      e1_refresh <= e0_refresh;
      e1_act <= e0_act;
      e1_abuf <= e0_abuf;
      bc_idx_valid <= e1_compute;
      bc_ref_valid <= e1_refresh;
      bc_act_load <= e1_act ? (TILES'(2'b11) << {e1_operation[2:1], 1'b0}) : '0;
    end
  end

  always_ff @(posedge issue_clk) begin
    // e0
    e0_operation <= operation;
    e0_parity <= pass_parity;
    e0_unit <= pass_unit;
    e0_first <= pass_first;
    e0_last <= pass_last;
    e0_block_last <= pass_block_last;
    ibuf_read_address <= ibuf_base + BUF_ADDR'(operation);
    abuf_read_address <= abuf_base + BUF_ADDR'(abuf_offset);

    // e1
    e1_operation <= e0_operation;
    e1_parity <= e0_parity;
    e1_bank <= issue_bank;
    e1_unit <= e0_unit;
    e1_first <= e0_first;
    e1_last <= e0_last;
    e1_block_last <= e0_block_last;

    // e2
    bc_idx_word <= ibuf_word;
    bc_idx_bank <= e1_parity;
    bc_ref_entry <= e1_operation[3:0];
    bc_ref_bank <= ~e1_parity;
    bc_ref_data <= e1_operation[0] ? refresh_hold : abuf_word[LANE_BYTES-1:0];
    bc_act_word <= abuf_word;
    e2_group <= e1_operation;
    e2_unit <= e1_unit;
    e2_first <= e1_first;
    e2_last <= e1_last;
    e2_block_last <= e1_block_last;
  end

  // read the issue's own bank, and hold the macro while stalled
  assign ibuf_read[0] = e0_compute & ~issue_bank & ~stall_q;
  assign ibuf_read[1] = e0_compute & issue_bank & ~stall_q;
  assign abuf_read[0] = e0_abuf & ~issue_bank & ~stall_q;
  assign abuf_read[1] = e0_abuf & issue_bank & ~stall_q;

  assign ibuf_flight = e1_compute;
  assign abuf_flight = e1_abuf;
  assign flight_bank = e1_bank;

  assign ibuf_word = ibuf_read_data[e1_bank];
  assign abuf_word = abuf_read_data[e1_bank];

  // keep the odd entry of a codebook word for the next operation
  pce_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (rst | (~stall_q & e1_refresh & ~e1_operation[0])),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    refresh_hold <= abuf_word[2*LANE_BYTES-1:LANE_BYTES];
  end

  // e3 to e5 tag

  assign tag_busy = bc_idx_valid | e3_valid | e4_valid | tag_valid;

  pce_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (rst | (~stall_q & tag_busy)),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      e3_valid <= bc_idx_valid;
      e4_valid <= e3_valid;
      tag_valid <= e4_valid;
    end
  end

  always_ff @(posedge tag_clk) begin
    e3_group <= e2_group;
    e3_unit <= e2_unit;
    e3_first <= e2_first;
    e3_last <= e2_last;
    e3_block_last <= e2_block_last;
    e4_group <= e3_group;
    e4_unit <= e3_unit;
    e4_first <= e3_first;
    e4_last <= e3_last;
    e4_block_last <= e3_block_last;
    tag_group <= e4_group;
    tag_unit <= e4_unit;
    tag_first <= e4_first;
    tag_last <= e4_last;
    tag_block_last <= e4_block_last;
  end

  assign pipeline_idle = ~front_busy & ~tag_busy;

  // checks

  // arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // the issue takes a segment only after the hold on the released banks has ended
  property ready_outside_hold;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (next_exists & next_opens_segment) |-> !release_hold;
  endproperty
  assert property (ready_outside_hold);

  property drain_of_open_unit;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) drain_unit_done |-> (units_open != 2'd0) || unit_started;
  endproperty
  assert property (drain_of_open_unit);

  property at_most_two_units;
    @(posedge clk) disable iff (!checks_armed || rst !== 1'b0) units_open != 2'd3;
  endproperty
  assert property (at_most_two_units);

endmodule
