--- a/rtl/tiny_counter.sv
+++ b/rtl/tiny_counter.sv
@@ -5,15 +5,22 @@
     input  logic       rst_n,
     input  logic       event_pulse,
     input  logic       snapshot,
+    input  logic       clear_on_snapshot,
     output logic [1:0] held
 );
 
     logic [1:0] count;
+    logic       restart;
 
     // Count events, wrapping at 4
+    // With clear on snapshot, the count restarts at the snapshot edge from that edge's event.
+    assign restart = snapshot & clear_on_snapshot;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             count <= 2'd0;
+        end else if (restart) begin
+            count <= {1'b0, event_pulse};
         end else if (event_pulse) begin
             count <= count + 2'd1;
         end
