// Event counters and snapshot

module ecr_counters (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         table_ready,
    input  logic         count_primitive,
    input  logic         count_record_written,
    input  logic         count_culled,
    input  logic         count_dropped,
    input  logic         count_replay,
    input  logic         count_record_read,
    input  logic         count_table_access,
    input  logic [7:0]   tile_clock_request,
    input  logic         snapshot_request,
    output logic         snapshot_acknowledge,
    output logic [255:0] counter_snapshot,
    input  logic         clear_on_snapshot
);

    logic [7:0]  event_pulse;
    logic [31:0] counter [8];
    logic        request_synced;
    logic        copy;
    logic        restart;

    // Register the event pulses
    // The tile clock event repeats the enable terms of the tile clock units without their
    // reset terms, so it is 1 exactly in the cycles in which an enable flop is 1 for traffic.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_pulse <= 8'd0;
        end else begin
            event_pulse[0] <= count_primitive;
            event_pulse[1] <= count_record_written;
            event_pulse[2] <= count_culled;
            event_pulse[3] <= count_dropped;
            event_pulse[4] <= count_replay;
            event_pulse[5] <= count_record_read;
            event_pulse[6] <= count_table_access;
            event_pulse[7] <= |tile_clock_request;
        end
    end

    // Count each event, wrapping at 2^32
    // With clear on snapshot, a counter restarts at the copy edge from that edge's own
    // event, so that each event lands in exactly one snapshot.
    assign restart = copy & clear_on_snapshot;

    for (genvar i = 0; i < 8; i++) begin : g_counter
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                counter[i] <= 32'd0;
            end else if (restart) begin
                counter[i] <= {31'd0, event_pulse[i]};
            end else if (event_pulse[i]) begin
                counter[i] <= counter[i] + 32'd1;
            end
        end
    end

    // Synchronize the snapshot request toggle
    ecr_sync u_request_sync (
        .clk (clk),
        .d   (snapshot_request),
        .q   (request_synced)
    );

    // Copy on a new request once the bin table is clear
    // Like the configuration, the core end stays at phase 0 until table_ready.
    assign copy = table_ready & (request_synced != snapshot_acknowledge);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_acknowledge <= 1'b0;
        end else if (copy) begin
            snapshot_acknowledge <= request_synced;
        end
    end

    // Hold the copied set for the register side
    // The copy has no reset, so it never changes while the register side loads it. The
    // register side clears its own copy at a core reset.
    for (genvar i = 0; i < 8; i++) begin : g_snapshot
        always_ff @(posedge clk) begin
            if (copy) begin
                counter_snapshot[32*i +: 32] <= counter[i];
            end
        end
    end

endmodule
