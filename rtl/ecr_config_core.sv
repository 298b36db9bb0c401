// Configuration receiver

module ecr_config_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_ready,
    input  logic        config_request,
    input  logic [2:0]  held_control,
    input  logic [17:0] held_grid,
    input  logic [7:0]  held_tile_enable,
    output logic        config_acknowledge,
    output logic        core_ready,
    output logic [7:0]  cfg_bins_x,
    output logic [7:0]  cfg_bins_y,
    output logic        cfg_phase_x,
    output logic        cfg_phase_y,
    output logic        cfg_binning_enable,
    output logic        cfg_replay_enable,
    output logic [7:0]  cfg_tile_enable,
    output logic        cfg_held,
    output logic        cfg_clear_on_snapshot
);

    logic request_synced;
    logic capture;

    // Synchronize the request toggle
    ecr_sync u_request_sync (
        .clk (clk),
        .d   (config_request),
        .q   (request_synced)
    );

    // Take a new set only once the bin table is clear
    // The core end stays at phase 0 from reset until table_ready, while the register side
    // sees the core down, returns its request to 0 and then sends the registers again.
    assign capture = table_ready & (request_synced != config_acknowledge);

    // Acknowledge by returning the request phase
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            cfg_held <= 1'b0;
        end else if (capture) begin
            config_acknowledge <= request_synced;
            cfg_held <= 1'b1;
        end
    end

    // Load the held set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_binning_enable <= 1'b1;
            cfg_replay_enable <= 1'b1;
            cfg_bins_x <= 8'h40;
            cfg_bins_y <= 8'h40;
            cfg_phase_x <= 1'b0;
            cfg_phase_y <= 1'b0;
            cfg_tile_enable <= 8'hff;
            cfg_clear_on_snapshot <= 1'b0;
        end else if (capture) begin
            cfg_binning_enable <= held_control[0];
            cfg_replay_enable <= held_control[1];
            cfg_bins_x <= held_grid[7:0];
            cfg_bins_y <= held_grid[15:8];
            cfg_phase_x <= held_grid[16];
            cfg_phase_y <= held_grid[17];
            cfg_tile_enable <= held_tile_enable;
            cfg_clear_on_snapshot <= held_control[2];
        end
    end

    // Flag the core ready for the status register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= cfg_held & table_ready;
        end
    end

endmodule
