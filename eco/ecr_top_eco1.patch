--- a/rtl/ecr_apb_registers.sv
+++ b/rtl/ecr_apb_registers.sv
@@ -11,7 +11,7 @@
     output logic [31:0]  prdata,
     output logic         pslverr,
     output logic         config_request,
-    output logic [1:0]   held_control,
+    output logic [2:0]   held_control,
     output logic [17:0]  held_grid,
     output logic [7:0]   held_tile_enable,
     input  logic         config_acknowledge,
@@ -24,7 +24,7 @@
 
     localparam logic [31:0] BLOCK_ID = 32'h4543_5231;
 
-    logic [1:0]   control;
+    logic [2:0]   control;
     logic [17:0]  grid;
     logic [7:0]   tile_enable;
     logic         config_acknowledge_synced;
@@ -52,6 +52,9 @@
     logic         snapshot_pending;
     logic         snapshot_start;
     logic         snapshot_complete;
+    logic         snapshot_merge;
+    logic         snapshot_open;
+    logic         snapshot_ahead;
     logic [255:0] counter_copy;
     logic [31:0]  status;
     logic [31:0]  read_value;
@@ -102,12 +105,12 @@
     // Write the configuration registers
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            control <= 2'b11;
+            control <= 3'b011;
             grid <= 18'h0_4040;
             tile_enable <= 8'hff;
         end else begin
             if (write & select_control) begin
-                control <= pwdata[1:0];
+                control <= pwdata[2:0];
             end
             if (write & select_grid) begin
                 grid <= pwdata[17:0];
@@ -119,17 +122,22 @@
     end
 
     // Start a configuration transfer when the set changed and none is in flight
-    // While the core is in reset or clearing, its end sits at phase 0. Return the request to
-    // 0 and mark the set dirty, so that the core takes the registers again once it runs.
+    // A set changed behind a snapshot waits for it, so that each snapshot is copied with
+    // the set of the writes before it. While the core is in reset or clearing, its end sits
+    // at phase 0. Return the request to 0 and mark the set dirty, so that the core takes
+    // the registers again once it runs.
     assign config_pending = config_request != config_acknowledge_synced;
-    assign config_start = config_dirty & !config_pending & core_running_synced;
+    assign config_start = config_dirty & !config_pending & core_running_synced & rst_n
+                        & !(snapshot_ahead & core_ready_synced);
 
+    // Keep the request phase through an APB reset
+    // Returning it to 0 there would show the core a transfer that the register side never
+    // opened. The core's own reset returns both ends to phase 0.
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!core_running_synced) begin
             config_request <= 1'b0;
             config_dirty <= 1'b1;
-        end else if (!core_running_synced) begin
-            config_request <= 1'b0;
+        end else if (!rst_n) begin
             config_dirty <= 1'b1;
         end else begin
             if (config_start) begin
@@ -155,28 +163,47 @@
         end
     end
 
-    // Request a snapshot when one is wanted and the core runs
+    // Request a snapshot when one is wanted, the core holds a set and no set goes first
     assign snapshot_pending = snapshot_request != snapshot_acknowledge_synced;
-    assign snapshot_start = snapshot_wanted & !snapshot_awaiting & !snapshot_pending & core_running_synced;
+    assign snapshot_start = snapshot_wanted & !snapshot_awaiting & !snapshot_pending & core_running_synced
+                          & core_ready_synced & !config_pending & !(config_dirty & !snapshot_ahead) & rst_n;
     assign snapshot_complete = snapshot_awaiting & !snapshot_pending;
 
+    // Mark a set changed while a snapshot is wanted or awaited
+    // An APB reset changes the set as a write does. The mark clears once no snapshot is
+    // left, and at a core reset, after which the set always crosses first.
+    assign snapshot_open = snapshot_wanted | snapshot_awaiting;
+
+    always_ff @(posedge clk) begin
+        if (!core_running_synced) begin
+            snapshot_ahead <= 1'b0;
+        end else if (!rst_n) begin
+            snapshot_ahead <= snapshot_ahead | snapshot_open;
+        end else if (config_write & snapshot_open) begin
+            snapshot_ahead <= 1'b1;
+        end else if (!snapshot_open) begin
+            snapshot_ahead <= 1'b0;
+        end
+    end
+
+    // Join a write to the snapshot under way when that snapshot clears the counters
+    // A second copy would clear them again and overwrite the first before it is read.
+    assign snapshot_merge = held_control[2] & (snapshot_awaiting | snapshot_start);
+
     // Track the snapshot request
     // While the core is in reset or clearing, return the request to 0 and keep a started
-    // snapshot wanted, so that it is taken again once the core runs.
+    // snapshot wanted, so that it is taken again once the core runs. An APB reset leaves
+    // the handshake alone while the core runs, so that a snapshot under way is still loaded.
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
-            snapshot_request <= 1'b0;
-            snapshot_wanted <= 1'b0;
-            snapshot_awaiting <= 1'b0;
-        end else if (!core_running_synced) begin
+        if (!core_running_synced) begin
             snapshot_request <= 1'b0;
