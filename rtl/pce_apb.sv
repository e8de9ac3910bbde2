// APB registers

module pce_apb
  import pce_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,

  // APB port
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // core handshake and status, clk domain
  output logic        start_request,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_reset,

  // layer configuration
  output logic [15:0] cfg_blocks,
  output logic [11:0] cfg_in_groups,
  output logic [6:0]  cfg_out_groups,
  output logic [6:0]  cfg_chunk
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BLOCKS = 10'h004;
  localparam logic [9:0] ADDR_IN_GROUPS = 10'h005;
  localparam logic [9:0] ADDR_OUT_GROUPS = 10'h006;
  localparam logic [9:0] ADDR_CHUNK = 10'h007;
  localparam logic [31:0] ID_VALUE = {24'h504345, 8'(LANES)};

  logic        prst_delay;
  logic        prst_cfg;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        core_reset_sync;
  logic        irq_enable;
  logic        pending;
  logic [9:0]  word;
  logic        aligned;
  logic        known;
  logic        config_address;
  logic        layer_invalid;
  logic        write_error;
  logic        capture;
  logic        access;
  logic        write_taken;
  logic [31:0] read_value;

  // status from the core
  pce_sync u_ack_sync (.clk(pclk), .rst(prst), .d(core_ack), .q(ack_sync));
  pce_sync u_busy_sync (.clk(pclk), .rst(prst), .d(core_busy), .q(busy_sync));
  pce_sync u_done_sync (.clk(pclk), .rst(prst), .d(core_done), .q(done_sync));
  pce_sync u_core_reset_sync (.clk(pclk), .rst(prst), .d(core_reset), .q(core_reset_sync));

  // The configuration is reset two cycles after the request, so that the
  // core has seen the request fall before the configuration changes.
  always_ff @(posedge pclk) begin
    prst_delay <= prst;
    prst_cfg <= prst_delay;
    pready <= ~prst & ~prst_delay;
  end

  assign pending = start_request | ack_sync;

  // decode the address
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'd0;
  assign known = aligned && (word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_BLOCKS
                             || word == ADDR_IN_GROUPS || word == ADDR_OUT_GROUPS || word == ADDR_CHUNK);
  assign config_address = word == ADDR_BLOCKS || word == ADDR_IN_GROUPS || word == ADDR_OUT_GROUPS || word == ADDR_CHUNK;

  // check a start against the configuration
  assign layer_invalid = cfg_blocks == 16'd0 || cfg_in_groups == 12'd0 || cfg_out_groups == 7'd0
                         || cfg_out_groups > 7'd64 || cfg_chunk > 7'd64;

  always_comb begin
    write_error = 1'b0;
    if (word == ADDR_ID || word == ADDR_STATUS) begin
      write_error = 1'b1;
    end else if (config_address) begin
      write_error = pending;
    end else if (word == ADDR_CTRL) begin
      write_error = pwdata[0] & (pending | core_reset_sync | layer_invalid);
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, irq_enable, 1'b0};
      ADDR_STATUS: read_value = {28'd0, core_reset_sync, pending, done_sync, busy_sync};
      ADDR_BLOCKS: read_value = {16'd0, cfg_blocks};
      ADDR_IN_GROUPS: read_value = {20'd0, cfg_in_groups};
      ADDR_OUT_GROUPS: read_value = {25'd0, cfg_out_groups};
      ADDR_CHUNK: read_value = {25'd0, cfg_chunk};
      default: read_value = 32'd0;
    endcase
    if (!known || pwrite) begin
      read_value = 32'd0;
    end
  end

  // Register the response at the end of the setup phase, and again in every
  // access cycle that waits on pready, so that it follows a reset.
  assign capture = psel & ~(penable & pready);

  always_ff @(posedge pclk) begin
    if (capture) begin
      prdata <= read_value;
    end
  end

  // Reset the error flag, because it is a control output that must be known
  // between transfers too.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pslverr <= 1'b0;
    end else if (capture) begin
      pslverr <= ~known | (pwrite & write_error);
    end
  end

  // apply a write in the access phase
  assign access = psel & penable & pready & ~prst;
  assign write_taken = access & pwrite & ~pslverr;

  always_ff @(posedge pclk) begin
    if (prst) begin
      start_request <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      if (core_reset_sync || ack_sync) begin
        start_request <= 1'b0;
      end else if (write_taken && word == ADDR_CTRL && pwdata[0]) begin
        start_request <= 1'b1;
      end
      if (write_taken && word == ADDR_CTRL) begin
        irq_enable <= pwdata[1];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst_cfg) begin
      cfg_blocks <= 16'd0;
      cfg_in_groups <= 12'd0;
      cfg_out_groups <= 7'd0;
      cfg_chunk <= 7'd0;
    end else if (write_taken) begin
      case (word)
        ADDR_BLOCKS: cfg_blocks <= pwdata[15:0];
        ADDR_IN_GROUPS: cfg_in_groups <= pwdata[11:0];
        ADDR_OUT_GROUPS: cfg_out_groups <= pwdata[6:0];
        ADDR_CHUNK: cfg_chunk <= pwdata[6:0];
        default: ;
      endcase
    end
  end

  assign irq = done_sync & irq_enable;

endmodule
