// Tile clock unit

module ecr_tile_clock (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic record_coming,
    input  logic tile_busy,
    output logic tile_clk,
    output logic tile_rst_n
);

    logic clock_enable;

    // Delay the reset by one cycle for the tile
    always_ff @(posedge clk) begin
        tile_rst_n <= rst_n;
    end

    // Register the gate enable beside the gate
    // The enable stays 1 while either copy of the reset is asserted, so every tile flop
    // sees its synchronous reset and the first cycle after it.
    always_ff @(posedge clk) begin
        clock_enable <= !rst_n | !tile_rst_n | record_coming | tile_busy;
    end

    // Gate the tile clock
    ecr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

endmodule
