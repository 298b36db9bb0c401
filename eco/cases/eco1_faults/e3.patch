deliberate test bug: a SNAPSHOT write while pending always asks for one more snapshot

--- a/rtl/ecr_apb_registers.sv
+++ b/rtl/ecr_apb_registers.sv
@@ -203,7 +203,7 @@
             if (snapshot_start) begin
                 snapshot_request <= !snapshot_request;
             end
-            if (snapshot_write & !snapshot_merge) begin
+            if (snapshot_write) begin
                 snapshot_wanted <= 1'b1;
             end else if (snapshot_start) begin
                 snapshot_wanted <= 1'b0;
