`timescale 1ns/1ps

module kirkwall_tb;
  import kirkwall_model::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_a_n = 1'b0;
  logic rst_rx_b_n = 1'b0;

  // FABRIC PORTS
  logic         fab_req_valid = 1'b0;
  logic         fab_req_write = 1'b0;
  wire          fab_req_ready;
  logic [47:0]  fab_req_addr = '0;
  logic [9:0]   fab_req_tag = '0;
  logic         fab_wdata_valid = 1'b0;
  wire          fab_wdata_ready;
  logic [639:0] fab_wdata = '0;
  wire          fab_rdata_valid;
  logic         fab_rdata_ready = 1'b0;
  wire  [639:0] fab_rdata;
  wire  [9:0]   fab_rdata_tag;
  wire          fab_rdata_error;

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // PHY PORTS
  wire         cmd_a_valid;
  wire         cmd_a_write;
  wire         cmd_a_rank;
  wire  [4:0]  cmd_a_bank;
  wire  [17:0] cmd_a_row;
  wire  [6:0]  cmd_a_column;
  wire         cmd_b_valid;
  wire         cmd_b_write;
  wire         cmd_b_rank;
  wire  [4:0]  cmd_b_bank;
  wire  [17:0] cmd_b_row;
  wire  [6:0]  cmd_b_column;
  logic        cmd_slot_phase = 1'b0;
  wire  [319:0] tx_a_data;
  wire  [7:0]   tx_a_parity;
  wire          tx_a_valid;
  wire          tx_a_rank;
  wire          tx_clk_a;
  wire  [319:0] tx_b_data;
  wire  [7:0]   tx_b_parity;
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

  // SCAN
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  kirkwall dut (.*);

  // RUN SETTINGS
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.909;
  real    cfg_period_ns = 5.0;
  real    rx_period_ns [2];
  real    rx_phase_ns [2];
  longint cycle_limit = 20000;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly in every
  // simulator, whatever seeds the simulator gives $urandom.
  logic [63:0] random_state = 64'h0;

  function automatic logic [31:0] random32();
    logic [63:0] mixed;
    random_state = random_state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
    mixed = mix(random_state);
    return mixed[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 20; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic logic [319:0] random_word();
    logic [319:0] value;
    for (int i = 0; i < 10; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  // FAILURES AND END OF RUN
  int    error_count = 0;
  bit    run_ended = 0;
  string figures [$];

  function automatic string now_text();
    return $sformatf("%0.3f ns cycle %0d", $realtime, cycle);
  endfunction

  function automatic void end_run();
    if (run_ended)
      return;
    run_ended = 1;
    foreach (figures[i])
      $display("%s", figures[i]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic void fail(string port, string message);
    if (run_ended)
      return;
    error_count++;
    $display("MISMATCH %s run %s port %s: %s", now_text(), test_name, port, message);
    if (error_count >= 12)
      end_run();
  endfunction

  function automatic void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  // CYCLE COUNT
  longint cycle = 0;
  real    last_posedge_ns = 0.0;
  real    core_edge_ns [64];  // time of edge n at n mod 64

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_posedge_ns = $realtime;
    core_edge_ns[cycle % 64] = $realtime;
  end

  // POWER-ON WINDOW
  // A netlist started from a random state drives random values on the core
  // outputs until the core reset has acted, so no core output is judged
  // before the third core_clk edge after the pin falls. The return port is
  // a register cleared by the reset asserted on that edge, so it is judged
  // from the fourth.
  int core_reset_edges = 0;

  always @(posedge core_clk)
    if (rst_core_n === 1'b0 && core_reset_edges < 4)
      core_reset_edges++;

  // The TX launch strip is clocked through the lane clock gate, whose enable
  // is the lane bit of CTRL in the cfg domain. The lanes are judged from the
  // fourth core_clk edge after the fourth cfg_clk edge of the cfg reset,
  // once that bit has been set, synchronized and passed by the gate.
  int cfg_reset_edges = 0;
  int lane_gate_edges = 0;

  always @(posedge cfg_clk)
    if (rst_cfg_n === 1'b0 && cfg_reset_edges < 4)
      cfg_reset_edges++;

  always @(posedge core_clk)
    if (cfg_reset_edges >= 4 && lane_gate_edges < 4)
      lane_gate_edges++;

  // PORT VIEWS BY LANE
  function automatic logic cmd_valid_of(int x);
    return x ? cmd_b_valid : cmd_a_valid;
  endfunction

  function automatic logic cmd_write_of(int x);
    return x ? cmd_b_write : cmd_a_write;
  endfunction

  function automatic logic cmd_rank_of(int x);
    return x ? cmd_b_rank : cmd_a_rank;
  endfunction

  function automatic logic [4:0] cmd_bank_of(int x);
    return x ? cmd_b_bank : cmd_a_bank;
  endfunction

  function automatic logic [17:0] cmd_row_of(int x);
    return x ? cmd_b_row : cmd_a_row;
  endfunction

  function automatic logic [6:0] cmd_column_of(int x);
    return x ? cmd_b_column : cmd_a_column;
  endfunction

  function automatic string lane_name(int x);
    return x ? "b" : "a";
  endfunction

  // CONFIGURATION STATE
  // reg_timing is what the register file holds, core_timing what the core
  // was last sent. Both change only where the bench writes them.
  timing_t     reg_timing;
  timing_t     core_timing;
  logic [2:0]  ctrl_value = 3'b110;
  bit          params_on = 0;
  longint      params_change_cycle = 0;
  bit          lane_on [2];
  longint      lane_change_cycle [2];
  real         status_change_ns = 0.0;

  // RESET STATE
  bit     core_reset_pin = 1;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  bit     core_discard_pending = 0;
  bit     cfg_reset_pin = 1;
  real    cfg_fall_ns = 0.0;
  real    cfg_rise_ns = -1.0;
  bit     lane_reset_pin [2];
  real    lane_fall_ns [2];
  longint lane_fall_cycle [2];
  bit     lane_classify_pending [2];
  longint lane_quiet_from [2];
  longint lane_quiet_until [2];
  longint core_quiet_until = 0;
  int     phase_offset = 0;

  // Pseudo-rank of lane A's slot in cycle k, driven on cmd_slot_phase.
  function automatic bit slot_phase(longint k);
    return bit'((k + phase_offset) & 1);
  endfunction

  function automatic bit slot_rank(int x, longint k);
    return slot_phase(k) ^ bit'(x);
  endfunction

  // FABRIC ACCESSES
  typedef struct {
    bit          write;
    logic [47:0] address;
    line_t       data;
    int          gap;
    int          data_delay;
  } plan_t;

  plan_t        plan [$];
  access        accesses [int];
  int           order_queue [key_t][$];
  access        outstanding [int];
  bit           tag_busy [1024];
  int           next_tag = 0;
  int           next_id = 0;
  memory_image  memory = new();
  bank_timing   timing_check [2][2];

  int     reads_accepted = 0;
  int     writes_accepted = 0;
  int     reads_returned = 0;
  int     error_returns = 0;
  int     read_commands [2];
  int     write_commands [2];
  longint last_read_command [2];
  longint last_command [2];
  int     write_latency_min = 1000;
  int     write_latency_max = 0;
  int     read_latency_max = 0;
  int     read_latency_count = 0;
  bit     exact_timing = 0;
  int     exact_checked = 0;
  int     wdata_noise = 0;
  int     rdata_ready_percent = 100;
  bit     rdata_hold = 0;
  int     hold_requests = 0;

  function automatic int allocate_tag();
    for (int i = 0; i < 1024; i++) begin
      int t = (next_tag + i) % 1024;
      if (!tag_busy[t]) begin
        next_tag = (t + 1) % 1024;
        return t;
      end
    end
    fail("fab_req_tag", "no free tag");
    return 0;
  endfunction

  function automatic void plan_access(bit write, logic [47:0] address, line_t data, int gap = 0, int data_delay = 0);
    plan_t p;
    p.write = write;
    p.address = address;
    p.data = data;
    p.gap = gap;
    p.data_delay = data_delay;
    plan.push_back(p);
  endfunction

  function automatic void plan_read(logic [47:0] address, int gap = 0);
    plan_access(0, address, '0, gap, 0);
  endfunction

  function automatic void plan_write(logic [47:0] address, int gap = 0, int data_delay = 0);
    plan_access(1, address, random_line(), gap, data_delay);
  endfunction

  // Draws go one to a statement, because the order in which a simulator
  // evaluates the arguments of one call is free.
  function automatic logic [47:0] address_at(bit subchannel, logic [4:0] bank, logic [17:0] row, logic [6:0] column);
    logic [10:0] alias_bits = 11'(random32());
    logic [5:0]  offset = 6'(random32());
    return make_address(subchannel, bank, row, column, alias_bits, offset);
  endfunction

  function automatic logic [47:0] random_address(int subchannel = -1);
    bit s = (subchannel < 0) ? bit'(random32()) : bit'(subchannel);
    logic [4:0]  bank = 5'(random32());
    logic [17:0] row = 18'(random32());
    logic [6:0]  column = 7'(random32());
    return address_at(s, bank, row, column);
  endfunction

  // Line i of a stream that walks subchannel, bank group, then bank.
  function automatic logic [47:0] spread_address(int i, logic [17:0] row_base = 0);
    logic [4:0] bank = {3'(i >> 1), 2'(i >> 4)};
    return address_at(bit'(i), bank, row_base + 18'(i >> 6), 7'(i * 5));
  endfunction

  // FABRIC REQUEST DRIVER
  bit          offer_active = 0;
  plan_t       offer;
  int          offer_tag = 0;
  int          offer_gap = 0;
  int          offer_delay = 0;

  // Accesses that a check follows after they have left the bench's tables
  bit    watch_ids [int];
  access watched [$];

  // Id that the next planned access will get once it is accepted
  function automatic int next_plan_id();
    return next_id + (offer_active ? 1 : 0) + plan.size();
  endfunction

  function automatic void accept_offer();
    access a = new(next_id, offer.write, offer.address, 10'(offer_tag), offer.data);
    next_id++;
    a.accepted = cycle;
    accesses[a.id] = a;
    if (watch_ids.exists(a.id))
      watched.push_back(a);
    for (int r = 0; r < 2; r++)
      order_queue[key_of(offer.address, bit'(r))].push_back(a.id);
    if (offer.write) begin
      writes_accepted++;
    end else begin
      reads_accepted++;
      outstanding[offer_tag] = a;
      tag_busy[offer_tag] = 1;
    end
    offer_active = 0;
    offer_gap = (plan.size() > 0) ? plan[0].gap : 0;
  endfunction

  function automatic void drive_fabric_requests();
    bit    data_ready;
    line_t noise_line;
    if (!offer_active && plan.size() > 0 && hold_requests == 0) begin
      if (offer_gap > 0) begin
        offer_gap--;
      end else begin
        offer = plan.pop_front();
        offer_active = 1;
        offer_delay = offer.data_delay;
        offer_tag = offer.write ? int'(random32() % 1024) : allocate_tag();
        if (!offer.write)
          tag_busy[offer_tag] = 1;
      end
    end

    data_ready = offer_active && offer.write && (offer_delay == 0);
    if (offer_active) begin
      fab_req_valid = 1'b1;
      fab_req_write = offer.write;
      fab_req_addr = offer.address;
      fab_req_tag = 10'(offer_tag);
    end else begin
      fab_req_valid = 1'b0;
      fab_req_write = random32();
      fab_req_addr[47:32] = 16'(random32());
      fab_req_addr[31:0] = random32();
      fab_req_tag = random32();
    end

    // The noise line is drawn in every cycle, used or not. Verilator
    // evaluates both arms of a conditional wider than 64 bits, so a draw in
    // one arm would shift the bench's random stream in one simulator only.
    noise_line = random_line();
    if (offer_active && offer.write) begin
      fab_wdata_valid = data_ready;
      fab_wdata = data_ready ? offer.data : noise_line;
    end else begin
      fab_wdata_valid = (wdata_noise > 0) && chance(wdata_noise);
      fab_wdata = noise_line;
    end

    if (offer_active && (fab_req_ready === 1'b1) && (!offer.write || data_ready))
      accept_offer();
    else if (offer_active && offer.write && offer_delay > 0)
      offer_delay--;
  endfunction

  // READ-DATA RECEIVER
  logic         last_rdata_valid = 1'b0;
  logic         last_rdata_ready = 1'b0;
  logic [639:0] last_rdata = '0;
  logic [9:0]   last_rdata_tag = '0;
  logic         last_rdata_error = 1'b0;
  real          line_first_edge_ns = 0.0;
  bit           line_uncontended = 0;
  real          last_take_ns = -1.0e9;
  real          word_capture_ns [$];
  localparam int READ_LATENCY_BOUND = 8;  // worst case over every rx_clk phase

  function automatic string history(access a);
    return $sformatf("accepted %0d, commands %0d/%0d in cycles %0d %0d, captured %0d/%0d at %0.3f %0.3f ns, lane reset at %0.3f ns, core reset in cycle %0d",
                     a.accepted, a.commanded[0], a.commanded[1], a.command_cycle[0], a.command_cycle[1],
                     a.sent[0], a.sent[1], a.capture_time[0], a.capture_time[1],
                     lane_fall_ns[subchannel_of(a.address)], core_fall_cycle);
  endfunction

  // READ LATENCY
  // The count starts at the rx_clk edge that captures the second sector.
  // The lane's next edge writes it into the FIFO, and from there every
  // core_clk edge counts, up to the one at which the fabric takes the line.
  // An edge at the instant of the FIFO write does not count, because the
  // synchronizer then samples the old pointer.
  function automatic int read_latency(access a);
    real written = (a.write_time[0] > a.write_time[1]) ? a.write_time[0] : a.write_time[1];
    int  latency = 2;
    for (longint n = cycle; n > cycle - 64 && n > 0 && core_edge_ns[n % 64] > written; n--)
      latency++;
    return latency;
  endfunction

  // A line is measured only when no other word was on either lane and no
  // other line left the west port from 16 cycles before its first sector
  // until it was taken.
  function automatic bit path_was_free(access a);
    real first = (a.capture_time[0] < a.capture_time[1]) ? a.capture_time[0] : a.capture_time[1];
    real from_ns = first - 16.0 * period_ns;
    int  words = 0;
    foreach (word_capture_ns[i])
      if (word_capture_ns[i] >= from_ns)
        words++;
    return (words == 2) && (last_take_ns < from_ns);
  endfunction

  function automatic void receive_line();
    access a;
    int tag = int'(fab_rdata_tag);
    if (!outstanding.exists(tag)) begin
      fail("fab_rdata_tag", $sformatf("tag %0d returned with no read outstanding", tag));
      return;
    end
    a = outstanding[tag];
    outstanding.delete(tag);
    accesses.delete(a.id);
    for (int r = 0; r < 2; r++) begin
      key_t key = key_of(a.address, bit'(r));
      if (!a.commanded[r] && order_queue.exists(key))
        foreach (order_queue[key][i])
          if (order_queue[key][i] == a.id) begin
            order_queue[key].delete(i);
            break;
          end
    end
    tag_busy[tag] = 0;
    a.returned = 1;
    reads_returned++;
    if (fab_rdata_error === 1'b1)
      error_returns++;
    if (fab_rdata_error !== 1'b0 && fab_rdata_error !== 1'b1) begin
      fail("fab_rdata_error", $sformatf("tag %0d error flag unknown", tag));
    end else if (a.error_must && fab_rdata_error !== 1'b1) begin
      fail("fab_rdata_error", $sformatf("tag %0d address %h expected 1 actual 0 (sector lost or damaged); %s", tag, a.address, history(a)));
    end else if (!a.error_must && !a.error_may && fab_rdata_error === 1'b1) begin
      fail("fab_rdata_error", $sformatf("tag %0d address %h expected 0 actual 1; %s", tag, a.address, history(a)));
    end else if (fab_rdata_error === 1'b0) begin
      if (!(a.sent[0] && a.sent[1])) begin
        fail("fab_rdata", $sformatf("tag %0d address %h returned before both sectors reached the lane (sent %0d %0d)",
                                    tag, a.address, a.sent[0], a.sent[1]));
      end else if (fab_rdata !== a.expected_line()) begin
        fail("fab_rdata", $sformatf("tag %0d address %h expected %h actual %h", tag, a.address,
                                    a.expected_line(), fab_rdata));
      end else if (line_uncontended && path_was_free(a)) begin
        int latency = read_latency(a);
        if (latency > READ_LATENCY_BOUND)
          fail("fab_rdata_valid", $sformatf("tag %0d address %h read latency %0d cycles, bound %0d; %s",
                                            tag, a.address, latency, READ_LATENCY_BOUND, history(a)));
        if (latency > read_latency_max)
          read_latency_max = latency;
        read_latency_count++;
      end
    end
    last_take_ns = last_posedge_ns + period_ns;
  endfunction

  function automatic void check_read_data();
    bit ready_now;
    if (rdata_hold)
      ready_now = 0;
    else if (rdata_ready_percent >= 100)
      ready_now = 1;
    else
      ready_now = chance(rdata_ready_percent);
    fab_rdata_ready = ready_now;
    if (core_reset_edges < 4)
      return;

    if (fab_rdata_valid !== 1'b0 && fab_rdata_valid !== 1'b1 && cycle > 4) begin
      fail("fab_rdata_valid", "unknown after reset");
      return;
    end
    if (last_rdata_valid === 1'b1 && last_rdata_ready !== 1'b1 && core_reset_pin) begin
      if (fab_rdata_valid !== 1'b1)
        fail("fab_rdata_valid", "dropped before the line was taken");
      else if (fab_rdata_tag !== last_rdata_tag || fab_rdata_error !== last_rdata_error ||
               (last_rdata_error === 1'b0 && fab_rdata !== last_rdata))
        fail("fab_rdata", "line changed while it waited");
    end
    if (fab_rdata_valid === 1'b1 && !(last_rdata_valid === 1'b1 && last_rdata_ready !== 1'b1)) begin
      line_first_edge_ns = last_posedge_ns + period_ns;
      line_uncontended = ready_now;
    end
    if (fab_rdata_valid === 1'b1 && ready_now)
      receive_line();

    last_rdata_valid = fab_rdata_valid;
    last_rdata_ready = ready_now;
    last_rdata = fab_rdata;
    last_rdata_tag = fab_rdata_tag;
    last_rdata_error = fab_rdata_error;
  endfunction

  // REQUEST-READY RULES
  function automatic void check_request_ready();
    if (core_reset_edges < 3)
      return;
    if (fab_req_ready !== 1'b0 && fab_req_ready !== 1'b1) begin
      fail("fab_req_ready", "unknown after reset");
      return;
    end
    if (fab_wdata_ready !== fab_req_ready)
      fail("fab_wdata_ready", $sformatf("expected %b (fab_req_ready) actual %b", fab_req_ready, fab_wdata_ready));
    if (fab_req_ready === 1'b1) begin
      if (core_reset_pin == 0 && cycle >= core_fall_cycle + 3)
        fail("fab_req_ready", "expected 0 during core reset actual 1");
      else if (core_rise_cycle >= 0 && cycle <= core_rise_cycle + 3 && cycle >= core_fall_cycle + 3)
        fail("fab_req_ready", "expected 0 until the core reset has ended actual 1");
      else if (!params_on && cycle >= params_change_cycle + 32)
        fail("fab_req_ready", "expected 0 while PARAMS_VALID is clear actual 1");
    end
  endfunction

  // COMMAND PORT AND DRAM
  typedef struct {
    real         target_ns;
    key_t        key;
    sector_t     sector;
    bit          rank;
    int          id;
    bit          bad_parity;
    bit          bad_rank;
    bit          held;
  } return_t;

  typedef struct {
    bit          rank;
    beats_t      word;
    longint      command_cycle;
  } tx_word_t;

  return_t  dram_queue [2][$];
  tx_word_t tx_expect [2][longint];
  int       parity_percent = 0;
  int       rank_error_percent = 0;
  int       hold_second_sector [2];
  int       extra_words [2];
  int       drop_low [2];
  int       drop_high [2];
  int       parity_low [2];
  int       parity_high [2];
  int       words_sent [2];

  function automatic string command_allowed(int x, longint k);
    if (core_reset_pin == 0 && k >= core_fall_cycle + 12)
      return "command during core reset after the granted commands left";
    if (core_rise_cycle >= 0 && k >= core_fall_cycle + 12 && k < core_quiet_until)
      return "command inside the quiet time after a core reset";
    if (!params_on && k >= params_change_cycle + 32)
      return $sformatf("command while PARAMS_VALID is clear (cleared in cycle %0d)", params_change_cycle);
    if (!lane_on[x] && k >= lane_change_cycle[x] + 24)
      return "command on a lane whose LANE_ON bit is clear";
    if (k >= lane_quiet_from[x] && k < lane_quiet_until[x])
      return "command inside the quiet time after a lane reset";
    return "";
  endfunction

  function automatic void take_command(int x);
    longint k = cycle;
    longint grant = k - 1;
    bit write = cmd_write_of(x);
    bit rank = cmd_rank_of(x);
    logic [4:0] bank = cmd_bank_of(x);
    logic [17:0] row = cmd_row_of(x);
    logic [6:0] column = cmd_column_of(x);
    key_t key;
    string rule;
    string why;
    longint bound;
    access a;
    int id;

    if ($isunknown({write, rank, bank, row, column})) begin
      fail($sformatf("cmd_%s", lane_name(x)), "unknown field in a valid command");
      return;
    end
    if (rank !== slot_rank(x, k))
      fail($sformatf("cmd_%s_rank", lane_name(x)),
           $sformatf("expected %0d (cmd_slot_phase %0d) actual %0d", slot_rank(x, k), slot_phase(k), rank));
    why = command_allowed(x, k);
    if (why != "")
      fail($sformatf("cmd_%s_valid", lane_name(x)), why);

    bound = timing_check[x][rank].earliest(core_timing, bank, write, rule);
    if (grant < bound)
      fail($sformatf("cmd_%s", lane_name(x)),
           $sformatf("rank %0d bank %0d %s granted in cycle %0d, %s allows %0d at the earliest",
                     rank, bank, write ? "write" : "read", grant, rule, bound));

    key = command_key(bit'(x), rank, bank, row, column);
    if (!order_queue.exists(key) || order_queue[key].size() == 0) begin
      fail($sformatf("cmd_%s", lane_name(x)),
           $sformatf("%s rank %0d bank %0d row %h column %h matches no accepted request",
                     write ? "write" : "read", rank, bank, row, column));
      timing_check[x][rank].grant(bank, write, grant);
      return;
    end
    id = order_queue[key][0];
    if (!accesses.exists(id)) begin
      fail($sformatf("cmd_%s", lane_name(x)), $sformatf("sector of a read that has already returned, rank %0d bank %0d", rank, bank));
      void'(order_queue[key].pop_front());
      return;
    end
    a = accesses[id];
    if (a.write != write) begin
      fail($sformatf("cmd_%s_write", lane_name(x)),
           $sformatf("line %h rank %0d expected %s (arrival order) actual %s", a.address, rank,
                     a.write ? "write" : "read", write ? "write" : "read"));
      timing_check[x][rank].grant(bank, write, grant);
      return;
    end
    void'(order_queue[key].pop_front());

    if (exact_timing) begin
      longint start = (bound > a.accepted + 12) ? bound : a.accepted + 12;
      longint slot = start;
      while (slot_rank(x, slot + 1) != rank)
        slot++;
      if (bound > a.accepted + 12) begin
        exact_checked++;
        if (grant != slot)
          fail($sformatf("cmd_%s", lane_name(x)),
               $sformatf("rank %0d bank %0d granted in cycle %0d, expected %0d (earliest slot after %s)",
                         rank, bank, grant, slot, rule));
      end
    end
    timing_check[x][rank].grant(bank, write, grant);

    a.commanded[rank] = 1;
    a.command_cycle[rank] = k;
    last_command[x] = k;
    if (write) begin
      tx_word_t w;
      w.rank = rank;
      w.word = beats_of(sector_of(a.data, rank));
      w.command_cycle = k;
      tx_expect[x][k + 5] = w;
      memory.write(key, sector_of(a.data, rank));
      write_commands[x]++;
      if (a.commanded[!rank])
        accesses.delete(id);
    end else begin
      return_t r;
      a.sector[rank] = memory.read(key);
      r.target_ns = last_posedge_ns + core_timing.read_latency * period_ns;
      r.key = key;
      r.sector = a.sector[rank];
      r.rank = rank;
      r.id = id;
      r.bad_parity = (parity_percent > 0) && chance(parity_percent);
      r.bad_rank = !r.bad_parity && (rank_error_percent > 0) && chance(rank_error_percent);
      r.held = 0;
      if (hold_second_sector[x] > 0 && a.commanded[!rank]) begin
        r.held = 1;
        hold_second_sector[x]--;
      end
      if (r.bad_parity || r.bad_rank)
        a.error_must = 1;
      // A read granted in the cycle before a lane reset pin falls shows on
      // the command port after it, and the reset can still cut it off.
      if (lane_classify_pending[x])
        a.error_may = 1;
      dram_queue[x].push_back(r);
      read_commands[x]++;
      last_read_command[x] = k;
    end
  endfunction

  function automatic void check_commands();
    if (core_reset_edges < 3)
      return;
    for (int x = 0; x < 2; x++) begin
      logic v = cmd_valid_of(x);
      if (cycle > 12 && v !== 1'b0 && v !== 1'b1)
        fail($sformatf("cmd_%s_valid", lane_name(x)), "unknown after reset");
      else if (v === 1'b1)
        take_command(x);
    end
  endfunction

  // TX LANES
  int tx_edges [2];

  task automatic sample_tx(int x);
    longint k = cycle;
    logic valid = x ? tx_b_valid : tx_a_valid;
    logic rank = x ? tx_b_rank : tx_a_rank;
    logic [319:0] data = x ? tx_b_data : tx_a_data;
    logic [7:0] parity = x ? tx_b_parity : tx_a_parity;
    string port = $sformatf("tx_%s", lane_name(x));
    tx_edges[x]++;
    if (k < 16 || lane_gate_edges < 4)
      return;
    if (tx_expect[x].exists(k)) begin
      tx_word_t w = tx_expect[x][k];
      int latency = int'(k - w.command_cycle) + 1;
      tx_expect[x].delete(k);
      if (valid !== 1'b1)
        fail({port, "_valid"}, $sformatf("expected 1 for the write commanded in cycle %0d actual %b", w.command_cycle, valid));
      else if (rank !== w.rank)
        fail({port, "_rank"}, $sformatf("expected %0d actual %b", w.rank, rank));
      else if (data !== w.word)
        fail({port, "_data"}, $sformatf("expected %h actual %h", w.word, data));
      else if (parity !== parity_of(w.word))
        fail({port, "_parity"}, $sformatf("expected %h actual %h", parity_of(w.word), parity));
      if (latency < write_latency_min)
        write_latency_min = latency;
      if (latency > write_latency_max)
        write_latency_max = latency;
    end else if (valid !== 1'b0) begin
      fail({port, "_valid"}, $sformatf("expected 0 in a cycle with no write actual %b", valid));
    end
  endtask

  always @(posedge tx_clk_a) sample_tx(0);
  always @(posedge tx_clk_b) sample_tx(1);

  function automatic void check_tx_schedule();
    for (int x = 0; x < 2; x++) begin
      longint first;
      if (tx_expect[x].first(first) && first < cycle) begin
        fail($sformatf("tx_%s_valid", lane_name(x)),
             $sformatf("no word at tx_%s in cycle %0d for the write commanded in cycle %0d",
                       lane_name(x), first, tx_expect[x][first].command_cycle));
        tx_expect[x].delete(first);
      end
    end
  endfunction

  // The forwarded clock is checked a quarter cycle after each core_clk edge,
  // away from the edges themselves, so the count has no race with them.
  initial begin : forwarded_clock_check
    automatic int seen [2] = '{0, 0};
    #1;
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.25);
      for (int x = 0; x < 2; x++) begin
        int edges = tx_edges[x] - seen[x];
        bit settled = (cycle > 400) && (cycle > lane_change_cycle[x] + 40) &&
                      (core_reset_pin == 1) && (core_rise_cycle < 0 || cycle > core_rise_cycle + 40) &&
                      (cfg_reset_pin == 1) && ($realtime > cfg_rise_ns + 200.0);
        seen[x] = tx_edges[x];
        if (settled && lane_on[x] && edges != 1)
          fail($sformatf("tx_clk_%s", lane_name(x)), $sformatf("expected 1 rising edge in the cycle actual %0d", edges));
        if (settled && !lane_on[x] && edges != 0)
          fail($sformatf("tx_clk_%s", lane_name(x)), $sformatf("expected no edge with the lane off actual %0d", edges));
      end
    end
  end

  // RX LANES
  task automatic drive_rx(int x, logic valid, logic rank, logic [319:0] data, logic [7:0] parity);
    if (x == 0) begin
      rx_a_valid = valid;
      rx_a_rank = rank;
      rx_a_data = data;
      rx_a_parity = parity;
    end else begin
      rx_b_valid = valid;
      rx_b_rank = rank;
      rx_b_data = data;
      rx_b_parity = parity;
    end
  endtask

  function automatic bit lane_idle(int x);
    foreach (outstanding[t])
      if (subchannel_of(outstanding[t].address) == x)
        return 0;
    foreach (plan[i])
      if (!plan[i].write && subchannel_of(plan[i].address) == x)
        return 0;
    return !(offer_active && !offer.write && subchannel_of(offer.address) == x);
  endfunction

  // FIFO WRITE EDGES
  // A word is captured on the rising edge after the falling edge that drives
  // it, and written into the crossing FIFO on the rising edge after that.
  int pins_id [2] = '{-1, -1};
  bit pins_rank [2];
  int captured_id [2] = '{-1, -1};
  bit captured_rank [2];

  function automatic void note_word(int x, real capture_ns, int id, bit rank);
    while (word_capture_ns.size() > 0 && word_capture_ns[0] < capture_ns - 64.0 * period_ns)
      void'(word_capture_ns.pop_front());
    word_capture_ns.push_back(capture_ns);
    pins_id[x] = id;
    pins_rank[x] = rank;
  endfunction

  task automatic rx_rise(int x);
    if (captured_id[x] >= 0 && accesses.exists(captured_id[x]))
      accesses[captured_id[x]].write_time[captured_rank[x]] = $realtime;
    captured_id[x] = pins_id[x];
    captured_rank[x] = pins_rank[x];
  endtask

  always @(posedge rx_clk_a) rx_rise(0);
  always @(posedge rx_clk_b) rx_rise(1);

  task automatic rx_edge(int x);
    real capture_ns = $realtime + rx_period_ns[x] / 2.0;
    pins_id[x] = -1;
    if (dram_queue[x].size() > 0 && dram_queue[x][0].target_ns <= capture_ns + 0.01 && !dram_queue[x][0].held) begin
      return_t r = dram_queue[x].pop_front();
      beats_t word = beats_of(r.sector);
      logic [7:0] parity = parity_of(word);
      bit live = (r.id >= 0) && accesses.exists(r.id) && !accesses[r.id].discarded;
      int flip = random_below(320);
      if (r.bad_parity)
        word[flip] = !word[flip];
      drive_rx(x, 1'b1, r.bad_rank ? !r.rank : r.rank, word, parity);
      words_sent[x]++;
      note_word(x, capture_ns, live ? r.id : -1, r.rank);
      if (live) begin
        accesses[r.id].sent[r.rank] = 1;
        accesses[r.id].capture_time[r.rank] = capture_ns;
        if (r.bad_parity) begin
          parity_low[x]++;
          parity_high[x]++;
        end
      end else begin
        drop_high[x]++;
        if (r.bad_parity)
          parity_high[x]++;
      end
    end else if (extra_words[x] > 0 && dram_queue[x].size() == 0 && lane_idle(x) &&
               cycle > last_read_command[x] + 8) begin
      beats_t word = random_word();
      extra_words[x]--;
      drive_rx(x, 1'b1, random32(), word, parity_of(word));
      drop_low[x]++;
      drop_high[x]++;
      words_sent[x]++;
      note_word(x, capture_ns, -1, 0);
    end else begin
      logic       rank = 1'(random32());
      beats_t     word = random_word();
      logic [7:0] parity = 8'(random32());
      drive_rx(x, 1'b0, rank, word, parity);
    end
  endtask

  always @(negedge rx_clk_a) rx_edge(0);
  always @(negedge rx_clk_b) rx_edge(1);

  // RESET EFFECTS
  // A core reset discards every access that has not returned; the commands
  // already granted still come out, so the bench waits for them first.
  function automatic void discard_core_state();
    foreach (accesses[id])
      accesses[id].discarded = 1;
    accesses.delete();
    outstanding.delete();
    order_queue.delete();
    for (int t = 0; t < 1024; t++)
      tag_busy[t] = 0;
    for (int x = 0; x < 2; x++)
      foreach (dram_queue[x][i])
        dram_queue[x][i].id = -1;
    core_discard_pending = 0;
  endfunction

  // Reads caught by a lane reset: a sector captured well before the reset is
  // safe, one that reaches the pins after it is lost, and one near the edge
  // may go either way. A read with one sector granted loses the other.
  function automatic void classify_lane_reset(int x);
    real early_ns = lane_fall_ns[x] - 14.0 * period_ns;
    real late_ns = lane_fall_ns[x] + 3.0 * period_ns;
    foreach (outstanding[t]) begin
      access a = outstanding[t];
      if (subchannel_of(a.address) != x || a.discarded)
        continue;
      if (!a.commanded[0] && !a.commanded[1])
        continue;
      for (int r = 0; r < 2; r++) begin
        if (!a.commanded[r]) begin
          key_t key = key_of(a.address, bit'(r));
          a.error_must = 1;
          if (order_queue.exists(key))
            foreach (order_queue[key][i])
              if (order_queue[key][i] == a.id) begin
                order_queue[key].delete(i);
                break;
              end
        end else if (!a.sent[r] || a.capture_time[r] >= late_ns) begin
          a.error_must = 1;
        end else if (a.capture_time[r] >= early_ns) begin
          a.error_may = 1;
          drop_high[x]++;
        end
      end
    end
    foreach (dram_queue[x][i]) begin
      if (dram_queue[x][i].held)
        dram_queue[x][i].held = 0;
      dram_queue[x][i].id = -1;
    end
    lane_quiet_from[x] = lane_fall_cycle[x] + 10;
    lane_quiet_until[x] = last_read_command[x] + core_timing.read_latency + 16;
    lane_classify_pending[x] = 0;
  endfunction

  // The block may complete a read with an error as soon as it sees the lane
  // reset, before the bench classifies it, so every read the reset can
  // touch is allowed an error from the pin edge on.
  function automatic void mark_lane_reset_risk(int x);
    real early_ns = $realtime - 14.0 * period_ns;
    foreach (outstanding[t]) begin
      access a = outstanding[t];
      if (subchannel_of(a.address) != x || (!a.commanded[0] && !a.commanded[1]))
        continue;
      for (int r = 0; r < 2; r++)
        if (!a.commanded[r] || !a.sent[r] || a.capture_time[r] >= early_ns)
          a.error_may = 1;
    end
  endfunction

  function automatic void reset_effects();
    if (core_discard_pending && cycle >= core_fall_cycle + 12)
      discard_core_state();
    for (int x = 0; x < 2; x++)
      if (lane_classify_pending[x] && cycle >= lane_fall_cycle[x] + 12)
        classify_lane_reset(x);
  endfunction

  // AGE WATCH
  function automatic void check_ages();
    if (cycle % 256 != 0)
      return;
    foreach (outstanding[t])
      if (cycle - outstanding[t].accepted > 4000) begin
        fail("fab_rdata_valid", $sformatf("tag %0d address %h accepted in cycle %0d never returned",
                                          t, outstanding[t].address, outstanding[t].accepted));
        outstanding.delete(t);
        break;
      end
  endfunction

  // CORE-CYCLE MONITOR
  always @(negedge core_clk) begin
    if (cycle > 4 && core_reset_pin && fab_rdata_valid === 1'b1 && core_rise_cycle >= 0 && cycle <= core_rise_cycle + 2 &&
        cycle >= core_fall_cycle + 4)
      fail("fab_rdata_valid", "expected 0 until the core reset has ended actual 1");
    if (!core_reset_pin && cycle >= core_fall_cycle + 4 && fab_rdata_valid === 1'b1)
      fail("fab_rdata_valid", $sformatf("expected 0 during core reset (pin fell in cycle %0d) actual 1", core_fall_cycle));
    reset_effects();
    check_request_ready();
    check_read_data();
    check_commands();
    check_tx_schedule();
    drive_fabric_requests();
    cmd_slot_phase = slot_phase(cycle);
    scan_in = random32();
    check_ages();
    if (cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run did not finish in %0d cycles", cycle_limit));
      end_run();
    end
  end

  // REGISTER PORT
  int  ack_latency = 0;
  bit  reg_aborted = 0;

  always @(negedge cfg_clk) begin
    if (rst_cfg_n === 1'b0 && $realtime > cfg_fall_ns + 3.0 * cfg_period_ns && reg_ack !== 1'b0)
      fail("reg_ack", "expected 0 during cfg reset");
    if ($realtime > 30.0 && rst_cfg_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack", "unknown after reset");
  end

  function automatic logic [31:0] expected_status(output bit known);
    logic [31:0] s = '0;
    known = ($realtime > status_change_ns + 300.0);
    s[0] = params_on && core_reset_pin;
    s[1] = !core_reset_pin;
    s[2] = !lane_reset_pin[0];
    s[3] = !lane_reset_pin[1];
    return s;
  endfunction

  function automatic void counter_range(logic [15:0] address, output int low, output int high);
    int x = address[2];
    if (!core_reset_pin) begin
      low = 0;
      high = 0;
    end else if (address[3]) begin
      low = parity_low[x];
      high = parity_high[x];
    end else begin
      low = drop_low[x];
      high = drop_high[x];
    end
  endfunction

  // Four-phase access; a cfg reset during it abandons the access.
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int waited = 0;
    done = 0;
    rdata = '0;
    @(negedge cfg_clk);
    while (reg_ack !== 1'b0 && rst_cfg_n === 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > 64) begin
        fail("reg_ack", "still high before a new request");
        return;
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    // The block may act on a write from the request on, so the bench takes
    // it as done here; every check that needs it to have landed waits longer.
    if (write)
      note_register_write(address, wdata);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (rst_cfg_n !== 1'b1 || reg_aborted) begin
        reg_req = 1'b0;
        reg_write = random32();
        reg_addr = random32();
        reg_wdata = random32();
        return;
      end
      if (waited > 64) begin
        fail("reg_ack", $sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    ack_latency = waited;
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = random32();
    reg_addr = random32();
    reg_wdata = random32();
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (rst_cfg_n !== 1'b1)
        return;
      if (waited > 64) begin
        fail("reg_ack", "did not fall after the request fell");
        return;
      end
    end while (reg_ack !== 1'b0);
    done = 1;
  endtask

  function automatic void note_register_write(logic [15:0] address, logic [31:0] value);
    logic [15:0] word = {address[15:2], 2'b00};
    if (word == REG_CTRL) begin
      status_change_ns = $realtime;
      for (int x = 0; x < 2; x++)
        if (value[1 + x] != lane_on[x]) begin
          lane_on[x] = value[1 + x];
          lane_change_cycle[x] = cycle;
        end
      ctrl_value = value[2:0];
      if (value[0]) begin
        core_timing = reg_timing;
        params_change_cycle = cycle;
        params_on = 1;
      end else if (params_on) begin
        params_on = 0;
        params_change_cycle = cycle;
      end
    end else if (timing_register(reg_timing, word) >= 0) begin
      reg_timing = set_timing_register(reg_timing, word, value);
    end
  endfunction

  function automatic void check_register_read(logic [15:0] address, logic [31:0] value);
    logic [15:0] word = {address[15:2], 2'b00};
    logic [31:0] expected;
    bit known = 1;
    int low;
    int high;
    string port = $sformatf("reg_rdata (%h)", address);
    if ($isunknown(value)) begin
      fail(port, $sformatf("unknown value %h", value));
      return;
    end
    case (word)
      REG_ID:     expected = ID_VALUE;
      REG_CTRL:   expected = {29'd0, ctrl_value};
      REG_STATUS: expected = expected_status(known);
      REG_DROP_COUNT_A, REG_DROP_COUNT_B, REG_PARITY_COUNT_A, REG_PARITY_COUNT_B: begin
        counter_range(word, low, high);
        if (ack_latency > 10)
          fail("reg_ack", $sformatf("counter read acknowledged after %0d cfg_clk cycles, expected at most 10", ack_latency));
        if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
          fail(port, $sformatf("expected %0d to %0d actual %0d", low, high, value));
        return;
      end
      default: begin
        int t = timing_register(reg_timing, word);
        expected = (t >= 0) ? 32'(t) : 32'd0;
      end
    endcase
    if (!known) begin
      if (value[31:4] != 0)
        fail(port, $sformatf("expected bits 31:4 clear actual %h", value));
    end else if (value !== expected) begin
      fail(port, $sformatf("expected %h actual %h", expected, value));
    end
  endfunction

  task automatic reg_write_task(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, value, unused, done);
  endtask

  task automatic reg_read_task(logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, 32'h0, value, done);
    if (done)
      check_register_read(address, value);
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] value;
    reg_read_task(address, value);
  endtask

  task automatic write_ctrl(bit params, bit lane_a, bit lane_b);
    reg_write_task(REG_CTRL, {29'd0, lane_b, lane_a, params});
  endtask

  task automatic program_timing(timing_t t);
    reg_write_task(REG_T_SAME_BANK_RD, t.same_bank_rd);
    reg_write_task(REG_T_SAME_BANK_WR, t.same_bank_wr);
    reg_write_task(REG_T_SAME_BG, t.same_bg);
    reg_write_task(REG_T_OTHER_BG, t.other_bg);
    reg_write_task(REG_T_RTW, t.rtw);
    reg_write_task(REG_T_WTR, t.wtr);
    reg_write_task(REG_READ_LATENCY, t.read_latency);
    reg_write_task(REG_AGE_LIMIT, t.age_limit);
  endtask

  task automatic check_all_registers();
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    for (int a = 16'h10; a <= 16'h2C; a += 4)
      reg_check(16'(a));
    for (int a = 16'h30; a <= 16'h3C; a += 4)
      reg_check(16'(a));
  endtask

  // RESET PINS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // The pin changes a fraction of a cycle after a core_clk edge, never on
  // an edge, so the synchronizers see a clean level in every simulator.
  task automatic core_reset_fall(real fraction = 0.3);
    @(posedge core_clk);
    #(period_ns * fraction);
    rst_core_n = 1'b0;
    core_reset_pin = 0;
    core_fall_cycle = cycle;
    core_rise_cycle = -1;
    core_discard_pending = 1;
    status_change_ns = $realtime;
    for (int x = 0; x < 2; x++) begin
      drop_low[x] = 0;
      drop_high[x] = 0;
      parity_low[x] = 0;
      parity_high[x] = 0;
    end
  endtask

  task automatic core_reset_rise();
    #(period_ns * 0.13);
    rst_core_n = 1'b1;
    core_reset_pin = 1;
    core_rise_cycle = cycle;
    core_quiet_until = cycle + core_quiet_time(core_timing);
    status_change_ns = $realtime;
  endtask

  task automatic core_reset(int length, real fraction = 0.3);
    core_reset_fall(fraction);
    #(length * period_ns);
    core_reset_rise();
  endtask

  task automatic lane_reset_fall(int x);
    #(0.07);
    if (x == 0)
      rst_rx_a_n = 1'b0;
    else
      rst_rx_b_n = 1'b0;
    lane_reset_pin[x] = 0;
    lane_fall_ns[x] = $realtime;
    lane_fall_cycle[x] = cycle;
    lane_classify_pending[x] = 1;
    status_change_ns = $realtime;
    mark_lane_reset_risk(x);
  endtask

  task automatic lane_reset_rise(int x);
    if (x == 0)
      rst_rx_a_n = 1'b1;
    else
      rst_rx_b_n = 1'b1;
    lane_reset_pin[x] = 1;
    status_change_ns = $realtime;
  endtask

  task automatic lane_reset(int x, int length);
    lane_reset_fall(x);
    #(length * rx_period_ns[x]);
    lane_reset_rise(x);
  endtask

  task automatic cfg_reset_fall();
    #(0.11);
    rst_cfg_n = 1'b0;
    cfg_reset_pin = 0;
    cfg_fall_ns = $realtime;
    status_change_ns = $realtime;
    reg_timing = reset_timing();
    ctrl_value = CTRL_RESET[2:0];
    if (params_on) begin
      params_on = 0;
      params_change_cycle = cycle;
    end
    for (int x = 0; x < 2; x++)
      if (!lane_on[x]) begin
        lane_on[x] = 1;
        lane_change_cycle[x] = cycle;
      end
  endtask

  task automatic cfg_reset_rise();
    rst_cfg_n = 1'b1;
    cfg_reset_pin = 1;
    cfg_rise_ns = $realtime;
    status_change_ns = $realtime;
  endtask

  task automatic cfg_reset(int length);
    cfg_reset_fall();
    #(length * cfg_period_ns);
    cfg_reset_rise();
  endtask

  // The first cfg_clk cycle after a cfg reset ends, which is two edges
  // after the pin rises.
  task automatic after_cfg_reset();
    @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  // TRAFFIC CONTROL
  function automatic int in_flight();
    int n = plan.size() + (offer_active ? 1 : 0) + outstanding.size();
    foreach (order_queue[k])
      n += order_queue[k].size();
    n += dram_queue[0].size() + dram_queue[1].size();
    n += tx_expect[0].size() + tx_expect[1].size();
    return n;
  endfunction

  function automatic void dump_state();
    int shown = 0;
    for (int x = 0; x < 2; x++)
      $display("NOTE lane %s: %0d returns queued, head due %0.3f ns, %0d tx words due",
               lane_name(x), dram_queue[x].size(), dram_queue[x].size() ? dram_queue[x][0].target_ns : 0.0,
               tx_expect[x].size());
    foreach (order_queue[k])
      if (order_queue[k].size() > 0 && shown < 6 && accesses.exists(order_queue[k][0])) begin
        access a = accesses[order_queue[k][0]];
        $display("NOTE waiting %s tag %0d address %h rank %0d accepted in cycle %0d commanded %0d %0d",
                 a.write ? "write" : "read", a.tag, a.address, k[0], a.accepted, a.commanded[0], a.commanded[1]);
        shown++;
      end
    foreach (outstanding[t])
      if (shown < 12) begin
        $display("NOTE outstanding tag %0d address %h accepted in cycle %0d commanded %0d %0d sent %0d %0d",
                 t, outstanding[t].address, outstanding[t].accepted, outstanding[t].commanded[0],
                 outstanding[t].commanded[1], outstanding[t].sent[0], outstanding[t].sent[1]);
        shown++;
      end
  endfunction

  task automatic wait_idle(int limit = 6000);
    longint start = cycle;
    while (in_flight() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("fab_rdata_valid", $sformatf("traffic did not drain: %0d planned, %0d reads outstanding, %0d sectors uncommanded",
                                          plan.size() + offer_active, outstanding.size(),
                                          in_flight() - plan.size() - outstanding.size()));
        dump_state();
        end_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_accepted(int limit = 6000);
    longint start = cycle;
    while (plan.size() > 0 || offer_active) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("fab_req_ready", "planned requests were not accepted");
        end_run();
      end
    end
  endtask

  task automatic wait_ready(int limit = 3000);
    longint start = cycle;
    while (fab_req_ready !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("fab_req_ready", "never rose");
        end_run();
      end
    end
  endtask

  task automatic check_counters();
    wait_cycles(40);
    for (int a = 16'h30; a <= 16'h3C; a += 4)
      reg_check(16'(a));
  endtask

  task automatic set_timing(timing_t t);
    program_timing(t);
    write_ctrl(1, lane_on[0], lane_on[1]);
    wait_cycles(40);
  endtask

  // POWER-ON
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_a_n = 1'b0;
    rst_rx_b_n = 1'b0;
    core_reset_pin = 0;
    cfg_reset_pin = 0;
    lane_reset_pin[0] = 0;
    lane_reset_pin[1] = 0;
    core_fall_cycle = 0;
    #(150.0);
    rst_rx_a_n = 1'b1;
    rst_rx_b_n = 1'b1;
    lane_reset_pin[0] = 1;
    lane_reset_pin[1] = 1;
    #(3.1);
    rst_cfg_n = 1'b1;
    cfg_reset_pin = 1;
    cfg_rise_ns = $realtime;
    #(period_ns * 1.37);
    rst_core_n = 1'b1;
    core_reset_pin = 1;
    core_rise_cycle = cycle;
    core_discard_pending = 0;
    status_change_ns = $realtime;
    after_cfg_reset();
    check_all_registers();
    wait_cycles(20);
    if (fab_req_ready !== 1'b0)
      fail("fab_req_ready", "expected 0 before PARAMS_VALID is written");
    write_ctrl(1, 1, 1);
    wait_ready();
  endtask

  // RUN SET-UP
  task automatic configure_run();
    case (test_name)
      "workload": begin
        cycle_limit = 7000;
      end
      "latency": begin
        // Both lanes drift against core_clk, so the reads sample every phase.
        rx_period_ns[0] = 0.909 * 1.0031;
        rx_period_ns[1] = 0.909 * 0.9969;
        rx_phase_ns[0] = 0.17;
        rx_phase_ns[1] = 0.62;
        cycle_limit = 9000;
      end
      "mixed": begin
        if (seed % 2 == 0) begin
          rx_phase_ns[0] = 0.21;
          rx_phase_ns[1] = 0.66;
          rx_period_ns[1] = 0.909 * 1.0008;
        end else begin
          rx_phase_ns[0] = 0.21;
          rx_phase_ns[1] = 0.23;
        end
        cycle_limit = 9000;
      end
      default: begin
        rx_phase_ns[0] = 0.05 + 0.8 * (random_below(1000) / 1000.0);
        rx_phase_ns[1] = 0.05 + 0.8 * (random_below(1000) / 1000.0);
        cycle_limit = 16000;
      end
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "mixed":        run_mixed();
      "resets":       run_resets();
      "reset_core":   run_reset_core();
      "reset_lane":   run_reset_lane();
      "backpressure": run_backpressure();
      "timing":       run_timing();
      "age_order":    run_age_order();
      "registers":    run_registers();
      "errors":       run_errors();
      default:        fail("plusargs", {"unknown test ", test_name});
    endcase
  endtask

  // TRAFFIC PATTERNS
  logic [47:0] pool [$];

  function automatic void make_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(random_address(i % 2));
  endfunction

  function automatic void plan_mixed(int count, int max_gap = 3);
    for (int i = 0; i < count; i++) begin
      int pick = random_below(100);
      int gap = chance(60) ? 0 : 1 + random_below(max_gap);
      logic [47:0] address = (pick < 40) ? pool[random_below(pool.size())] : random_address();
      if (pick < 25 || (pick >= 40 && pick < 75))
        plan_read(address, gap);
      else
        plan_write(address, gap, chance(10) ? 1 + random_below(3) : 0);
    end
  endfunction

  task automatic wait_returned(int count, int limit = 6000);
    longint start = cycle;
    while (reads_returned < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("fab_rdata_valid", $sformatf("only %0d of %0d reads returned", reads_returned, count));
        end_run();
      end
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int first;
    longint start_cycle;
    int start_count;
    for (int i = 0; i < 64; i++)
      plan_write(spread_address(i));
    wait_idle();
    first = reads_returned;
    for (int i = 0; i < 2000; i++)
      plan_read(spread_address(i));
    wait_returned(first + 200);
    start_cycle = cycle;
    start_count = reads_returned;
    wait_returned(first + 1900);
    figure("read_lines_per_cycle",
           $sformatf("%0.3f", real'(reads_returned - start_count) / real'(cycle - start_cycle)));
    wait_idle();
    check_counters();
  endtask

  // LATENCY
  task automatic run_latency();
    logic [47:0] written [$];
    for (int i = 0; i < 12; i++) begin
      logic [47:0] address = random_address(i % 2);
      written.push_back(address);
      plan_write(address, 60 + random_below(20));
    end
    wait_idle();
    read_latency_max = 0;
    read_latency_count = 0;
    for (int i = 0; i < 36; i++) begin
      logic [47:0] address = (i < 12) ? written[i] : random_address(i % 2);
      plan_read(address, 55 + random_below(17));
    end
    wait_idle();
    if (write_latency_min != write_latency_max)
      fail("tx_x_valid", $sformatf("write latency varies from %0d to %0d", write_latency_min, write_latency_max));
    if (read_latency_count < 30)
      fail("fab_rdata_valid", $sformatf("only %0d uncontended reads measured", read_latency_count));
    figure("write_latency_cycles", $sformatf("%0d", write_latency_max));
    figure("read_latency_max_cycles", $sformatf("%0d", read_latency_max));
    check_all_registers();
  endtask

  // MIXED TRAFFIC
  task automatic run_mixed();
    make_pool(64);
    rdata_ready_percent = 75;
    wdata_noise = 30;
    for (int block = 0; block < 10; block++) begin
      logic [47:0] address = random_address(block % 2);
      plan_mixed(130);
      plan_write(address, 0);
      plan_read(address, 0);
    end
    wait_idle();
    rdata_ready_percent = 100;
    check_counters();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic run_resets();
    timing_t t;
    make_pool(32);
    rdata_ready_percent = 85;

    plan_mixed(400, 1);
    wait_cycles(180);
    core_reset_fall(0.41);
    wait_cycles(24);
    phase_offset = phase_offset ^ 1;
    wait_cycles(60);
    core_reset_rise();
    wait_idle();

    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < 300; i++)
        plan_read(spread_address(i * 2 + x, 18'(100 + x)), 0);
      wait_cycles(160);
      lane_reset(x, 40);
      wait_idle();
    end

    plan_mixed(300, 1);
    wait_cycles(150);
    cfg_reset(20);
    after_cfg_reset();
    write_ctrl(1, 1, 1);
    check_all_registers();
    wait_idle();

    // DR-5: a long same-bank interval must hold right after a core reset.
    // T_RTW is the longest interval here, so it alone sets the quiet time.
    t = reset_timing();
    t.same_bank_rd = 120;
    t.rtw = 200;
    set_timing(t);
    core_reset_fall(0.77);
    for (int i = 0; i < 8; i++)
      plan_read(address_at(i % 2, 5'd5, 18'(i + 1), 7'(3 * i)), 0);
    wait_cycles(70);
    core_reset_rise();
    wait_idle();
    set_timing(reset_timing());
    check_counters();
  endtask

  // RESETS AT MINIMUM LENGTH, CORE SIDE
  task automatic run_reset_core();
    make_pool(32);
    rdata_ready_percent = 90;

    for (int i = 0; i < 3; i++) begin
      plan_mixed(200, 2);
      wait_cycles(50 + random_below(250));
      core_reset(64, 0.05 + 0.9 * (random_below(100) / 100.0));
      wait_idle();
    end

    // Core reset swept over the parameter handshake.
    for (int i = 0; i < 8; i++) begin
      fork
        write_ctrl(1, 1, 1);
        begin
          while (reg_req !== 1'b1) @(negedge cfg_clk);
          wait_cycles(i * 3);
          core_reset(64, 0.5 + 0.1 * (i % 4));
        end
      join
      wait_ready();
      plan_mixed(20, 1);
      wait_idle();
    end

    // DR-6: writes in flight while the core reset arrives in each part of a cycle.
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 120; n++)
        plan_write(random_address(n % 2), 0);
      wait_cycles(40 + i);
      core_reset(64, 0.1 + 0.25 * i);
      wait_idle();
    end

    // Every reset together, at minimum length, from a random state.
    // The delays are drawn before the fork, whose branches start in an
    // order that each simulator chooses.
    for (int i = 0; i < 2; i++) begin
      int delay [3];
      plan_mixed(200, 1);
      wait_cycles(80 + random_below(200));
      foreach (delay[d])
        delay[d] = random_below(20);
      fork
        core_reset(64, 0.37);
        begin
          #(delay[0] * period_ns);
          lane_reset(0, 32);
        end
        begin
          #(delay[1] * period_ns);
          lane_reset(1, 32);
        end
        begin
          #(delay[2] * period_ns);
          cfg_reset(16);
        end
      join
      after_cfg_reset();
      write_ctrl(1, 1, 1);
      wait_idle();
    end

    // Counter read with a core reset in each part of its handshake.
    for (int i = 0; i < 4; i++) begin
      fork
        reg_check(REG_DROP_COUNT_A + 16'(8 * (i % 2)));
        begin
          while (reg_req !== 1'b1) @(negedge cfg_clk);
          #(i * 3 * cfg_period_ns);
          core_reset(64, 0.2);
        end
      join
      wait_ready();
    end
    same_after_core_reset();
    plan_mixed(60, 1);
    wait_idle();
    check_counters();
  endtask

  // SAME TRAFFIC AFTER EACH CORE RESET
  // A core reset leaves nothing of the state before it, so the same requests
  // after resets of either length parity, each after traffic on one lane
  // alone, give the same commands cycle for cycle from the first one on.
  // The rank is left out because it follows cmd_slot_phase, whose parity at
  // the first grant depends on when the parameters arrive from cfg_clk.
  bit     trace_on = 0;
  longint trace_first = -1;
  string  trace [$];

  always @(negedge core_clk)
    if (trace_on)
      for (int x = 0; x < 2; x++)
        if (cmd_valid_of(x) === 1'b1) begin
          if (trace_first < 0)
            trace_first = cycle;
          trace.push_back($sformatf("+%0d %s %s bank %0d row %h column %h", cycle - trace_first, lane_name(x),
                                    cmd_write_of(x) ? "write" : "read", cmd_bank_of(x), cmd_row_of(x), cmd_column_of(x)));
        end

  task automatic same_after_core_reset();
    string first [$];
    for (int k = 0; k < 4; k++) begin
      int lane = k % 2;
      int length = 64 + k / 2;
      for (int i = 0; i < 6; i++)
        plan_read(address_at(lane, 5'(3 * i + k), 18'(18'h3800 + 8 * k + i), 7'(i)), 0);
      wait_idle();

      core_reset(length, 0.3);
      trace.delete();
      trace_first = -1;
      trace_on = 1;
      for (int i = 0; i < 6; i++)
        for (int x = 0; x < 2; x++)
          plan_read(address_at(x, 5'(4 * i + x), 18'(18'h3900 + i), 7'(5 * i + x)), 0);
      wait_idle();
      trace_on = 0;

      if (k == 0) begin
        first = trace;
      end else if (trace.size() != first.size()) begin
        fail("cmd_x", $sformatf("%0d commands after core reset %0d (%0d cycles, after traffic on lane %s), %0d after the first",
                                trace.size(), k, length, lane_name(lane), first.size()));
      end else begin
        foreach (trace[i])
          if (trace[i] != first[i]) begin
            fail("cmd_x", $sformatf("after core reset %0d (%0d cycles, after traffic on lane %s) command %0d is %s, after the first reset %s",
                                    k, length, lane_name(lane), i, trace[i], first[i]));
            break;
          end
      end
    end
  endtask

  // RESETS AT MINIMUM LENGTH, LANE AND CFG SIDE
  task automatic run_reset_lane();
    make_pool(32);

    for (int i = 0; i < 4; i++) begin
      plan_mixed(200, 1);
      wait_cycles(60 + random_below(200));
      lane_reset(i % 2, 32);
      wait_idle();
    end

    // Lane reset swept over the crossing of one read's sectors.
    for (int x = 0; x < 2; x++)
      for (int i = 0; i < 9; i++) begin
        real target;
        plan_read(random_address(x), 0);
        while (dram_queue[x].size() == 0) @(posedge core_clk);
        target = dram_queue[x][0].target_ns;
        #(target - $realtime + (i - 2) * period_ns);
        lane_reset(x, 32);
        plan_read(random_address(x), 0);
        wait_idle();
      end

    // Cfg reset swept over a register write.
    for (int i = 0; i < 8; i++) begin
      plan_mixed(30, 2);
      fork
        reg_write_task(REG_AGE_LIMIT, 32'(40 + i));
        begin
          while (reg_req !== 1'b1) @(negedge cfg_clk);
          #(i * cfg_period_ns);
          cfg_reset(16);
        end
      join
      after_cfg_reset();
      write_ctrl(1, 1, 1);
      reg_check(REG_AGE_LIMIT);
      reg_check(REG_CTRL);
      wait_idle();
    end
    check_counters();
  endtask

  // RETURN-BUFFER BACK-PRESSURE AND FULL QUEUES
  task automatic run_backpressure();
    int full;
    int partial;
    int accepted;

    // DR-4: the fabric holds read data until every return line is taken.
    rdata_hold = 1;
    for (int i = 0; i < 80; i++)
      plan_read(spread_address(i, 18'h200), 0);
    wait_cycles(400);
    full = 0;
    partial = 0;
    foreach (outstanding[t]) begin
      if (outstanding[t].commanded[0] && outstanding[t].commanded[1])
        full++;
      else if (outstanding[t].commanded[0] || outstanding[t].commanded[1])
        partial++;
    end
    if (full != 64 || partial != 0)
      fail("cmd_x", $sformatf("with read data held, expected 64 reads granted actual %0d (and %0d partly)", full, partial));
    rdata_hold = 0;
    rdata_ready_percent = 60;
    wait_idle();
    rdata_ready_percent = 100;

    // Lane A off: its queue fills and blocks the requests behind it.
    write_ctrl(1, 0, 1);
    wait_cycles(40);
    for (int i = 0; i < 40; i++)
      plan_write(random_address(0), 0);
    for (int i = 0; i < 4; i++)
      plan_read(random_address(1), 0);
    wait_cycles(300);
    accepted = reads_accepted;
    if (fab_req_ready !== 1'b0)
      fail("fab_req_ready", "expected 0 with lane A's queue full");
    wait_cycles(100);
    if (reads_accepted != accepted)
      fail("fab_req_ready", "a request behind a full queue was taken");
    write_ctrl(1, 1, 1);
    wait_idle();

    // Both lanes off: writes fill the queues and the write buffer.
    write_ctrl(1, 0, 0);
    wait_cycles(40);
    accepted = writes_accepted;
    for (int i = 0; i < 80; i++)
      plan_write(random_address(i % 2), 0);
    wait_cycles(400);
    $display("NOTE %s writes held with both lanes off: %0d", now_text(), writes_accepted - accepted);
    // The ingress may hold two requests beyond the 64 write-buffer lines.
    if (writes_accepted - accepted > 66)
      fail("fab_req_ready", $sformatf("%0d writes taken with 64 write-buffer lines", writes_accepted - accepted));
    write_ctrl(1, 1, 1);
    wait_idle();
    check_counters();
  endtask

  // BANK TIMING, YIELD
  task automatic same_bank_stream(int count, bit write, logic [4:0] bank);
    for (int i = 0; i < count; i++)
      for (int x = 0; x < 2; x++) begin
        logic [47:0] address = address_at(x, bank ^ 5'(x), 18'(100 + i), 7'(i));
        plan_access(write, address, random_line(), 0, 0);
      end
    wait_idle();
  endtask

  task automatic run_timing();
    timing_t t;
    access waiting;
    int waiting_id;
    longint bound;

    exact_timing = 1;
    same_bank_stream(6, 0, 5'd3);
    for (int x = 0; x < 2; x++) begin
      logic [47:0] address = random_address(x);
      plan_write(address, 0);
      plan_read(address, 0);
    end
    wait_idle();

    t = reset_timing();
    t.same_bank_rd = 21;
    t.same_bank_wr = 30;
    t.same_bg = 7;
    t.other_bg = 5;
    t.rtw = 12;
    t.wtr = 20;
    set_timing(t);
    same_bank_stream(6, 0, 5'd9);
    same_bank_stream(6, 1, 5'd22);
    for (int i = 0; i < 8; i++)
      for (int x = 0; x < 2; x++)
        plan_read(address_at(x, {3'd2, 2'(i)}, 18'(200 + i), 7'(i)), 0);
    wait_idle();
    for (int i = 0; i < 8; i++)
      for (int x = 0; x < 2; x++)
        plan_read(address_at(x, {3'(i), 2'(i + 1)}, 18'(300 + i), 7'(i)), 0);
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      for (int x = 0; x < 2; x++) begin
        logic [47:0] first = address_at(x, 5'(4 * i), 18'(400 + i), 7'(i));
        logic [47:0] second;
        plan_access(i % 2, first, random_line(), 0, 0);
        second = address_at(x, 5'(4 * i + 17), 18'(400 + i), 7'(i));
        plan_access(!(i % 2), second, random_line(), 0, 0);
      end
      wait_idle();
    end
    same_bank_stream(2, 1, 5'd1);
    same_bank_stream(2, 0, 5'd1);
    // Values below 2 act as 2; the return-line reserve can also hold such a
    // stream back, so only the lower bound is checked here.
    exact_timing = 0;
    t.same_bank_rd = 1;
    t.same_bank_wr = 0;
    set_timing(t);
    same_bank_stream(4, 0, 5'd13);

    // A write behind a steady read stream must be taken at AGE_LIMIT.
    t = reset_timing();
    t.rtw = 60;
    t.wtr = 60;
    set_timing(t);
    for (int i = 0; i < 300; i++) begin
      plan_read(spread_address(2 * i, 18'h300), 0);
      if (i == 100)
        plan_write(address_at(0, 5'd31, 18'h3FF, 7'd1), 0);
    end
    waiting_id = next_id + 101 + (offer_active ? 1 : 0);
    while (next_id <= waiting_id) @(posedge core_clk);
    waiting = accesses[waiting_id];
    wait_idle();
    // The write first waits for up to two queues of older reads.
    bound = waiting.accepted + 64 + t.age_limit + t.rtw + 20;
    if (!waiting.write || waiting.command_cycle[0] > bound || waiting.command_cycle[1] > bound)
      fail("cmd_a_write", $sformatf("write accepted in cycle %0d granted in cycles %0d and %0d, after the yield bound %0d",
                                    waiting.accepted, waiting.command_cycle[0], waiting.command_cycle[1], bound));

    // A read behind a steady write stream.
    for (int i = 0; i < 300; i++) begin
      plan_write(spread_address(2 * i + 1, 18'h340), 0);
      if (i == 100)
        plan_read(address_at(1, 5'd30, 18'h3FE, 7'd2), 0);
    end
    waiting_id = next_id + 101 + (offer_active ? 1 : 0);
    while (next_id <= waiting_id) @(posedge core_clk);
    waiting = accesses[waiting_id];
    wait_idle();
    bound = waiting.accepted + 64 + t.age_limit + t.wtr + 20;
    if (waiting.write || waiting.command_cycle[0] > bound || waiting.command_cycle[1] > bound)
      fail("cmd_b_write", $sformatf("read accepted in cycle %0d granted in cycles %0d and %0d, after the yield bound %0d",
                                    waiting.accepted, waiting.command_cycle[0], waiting.command_cycle[1], bound));

    t = reset_timing();
    t.rtw = 12;
    t.wtr = 12;
    set_timing(t);
    yield_in_full_queues(t);
    set_timing(reset_timing());
  endtask

  // Writes at every position of full queues. Both lanes are off while the
  // queues fill, so arrival order alone sets the age order, and every write
  // has aged when the lanes come back on in front of a read stream.
  task automatic yield_in_full_queues(timing_t t);
    logic [4:0] read_banks [$];
    int         used [2] = '{0, 0};

    for (int b = 0; b < 32; b++)
      if (b != 27 && b != 31)
        read_banks.push_back(5'(b));

    for (int k = 0; k < 16; k++) begin
      int last_fill;

      write_ctrl(1, 0, 0);
      wait_cycles(30);
      for (int x = 0; x < 2; x++) begin
        int first = 2 * k + x;
        for (int n = 0; n < 32; n++) begin
          logic [17:0] row = 18'(18'h2000 + 64 * k + n);
          if (n == first || n == first + 1) begin
            logic [47:0] address = address_at(x, (n == first) ? 5'd31 : 5'd27, row, 7'(x));
            watch_ids[next_plan_id()] = 1;
            plan_access(1, address, random_line(), 0, 0);
          end else begin
            plan_read(address_at(x, read_banks[used[x] % 30], row, 7'(x)), 0);
            used[x]++;
          end
        end
      end
      last_fill = next_plan_id() - 1;
      for (int n = 0; n < 120; n++) begin
        int x = n % 2;
        plan_read(address_at(x, read_banks[used[x] % 30], 18'(18'h3000 + 128 * k + n), 7'(x)), 0);
        used[x]++;
      end

      while (next_id <= last_fill) @(posedge core_clk);
      wait_cycles(t.age_limit + 8);
      write_ctrl(1, 1, 1);
      wait_idle();

      // The writes have aged, so only the parameter reload, one turnaround
      // and the grants already under way stand before them.
      foreach (watched[i]) begin
        access a = watched[i];
        int x = subchannel_of(a.address);
        longint bound = lane_change_cycle[x] + 64 + t.age_limit + t.rtw + 20;
        if (!a.commanded[0] || !a.commanded[1] || a.command_cycle[0] > bound || a.command_cycle[1] > bound)
          fail($sformatf("cmd_%s_write", lane_name(x)),
               $sformatf("write at queue position %0d of fill %0d granted in cycles %0d and %0d, after the yield bound %0d",
                         a.id - (last_fill - 63) - 32 * x, k, a.command_cycle[0], a.command_cycle[1], bound));
      end
      watched.delete();
      watch_ids.delete();
    end
  endtask

  // AGE ORDER OF TWO AGED WRITES
  // Entry 20 of scheduler B must hold the older of two writes, so entry 19
  // is emptied and filled again while entry 20 keeps its write. A long T_RTW
  // holds that write back while the reads ahead of it drain, and the lane
  // is off while the queue refills, so the turnaround of those reads still
  // binds when the lane comes back on with both writes aged.
  function automatic int plan_watched(bit write, logic [47:0] address);
    int id = next_plan_id();
    watch_ids[id] = 1;
    plan_access(write, address, random_line(), 0, 0);
    return id;
  endfunction

  function automatic access watched_access(int id);
    foreach (watched[i])
      if (watched[i].id == id)
        return watched[i];
    return null;
  endfunction

  task automatic run_age_order();
    timing_t t;
    logic [4:0] read_banks [$];
    int drained [$];
    int older_id;
    int younger_id;
    access older_write;
    access younger_write;
    longint last_read [2];
    longint lane_back;
    int older_limit = 255;
    int younger_limit = 60;

    for (int b = 0; b < 32; b++)
      if (b != 10 && b != 21)
        read_banks.push_back(5'(b));

    t = reset_timing();
    t.rtw = 255;
    t.age_limit = older_limit;
    set_timing(t);

    // Entries 0 to 20: twenty reads, then the older write
    write_ctrl(1, 1, 0);
    wait_cycles(30);
    for (int n = 0; n < 20; n++)
      drained.push_back(plan_watched(0, address_at(1, read_banks[n], 18'(18'h1000 + n), 7'(n))));
    older_id = plan_watched(1, address_at(1, 5'd21, 18'h2AAAA, 7'h55));
    wait_accepted();
    wait_cycles(4);

    // The reads drain, the write waits on T_RTW. The younger write gets a
    // shorter AGE_LIMIT, so both have aged when lane B is back.
    write_ctrl(1, 1, 1);
    t.age_limit = younger_limit;
    reg_write_task(REG_AGE_LIMIT, t.age_limit);
    foreach (drained[i])
      while (!(watched_access(drained[i]).commanded[0] && watched_access(drained[i]).commanded[1]))
        @(posedge core_clk);
    write_ctrl(1, 1, 0);
    wait_cycles(8);
    older_write = watched_access(older_id);
    if (older_write.commanded[0] || older_write.commanded[1])
      fail("cmd_b_write", $sformatf("write accepted in cycle %0d granted before its turnaround ran out", older_write.accepted));

    // Entries 0 to 18 again, then the younger write in entry 19
    for (int n = 0; n < 19; n++)
      void'(plan_watched(0, address_at(1, read_banks[n + 10], 18'(18'h1100 + n), 7'(n))));
    younger_id = plan_watched(1, address_at(1, 5'd10, 18'h15555, 7'h2A));
    wait_accepted();
    younger_write = watched_access(younger_id);
    while (cycle < younger_write.accepted + younger_limit + 4 || cycle < older_write.accepted + older_limit + 4)
      @(posedge core_clk);

    for (int r = 0; r < 2; r++) begin
      last_read[r] = -1;
      foreach (drained[i])
        if (watched_access(drained[i]).command_cycle[r] > last_read[r])
          last_read[r] = watched_access(drained[i]).command_cycle[r];
    end
    lane_back = cycle;
    for (int r = 0; r < 2; r++)
      if (lane_back + 40 > last_read[r] + t.rtw)
        fail("cmd_b", $sformatf("run set-up: T_RTW from the read commanded in cycle %0d runs out before lane B is on again (cycle %0d)",
                                last_read[r], lane_back));
    write_ctrl(1, 1, 1);
    wait_idle();

    // Both writes were aged and waited only on the turnaround, so the older
    // one takes each slot first, and only the grant already under way when
    // the yield began may still go to a read.
    if (!older_write.commanded[0] || !older_write.commanded[1] ||
        !younger_write.commanded[0] || !younger_write.commanded[1]) begin
      fail("cmd_b_write", $sformatf("aged writes in entries 20 and 19 commanded %0d/%0d and %0d/%0d",
                                    older_write.commanded[0], older_write.commanded[1],
                                    younger_write.commanded[0], younger_write.commanded[1]));
    end else begin
      int late_reads = 0;
      for (int r = 0; r < 2; r++) begin
        longint previous_read = -1;
        if (older_write.command_cycle[r] > younger_write.command_cycle[r])
          fail("cmd_b", $sformatf("rank %0d: write accepted in cycle %0d commanded in cycle %0d after the younger write accepted in cycle %0d (cycle %0d)",
                                  r, older_write.accepted, older_write.command_cycle[r],
                                  younger_write.accepted, younger_write.command_cycle[r]));
        foreach (watched[i])
          if (!watched[i].write && watched[i].commanded[r] && watched[i].command_cycle[r] < older_write.command_cycle[r]) begin
            if (watched[i].command_cycle[r] > previous_read)
              previous_read = watched[i].command_cycle[r];
            if (watched[i].command_cycle[r] > lane_back)
              late_reads++;
          end
        if (older_write.command_cycle[r] > previous_read + t.rtw + 2)
          fail("cmd_b", $sformatf("rank %0d: aged write commanded in cycle %0d, T_RTW after the read of cycle %0d allows %0d",
                                  r, older_write.command_cycle[r], previous_read, previous_read + t.rtw));
      end
      if (late_reads > 1)
        fail("cmd_b", $sformatf("%0d read sectors commanded during the yield to the aged write, expected at most 1", late_reads));
      $display("NOTE %s aged writes: entry 20 commanded in cycles %0d %0d, entry 19 in %0d %0d, %0d read sectors during the yield",
               now_text(), older_write.command_cycle[0], older_write.command_cycle[1],
               younger_write.command_cycle[0], younger_write.command_cycle[1], late_reads);
    end
    watched.delete();
    watch_ids.delete();
    set_timing(reset_timing());
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] value;
    bit done;
    logic [15:0] unused [6] = '{16'h000C, 16'h0040, 16'h0044, 16'h0100, 16'h8000, 16'hFFFC};
    make_pool(32);

    check_all_registers();
    for (int a = 16'h10; a <= 16'h2C; a += 4)
      reg_write_task(16'(a), 32'hFFFF_FF00 | 32'(a * 3 + 1));
    reg_write_task(REG_ID, 32'h0);
    reg_write_task(REG_STATUS, 32'hFFFF_FFFF);
    for (int a = 16'h30; a <= 16'h3C; a += 4)
      reg_write_task(16'(a), 32'hFFFF_FFFF);
    foreach (unused[i])
      reg_write_task(unused[i], 32'hFFFF_FFFF);
    check_all_registers();
    foreach (unused[i])
      reg_check(unused[i]);
    reg_check(16'h0001);
    reg_check(16'h0006);
    reg_check(16'h002B);
    reg_write_task(16'h0013, 32'd53);
    reg_check(REG_T_SAME_BANK_RD);
    program_timing(reset_timing());
    reg_write_task(REG_CTRL, 32'hFFFF_FFFF);
    check_all_registers();

    // PARAMS_VALID clear stops the core.
    write_ctrl(0, 1, 1);
    plan_mixed(40, 1);
    wait_cycles(200);
    if (plan.size() < 39)
      fail("fab_req_ready", "requests taken while PARAMS_VALID is clear");
    reg_check(REG_STATUS);
    write_ctrl(1, 1, 1);
    wait_idle();
    reg_check(REG_STATUS);

    // Timing written while PARAMS_VALID is set waits for the next CTRL write.
    exact_timing = 1;
    reg_write_task(REG_T_SAME_BANK_RD, 32'd99);
    same_bank_stream(4, 0, 5'd6);
    write_ctrl(1, 1, 1);
    wait_cycles(40);
    same_bank_stream(4, 0, 5'd6);
    exact_timing = 0;
    set_timing(reset_timing());

    // Register access during a long core reset.
    plan_mixed(100, 1);
    wait_cycles(100);
    fork
      core_reset(700, 0.6);
      begin
        #(350.0);
        check_all_registers();
      end
    join
    wait_idle();
    wait_cycles(400);
    reg_check(REG_STATUS);

    // Register access during each long lane reset.
    for (int x = 0; x < 2; x++) begin
      plan_mixed(100, 1);
      wait_cycles(100);
      fork
        lane_reset(x, 700);
        begin
          #(350.0);
          check_all_registers();
        end
      join
      wait_idle();
    end
    wait_cycles(400);
    reg_check(REG_STATUS);

    // A cfg reset alone stops grants until PARAMS_VALID is written again.
    plan_mixed(200, 1);
    wait_cycles(120);
    fork
      cfg_reset(30);
      begin
        #(3.0 * cfg_period_ns);
        reg_access(0, REG_ID, 0, value, done);
        if (done)
          fail("reg_ack", "a request was acknowledged during cfg reset");
      end
    join
    after_cfg_reset();
    check_all_registers();
    wait_cycles(300);
    if (fab_req_ready !== 1'b0)
      fail("fab_req_ready", "expected 0 after a cfg reset until PARAMS_VALID is written");
    wait_cycles(100);
    reg_check(REG_STATUS);
    write_ctrl(1, 1, 1);
    wait_idle();

    // LANE_B_ON clear stops lane B while lane A goes on.
    write_ctrl(1, 1, 0);
    for (int i = 0; i < 60; i++)
      plan_read(random_address(0), 0);
    for (int i = 0; i < 6; i++)
      plan_read(random_address(1), 0);
    wait_cycles(300);
    reg_check(REG_CTRL);
    write_ctrl(1, 1, 1);
    wait_idle();
    check_counters();
  endtask

  // LANE ERRORS
  task automatic run_errors();
    parity_percent = 20;
    rank_error_percent = 15;
    for (int i = 0; i < 240; i++) begin
      logic [47:0] address = spread_address(i, 18'h500);
      plan_read(address, random_below(2));
    end
    wait_idle();
    parity_percent = 0;
    rank_error_percent = 0;
    check_counters();

    extra_words[0] = 5;
    extra_words[1] = 3;
    wait_cycles(100);
    check_counters();

    // A lane reset while a read waits for its second sector.
    for (int x = 0; x < 2; x++) begin
      int id;
      hold_second_sector[x] = 1;
      id = next_id + (offer_active ? 1 : 0);
      plan_read(random_address(x), 0);
      while (!(next_id > id && accesses.exists(id) && (accesses[id].sent[0] || accesses[id].sent[1])))
        @(posedge core_clk);
      wait_cycles(30);
      lane_reset(x, 40);
      wait_idle();
    end

    for (int i = 0; i < 60; i++)
      plan_read(spread_address(i, 18'h600), 0);
    wait_idle();
    extra_words[1] = 2;
    wait_cycles(100);
    check_counters();
  endtask

  // START
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random_state = mix(64'(seed) ^ 64'h4B57_5349_4C00_0000);
    for (int i = 0; i < test_name.len(); i++)
      random_state = mix(random_state ^ 64'(test_name[i]));
    reg_timing = reset_timing();
    core_timing = reset_timing();
    for (int x = 0; x < 2; x++) begin
      lane_on[x] = 1;
      lane_change_cycle[x] = 0;
      lane_reset_pin[x] = 0;
      lane_fall_ns[x] = 0.0;
      lane_fall_cycle[x] = 0;
      lane_classify_pending[x] = 0;
      lane_quiet_from[x] = 0;
      lane_quiet_until[x] = 0;
      last_read_command[x] = -1000;
      last_command[x] = -1000;
      hold_second_sector[x] = 0;
      extra_words[x] = 0;
      rx_period_ns[x] = 0.909;
      rx_phase_ns[x] = 0.3 + 0.25 * x;
      for (int r = 0; r < 2; r++)
        timing_check[x][r] = new();
    end
    configure_run();
    fork
      begin : core_clock
        automatic longint n = 0;
        forever begin
          n++;
          #((n * period_ns / 2.0) - $realtime);
          core_clk = ~core_clk;
        end
      end
      begin : cfg_clock
        automatic longint n = 0;
        #(1.234);
        forever begin
          n++;
          #(1.234 + (n * cfg_period_ns / 2.0) - $realtime);
          cfg_clk = ~cfg_clk;
        end
      end
      begin : rx_clock_a
        automatic longint n = 0;
        #(rx_phase_ns[0]);
        forever begin
          n++;
          #(rx_phase_ns[0] + (n * rx_period_ns[0] / 2.0) - $realtime);
          rx_clk_a = ~rx_clk_a;
        end
      end
      begin : rx_clock_b
        automatic longint n = 0;
        #(rx_phase_ns[1]);
        forever begin
          n++;
          #(rx_phase_ns[1] + (n * rx_period_ns[1] / 2.0) - $realtime);
          rx_clk_b = ~rx_clk_b;
        end
      end
    join_none
    power_on();
    run_test();
    wait_idle();
    end_run();
  end

endmodule
