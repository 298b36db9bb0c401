deliberate test bug: a snapshot starts beside the set, as in release 1.2

--- a/rtl/ecr_apb_registers.sv
+++ b/rtl/ecr_apb_registers.sv
@@ -127,8 +127,7 @@
     // at phase 0. Return the request to 0 and mark the set dirty, so that the core takes
     // the registers again once it runs.
     assign config_pending = config_request != config_acknowledge_synced;
-    assign config_start = config_dirty & !config_pending & core_running_synced & rst_n
-                        & !(snapshot_ahead & core_ready_synced);
+    assign config_start = config_dirty & !config_pending & core_running_synced & rst_n;
 
     // Keep the request phase through an APB reset
     // Returning it to 0 there would show the core a transfer that the register side never
@@ -166,7 +165,7 @@
     // Request a snapshot when one is wanted, the core holds a set and no set goes first
     assign snapshot_pending = snapshot_request != snapshot_acknowledge_synced;
     assign snapshot_start = snapshot_wanted & !snapshot_awaiting & !snapshot_pending & core_running_synced
-                          & core_ready_synced & !config_pending & !(config_dirty & !snapshot_ahead) & rst_n;
+                          & rst_n;
     assign snapshot_complete = snapshot_awaiting & !snapshot_pending;
 
     // Mark a set changed while a snapshot is wanted or awaited
