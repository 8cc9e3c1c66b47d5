diff -ru a/tb/kirkwall_tb.sv b/tb/kirkwall_tb.sv
--- a/tb/kirkwall_tb.sv
+++ b/tb/kirkwall_tb.sv
@@ -799,13 +799,14 @@
     end
   endfunction
 
-  // Commands granted before the core logic enters reset leave by edge 4,
-  // so cmd_x_valid is 0, and not unknown, from the fifth core_clk edge after
-  // the core reset pin falls until the fourth edge after it rises, when the
-  // ports accept requests again. At power-up this is the first edge at which
-  // the command stage is defined.
+  // The command stage is cleared while the core refuses transfers, so
+  // cmd_x_valid is 0, and not unknown, from the third core_clk edge after the
+  // core reset pin falls until the fourth edge after it rises, when the ports
+  // accept requests again. This holds at power-up too, whatever the stage
+  // started with. Commands up to edge 2 still leave, and the grants that
+  // would have reached cmd_x at edges 3 and 4 are dropped.
   function automatic bit cmd_low_rule(longint n);
-    return n >= core_fall_cycle + 5 && (core_reset_pin == 0 || n <= core_rise_cycle + 4);
+    return n >= core_fall_cycle + 3 && (core_reset_pin == 0 || n <= core_rise_cycle + 4);
   endfunction
 
   function automatic void check_commands();
@@ -815,8 +816,8 @@
       logic v = cmd_valid_of(x);
       if (cmd_low_rule(cycle) && v !== 1'b0)
         miss_in_interval(3, x, core_fall_cycle, $sformatf("cmd_%s_valid", lane_name(x)),
-                         $sformatf("expected 0 from edge %0d, the fifth after the core reset pin fell, at edge %0d actual %b",
-                                   core_fall_cycle + 5, cycle, v));
+                         $sformatf("expected 0 from edge %0d, the third after the core reset pin fell, at edge %0d actual %b",
+                                   core_fall_cycle + 3, cycle, v));
       else if (cycle > 12 && v !== 1'b0 && v !== 1'b1)
         fail($sformatf("cmd_%s_valid", lane_name(x)), "unknown after reset");
       else if (v === 1'b1)
@@ -884,9 +885,12 @@
   endfunction
 
   // A write on cmd_x from the third edge before the core reset pin falls
-  // (edge -2) has no data on tx_x.
+  // (edge -2) to edge 2, the last that carries a command, has no data on
+  // tx_x. The DRAM model never writes those bursts. Writes that would have
+  // reached cmd_x at edges 3 and 4 are dropped, so they are not in the
+  // memory image either.
   function automatic bit core_reset_cuts(longint k);
-    return k >= core_fall_cycle - 2 && (core_rise_cycle < 0 || k <= core_rise_cycle);
+    return k >= core_fall_cycle - 2 && k <= core_fall_cycle + 2;
   endfunction
 
   function automatic void check_tx_schedule();
@@ -1092,8 +1096,9 @@
   always @(negedge rx_clk_b) rx_edge(1);
 
   // RESET EFFECTS
-  // A core reset discards every access that has not returned; the commands
-  // already granted still come out, so the bench waits for them first.
+  // A core reset discards every access that has not returned. Commands
+  // still come out on cmd_x up to edge 2, and the bench discards only well
+  // after that.
   function automatic void discard_core_state();
     foreach (accesses[id])
       accesses[id].discarded = 1;
@@ -1938,7 +1943,38 @@
   endtask
 
   // RESETS AT MINIMUM LENGTH, CORE SIDE
+  // The reset_core run powers up as the others do, with the core and cfg
+  // reset pins low from time 0, but the delayed TX reset chain starts high
+  // and both command stages hold a command before the first core_clk edge.
+  // A command stage that kept its value under its clear would still show
+  // that command from edge 3.
+  // Only the RTL has these names, and the bench otherwise keeps to the
+  // ports, so they are set only where RTL_START_STATE is defined. A netlist
+  // is built without it, and the run then starts from the simulator's start
+  // state, which is this one in a gate-level run from all ones.
+  task automatic set_start_state();
+`ifdef RTL_START_STATE
+    dut.u_tx_reset.chain = '1;
+    dut.u_sched_a.cmd_valid = 1'b1;
+    dut.u_sched_b.cmd_valid = 1'b1;
+    $display("NOTE %s delayed TX reset chain and both command stages set to 1", now_text());
+    fork
+      begin
+        #(period_ns * 0.25);
+        if (cmd_a_valid !== 1'b1 || cmd_b_valid !== 1'b1)
+          fail("cmd_x_valid", $sformatf("run set-up: start state not taken, cmd_a_valid %b cmd_b_valid %b before the first edge",
+                                        cmd_a_valid, cmd_b_valid));
+      end
+    join_none
+`else
+    $display("NOTE %s start state left to the simulator, RTL_START_STATE not defined", now_text());
+`endif
+  endtask
+
   task automatic run_reset_core();
+    timing_t t;
+    logic [47:0] written [$];
+
     make_pool(32);
     rdata_ready_percent = 90;
 
@@ -2017,6 +2053,33 @@
     same_after_core_reset();
     plan_mixed(60, 1);
     wait_idle();
+
+    // Core resets in a full write stream and in a full read stream, so that
+    // the grants that would have reached cmd_x at edges 3 and 4 are dropped.
+    // Every line written is read back, so the reads see the memory image
+    // without the writes that lost their data or their command.
+    rdata_ready_percent = 100;
+    t = reset_timing();
+    t.same_bank_wr = 30;
+    set_timing(t);
+    for (int i = 0; i < 160; i++) begin
+      written.push_back(spread_address(i, 18'h7C0));
+      plan_write(written[i], 0);
+    end
+    wait_write_commands(0, write_commands[0] + 60);
+    core_reset(64, 0.3);
+    wait_idle();
+    note_tx_words($sformatf("core reset of edge %0d in a write stream", core_fall_cycle));
+    foreach (written[i])
+      plan_read(written[i], 0);
+    wait_idle();
+
+    for (int i = 0; i < 400; i++)
+      plan_read(spread_address(i, 18'h7C0), 0);
+    wait_returned(reads_returned + 100);
+    core_reset(64, 0.6);
+    wait_idle();
+    set_timing(reset_timing());
     check_counters();
   endtask
 
@@ -2739,6 +2802,8 @@
     // This run leaves the cfg reset until after the core reset at power-up.
     if (test_name == "resets")
       rst_cfg_n = 1'b1;
+    if (test_name == "reset_core")
+      set_start_state();
     for (int x = 0; x < 2; x++) begin
       lane_on[x] = 1;
       lane_change_cycle[x] = 0;
