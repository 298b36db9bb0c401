deliberate test bug: the APB reset returns both toggles to 0 and drops the snapshot state, as in release 1.2

--- a/rtl/ecr_apb_registers.sv
+++ b/rtl/ecr_apb_registers.sv
@@ -134,10 +134,11 @@
     // Returning it to 0 there would show the core a transfer that the register side never
     // opened. The core's own reset returns both ends to phase 0.
     always_ff @(posedge clk) begin
-        if (!core_running_synced) begin
+        if (!rst_n) begin
             config_request <= 1'b0;
             config_dirty <= 1'b1;
-        end else if (!rst_n) begin
+        end else if (!core_running_synced) begin
+            config_request <= 1'b0;
             config_dirty <= 1'b1;
         end else begin
             if (config_start) begin
@@ -195,11 +196,15 @@
     // snapshot wanted, so that it is taken again once the core runs. An APB reset leaves
     // the handshake alone while the core runs, so that a snapshot under way is still loaded.
     always_ff @(posedge clk) begin
-        if (!core_running_synced) begin
+        if (!rst_n) begin
             snapshot_request <= 1'b0;
-            snapshot_wanted <= rst_n & (snapshot_wanted | snapshot_awaiting | snapshot_write);
+            snapshot_wanted <= 1'b0;
             snapshot_awaiting <= 1'b0;
-        end else if (rst_n) begin
+        end else if (!core_running_synced) begin
+            snapshot_request <= 1'b0;
+            snapshot_wanted <= snapshot_wanted | snapshot_awaiting | snapshot_write;
+            snapshot_awaiting <= 1'b0;
+        end else begin
             if (snapshot_start) begin
                 snapshot_request <= !snapshot_request;
             end
