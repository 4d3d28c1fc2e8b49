deliberate test bug: SCALE stuck at 1, from reset and on every write

--- a/build/eco1/src/rtl/lfu_ahb_regs.sv
+++ b/build/eco1/src/rtl/lfu_ahb_regs.sv
@@ -193,13 +193,13 @@
     for (int p = 0; p < 4; p++) begin
       if (!hrst_n) begin
         timeout[p]      <= TIMEOUT_RESET;
-        scale[p]        <= 1'b0;
+        scale[p]        <= 1'b1;
         completer_id[p] <= '0;
         counter_clear[p] <= '0;
       end else begin
         if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_TIMEOUT) begin
           timeout[p] <= ahb_hwdata[15:0];
-          scale[p]   <= ahb_hwdata[16];
+          scale[p]   <= 1'b1;
         end
         if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_COMPLETER_ID) begin
           completer_id[p] <= ahb_hwdata[15:0];
