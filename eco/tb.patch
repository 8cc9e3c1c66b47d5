diff --git a/model/kirkwall_model.sv b/model/kirkwall_model.sv
index ef3e9d8..0ce8228 100644
--- a/model/kirkwall_model.sv
+++ b/model/kirkwall_model.sv
@@ -190,6 +190,17 @@ package kirkwall_model;
     function void write(key_t key, sector_t sector);
       sectors[key] = sector;
     endfunction
+
+    // A burst that the PHY did not write, because its data never came,
+    // leaves the location as it was, unless a later write has replaced it.
+    function void take_back(key_t key, sector_t written, sector_t previous, bit had_previous);
+      if (!sectors.exists(key) || sectors[key] !== written)
+        return;
+      if (had_previous)
+        sectors[key] = previous;
+      else
+        sectors.delete(key);
+    endfunction
   endclass
 
   // BANK TIMING OF ONE PSEUDO-RANK
diff --git a/tb/kirkwall_tb.sv b/tb/kirkwall_tb.sv
index ea89a61..50fdd33 100644
--- a/tb/kirkwall_tb.sv
+++ b/tb/kirkwall_tb.sv
@@ -124,6 +124,13 @@ module kirkwall_tb;
   bit    run_ended = 0;
   string figures [$];
 
+  // A rule that holds over an interval is reported at its first miss in
+  // that interval, and later misses are counted and summed up at the end.
+  localparam string rule_name [4] = '{"tx_x_valid after core reset", "tx_x_valid with the lane off",
+                                      "tx_clk_x during core reset", "cmd_x_valid during core reset"};
+  longint reported_interval [4][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
+  int     repeat_misses [4][2];
+
   function automatic string now_text();
     return $sformatf("%0.3f ns cycle %0d", $realtime, cycle);
   endfunction
@@ -134,6 +141,11 @@ module kirkwall_tb;
     run_ended = 1;
     foreach (figures[i])
       $display("%s", figures[i]);
+    for (int rule = 0; rule < 4; rule++)
+      for (int x = 0; x < 2; x++)
+        if (repeat_misses[rule][x] > 0)
+          $display("NOTE %s: %0d more misses of the rule on lane %s after the first one reported in each interval",
+                   rule_name[rule], repeat_misses[rule][x], lane_name(x));
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -150,6 +162,15 @@ module kirkwall_tb;
       end_run();
   endfunction
 
+  function automatic void miss_in_interval(int rule, int x, longint interval, string port, string message);
+    if (reported_interval[rule][x] == interval) begin
+      repeat_misses[rule][x]++;
+      return;
+    end
+    reported_interval[rule][x] = interval;
+    fail(port, message);
+  endfunction
+
   function automatic void figure(string name, string value);
     figures.push_back($sformatf("FIGURE %s %s", name, value));
   endfunction
@@ -177,20 +198,17 @@ module kirkwall_tb;
     if (rst_core_n === 1'b0 && core_reset_edges < 4)
       core_reset_edges++;
 
-  // The TX launch strip is clocked through the lane clock gate, whose enable
-  // is the lane bit of CTRL in the cfg domain. The lanes are judged from the
-  // fourth core_clk edge after the fourth cfg_clk edge of the cfg reset,
-  // once that bit has been set, synchronized and passed by the gate.
+  // Until the first cfg reset has acted the registers hold whatever the
+  // cfg domain started with, so nothing that depends on them is judged.
   int cfg_reset_edges = 0;
-  int lane_gate_edges = 0;
 
   always @(posedge cfg_clk)
     if (rst_cfg_n === 1'b0 && cfg_reset_edges < 4)
       cfg_reset_edges++;
 
-  always @(posedge core_clk)
-    if (cfg_reset_edges >= 4 && lane_gate_edges < 4)
-      lane_gate_edges++;
+  function automatic bit registers_known();
+    return cfg_reset_edges >= 4;
+  endfunction
 
   // PORT VIEWS BY LANE
   function automatic logic cmd_valid_of(int x);
@@ -233,6 +251,29 @@ module kirkwall_tb;
   longint      lane_change_cycle [2];
   real         status_change_ns = 0.0;
 
+  // LANE BITS ON THE TX LANES
+  // From the request of a CTRL write that clears a lane bit, the write data
+  // still due on that lane may be cut off, and once one word is cut every
+  // later one is. From the tenth core_clk edge after that write's reg_ack,
+  // tx_x_valid is low until the bit is set again.
+  bit     lane_cut_on [2];
+  longint lane_cut_request [2];
+  bit     lane_low_on [2];
+  longint lane_low_from [2];
+  real    reg_ack_rise_ns = 0.0;
+
+  always @(posedge reg_ack)
+    reg_ack_rise_ns = $realtime;
+
+  // The count-th core_clk edge after a time; an edge at that very time does
+  // not count.
+  function automatic longint edge_after(real time_ns, int count);
+    longint n = cycle;
+    while (n > 0 && n > cycle - 63 && core_edge_ns[n % 64] > time_ns)
+      n--;
+    return n + count;
+  endfunction
+
   // RESET STATE
   bit     core_reset_pin = 1;
   longint core_fall_cycle = 0;
@@ -249,6 +290,8 @@ module kirkwall_tb;
   longint lane_quiet_until [2];
   longint core_quiet_until = 0;
   int     phase_offset = 0;
+  longint tx_low_from [2] = '{3, 3};     // edges of the core reset rule on tx_x_valid
+  longint tx_low_until [2] = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF};
 
   // Pseudo-rank of lane A's slot in cycle k, driven on cmd_slot_phase.
   function automatic bit slot_phase(longint k);
@@ -581,7 +624,7 @@ module kirkwall_tb;
         fail("fab_req_ready", "expected 0 during core reset actual 1");
       else if (core_rise_cycle >= 0 && cycle <= core_rise_cycle + 3 && cycle >= core_fall_cycle + 3)
         fail("fab_req_ready", "expected 0 until the core reset has ended actual 1");
-      else if (!params_on && cycle >= params_change_cycle + 32)
+      else if (registers_known() && !params_on && cycle >= params_change_cycle + 32)
         fail("fab_req_ready", "expected 0 while PARAMS_VALID is clear actual 1");
     end
   endfunction
@@ -602,6 +645,11 @@ module kirkwall_tb;
     bit          rank;
     beats_t      word;
     longint      command_cycle;
+    key_t        key;
+    sector_t     sector;
+    sector_t     previous;
+    bit          had_previous;
+    bit          may_be_cut;
   } tx_word_t;
 
   return_t  dram_queue [2][$];
@@ -615,15 +663,16 @@ module kirkwall_tb;
   int       parity_low [2];
   int       parity_high [2];
   int       words_sent [2];
+  int       words_cut [2];
 
   function automatic string command_allowed(int x, longint k);
     if (core_reset_pin == 0 && k >= core_fall_cycle + 12)
       return "command during core reset after the granted commands left";
     if (core_rise_cycle >= 0 && k >= core_fall_cycle + 12 && k < core_quiet_until)
       return "command inside the quiet time after a core reset";
-    if (!params_on && k >= params_change_cycle + 32)
+    if (registers_known() && !params_on && k >= params_change_cycle + 32)
       return $sformatf("command while PARAMS_VALID is clear (cleared in cycle %0d)", params_change_cycle);
-    if (!lane_on[x] && k >= lane_change_cycle[x] + 24)
+    if (registers_known() && !lane_on[x] && k >= lane_change_cycle[x] + 24)
       return "command on a lane whose LANE_ON bit is clear";
     if (k >= lane_quiet_from[x] && k < lane_quiet_until[x])
       return "command inside the quiet time after a lane reset";
@@ -709,8 +758,17 @@ module kirkwall_tb;
       w.rank = rank;
       w.word = beats_of(sector_of(a.data, rank));
       w.command_cycle = k;
-      tx_expect[x][k + 5] = w;
-      memory.write(key, sector_of(a.data, rank));
+      w.key = key;
+      w.sector = sector_of(a.data, rank);
+      w.had_previous = memory.sectors.exists(key);
+      w.previous = memory.read(key);
+      w.may_be_cut = lane_cut_on[x] && k + 5 > lane_cut_request[x];
+      if (!core_reset_cuts(k) && !(lane_low_on[x] && k + 5 >= lane_low_from[x])) begin
+        tx_expect[x][k + 5] = w;
+        memory.write(key, w.sector);
+        if (k + 5 >= tx_low_from[x] && k + 5 < tx_low_until[x])
+          tx_low_until[x] = k + 5;
+      end
       write_commands[x]++;
       if (a.commanded[!rank])
         accesses.delete(id);
@@ -741,12 +799,25 @@ module kirkwall_tb;
     end
   endfunction
 
+  // Commands granted before the core logic enters reset leave by edge 4,
+  // so cmd_x_valid is 0, and not unknown, from the fifth core_clk edge after
+  // the core reset pin falls until the fourth edge after it rises, when the
+  // ports accept requests again. At power-up this is the first edge at which
+  // the command stage is defined.
+  function automatic bit cmd_low_rule(longint n);
+    return n >= core_fall_cycle + 5 && (core_reset_pin == 0 || n <= core_rise_cycle + 4);
+  endfunction
+
   function automatic void check_commands();
     if (core_reset_edges < 3)
       return;
     for (int x = 0; x < 2; x++) begin
       logic v = cmd_valid_of(x);
-      if (cycle > 12 && v !== 1'b0 && v !== 1'b1)
+      if (cmd_low_rule(cycle) && v !== 1'b0)
+        miss_in_interval(3, x, core_fall_cycle, $sformatf("cmd_%s_valid", lane_name(x)),
+                         $sformatf("expected 0 from edge %0d, the fifth after the core reset pin fell, at edge %0d actual %b",
+                                   core_fall_cycle + 5, cycle, v));
+      else if (cycle > 12 && v !== 1'b0 && v !== 1'b1)
         fail($sformatf("cmd_%s_valid", lane_name(x)), "unknown after reset");
       else if (v === 1'b1)
         take_command(x);
@@ -764,9 +835,11 @@ module kirkwall_tb;
     logic [7:0] parity = x ? tx_b_parity : tx_a_parity;
     string port = $sformatf("tx_%s", lane_name(x));
     tx_edges[x]++;
-    if (k < 16 || lane_gate_edges < 4)
+    if (core_reset_edges < 3)
       return;
-    if (tx_expect[x].exists(k)) begin
+    if (tx_expect[x].exists(k) && tx_expect[x][k].may_be_cut && valid === 1'b0) begin
+      cut_words(x, k, 1);
+    end else if (tx_expect[x].exists(k)) begin
       tx_word_t w = tx_expect[x][k];
       int latency = int'(k - w.command_cycle) + 1;
       tx_expect[x].delete(k);
@@ -782,7 +855,7 @@ module kirkwall_tb;
         write_latency_min = latency;
       if (latency > write_latency_max)
         write_latency_max = latency;
-    end else if (valid !== 1'b0) begin
+    end else if (valid !== 1'b0 && !tx_low_rule(x, k)) begin
       fail({port, "_valid"}, $sformatf("expected 0 in a cycle with no write actual %b", valid));
     end
   endtask
@@ -790,9 +863,38 @@ module kirkwall_tb;
   always @(posedge tx_clk_a) sample_tx(0);
   always @(posedge tx_clk_b) sample_tx(1);
 
+  // Words of writes whose data is not sent are taken out of the schedule,
+  // latest first, so that each burst is taken back out of the memory image.
+  function automatic void cut_words(int x, longint from_slot, bit only_uncertain);
+    longint slots [$];
+    foreach (tx_expect[x][s])
+      if (s >= from_slot && (!only_uncertain || tx_expect[x][s].may_be_cut))
+        slots.push_front(s);
+    words_cut[x] += slots.size();
+    foreach (slots[i]) begin
+      tx_word_t w = tx_expect[x][slots[i]];
+      memory.take_back(w.key, w.sector, w.previous, w.had_previous);
+      tx_expect[x].delete(slots[i]);
+    end
+  endfunction
+
+  // Edges at which tx_reset_check holds tx_x_valid low
+  function automatic bit tx_low_rule(int x, longint n);
+    return (n >= tx_low_from[x] && n < tx_low_until[x]) || (lane_low_on[x] && n >= lane_low_from[x]);
+  endfunction
+
+  // A write on cmd_x from the third edge before the core reset pin falls
+  // (edge -2) has no data on tx_x.
+  function automatic bit core_reset_cuts(longint k);
+    return k >= core_fall_cycle - 2 && (core_rise_cycle < 0 || k <= core_rise_cycle);
+  endfunction
+
   function automatic void check_tx_schedule();
     for (int x = 0; x < 2; x++) begin
       longint first;
+      // The lane clock has stopped over a word that the lane bit cut off.
+      if (tx_expect[x].first(first) && first < cycle && tx_expect[x][first].may_be_cut)
+        cut_words(x, first, 1);
       if (tx_expect[x].first(first) && first < cycle) begin
         fail($sformatf("tx_%s_valid", lane_name(x)),
              $sformatf("no word at tx_%s in cycle %0d for the write commanded in cycle %0d",
@@ -811,15 +913,83 @@ module kirkwall_tb;
       @(posedge core_clk);
       #(period_ns * 0.25);
       for (int x = 0; x < 2; x++) begin
-        int edges = tx_edges[x] - seen[x];
-        bit settled = (cycle > 400) && (cycle > lane_change_cycle[x] + 40) &&
-                      (core_reset_pin == 1) && (core_rise_cycle < 0 || cycle > core_rise_cycle + 40) &&
-                      (cfg_reset_pin == 1) && ($realtime > cfg_rise_ns + 200.0);
+        automatic int edges = tx_edges[x] - seen[x];
+        automatic logic clock = x ? tx_clk_b : tx_clk_a;
+        automatic bit settled = (cycle > 400) && (cycle > lane_change_cycle[x] + 40) && registers_known() &&
+                                (core_reset_pin == 1) && (core_rise_cycle < 0 || cycle > core_rise_cycle + 40) &&
+                                (cfg_reset_pin == 1) && ($realtime > cfg_rise_ns + 200.0);
         seen[x] = tx_edges[x];
         if (settled && lane_on[x] && edges != 1)
           fail($sformatf("tx_clk_%s", lane_name(x)), $sformatf("expected 1 rising edge in the cycle actual %0d", edges));
-        if (settled && !lane_on[x] && edges != 0)
-          fail($sformatf("tx_clk_%s", lane_name(x)), $sformatf("expected no edge with the lane off actual %0d", edges));
+        if (settled && !lane_on[x] && (edges != 0 || clock !== 1'b1))
+          fail($sformatf("tx_clk_%s", lane_name(x)),
+               $sformatf("expected no edge and the clock stopped high with the lane off actual %0d edges, level %b", edges, clock));
+      end
+    end
+  end
+
+  // Changes of tx_clk_x to 1, and to an unknown level
+  int tx_clock_rises [2];
+  int tx_clock_unknown [2];
+
+  always @(tx_clk_a)
+    if (tx_clk_a === 1'b1)
+      tx_clock_rises[0]++;
+    else if (tx_clk_a !== 1'b0)
+      tx_clock_unknown[0]++;
+
+  always @(tx_clk_b)
+    if (tx_clk_b === 1'b1)
+      tx_clock_rises[1]++;
+    else if (tx_clk_b !== 1'b0)
+      tx_clock_unknown[1]++;
+
+  // TX LANES THROUGH RESETS AND LANE BITS
+  // Each lane is sampled three quarters of a cycle after core_clk edge n,
+  // which sees the tx_x_valid that edge n launched, also on a stopped lane
+  // clock, and every change of tx_clk_x that the lane clock's pulse at edge
+  // n makes (the fall at edge n and the rise half a cycle later).
+  // - tx_x_valid is low from the third edge after the core reset pin falls
+  //   until the first write data after the reset is due, and from the tenth
+  //   edge after reg_ack of a CTRL write that clears the lane bit until the
+  //   bit is set again.
+  // - From the third edge after the core reset pin falls to the fourth after
+  //   it rises, the lane clock pulses at every edge whatever the lane bit
+  //   holds. After that it stays stopped on a lane whose bit was clear
+  //   before the reset.
+  initial begin : tx_reset_check
+    automatic int seen_rises [2] = '{0, 0};
+    automatic int seen_unknown [2] = '{0, 0};
+    forever begin
+      @(posedge core_clk);
+      #(period_ns * 0.75);
+      for (int x = 0; x < 2; x++) begin
+        automatic logic valid = x ? tx_b_valid : tx_a_valid;
+        automatic longint n = cycle;
+        automatic int rises = tx_clock_rises[x] - seen_rises[x];
+        automatic int unknown = tx_clock_unknown[x] - seen_unknown[x];
+        automatic bit running = (n >= core_fall_cycle + 3) && (core_rise_cycle < 0 || n <= core_rise_cycle + 4);
+        automatic bit stopped = (core_rise_cycle >= 0) && (n > core_rise_cycle + 4) && (n <= core_rise_cycle + 40) &&
+                                lane_low_on[x] && (lane_low_from[x] <= core_fall_cycle);
+        automatic string reset_text = (core_rise_cycle < 0) ? "still low" : $sformatf("rose after edge %0d", core_rise_cycle);
+        seen_rises[x] = tx_clock_rises[x];
+        seen_unknown[x] = tx_clock_unknown[x];
+        if (n >= tx_low_from[x] && n < tx_low_until[x] && valid !== 1'b0)
+          miss_in_interval(0, x, tx_low_from[x], $sformatf("tx_%s_valid", lane_name(x)),
+                           $sformatf("expected 0 from edge %0d, the third after the core reset pin fell, until the first write data, at edge %0d actual %b",
+                                     tx_low_from[x], n, valid));
+        if (lane_low_on[x] && n >= lane_low_from[x] && valid !== 1'b0)
+          miss_in_interval(1, x, lane_low_from[x], $sformatf("tx_%s_valid", lane_name(x)),
+                           $sformatf("expected 0 from edge %0d, the tenth after reg_ack of the CTRL write that cleared LANE_%s_ON, at edge %0d actual %b",
+                                     lane_low_from[x], (x ? "B" : "A"), n, valid));
+        if (running && (rises != 1 || unknown != 0))
+          miss_in_interval(2, x, core_fall_cycle, $sformatf("tx_clk_%s", lane_name(x)),
+                           $sformatf("expected a pulse at edge %0d (core reset pin fell after edge %0d, %s) actual %0d rising edges, %0d unknown",
+                                     n, core_fall_cycle, reset_text, rises, unknown));
+        if (stopped && (rises != 0 || unknown != 0))
+          miss_in_interval(2, x, core_fall_cycle, $sformatf("tx_clk_%s", lane_name(x)),
+                           $sformatf("expected no pulse at edge %0d with the lane bit clear (core reset pin %s) actual %0d rising edges, %0d unknown",
+                                     n, reset_text, rises, unknown));
       end
     end
   end
@@ -1043,7 +1213,7 @@ module kirkwall_tb;
   always @(negedge cfg_clk) begin
     if (rst_cfg_n === 1'b0 && $realtime > cfg_fall_ns + 3.0 * cfg_period_ns && reg_ack !== 1'b0)
       fail("reg_ack", "expected 0 during cfg reset");
-    if ($realtime > 30.0 && rst_cfg_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
+    if ($realtime > 30.0 && registers_known() && rst_cfg_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
       fail("reg_ack", "unknown after reset");
   end
 
@@ -1110,6 +1280,8 @@ module kirkwall_tb;
       end
     end while (reg_ack !== 1'b1);
     ack_latency = waited;
+    if (write)
+      note_register_ack(address, wdata);
     rdata = reg_rdata;
     reg_req = 1'b0;
     reg_write = random32();
@@ -1137,6 +1309,13 @@ module kirkwall_tb;
         if (value[1 + x] != lane_on[x]) begin
           lane_on[x] = value[1 + x];
           lane_change_cycle[x] = cycle;
+          lane_cut_on[x] = !value[1 + x];
+          lane_cut_request[x] = cycle;
+          lane_low_on[x] = 0;
+          if (!value[1 + x])
+            foreach (tx_expect[x][s])
+              if (s > cycle)
+                tx_expect[x][s].may_be_cut = 1;
         end
       ctrl_value = value[2:0];
       if (value[0]) begin
@@ -1152,6 +1331,17 @@ module kirkwall_tb;
     end
   endfunction
 
+  function automatic void note_register_ack(logic [15:0] address, logic [31:0] value);
+    if ({address[15:2], 2'b00} != REG_CTRL)
+      return;
+    for (int x = 0; x < 2; x++)
+      if (!value[1 + x] && lane_cut_on[x] && !lane_low_on[x]) begin
+        lane_low_on[x] = 1;
+        lane_low_from[x] = edge_after(reg_ack_rise_ns, 10);
+        cut_words(x, lane_low_from[x], 0);
+      end
+  endfunction
+
   function automatic void check_register_read(logic [15:0] address, logic [31:0] value);
     logic [15:0] word = {address[15:2], 2'b00};
     logic [31:0] expected;
@@ -1247,6 +1437,13 @@ module kirkwall_tb;
     core_rise_cycle = -1;
     core_discard_pending = 1;
     status_change_ns = $realtime;
+    for (int x = 0; x < 2; x++) begin
+      cut_words(x, core_fall_cycle + 3, 0);
+      if (tx_low_until[x] < 64'h7FFF_FFFF_FFFF_FFFF) begin
+        tx_low_from[x] = core_fall_cycle + 3;
+        tx_low_until[x] = 64'h7FFF_FFFF_FFFF_FFFF;
+      end
+    end
     for (int x = 0; x < 2; x++) begin
       drop_low[x] = 0;
       drop_high[x] = 0;
@@ -1311,11 +1508,14 @@ module kirkwall_tb;
       params_on = 0;
       params_change_cycle = cycle;
     end
-    for (int x = 0; x < 2; x++)
+    for (int x = 0; x < 2; x++) begin
       if (!lane_on[x]) begin
         lane_on[x] = 1;
         lane_change_cycle[x] = cycle;
       end
+      lane_cut_on[x] = 0;
+      lane_low_on[x] = 0;
+    end
   endtask
 
   task automatic cfg_reset_rise();
@@ -1487,23 +1687,115 @@ module kirkwall_tb;
     endcase
   endtask
 
-  task automatic run_test();
-    case (test_name)
-      "workload":     run_workload();
-      "latency":      run_latency();
-      "mixed":        run_mixed();
-      "resets":       run_resets();
-      "reset_core":   run_reset_core();
-      "reset_lane":   run_reset_lane();
-      "backpressure": run_backpressure();
-      "timing":       run_timing();
-      "age_order":    run_age_order();
-      "registers":    run_registers();
-      "errors":       run_errors();
-      default:        fail("plusargs", {"unknown test ", test_name});
-    endcase
+  // TEST PROCESSES
+  // Each test runs in a process of its own once the start is done. The
+  // compiled bench then holds each test's inlined tasks in a function of its
+  // own, not every test in one function, which took the C++ compiler over
+  // half an hour.
+  bit test_ready = 0;
+
+  task automatic finish_test();
+    wait_idle();
+    end_run();
   endtask
 
+  initial begin : workload_process
+    wait (test_ready);
+    if (test_name == "workload") begin
+      run_workload();
+      finish_test();
+    end
+  end
+
+  initial begin : latency_process
+    wait (test_ready);
+    if (test_name == "latency") begin
+      run_latency();
+      finish_test();
+    end
+  end
+
+  initial begin : mixed_process
+    wait (test_ready);
+    if (test_name == "mixed") begin
+      run_mixed();
+      finish_test();
+    end
+  end
+
+  initial begin : resets_process
+    wait (test_ready);
+    if (test_name == "resets") begin
+      run_tx_reset_defined();
+      run_resets();
+      finish_test();
+    end
+  end
+
+  initial begin : reset_core_process
+    wait (test_ready);
+    if (test_name == "reset_core") begin
+      run_reset_core();
+      finish_test();
+    end
+  end
+
+  initial begin : reset_lane_process
+    wait (test_ready);
+    if (test_name == "reset_lane") begin
+      run_reset_lane();
+      finish_test();
+    end
+  end
+
+  initial begin : backpressure_process
+    wait (test_ready);
+    if (test_name == "backpressure") begin
+      run_backpressure();
+      finish_test();
+    end
+  end
+
+  initial begin : timing_process
+    wait (test_ready);
+    if (test_name == "timing") begin
+      run_timing();
+      finish_test();
+    end
+  end
+
+  initial begin : age_order_process
+    wait (test_ready);
+    if (test_name == "age_order") begin
+      run_age_order();
+      finish_test();
+    end
+  end
+
+  initial begin : registers_process
+    wait (test_ready);
+    if (test_name == "registers") begin
+      run_registers();
+      finish_test();
+    end
+  end
+
+  initial begin : errors_process
+    wait (test_ready);
+    if (test_name == "errors") begin
+      run_errors();
+      finish_test();
+    end
+  end
+
+  initial begin : unknown_test_process
+    wait (test_ready);
+    if (!(test_name inside {"workload", "latency", "mixed", "resets", "reset_core", "reset_lane", "backpressure", "timing", "age_order", "registers", "errors"})) begin
+      fail("plusargs", {"unknown test ", test_name});
+      end_run();
+    end
+  end
+
   // TRAFFIC PATTERNS
   logic [47:0] pool [$];
 
@@ -2329,6 +2621,109 @@ module kirkwall_tb;
     check_counters();
   endtask
 
+  // TX LANES THROUGH RESETS AND LANE BITS
+  // The core reset pin is low from time 0 while the cfg reset waits, so the
+  // lane bits hold whatever the cfg domain started with until well after the
+  // core reset has ended.
+  task automatic power_on_cfg_late();
+    rst_core_n = 1'b0;
+    rst_rx_a_n = 1'b0;
+    rst_rx_b_n = 1'b0;
+    core_reset_pin = 0;
+    lane_reset_pin[0] = 0;
+    lane_reset_pin[1] = 0;
+    core_fall_cycle = 0;
+    #(150.0);
+    rst_rx_a_n = 1'b1;
+    rst_rx_b_n = 1'b1;
+    lane_reset_pin[0] = 1;
+    lane_reset_pin[1] = 1;
+    core_reset_rise();
+    core_discard_pending = 0;
+  endtask
+
+  task automatic wait_write_commands(int x, int count, int limit = 3000);
+    longint start = cycle;
+    while (write_commands[x] < count) begin
+      @(posedge core_clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("cmd_%s_write", lane_name(x)), $sformatf("only %0d of %0d write commands", write_commands[x], count));
+        end_run();
+      end
+    end
+  endtask
+
+  function automatic void note_tx_words(string step);
+    $display("NOTE %s %s: write commands %0d on a, %0d on b, words cut %0d on a, %0d on b",
+             now_text(), step, write_commands[0], write_commands[1], words_cut[0], words_cut[1]);
+  endfunction
+
+  task automatic run_tx_reset_defined();
+    timing_t t;
+
+    // Power-up, cfg reset after the core reset
+    power_on_cfg_late();
+    wait_cycles(30);
+    cfg_reset(16);
+    after_cfg_reset();
+    check_all_registers();
+    write_ctrl(1, 1, 1);
+    wait_ready();
+    for (int i = 0; i < 16; i++)
+      plan_write(random_address(i % 2), 0);
+    wait_idle();
+    note_tx_words("power-up");
+
+    // Both lane bits clear, then a core reset while they stay clear
+    write_ctrl(1, 0, 0);
+    wait_cycles(60);
+    core_reset(64, 0.3);
+    wait_cycles(60);
+    reg_check(REG_CTRL);
+    write_ctrl(1, 1, 1);
+    for (int i = 0; i < 16; i++)
+      plan_write(random_address(i % 2), 0);
+    wait_idle();
+    note_tx_words("lane bits clear through a core reset");
+
+    // LANE_B_ON cleared with writes in flight on lane B. A short same-bank
+    // interval lets the stream fill every slot of the lane.
+    t = reset_timing();
+    t.same_bank_wr = 30;
+    set_timing(t);
+    for (int i = 0; i < 120; i++)
+      plan_write(spread_address(2 * i + 1, 18'h700), 0);
+    wait_write_commands(1, write_commands[1] + 40);
+    write_ctrl(1, 1, 0);
+    wait_cycles(60);
+    reg_check(REG_CTRL);
+    write_ctrl(1, 1, 1);
+    wait_idle();
+    note_tx_words($sformatf("LANE_B_ON cleared in flight, tx_b_valid held low from edge %0d", lane_low_from[1]));
+    set_timing(reset_timing());
+
+    // Cfg reset inside a core reset, with LANE_B_ON clear and writes in
+    // flight on lane A when the core reset pin falls
+    write_ctrl(1, 1, 0);
+    wait_cycles(30);
+    for (int i = 0; i < 60; i++)
+      plan_write(spread_address(2 * i, 18'h740), 0);
+    wait_write_commands(0, write_commands[0] + 20);
+    core_reset_fall(0.45);
+    wait_cycles(20);
+    cfg_reset(16);
+    wait_cycles(12);
+    core_reset_rise();
+    after_cfg_reset();
+    write_ctrl(1, 1, 1);
+    wait_idle();
+    for (int i = 0; i < 16; i++)
+      plan_write(random_address(i % 2), 0);
+    wait_idle();
+    note_tx_words($sformatf("cfg reset inside the core reset of edge %0d", core_fall_cycle));
+    check_all_registers();
+  endtask
+
   // START
   initial begin
     string text;
@@ -2341,6 +2736,9 @@ module kirkwall_tb;
       random_state = mix(random_state ^ 64'(test_name[i]));
     reg_timing = reset_timing();
     core_timing = reset_timing();
+    // This run leaves the cfg reset until after the core reset at power-up.
+    if (test_name == "resets")
+      rst_cfg_n = 1'b1;
     for (int x = 0; x < 2; x++) begin
       lane_on[x] = 1;
       lane_change_cycle[x] = 0;
@@ -2350,6 +2748,10 @@ module kirkwall_tb;
       lane_classify_pending[x] = 0;
       lane_quiet_from[x] = 0;
       lane_quiet_until[x] = 0;
+      lane_cut_on[x] = 0;
+      lane_cut_request[x] = 0;
+      lane_low_on[x] = 0;
+      lane_low_from[x] = 0;
       last_read_command[x] = -1000;
       last_command[x] = -1000;
       hold_second_sector[x] = 0;
@@ -2397,10 +2799,9 @@ module kirkwall_tb;
         end
       end
     join_none
-    power_on();
-    run_test();
-    wait_idle();
-    end_run();
+    if (test_name != "resets")
+      power_on();
+    test_ready = 1;
   end
 
 endmodule
