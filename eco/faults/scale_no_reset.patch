deliberate test bug: hrst_n leaves SCALE as it was

--- a/build/eco1/src/rtl/lfu_ahb_regs.sv
+++ b/build/eco1/src/rtl/lfu_ahb_regs.sv
@@ -193,7 +193,6 @@
     for (int p = 0; p < 4; p++) begin
       if (!hrst_n) begin
         timeout[p]      <= TIMEOUT_RESET;
-        scale[p]        <= 1'b0;
         completer_id[p] <= '0;
         counter_clear[p] <= '0;
       end else begin
