--- a/model/lfu_ref_model.sv
+++ b/model/lfu_ref_model.sv
@@ -239,6 +239,7 @@
   // hclk-side registers, as written over AHB
   logic [3:0]  freeze_enable;
   logic [15:0] timeout_reg   [PORTS];
+  logic        scale_reg     [PORTS];
   logic [15:0] completer_reg [PORTS];
 
   // completion stream
@@ -401,6 +402,7 @@
     freeze_enable = 4'hF;
     for (int p = 0; p < PORTS; p++) begin
       timeout_reg[p]   = 16'h0400;
+      scale_reg[p]     = 0;
       completer_reg[p] = 0;
       timeout_write[p] = 0;
       ingress_skip[p]  = 0;
@@ -855,9 +857,9 @@
       count(p, 0, 1);
     end
 
-    // timeout while frozen
+    // timeout while frozen, in units of 64 or 4,096 cycles
     if (state[p] == FROZEN && timeout_reg[p] != 0) begin
-      timeout_cycles = 64 * longint'(timeout_reg[p]);
+      timeout_cycles = (scale_reg[p] ? 4096 : 64) * longint'(timeout_reg[p]);
       if (cyc >= frozen_edge[p] + timeout_cycles - 2 && !abort_hinted[p]) begin
         abort_hinted[p] = 1;
         mark_abortable(p);
@@ -1207,6 +1209,7 @@
       reset_last[p] = !core_rst_n;
       model_unresolved[p] = entries[p].size() + (ingress_open[p] ? 1 : 0);
       model_state[p]      = state[p];
+      model_frozen_edge[p] = frozen_edge[p];
       model_synced[p]     = synced[p];
       model_queued[p]     = queued_flits(p);
     end
