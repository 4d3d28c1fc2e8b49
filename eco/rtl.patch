diff -ruN a/rtl/coniston_lfu.sv b/rtl/coniston_lfu.sv
--- a/rtl/coniston_lfu.sv
+++ b/rtl/coniston_lfu.sv
@@ -153,6 +153,7 @@
 
   logic [3:0]         cfg_freeze_enable;
   logic [3:0][15:0]   cfg_timeout;
+  logic [3:0]         cfg_scale;
   logic [3:0][15:0]   cfg_completer_id;
   logic [3:0][5:0]    counter_clear;
   logic [4:0]         rb_word;
@@ -197,6 +198,7 @@
     .link_up_sync      (link_up_sync[0]),
     .cfg_freeze_enable (cfg_freeze_enable[0]),
     .cfg_timeout       (cfg_timeout[0]),
+    .cfg_scale         (cfg_scale[0]),
     .cfg_completer_id  (cfg_completer_id[0]),
     .cpl_valid         (port_cpl_valid[0]),
     .cpl_data          (port_cpl_data[0]),
@@ -238,6 +240,7 @@
     .link_up_sync      (link_up_sync[1]),
     .cfg_freeze_enable (cfg_freeze_enable[1]),
     .cfg_timeout       (cfg_timeout[1]),
+    .cfg_scale         (cfg_scale[1]),
     .cfg_completer_id  (cfg_completer_id[1]),
     .cpl_valid         (port_cpl_valid[1]),
     .cpl_data          (port_cpl_data[1]),
@@ -279,6 +282,7 @@
     .link_up_sync      (link_up_sync[2]),
     .cfg_freeze_enable (cfg_freeze_enable[2]),
     .cfg_timeout       (cfg_timeout[2]),
+    .cfg_scale         (cfg_scale[2]),
     .cfg_completer_id  (cfg_completer_id[2]),
     .cpl_valid         (port_cpl_valid[2]),
     .cpl_data          (port_cpl_data[2]),
@@ -320,6 +324,7 @@
     .link_up_sync      (link_up_sync[3]),
     .cfg_freeze_enable (cfg_freeze_enable[3]),
     .cfg_timeout       (cfg_timeout[3]),
+    .cfg_scale         (cfg_scale[3]),
     .cfg_completer_id  (cfg_completer_id[3]),
     .cpl_valid         (port_cpl_valid[3]),
     .cpl_data          (port_cpl_data[3]),
@@ -360,6 +365,7 @@
     .ahb_hrdata        (ahb_hrdata),
     .cfg_freeze_enable (cfg_freeze_enable),
     .cfg_timeout       (cfg_timeout),
+    .cfg_scale         (cfg_scale),
     .cfg_completer_id  (cfg_completer_id),
     .counter_clear     (counter_clear),
     .rb_word           (rb_word),
diff -ruN a/rtl/lfu_ahb_regs.sv b/rtl/lfu_ahb_regs.sv
--- a/rtl/lfu_ahb_regs.sv
+++ b/rtl/lfu_ahb_regs.sv
@@ -23,6 +23,7 @@
   // configuration to the slices
   output logic [3:0]          cfg_freeze_enable,
   output logic [3:0][15:0]    cfg_timeout,
+  output logic [3:0]          cfg_scale,
   output logic [3:0][15:0]    cfg_completer_id,
   output logic [3:0][5:0]     counter_clear,
 
@@ -81,6 +82,7 @@
 
   logic [3:0]  freeze_enable;
   logic [3:0][15:0] timeout;
+  logic [3:0]       scale;
   logic [3:0][15:0] completer_id;
 
   // address phase decode
@@ -191,11 +193,13 @@
     for (int p = 0; p < 4; p++) begin
       if (!hrst_n) begin
         timeout[p]      <= TIMEOUT_RESET;
+        scale[p]        <= 1'b0;
         completer_id[p] <= '0;
         counter_clear[p] <= '0;
       end else begin
         if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_TIMEOUT) begin
           timeout[p] <= ahb_hwdata[15:0];