-            snapshot_wanted <= snapshot_wanted | snapshot_awaiting | snapshot_write;
+            snapshot_wanted <= rst_n & (snapshot_wanted | snapshot_awaiting | snapshot_write);
             snapshot_awaiting <= 1'b0;
-        end else begin
+        end else if (rst_n) begin
             if (snapshot_start) begin
                 snapshot_request <= !snapshot_request;
             end
-            if (snapshot_write) begin
+            if (snapshot_write & !snapshot_merge) begin
                 snapshot_wanted <= 1'b1;
             end else if (snapshot_start) begin
                 snapshot_wanted <= 1'b0;
@@ -209,7 +236,7 @@
             read_value = BLOCK_ID;
         end
         if (select_control) begin
-            read_value = {30'd0, control};
+            read_value = {29'd0, control};
         end
         if (select_grid) begin
             read_value = {14'd0, grid};
--- a/rtl/ecr_config.sv
+++ b/rtl/ecr_config.sv
@@ -32,7 +32,7 @@
 );
 
     logic         config_request;
-    logic [1:0]   held_control;
+    logic [2:0]   held_control;
     logic [17:0]  held_grid;
     logic [7:0]   held_tile_enable;
     logic         config_acknowledge;
@@ -40,6 +40,7 @@
     logic         snapshot_request;
     logic         snapshot_acknowledge;
     logic [255:0] counter_snapshot;
+    logic         clear_on_snapshot;
 
     // Serve the registers on the APB clock
     ecr_apb_registers u_apb_registers (
@@ -82,7 +83,8 @@
         .cfg_binning_enable (cfg_binning_enable),
         .cfg_replay_enable  (cfg_replay_enable),
         .cfg_tile_enable    (cfg_tile_enable),
-        .cfg_held           (cfg_held)
+        .cfg_held           (cfg_held),
+        .cfg_clear_on_snapshot (clear_on_snapshot)
     );
 
     // Count events on the core clock
@@ -100,7 +102,8 @@
         .tile_clock_request   (tile_clock_request),
         .snapshot_request     (snapshot_request),
         .snapshot_acknowledge (snapshot_acknowledge),
-        .counter_snapshot     (counter_snapshot)
+        .counter_snapshot     (counter_snapshot),
+        .clear_on_snapshot    (clear_on_snapshot)
     );
 
 endmodule
--- a/rtl/ecr_config_core.sv
+++ b/rtl/ecr_config_core.sv
@@ -5,7 +5,7 @@
     input  logic        rst_n,
     input  logic        table_ready,
     input  logic        config_request,
-    input  logic [1:0]  held_control,
+    input  logic [2:0]  held_control,
     input  logic [17:0] held_grid,
     input  logic [7:0]  held_tile_enable,
     output logic        config_acknowledge,
@@ -17,7 +17,8 @@
     output logic        cfg_binning_enable,
     output logic        cfg_replay_enable,
     output logic [7:0]  cfg_tile_enable,
-    output logic        cfg_held
+    output logic        cfg_held,
+    output logic        cfg_clear_on_snapshot
 );
 
     logic request_synced;
@@ -56,6 +57,7 @@
             cfg_phase_x <= 1'b0;
             cfg_phase_y <= 1'b0;
             cfg_tile_enable <= 8'hff;
+            cfg_clear_on_snapshot <= 1'b0;
         end else if (capture) begin
             cfg_binning_enable <= held_control[0];
             cfg_replay_enable <= held_control[1];
@@ -64,6 +66,7 @@
             cfg_phase_x <= held_grid[16];
             cfg_phase_y <= held_grid[17];
             cfg_tile_enable <= held_tile_enable;
+            cfg_clear_on_snapshot <= held_control[2];
         end
     end
 
--- a/rtl/ecr_counters.sv
+++ b/rtl/ecr_counters.sv
@@ -14,13 +14,15 @@
     input  logic [7:0]   tile_clock_request,
     input  logic         snapshot_request,
     output logic         snapshot_acknowledge,
-    output logic [255:0] counter_snapshot
+    output logic [255:0] counter_snapshot,
+    input  logic         clear_on_snapshot
 );
 
     logic [7:0]  event_pulse;
     logic [31:0] counter [8];
     logic        request_synced;
     logic        copy;
+    logic        restart;
 
     // Register the event pulses
     // The tile clock event repeats the enable terms of the tile clock units without their
@@ -41,10 +43,16 @@
     end
 
     // Count each event, wrapping at 2^32
+    // With clear on snapshot, a counter restarts at the copy edge from that edge's own
+    // event, so that each event lands in exactly one snapshot.
+    assign restart = copy & clear_on_snapshot;
+
     for (genvar i = 0; i < 8; i++) begin : g_counter
         always_ff @(posedge clk) begin
             if (!rst_n) begin
                 counter[i] <= 32'd0;
+            end else if (restart) begin
+                counter[i] <= {31'd0, event_pulse[i]};
             end else if (event_pulse[i]) begin
                 counter[i] <= counter[i] + 32'd1;
             end
