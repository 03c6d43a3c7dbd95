--- a/rtl/dpc_cfg.sv
+++ b/rtl/dpc_cfg.sv
@@ -198,8 +198,7 @@
   // Slice controls
   // cfg_touch rises at the decode of a write to the port, two cycles ahead of
   // the pulse, and falls at stage[5], two cycles after it. A software trigger
-  // is judged on the Trigger Enable value after the same write, which the
-  // control register already holds at stage[2].
+  // acts at every Trigger Enable value.
   for (genvar p = 0; p < 4; p++) begin : g_touch
     logic port_here;
 
@@ -218,8 +217,7 @@
         else if (stage[5]) begin
           cfg_touch[p] <= 1'b0;
         end
-        sw_trigger[p]   <= stage[2] && port_here && select_control && request_byte_enable[2] && request_trigger
-                           && trigger_enable[p] != 2'b00;
+        sw_trigger[p]   <= stage[2] && port_here && select_control && request_byte_enable[2] && request_trigger;
         status_clear[p] <= stage[2] && port_here && select_status && request_byte_enable[0] && request_data[0];
       end
     end