@@ -1333,7 +1336,7 @@
   function automatic logic [31:0] hclk_read(int id);
     if (id == 100) return ID_VALUE;
     if (id == 101) return {28'b0, freeze_enable};
-    if (id >= 200 && id < 204) return {16'b0, timeout_reg[id - 200]};
+    if (id >= 200 && id < 204) return {15'b0, scale_reg[id - 200], timeout_reg[id - 200]};
     if (id >= 300 && id < 304) return {16'b0, completer_reg[id - 300]};
     return 0;
   endfunction
@@ -1343,6 +1346,7 @@
       freeze_enable = data[3:0];
     else if (id >= 200 && id < 204) begin
       timeout_reg[id - 200] = data[15:0];
+      scale_reg[id - 200]   = data[16];
       timeout_write[id - 200] = cyc;
     end else if (id >= 300 && id < 304)
       completer_reg[id - 300] = data[15:0];
@@ -1409,9 +1413,13 @@
       if (ahb_hreadyout)
         fail("ahb_hreadyout high during hrst_n");
       freeze_enable = 4'hF;
+      // a frozen port's timer runs on, so a timeout now at or below the time
+      // spent aborts within the slack of the reset
       for (int p = 0; p < PORTS; p++) begin
         timeout_reg[p]   = 16'h0400;
+        scale_reg[p]     = 0;
         completer_reg[p] = 0;
+        timeout_write[p] = cyc;
       end
       if (dp_active)
         dp_met_reset = 1;
--- a/tb/coniston_lfu_tb.sv
+++ b/tb/coniston_lfu_tb.sv
@@ -2390,6 +2390,229 @@
   endtask
 
   // ------------------------------------------------------------------
+  // SCALE: freeze timeouts in units of 4,096 cycles
+  // ------------------------------------------------------------------
+
+  localparam logic [31:0] SCALE_BIT     = 32'h0001_0000;
+  localparam int          UNIT_SHORT    = 64;
+  localparam int          UNIT_LONG     = 4096;
+  localparam int          TIMEOUT_SLACK = 70;
+
+  longint      first_ur   [PORTS];
+  int unsigned urs_wanted [PORTS];
+
+  initial
+    for (int p = 0; p < PORTS; p++)
+      first_ur[p] = -1;
+
+  always @(negedge core_clk)
+    if (xbar_cpl_valid && core_rst_n && first_ur[xbar_cpl_port] < 0)
+      first_ur[xbar_cpl_port] = longint'(core_cycle);
+
+  task automatic wait_cycle(longint target);
+    while (longint'(core_cycle) < target)
+      @(posedge core_clk);
+  endtask
+
+  // Drop the link with the given TIMEOUT, then queue a read request and a
+  // posted write, so that the first UR of the port marks its abort.
+  task automatic scale_freeze(int p, logic [31:0] setting, real phase);
+    reg_write(port_addr(p, TIMEOUT_REG), setting);
+    reg_touch(port_addr(p, TIMEOUT_REG));
+    first_ur[p] = -1;
+    urs_wanted[p] = model_urs[p] + 1;
+    set_link(p, 0, phase);
+    wait_state(p, 1, 40);
+    send(p, read_request(p, 4));
+    send(p, posted(p, 8));
+  endtask
+
+  // A PORT_STATUS read issued 24 cycles before the window samples the port
+  // at least 8 cycles before it opens, so it must show FROZEN.
+  task automatic frozen_before(int p, longint opens);
+    longint issue;
+    issue = model_frozen_edge[p] + opens - 24;
+    if (longint'(core_cycle) > issue + 2)
+      fail($sformatf("port %0d: PORT_STATUS read due at cycle %0d issued at %0d", p, issue,
+                     core_cycle));
+    wait_cycle(issue);
+    expect_state(p, 1);
+  endtask
+
+  // The address phase of a read issued here comes at least 5 cycles later,
+  // and no core-side read samples more than 3 cycles before its address
+  // phase, so the port must have left FROZEN.
+  task automatic aborted_after(int p, longint closes);
+    wait_cycle(closes + TIMEOUT_SLACK + 1);
+    expect_not_state(p, 1);
+  endtask
+
+  task automatic check_first_ur(int p, longint opens);
+    longint spent;
+    wait_urs(p, urs_wanted[p], 2000);
+    spent = first_ur[p] - model_frozen_edge[p];
+    $display("port %0d: first UR %0d cycles after the freeze edge, abort allowed from %0d", p,
+             spent, opens);
+    if (first_ur[p] < 0 || spent < opens)
+      fail($sformatf("port %0d: UR %0d cycles after the freeze edge, abort allowed from %0d",
+                     p, spent, opens));
+  endtask
+
+  task automatic scale_resume(int p);
+    set_link(p, 1, 0.5);
+    wait_resolved(p);
+  endtask
+
+  // Aborts at 1 and 2 units of 4,096 cycles, and TIMEOUT and SCALE written
+  // during the outage, then SCALE through each reset alone.
+  task automatic test_scale(bit fresh = 1);
+    longint written;
+    if (fresh)
+      bring_up();
+    else
+      restart();
+
+    // bit 16 read back on every port
+    for (int p = 0; p < PORTS; p++) begin
+      reg_write(port_addr(p, TIMEOUT_REG), SCALE_BIT | 32'(16'hFFFF - p));
+      reg_touch(port_addr(p, TIMEOUT_REG));
+    end
+
+    // Ports 0 and 1 time out after 1 and 2 units with SCALE 1. Port 2 freezes
+    // with SCALE 0 and TIMEOUT 0x400 and gets SCALE 1 and TIMEOUT 2 after 20
+    // units of 64 cycles, so a timer that carries its count into the new unit
+    // aborts at once and one that restarts aborts 1,280 cycles late. Port 3
+    // freezes with SCALE 1 and TIMEOUT 2 and gets SCALE 0 and TIMEOUT 20 after
+    // 2,000 cycles, which is already past. The freezes are 200 cycles apart
+    // so that the reads around the windows do not meet.
+    scale_freeze(1, SCALE_BIT | 2, 0.3);
+    cycles(200);
+    scale_freeze(2, 32'h0400, 0.6);
+    scale_freeze(3, SCALE_BIT | 2, 0.9);
+    scale_freeze(0, SCALE_BIT | 1, 0.1);
+
+    wait_cycle(model_frozen_edge[2] + 20 * UNIT_SHORT);
+    reg_write(port_addr(2, TIMEOUT_REG), SCALE_BIT | 2);
+    wait_cycle(model_frozen_edge[3] + 2000);
+    reg_write(port_addr(3, TIMEOUT_REG), 20);
+    written = longint'(core_cycle);
+    reg_touch(port_addr(2, TIMEOUT_REG));
+    reg_touch(port_addr(3, TIMEOUT_REG));
+    aborted_after(3, written);
+    check_first_ur(3, 2000);
+
+    frozen_before(0, UNIT_LONG);
+    aborted_after(0, model_frozen_edge[0] + UNIT_LONG);
+    frozen_before(1, 2 * UNIT_LONG);
+    aborted_after(1, model_frozen_edge[1] + 2 * UNIT_LONG);
+    frozen_before(2, 2 * UNIT_LONG);
+    aborted_after(2, model_frozen_edge[2] + 2 * UNIT_LONG);
+    check_first_ur(0, UNIT_LONG);
+    check_first_ur(1, 2 * UNIT_LONG);
+    check_first_ur(2, 2 * UNIT_LONG);
+    for (int p = 0; p < PORTS; p++) begin
+      read_counters(p);
+      scale_resume(p);
+    end
+
+    // SCALE kept through a core reset alone
+    for (int p = 0; p < PORTS; p++)
+      reg_write(port_addr(p, TIMEOUT_REG), SCALE_BIT | (p + 1));
+    core_reset(8);
+    recover();
+    for (int p = 0; p < PORTS; p++)
+      reg_touch(port_addr(p, TIMEOUT_REG));
+
+    // hrst_n alone 1,500 cycles into an outage of ports 0 to 2. The timers
+    // run on, so SCALE 0 and TIMEOUT 60 written on port 0 after the reset
+    // aborts at 3,840 cycles from the freeze and SCALE 1 and TIMEOUT 1 on
+    // port 1 at 4,096. Port 2 holds TIMEOUT 0 with SCALE 1, never aborts and
+    // replays its TLPs.
+    scale_freeze(0, SCALE_BIT | 1, 0.2);
+    scale_freeze(1, SCALE_BIT | 1, 0.5);
+    scale_freeze(2, SCALE_BIT, 0.8);
+    wait_cycle(model_frozen_edge[0] + 1500);
+    h_reset(2);
+    for (int p = 0; p < PORTS; p++)
+      reg_touch(port_addr(p, TIMEOUT_REG));
+    wait_cycle(model_frozen_edge[0] + 3000);
+    reg_write(port_addr(0, TIMEOUT_REG), 60);
+    reg_write(port_addr(1, TIMEOUT_REG), SCALE_BIT | 1);
+    reg_write(port_addr(2, TIMEOUT_REG), SCALE_BIT);
+    frozen_before(0, 60 * UNIT_SHORT);
+    aborted_after(0, model_frozen_edge[0] + 60 * UNIT_SHORT);
+    frozen_before(1, UNIT_LONG);
+    aborted_after(1, model_frozen_edge[1] + UNIT_LONG);
+    check_first_ur(0, 60 * UNIT_SHORT);
+    check_first_ur(1, UNIT_LONG);
+    expect_state(2, 1);
+    for (int p = 0; p < 3; p++) begin
+      read_counters(p);
+      scale_resume(p);
+    end
+    for (int p = 0; p < PORTS; p++)
+      reg_write(port_addr(p, TIMEOUT_REG), 32'h0400);
+  endtask
+
+  // Outages past 65,535 units of 64 cycles (4.19 ms), where a 16-bit count
+  // of 64-cycle units would have wrapped or saturated. The four ports freeze
+  // on the same edge. Port 0 holds TIMEOUT 0 and gets SCALE 1 and TIMEOUT
+  // 1,025 at 4,196,000 cycles, so it must abort at 4,198,400. Port 1 freezes
+  // with SCALE 1 and TIMEOUT 0xFFFF and gets SCALE 0 and 0xFFFF at 4,196,000,
+  // which is already past. Port 2 runs the longest timeout with SCALE 0,
+  // 4,194,240 cycles. Port 3 holds SCALE 1 and 0xFFFF until hrst_n alone at
+  // 4,199,000, which brings TIMEOUT 0x400 and SCALE 0 and aborts it.
+  localparam longint LONG_WRITE = 4_196_000;
+  localparam longint LONG_RESET = 4_199_000;
+
+  task automatic test_scale_long();
+    longint written;
+    bring_up();
+    reg_write(port_addr(0, TIMEOUT_REG), 0);
+    reg_write(port_addr(1, TIMEOUT_REG), SCALE_BIT | 16'hFFFF);
+    reg_write(port_addr(2, TIMEOUT_REG), 16'hFFFF);
+    reg_write(port_addr(3, TIMEOUT_REG), SCALE_BIT | 16'hFFFF);
+    for (int p = 0; p < PORTS; p++) begin
+      reg_touch(port_addr(p, TIMEOUT_REG));
+      first_ur[p] = -1;
+      urs_wanted[p] = model_urs[p] + 1;
+    end
+    all_links(0);
+    for (int p = 0; p < PORTS; p++) begin
+      wait_state(p, 1, 40);
+      send(p, read_request(p, 4));
+      send(p, posted(p, 8));
+    end
+
+    frozen_before(2, 65535 * UNIT_SHORT);
+    aborted_after(2, model_frozen_edge[2] + 65535 * UNIT_SHORT);
+
+    wait_cycle(model_frozen_edge[0] + LONG_WRITE);
+    reg_write(port_addr(0, TIMEOUT_REG), SCALE_BIT | 1025);
+    reg_write(port_addr(1, TIMEOUT_REG), 16'hFFFF);
+    written = longint'(core_cycle);
+    reg_touch(port_addr(0, TIMEOUT_REG));
+    aborted_after(1, written);
+    frozen_before(0, 1025 * UNIT_LONG);
+    aborted_after(0, model_frozen_edge[0] + 1025 * UNIT_LONG);
+
+    wait_cycle(model_frozen_edge[3] + LONG_RESET);
+    expect_state(3, 1);
+    h_reset(2);
+    written = longint'(core_cycle);
+    aborted_after(3, written);
+
+    check_first_ur(0, 1025 * UNIT_LONG);
+    check_first_ur(1, LONG_WRITE);
+    check_first_ur(2, 65535 * UNIT_SHORT);
+    check_first_ur(3, LONG_RESET);
+    for (int p = 0; p < PORTS; p++) begin
+      read_counters(p);
+      scale_resume(p);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection and watchdog
   // ------------------------------------------------------------------
 
@@ -2403,7 +2626,7 @@
       error_limit = 1;
     seed_streams(seed);
     if (!$value$plusargs("watchdog=%d", watchdog))
-      watchdog = 200000;
+      watchdog = test == "scale_long" ? 4400000 : 200000;
     fork
       begin
         #(watchdog * period);
@@ -2425,7 +2648,14 @@
       "snap_read":   test_snap_read();
       "link_phase":  test_link_phase();
       "link_pulse":  test_link_pulse();
-      "abort":       test_abort();
+      "abort": begin
+        test_abort();
+        settle();
+        defaults();
+        test_scale(0);
+      end
+      "scale":       test_scale();
+      "scale_long":  test_scale_long();
       "credits":     test_credits();
       "resets":      test_resets();
       "reset_min":   test_reset_min();
--- a/tb/lfu_tb_pkg.sv
+++ b/tb/lfu_tb_pkg.sv
@@ -86,6 +86,7 @@
   int          resumes_seen;
   int          model_unresolved [PORTS];
   int          model_state      [PORTS];
+  longint      model_frozen_edge[PORTS];
   bit          model_synced     [PORTS];
   int unsigned model_delivered  [PORTS];
   int unsigned model_urs        [PORTS];
