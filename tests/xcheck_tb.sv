`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  // The lane clocks run at the core rate with their own phases, so every
  // crossing sees both orders of edges.
  localparam real CORE_HALF = 0.4545;
  localparam real RX_A_HALF = 0.4545;
  localparam real RX_B_HALF = 0.4555;
  localparam real CFG_HALF = 2.5;

  logic core_clk = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #0.31;
    forever #(RX_A_HALF) rx_clk_a = ~rx_clk_a;
  end
  initial begin
    #0.67;
    forever #(RX_B_HALF) rx_clk_b = ~rx_clk_b;
  end
  initial begin
    #1.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RX_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;

  localparam int RUN_CYCLES = 1200;

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_rx_a_n = 1'b0;
  logic         rst_rx_b_n = 1'b0;

  logic         fab_req_valid = 1'b0;
  wire          fab_req_ready;
  logic         fab_req_write = 1'b0;
  logic [47:0]  fab_req_addr = '0;
  logic [9:0]   fab_req_tag = '0;
  logic         fab_wdata_valid = 1'b0;
  wire          fab_wdata_ready;
  logic [639:0] fab_wdata = '0;
  wire          fab_rdata_valid;
  logic         fab_rdata_ready = 1'b1;
  wire [639:0]  fab_rdata;
  wire [9:0]    fab_rdata_tag;
  wire          fab_rdata_error;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;

  wire          cmd_a_valid;
  wire          cmd_a_write;
  wire          cmd_a_rank;
  wire [4:0]    cmd_a_bank;
  wire [17:0]   cmd_a_row;
  wire [6:0]    cmd_a_column;
  wire          cmd_b_valid;
  wire          cmd_b_write;
  wire          cmd_b_rank;
  wire [4:0]    cmd_b_bank;
  wire [17:0]   cmd_b_row;
  wire [6:0]    cmd_b_column;
  logic         cmd_slot_phase = 1'b0;

  wire [319:0]  tx_a_data;
  wire [7:0]    tx_a_parity;
  wire          tx_a_valid;
  wire          tx_a_rank;
  wire          tx_clk_a;
  wire [319:0]  tx_b_data;
  wire [7:0]    tx_b_parity;
  wire          tx_b_valid;
  wire          tx_b_rank;
  wire          tx_clk_b;

  logic [319:0] rx_a_data = '0;
  logic [7:0]   rx_a_parity = '0;
  logic         rx_a_valid = 1'b0;
  logic         rx_a_rank = 1'b0;
  logic [319:0] rx_b_data = '0;
  logic [7:0]   rx_b_parity = '0;
  logic         rx_b_valid = 1'b0;
  logic         rx_b_rank = 1'b0;

  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  wire [23:0]   scan_out;

  kirkwall u_dut (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_tag     (fab_req_tag),
    .fab_wdata_valid (fab_wdata_valid),
    .fab_wdata_ready (fab_wdata_ready),
    .fab_wdata       (fab_wdata),
    .fab_rdata_valid (fab_rdata_valid),
    .fab_rdata_ready (fab_rdata_ready),
    .fab_rdata       (fab_rdata),
    .fab_rdata_tag   (fab_rdata_tag),
    .fab_rdata_error (fab_rdata_error),
    .cfg_clk         (cfg_clk),
    .rst_cfg_n       (rst_cfg_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cmd_a_valid     (cmd_a_valid),
    .cmd_a_write     (cmd_a_write),
    .cmd_a_rank      (cmd_a_rank),
    .cmd_a_bank      (cmd_a_bank),
    .cmd_a_row       (cmd_a_row),
    .cmd_a_column    (cmd_a_column),
    .tx_a_data       (tx_a_data),
    .tx_a_parity     (tx_a_parity),
    .tx_a_valid      (tx_a_valid),
    .tx_a_rank       (tx_a_rank),
    .tx_clk_a        (tx_clk_a),
    .rx_clk_a        (rx_clk_a),
    .rst_rx_a_n      (rst_rx_a_n),
    .rx_a_data       (rx_a_data),
    .rx_a_parity     (rx_a_parity),
    .rx_a_valid      (rx_a_valid),
    .rx_a_rank       (rx_a_rank),
    .cmd_slot_phase  (cmd_slot_phase),
    .cmd_b_valid     (cmd_b_valid),
    .cmd_b_write     (cmd_b_write),
    .cmd_b_rank      (cmd_b_rank),
    .cmd_b_bank      (cmd_b_bank),
    .cmd_b_row       (cmd_b_row),
    .cmd_b_column    (cmd_b_column),
    .tx_b_data       (tx_b_data),
    .tx_b_parity     (tx_b_parity),
    .tx_b_valid      (tx_b_valid),
    .tx_b_rank       (tx_b_rank),
    .tx_clk_b        (tx_clk_b),
    .rx_clk_b        (rx_clk_b),
    .rst_rx_b_n      (rst_rx_b_n),
    .rx_b_data       (rx_b_data),
    .rx_b_parity     (rx_b_parity),
    .rx_b_valid      (rx_b_valid),
    .rx_b_rank       (rx_b_rank),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SLOT PHASE
  always @(posedge core_clk) begin
    cmd_slot_phase <= ~cmd_slot_phase;
  end

  // RESETS
  // Every reset starts asserted at power-up and is released after exactly its
  // minimum length, counted in rising edges of its own clock at the pin. The
  // selftest names one reset in +skip_reset to leave it never asserted.
  string skipped = "";
  bit    resets_done = 1'b0;

  task automatic hold_reset(string name, ref logic reset_n, ref logic clk, input int cycles);
    if (skipped == name) begin
      reset_n = 1'b1;
      $display("XCHECK NOTE: %s is never asserted in this run", name);
    end else begin
      repeat (cycles) @(posedge clk);
      #0.1 reset_n = 1'b1;
    end
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    fork
      hold_reset("rst_core_n", rst_core_n, core_clk, CORE_RESET_CYCLES);
      hold_reset("rst_cfg_n", rst_cfg_n, cfg_clk, CFG_RESET_CYCLES);
      hold_reset("rst_rx_a_n", rst_rx_a_n, rx_clk_a, RX_RESET_CYCLES);
      hold_reset("rst_rx_b_n", rst_rx_b_n, rx_clk_b, RX_RESET_CYCLES);
    join
    resets_done = 1'b1;
    $display("XCHECK NOTE: every reset has ended at %0.3f ns", $realtime);
  end

  // CONTROL OUTPUTS
  // In a routed netlist each scan_out is the QN of its chain's last flop,
  // often a data register that no reset defines, and it is read only while
  // the chains shift. +routed leaves it out there.
  bit routed = 1'b0;
  initial begin
    routed = $test$plusargs("routed");
    if (routed) begin
      $display("XCHECK NOTE: routed netlist, scan_out is not checked");
    end
  end

  localparam int CONTROL_COUNT = 11;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "fab_req_ready", "fab_wdata_ready", "fab_rdata_valid", "reg_ack",
    "cmd_a_valid", "cmd_b_valid", "tx_a_valid", "tx_b_valid",
    "tx_clk_a", "tx_clk_b", "scan_out"
  };

  function automatic logic [CONTROL_COUNT-1:0] control_unknown();
    logic [CONTROL_COUNT-1:0] unknown;
    unknown[0] = $isunknown(fab_req_ready);
    unknown[1] = $isunknown(fab_wdata_ready);
    unknown[2] = $isunknown(fab_rdata_valid);
    unknown[3] = $isunknown(reg_ack);
    unknown[4] = $isunknown(cmd_a_valid);
    unknown[5] = $isunknown(cmd_b_valid);
    unknown[6] = $isunknown(tx_a_valid);
    unknown[7] = $isunknown(tx_b_valid);
    unknown[8] = $isunknown(tx_clk_a);
    unknown[9] = $isunknown(tx_clk_b);
    unknown[10] = routed ? 1'b0 : $isunknown(scan_out);
    return unknown;
  endfunction

  // UNKNOWN CHECK
  // The outputs are sampled shortly after every edge of core_clk and cfg_clk,
  // so both phases of the forwarded clocks and every register cycle are seen.
  int unsigned samples = 0;
  int unsigned failures = 0;
  realtime     first_failure [CONTROL_COUNT];
  int unsigned failure_count [CONTROL_COUNT];

  task automatic sample_controls();
    logic [CONTROL_COUNT-1:0] unknown;
    #0.05;
    if (!resets_done) begin
      return;
    end
    samples++;
    unknown = control_unknown();
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown[i]) begin
        if (failure_count[i] == 0) begin
          first_failure[i] = $realtime;
          $display("XCHECK ERROR: %s is unknown at %0.3f ns", CONTROL_NAMES[i], $realtime);
        end
        failure_count[i]++;
        failures++;
      end
    end
  endtask

  always @(core_clk) sample_controls();
  always @(cfg_clk) sample_controls();

  // ACTIVITY
  int unsigned requests = 0;
  int unsigned commands = 0;
  int unsigned tx_words = 0;

  always @(posedge core_clk) begin
    if (resets_done && fab_req_valid === 1'b1 && fab_req_ready === 1'b1) begin
      requests++;
    end
    if (resets_done) begin
      commands += (cmd_a_valid === 1'b1) + (cmd_b_valid === 1'b1);
      tx_words += (tx_a_valid === 1'b1) + (tx_b_valid === 1'b1);
    end
  end

  // REGISTER PORT
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 64);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 64);
  endtask

  // FABRIC REQUESTS
  // A few writes and reads on both subchannels put the command and TX paths
  // in motion. No read data returns on the lanes, so the reads stay open.
  task automatic fabric_request(input bit write, input logic [47:0] address, input logic [9:0] tag);
    int wait_cycles;
    @(posedge core_clk);
    fab_req_valid <= 1'b1;
    fab_req_write <= write;
    fab_req_addr <= address;
    fab_req_tag <= tag;
    fab_wdata_valid <= write;
    fab_wdata <= {20{address[37:6]}};
    wait_cycles = 0;
    do begin
      @(posedge core_clk);
      wait_cycles++;
    end while (fab_req_ready !== 1'b1 && wait_cycles < 256);
    fab_req_valid <= 1'b0;
    fab_wdata_valid <= 1'b0;
  endtask

  // STIMULUS
  logic [31:0] status;

  initial begin
    wait (resets_done);
    register_access(1'b1, REG_CTRL, 32'h0000_0007, status);
    for (int i = 0; i < 16; i++) begin
      register_access(1'b0, REG_STATUS, 32'h0, status);
      if (status[0] === 1'b1) begin
        break;
      end
    end
    for (int i = 0; i < 12; i++) begin
      fabric_request(i % 3 != 2, {11'd0, 18'(i), 7'(i), 2'(i), 3'(i), 1'(i), 6'd0}, 10'(i));
    end
  end

  // END OF RUN
  initial begin
    wait (resets_done);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("XCHECK NOTE: %0d samples after the resets, %0d requests accepted, %0d commands, %0d TX words",
             samples, requests, commands, tx_words);
    if (samples == 0) begin
      $display("XCHECK FAIL: no sample was taken");
      $error("four-state check failed");
    end else if (failures != 0) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (failure_count[i] != 0) begin
          $display("XCHECK ERROR: %s unknown in %0d samples, first at %0.3f ns",
                   CONTROL_NAMES[i], failure_count[i], first_failure[i]);
        end
      end
      $display("XCHECK FAIL: a control output is unknown after the resets");
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS: no control output is unknown after the resets");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK FAIL: the run did not end in time");
    $error("four-state check failed");
    $finish;
  end

endmodule
