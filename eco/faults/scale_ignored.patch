deliberate test bug: the timer counts in units of 64 cycles whatever SCALE says

--- a/build/eco1/src/rtl/lfu_port_ctrl.sv
+++ b/build/eco1/src/rtl/lfu_port_ctrl.sv
@@ -208,7 +208,7 @@
     end
   end
 
-  assign timeout_reached = cfg_scale ? (long_ticks >= cfg_timeout) : (ticks >= cfg_timeout);
+  assign timeout_reached = ticks >= cfg_timeout;
 
   // Abort walk. The cursor leaves a non-posted TLP once its completion is
   // loaded, while the head slot is released only when the crossbar takes the