+          scale[p]   <= ahb_hwdata[16];
         end
         if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_COMPLETER_ID) begin
           completer_id[p] <= ahb_hwdata[15:0];
@@ -211,6 +215,7 @@
 
   assign cfg_freeze_enable = freeze_enable;
   assign cfg_timeout       = timeout;
+  assign cfg_scale         = scale;
   assign cfg_completer_id  = completer_id;
 
   // read-back mux
@@ -227,7 +232,7 @@
     end
     for (int p = 0; p < 4; p++) begin
       if (data_port[p] && data_offset == WORD_TIMEOUT) begin
-        read_value = read_value | {16'd0, timeout[p]};
+        read_value = read_value | {15'd0, scale[p], timeout[p]};
       end
       if (data_port[p] && data_offset == WORD_COMPLETER_ID) begin
         read_value = read_value | {16'd0, completer_id[p]};
diff -ruN a/rtl/lfu_port.sv b/rtl/lfu_port.sv
--- a/rtl/lfu_port.sv
+++ b/rtl/lfu_port.sv
@@ -38,6 +38,7 @@
   // configuration
   input  logic         cfg_freeze_enable,
   input  logic [15:0]  cfg_timeout,
+  input  logic         cfg_scale,
   input  logic [15:0]  cfg_completer_id,
 
   // UR completions
@@ -167,6 +168,7 @@
     .link_up_sync      (link_up_sync),
     .cfg_freeze_enable (cfg_freeze_enable),
     .cfg_timeout       (cfg_timeout),
+    .cfg_scale         (cfg_scale),
     .synced            (synced),
     .queue_empty       (queue_empty),
     .open_tlp          (open_tlp),
diff -ruN a/rtl/lfu_port_ctrl.sv b/rtl/lfu_port_ctrl.sv
--- a/rtl/lfu_port_ctrl.sv
+++ b/rtl/lfu_port_ctrl.sv
@@ -14,6 +14,7 @@
   input  logic        link_up_sync,
   input  logic        cfg_freeze_enable,
   input  logic [15:0] cfg_timeout,
+  input  logic        cfg_scale,
   input  logic        synced,
 
   // queue and pipeline status
@@ -72,6 +73,9 @@
   logic        walk_ready;
   logic [5:0]  prescale;
   logic [15:0] ticks;
+  logic [5:0]  long_prescale;
+  logic [15:0] long_ticks;
+  logic        timeout_reached;
   logic [2:0]  state_next;
 
   assign run_mode    = (state == STATE_RUN);
@@ -179,10 +183,33 @@
           ticks <= ticks + 16'd1;
         end
       end
-      timeout_expired <= frozen_mode & (cfg_timeout != 16'd0) & (ticks >= cfg_timeout);
+      timeout_expired <= frozen_mode & (cfg_timeout != 16'd0) & timeout_reached;
     end
   end
 
+  // Timeout in units of 4,096 cycles. Both counts run from the same freeze
+  // edge, so a write of the scale during an outage is compared with the time
+  // already spent, and each saturates only beyond the longest timeout of its
+  // own scale.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      long_prescale <= '0;
+      long_ticks    <= '0;
+    end else begin
+      if (freeze_start) begin
+        long_prescale <= '0;
+        long_ticks    <= '0;
+      end else if (frozen_mode && prescale == 6'd63) begin
+        long_prescale <= long_prescale + 6'd1;
+        if (long_prescale == 6'd63 && long_ticks != 16'hFFFF) begin
+          long_ticks <= long_ticks + 16'd1;
+        end
+      end
+    end
+  end
+
+  assign timeout_reached = cfg_scale ? (long_ticks >= cfg_timeout) : (ticks >= cfg_timeout);
+
   // Abort walk. The cursor leaves a non-posted TLP once its completion is
   // loaded, while the head slot is released only when the crossbar takes the
   // completion, so the cursor never waits on the completion ready pin. The
