diff -ru a/tb/kirkwall_tb.sv b/tb/kirkwall_tb.sv
--- a/tb/kirkwall_tb.sv
+++ b/tb/kirkwall_tb.sv
@@ -126,10 +126,11 @@
 
   // A rule that holds over an interval is reported at its first miss in
   // that interval, and later misses are counted and summed up at the end.
-  localparam string rule_name [4] = '{"tx_x_valid after core reset", "tx_x_valid with the lane off",
-                                      "tx_clk_x during core reset", "cmd_x_valid during core reset"};
-  longint reported_interval [4][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
-  int     repeat_misses [4][2];
+  localparam string rule_name [5] = '{"tx_x_valid after core reset", "tx_x_valid with the lane off",
+                                      "tx_clk_x during core reset", "cmd_x_valid during core reset",
+                                      "fab_rdata_valid during core reset"};
+  longint reported_interval [5][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
+  int     repeat_misses [5][2];
 
   function automatic string now_text();
     return $sformatf("%0.3f ns cycle %0d", $realtime, cycle);
@@ -141,11 +142,11 @@
     run_ended = 1;
     foreach (figures[i])
       $display("%s", figures[i]);
-    for (int rule = 0; rule < 4; rule++)
+    for (int rule = 0; rule < 5; rule++)
       for (int x = 0; x < 2; x++)
         if (repeat_misses[rule][x] > 0)
-          $display("NOTE %s: %0d more misses of the rule on lane %s after the first one reported in each interval",
-                   rule_name[rule], repeat_misses[rule][x], lane_name(x));
+          $display("NOTE %s: %0d more misses of the rule%s after the first one reported in each interval",
+                   rule_name[rule], repeat_misses[rule][x], (rule == 4) ? "" : $sformatf(" on lane %s", lane_name(x)));
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -189,13 +190,11 @@
   // POWER-ON WINDOW
   // A netlist started from a random state drives random values on the core
   // outputs until the core reset has acted, so no core output is judged
-  // before the third core_clk edge after the pin falls. The return port is
-  // a register cleared by the reset asserted on that edge, so it is judged
-  // from the fourth.
+  // before the third core_clk edge after the pin falls.
   int core_reset_edges = 0;
 
   always @(posedge core_clk)
-    if (rst_core_n === 1'b0 && core_reset_edges < 4)
+    if (rst_core_n === 1'b0 && core_reset_edges < 3)
       core_reset_edges++;
 
   // Until the first cfg reset has acted the registers hold whatever the
@@ -485,8 +484,10 @@
   real          line_first_edge_ns = 0.0;
   bit           line_uncontended = 0;
   real          last_take_ns = -1.0e9;
+  longint       last_take_edge = 0;
+  longint       rdata_low_until = 0;  // fab_rdata_ready low up to this edge
   real          word_capture_ns [$];
-  localparam int READ_LATENCY_BOUND = 8;  // worst case over every rx_clk phase
+  localparam int READ_LATENCY_BOUND = 9;  // required limit (Kirkwall-SIL specification, Read path)
 
   function automatic string history(access a);
     return $sformatf("accepted %0d, commands %0d/%0d in cycles %0d %0d, captured %0d/%0d at %0.3f %0.3f ns, lane reset at %0.3f ns, core reset in cycle %0d",
@@ -574,17 +575,27 @@
 
   function automatic void check_read_data();
     bit ready_now;
-    if (rdata_hold)
+    if (rdata_hold || cycle < rdata_low_until)
       ready_now = 0;
     else if (rdata_ready_percent >= 100)
       ready_now = 1;
     else
       ready_now = chance(rdata_ready_percent);
     fab_rdata_ready = ready_now;
-    if (core_reset_edges < 4)
+    if (core_reset_edges < 3)
       return;
 
-    if (fab_rdata_valid !== 1'b0 && fab_rdata_valid !== 1'b1 && cycle > 4) begin
+    if (fab_rdata_valid === 1'b1 && ready_now)
+      last_take_edge = cycle + 1;
+    // A line shown while the core reset holds the port low is not a return,
+    // so its read stays in the scoreboard and is discarded with the others.
+    if (core_low_rule(cycle) && fab_rdata_valid !== 1'b0) begin
+      miss_in_interval(4, 0, core_fall_cycle, "fab_rdata_valid",
+                       $sformatf("expected 0 from edge %0d, the third after the core reset pin fell, at edge %0d actual %b%s",
+                                 core_fall_cycle + 3, cycle, fab_rdata_valid, ready_now ? " with fab_rdata_ready 1" : ""));
+      return;
+    end
+    if (fab_rdata_valid !== 1'b0 && fab_rdata_valid !== 1'b1) begin
       fail("fab_rdata_valid", "unknown after reset");
       return;
     end
@@ -799,13 +810,15 @@
     end
   endfunction
 
-  // The command stage is cleared while the core refuses transfers, so
-  // cmd_x_valid is 0, and not unknown, from the third core_clk edge after the
-  // core reset pin falls until the fourth edge after it rises, when the ports
-  // accept requests again. This holds at power-up too, whatever the stage
-  // started with. Commands up to edge 2 still leave, and the grants that
-  // would have reached cmd_x at edges 3 and 4 are dropped.
-  function automatic bit cmd_low_rule(longint n);
+  // The command stage and the read-data egress register are cleared while
+  // the core refuses transfers, so cmd_x_valid and fab_rdata_valid are 0,
+  // and not unknown, from the third core_clk edge after the core reset pin
+  // falls until the fourth edge after it rises, when the ports accept
+  // transfers again. This holds at power-up too, whatever the registers
+  // started with. Commands up to edge 2 and lines up to edge 3 still leave.
+  // The grants that would have reached cmd_x at edges 3 and 4 are dropped,
+  // and so is every line not taken by edge 3.
+  function automatic bit core_low_rule(longint n);
     return n >= core_fall_cycle + 3 && (core_reset_pin == 0 || n <= core_rise_cycle + 4);
   endfunction
 
@@ -814,7 +827,7 @@
       return;
     for (int x = 0; x < 2; x++) begin
       logic v = cmd_valid_of(x);
-      if (cmd_low_rule(cycle) && v !== 1'b0)
+      if (core_low_rule(cycle) && v !== 1'b0)
         miss_in_interval(3, x, core_fall_cycle, $sformatf("cmd_%s_valid", lane_name(x)),
                          $sformatf("expected 0 from edge %0d, the third after the core reset pin fell, at edge %0d actual %b",
                                    core_fall_cycle + 3, cycle, v));
@@ -1191,11 +1204,6 @@
 
   // CORE-CYCLE MONITOR
   always @(negedge core_clk) begin
-    if (cycle > 4 && core_reset_pin && fab_rdata_valid === 1'b1 && core_rise_cycle >= 0 && cycle <= core_rise_cycle + 2 &&
-        cycle >= core_fall_cycle + 4)
-      fail("fab_rdata_valid", "expected 0 until the core reset has ended actual 1");
-    if (!core_reset_pin && cycle >= core_fall_cycle + 4 && fab_rdata_valid === 1'b1)
-      fail("fab_rdata_valid", $sformatf("expected 0 during core reset (pin fell in cycle %0d) actual 1", core_fall_cycle));
     reset_effects();
     check_request_ready();
     check_read_data();
@@ -1687,7 +1695,7 @@
       default: begin
         rx_phase_ns[0] = 0.05 + 0.8 * (random_below(1000) / 1000.0);
         rx_phase_ns[1] = 0.05 + 0.8 * (random_below(1000) / 1000.0);
-        cycle_limit = 16000;
+        cycle_limit = (test_name == "reset_core") ? 18000 : 16000;
       end
     endcase
   endtask
@@ -1944,26 +1952,33 @@
 
   // RESETS AT MINIMUM LENGTH, CORE SIDE
   // The reset_core run powers up as the others do, with the core and cfg
-  // reset pins low from time 0, but the delayed TX reset chain starts high
-  // and both command stages hold a command before the first core_clk edge.
-  // A command stage that kept its value under its clear would still show
-  // that command from edge 3.
+  // reset pins low from time 0, but the delayed TX reset chain starts high,
+  // both command stages hold a command and the read-data egress register
+  // holds a line before the first core_clk edge. fab_rdata_ready is low up
+  // to edge 3 and high from edge 4. A register that kept its value under
+  // its clear would still show its command or line from edge 3, and the
+  // line would leave at edge 4.
   // Only the RTL has these names, and the bench otherwise keeps to the
   // ports, so they are set only where RTL_START_STATE is defined. A netlist
   // is built without it, and the run then starts from the simulator's start
   // state, which is this one in a gate-level run from all ones.
   task automatic set_start_state();
+    rdata_low_until = 3;
 `ifdef RTL_START_STATE
     dut.u_tx_reset.chain = '1;
     dut.u_sched_a.cmd_valid = 1'b1;
     dut.u_sched_b.cmd_valid = 1'b1;
-    $display("NOTE %s delayed TX reset chain and both command stages set to 1", now_text());
+    dut.u_return_buffer.fab_rdata_valid = 1'b1;
+    $display("NOTE %s delayed TX reset chain, both command stages and the read-data egress register set to 1", now_text());
     fork
       begin
         #(period_ns * 0.25);
         if (cmd_a_valid !== 1'b1 || cmd_b_valid !== 1'b1)
           fail("cmd_x_valid", $sformatf("run set-up: start state not taken, cmd_a_valid %b cmd_b_valid %b before the first edge",
                                         cmd_a_valid, cmd_b_valid));
+        if (fab_rdata_valid !== 1'b1)
+          fail("fab_rdata_valid", $sformatf("run set-up: start state not taken, fab_rdata_valid %b before the first edge",
+                                            fab_rdata_valid));
       end
     join_none
 `else
@@ -2079,10 +2094,72 @@
     wait_returned(reads_returned + 100);
     core_reset(64, 0.6);
     wait_idle();
+
+    lines_through_core_reset();
     set_timing(reset_timing());
     check_counters();
   endtask
 
+  // RETURN PORT THROUGH A CORE RESET
+  function automatic longint last_command_of(access a);
+    return (a.command_cycle[0] > a.command_cycle[1]) ? a.command_cycle[0] : a.command_cycle[1];
+  endfunction
+
+  task automatic lines_through_core_reset();
+    int     id;
+    access  a;
+    longint delay;
+    longint fall;
+
+    // Line waiting from before the fall
+    rdata_ready_percent = 100;
+    rdata_hold = 1;
+    id = plan_watched(0, random_address(0));
+    while (fab_rdata_valid !== 1'b1) @(posedge core_clk);
+    wait_cycles(2);
+    core_reset_fall(0.3);
+    rdata_low_until = core_fall_cycle + 3;
+    rdata_hold = 0;
+    #(64 * period_ns);
+    core_reset_rise();
+    wait_cycles(8);
+    a = watched_access(id);
+    if (last_take_edge > core_fall_cycle)
+      fail("fab_rdata_valid", $sformatf("tag %0d waiting when the core reset pin fell (after cycle %0d) taken at edge %0d of the reset, expected discarded",
+                                        a.tag, core_fall_cycle, last_take_edge - core_fall_cycle));
+    wait_idle();
+
+    // Lines loaded at edges 2 and 3, fab_rdata_ready high. The load edge is
+    // predicted from a read just before on the same lane, because the return
+    // path's latency stays fixed while the lane clock keeps its phase.
+    for (int load = 2; load <= 3; load++) begin
+      id = plan_watched(0, random_address(0));
+      wait_idle();
+      delay = last_take_edge - 1 - last_command_of(watched_access(id));
+      id = plan_watched(0, random_address(0));
+      a = null;
+      while (a == null || !(a.commanded[0] && a.commanded[1])) begin
+        @(posedge core_clk);
+        a = watched_access(id);
+      end
+      fall = last_command_of(a) + delay - load;
+      do
+        @(negedge core_clk);
+      while (cycle < fall - 1);
+      core_reset(64, 0.3);
+      wait_cycles(8);
+      if (load == 3 && last_take_edge > core_fall_cycle + 3)
+        fail("fab_rdata_valid", $sformatf("tag %0d loaded at edge 3 of the core reset (pin fell after cycle %0d) taken at edge %0d, expected discarded",
+                                          a.tag, core_fall_cycle, last_take_edge - core_fall_cycle));
+      else if (core_fall_cycle != fall || (load == 2) != (last_take_edge == core_fall_cycle + 3))
+        fail("fab_rdata_valid", $sformatf("run set-up: tag %0d due at edge %0d of the core reset (pin fell after cycle %0d, planned %0d), last line taken in cycle %0d",
+                                          a.tag, load, core_fall_cycle, fall, last_take_edge));
+      wait_idle();
+    end
+    watched.delete();
+    watch_ids.delete();
+  endtask
+
   // SAME TRAFFIC AFTER EACH CORE RESET
   // A core reset leaves nothing of the state before it, so the same requests
   // after resets of either length parity, each after traffic on one lane
