deliberate test bug: TIMEOUT reads back without SCALE in bit 16

--- a/build/eco1/src/rtl/lfu_ahb_regs.sv
+++ b/build/eco1/src/rtl/lfu_ahb_regs.sv
@@ -232,7 +232,7 @@
     end
     for (int p = 0; p < 4; p++) begin
       if (data_port[p] && data_offset == WORD_TIMEOUT) begin
-        read_value = read_value | {15'd0, scale[p], timeout[p]};
+        read_value = read_value | {16'd0, timeout[p]};
       end
       if (data_port[p] && data_offset == WORD_COMPLETER_ID) begin
         read_value = read_value | {16'd0, completer_id[p]};
