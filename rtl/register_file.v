// Register port on cfg_clk with the timing parameters and their core copy.
module register_file (
  input  wire        cfg_clk,
  input  wire        cfg_reset,
  input  wire        cfg_refuse,
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire        reg_write,
  // Byte-lane bits of the address and the upper data bits of the 8-bit
  // registers are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,

  input  wire        lane_in_reset_a,
  input  wire        lane_in_reset_b,
  input  wire [15:0] drop_count_a,
  input  wire [15:0] drop_count_b,
  input  wire [15:0] parity_count_a,
  input  wire [15:0] parity_count_b,

  output reg         params_valid,
  output wire [7:0]  t_same_bank_rd,
  output wire [7:0]  t_same_bank_wr,
  output wire [7:0]  t_same_bg,
  output wire [7:0]  t_other_bg,
  output wire [7:0]  t_rtw,
  output wire [7:0]  t_wtr,
  output wire [7:0]  read_latency,
  output wire [7:0]  age_limit,
  output wire [1:0]  lane_on
);

  localparam [31:0] BLOCK_ID = 32'h4B57_0001;

  // ADDRESS DECODE
  wire [13:0] word = reg_addr[15:2];

  wire select_id = word == 14'd0;
  wire select_ctrl = word == 14'd1;
  wire select_status = word == 14'd2;
  wire select_same_bank_rd = word == 14'd4;
  wire select_same_bank_wr = word == 14'd5;
  wire select_same_bg = word == 14'd6;
  wire select_other_bg = word == 14'd7;
  wire select_rtw = word == 14'd8;
  wire select_wtr = word == 14'd9;
  wire select_read_latency = word == 14'd10;
  wire select_age_limit = word == 14'd11;
  wire select_counter = word[13:2] == 12'd3;

  // CFG SIDE STATE
  reg        ack_held;
  reg        ctrl_params_valid;
  reg        ctrl_lane_a_on;
  reg        ctrl_lane_b_on;
  reg [7:0]  same_bank_rd;
  reg [7:0]  same_bank_wr;
  reg [7:0]  same_bg;
  reg [7:0]  other_bg;
  reg [7:0]  rtw;
  reg [7:0]  wtr;
  reg [7:0]  latency;
  reg [7:0]  limit;
  reg [63:0] snapshot;            // the set in flight to the core
  reg        params_request;
  reg        params_level;        // PARAMS_VALID as the core may use it
  reg        resend;              // a core reset has cleared the core copy
  reg        count_request;
  reg [1:0]  count_select;

  wire params_ack_cfg;
  wire count_ack_cfg;
  wire core_reset_cfg;
  wire loaded_cfg;
  wire lane_a_reset_cfg;
  wire lane_b_reset_cfg;
  wire [15:0] count_hold;

  // REQUEST DECODE
  wire access = reg_req & ~ack_held & ~cfg_refuse;
  wire params_busy = params_request | params_ack_cfg;
  wire count_busy = count_request | count_ack_cfg;

  // A CTRL write waits for the parameter handshake to be idle, so the
  // snapshot never changes under a request that the core may be sampling.
  wire write_ctrl = access & reg_write & select_ctrl & ~params_busy;
  wire write_other = access & reg_write & ~select_ctrl;
  wire write_timing = write_other & (word[13:2] == 12'd1 | word[13:2] == 12'd2);
  wire read_local = access & ~reg_write & ~select_counter;
  wire read_zero = access & ~reg_write & select_counter & core_reset_cfg & ~count_busy;
  wire count_start = access & ~reg_write & select_counter & ~core_reset_cfg & ~count_busy;
  wire count_done = count_request & (count_ack_cfg | core_reset_cfg);

  wire send_now = write_ctrl & reg_wdata[0];
  wire send_again = resend & ~core_reset_cfg & ctrl_params_valid & ~params_busy & ~write_ctrl;

  assign reg_ack = ack_held & ~cfg_refuse;

  // READ MUX
  wire status_loaded = loaded_cfg & ~params_busy & ~resend;
  wire [3:0] status = {lane_b_reset_cfg, lane_a_reset_cfg, core_reset_cfg, status_loaded};

  reg [31:0] local_data;

  always @(*) begin
    local_data = 32'd0;
    if (select_id)
      local_data = BLOCK_ID;
    if (select_ctrl)
      local_data[2:0] = {ctrl_lane_b_on, ctrl_lane_a_on, ctrl_params_valid};
    if (select_status)
      local_data[3:0] = status;
    if (select_same_bank_rd)
      local_data[7:0] = same_bank_rd;
    if (select_same_bank_wr)
      local_data[7:0] = same_bank_wr;
    if (select_same_bg)
      local_data[7:0] = same_bg;
    if (select_other_bg)
      local_data[7:0] = other_bg;
    if (select_rtw)
      local_data[7:0] = rtw;
    if (select_wtr)
      local_data[7:0] = wtr;
    if (select_read_latency)
      local_data[7:0] = latency;
    if (select_age_limit)
      local_data[7:0] = limit;
  end

  // REGISTER PORT
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ack_held <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (~reg_req)
        ack_held <= 1'b0;
      else if (write_ctrl | write_other | read_local | read_zero | count_done)
        ack_held <= 1'b1;
      if (read_local)
        reg_rdata <= local_data;
      if (read_zero)
        reg_rdata <= 32'd0;
      if (count_done)
        reg_rdata <= {16'd0, count_hold & {16{~core_reset_cfg}}};
    end
  end

  // CONTROL
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ctrl_params_valid <= 1'b0;
      ctrl_lane_a_on <= 1'b1;
      ctrl_lane_b_on <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_params_valid <= reg_wdata[0];
      ctrl_lane_a_on <= reg_wdata[1];
      ctrl_lane_b_on <= reg_wdata[2];
    end
  end

  // TIMING REGISTERS
  wire timing_clk;

  clock_gate u_timing_clock_gate (
    .clk       (cfg_clk),
    .enable    (write_timing | cfg_reset),
    .scan_en   (scan_en),
    .gated_clk (timing_clk)
  );

  always @(posedge timing_clk) begin
    if (cfg_reset) begin
      same_bank_rd <= 8'd53;
      same_bank_wr <= 8'd88;
      same_bg <= 8'd2;
      other_bg <= 8'd2;
      rtw <= 8'd8;
      wtr <= 8'd16;
      latency <= 8'd40;
      limit <= 8'd32;
    end else begin
      if (write_other & select_same_bank_rd)
        same_bank_rd <= reg_wdata[7:0];
      if (write_other & select_same_bank_wr)
        same_bank_wr <= reg_wdata[7:0];
      if (write_other & select_same_bg)
        same_bg <= reg_wdata[7:0];
      if (write_other & select_other_bg)
        other_bg <= reg_wdata[7:0];
      if (write_other & select_rtw)
        rtw <= reg_wdata[7:0];
      if (write_other & select_wtr)
        wtr <= reg_wdata[7:0];
      if (write_other & select_read_latency)
        latency <= reg_wdata[7:0];
      if (write_other & select_age_limit)
        limit <= reg_wdata[7:0];
    end
  end

  // PARAMETER SNAPSHOT
  // Left out of the cfg reset, because a request cut short by that reset
  // can still be sampled by the core for a few cycles.
  wire snapshot_clk;

  clock_gate u_snapshot_clock_gate (
    .clk       (cfg_clk),
    .enable    (send_now),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot <= {limit, latency, wtr, rtw, other_bg, same_bg, same_bank_wr, same_bank_rd};
  end

  // PARAMETER HANDSHAKE, CFG SIDE
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      params_request <= 1'b0;
      params_level <= 1'b0;
      resend <= 1'b0;
    end else begin
      if (send_now | send_again)
        params_request <= 1'b1;
      else if (params_ack_cfg)
        params_request <= 1'b0;
      params_level <= ctrl_params_valid & ~params_busy & ~resend;
      if (core_reset_cfg)
        resend <= 1'b1;
      else if (send_now | send_again)
        resend <= 1'b0;
    end
  end

  // COUNTER HANDSHAKE, CFG SIDE
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      count_request <= 1'b0;
      count_select <= 2'd0;
    end else begin
      if (count_start) begin
        count_request <= 1'b1;
        count_select <= word[1:0];
      end else if (count_done) begin
        count_request <= 1'b0;
      end
    end
  end

  // SYNCHRONIZERS INTO CFG_CLK
  wire params_ack_core;
  wire count_ack_core;

  sync_cell u_params_ack_sync (
    .clk (cfg_clk),
    .d   (params_ack_core),
    .q   (params_ack_cfg)
  );

  sync_cell u_count_ack_sync (
    .clk (cfg_clk),
    .d   (count_ack_core),
    .q   (count_ack_cfg)
  );

  sync_cell u_core_reset_sync (
    .clk (cfg_clk),
    .d   (core_reset),
    .q   (core_reset_cfg)
  );

  sync_cell u_loaded_sync (
    .clk (cfg_clk),
    .d   (params_valid),
    .q   (loaded_cfg)
  );

  sync_cell u_lane_a_reset_sync (
    .clk (cfg_clk),
    .d   (lane_in_reset_a),
    .q   (lane_a_reset_cfg)
  );

  sync_cell u_lane_b_reset_sync (
    .clk (cfg_clk),
    .d   (lane_in_reset_b),
    .q   (lane_b_reset_cfg)
  );

  // SYNCHRONIZERS INTO CORE_CLK
  wire params_request_core;
  wire params_level_core;
  wire count_request_core;

  sync_cell u_params_request_sync (
    .clk (core_clk),
    .d   (params_request),
    .q   (params_request_core)
  );

  sync_cell u_params_level_sync (
    .clk (core_clk),
    .d   (params_level),
    .q   (params_level_core)
  );

  sync_cell u_count_request_sync (
    .clk (core_clk),
    .d   (count_request),
    .q   (count_request_core)
  );

  sync_cell u_lane_a_on_sync (
    .clk (core_clk),
    .d   (ctrl_lane_a_on),
    .q   (lane_on[0])
  );

  sync_cell u_lane_b_on_sync (
    .clk (core_clk),
    .d   (ctrl_lane_b_on),
    .q   (lane_on[1])
  );

  // PARAMETER HANDSHAKE, CORE SIDE
  // The core takes a set only while PARAMS_VALID is seen low, so its copy
  // never changes while params_valid is high.
  reg params_ack;
  reg params_loaded;
  reg [63:0] params_copy;

  wire params_take = params_request_core & ~params_ack & ~params_level_core;

  always @(posedge core_clk) begin
    if (core_reset) begin
      params_ack <= 1'b0;
      params_loaded <= 1'b0;
      params_valid <= 1'b0;
    end else begin
      params_ack <= params_request_core & (params_ack | ~params_level_core);
      if (params_take)
        params_loaded <= 1'b1;
      params_valid <= params_loaded & params_level_core;
    end
  end

  assign params_ack_core = params_ack;

  wire copy_clk;

  clock_gate u_copy_clock_gate (
    .clk       (core_clk),
    .enable    (params_take | core_reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (core_reset)
      params_copy <= 64'd0;
    else
      params_copy <= snapshot;
  end

  assign t_same_bank_rd = params_copy[7:0];
  assign t_same_bank_wr = params_copy[15:8];
  assign t_same_bg = params_copy[23:16];
  assign t_other_bg = params_copy[31:24];
  assign t_rtw = params_copy[39:32];
  assign t_wtr = params_copy[47:40];
  assign read_latency = params_copy[55:48];
  assign age_limit = params_copy[63:56];

  // COUNTER HANDSHAKE, CORE SIDE
  // The hold register keeps no reset, because the cfg side may still be
  // sampling it when a core reset begins.
  reg count_ack;
  reg [15:0] count_value;

  wire count_take = count_request_core & ~count_ack & ~core_reset;

  always @(posedge core_clk) begin
    if (core_reset)
      count_ack <= 1'b0;
    else
      count_ack <= count_request_core;
  end

  always @(posedge core_clk) begin
    if (count_take) begin
      case (count_select)
        2'd0: count_value <= drop_count_a;
        2'd1: count_value <= drop_count_b;
        2'd2: count_value <= parity_count_a;
        default: count_value <= parity_count_b;
      endcase
    end
  end

  assign count_ack_core = count_ack;
  assign count_hold = count_value;

endmodule
