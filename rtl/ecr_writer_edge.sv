// Record writer edge datapath

module ecr_writer_edge (
    input  logic        clk,
    input  logic [78:0] edge_in,
    input  logic [5:0]  column_half,
    input  logic        column_step,
    input  logic        phase_x,
    input  logic [5:0]  row_half,
    input  logic        row_step,
    input  logic        phase_y,
    input  logic        setup_load,
    input  logic        bins_load,
    input  logic        bins_advance,
    input  logic        row_end,
    output logic [73:0] record_edge,
    output logic        cull
);

    logic signed [19:0] in_a;
    logic signed [19:0] in_b;
    logic signed [38:0] in_c;
    logic               top_left;
    logic               bias;
    logic signed [40:0] origin;
    logic signed [6:0]  column_factor;
    logic signed [6:0]  row_factor;
    logic signed [26:0] column_product;
    logic signed [26:0] row_product;

    logic signed [19:0] setup_a;
    logic signed [19:0] setup_b;
    logic signed [40:0] setup_origin;
    logic signed [26:0] setup_column;
    logic signed [26:0] setup_row;
    logic               setup_bias;

    logic signed [40:0] first_value;
    logic [19:0]        rise_sum;
    logic [31:0]        rise;
    logic signed [40:0] column_value;
    logic signed [40:0] row_value;

    logic signed [19:0] step_a;
    logic signed [19:0] step_b;
    logic [31:0]        step_rise;
    logic signed [40:0] current;
    logic signed [40:0] row_start;

    logic               over_high;
    logic               over_low;
    logic signed [33:0] clamped;
    logic signed [40:0] peak;

    assign in_a = edge_in[19:0];
    assign in_b = edge_in[39:20];
    assign in_c = edge_in[78:40];

    // Apply the fill rule bias
    assign top_left = (!in_a[19] & (in_a != 20'sd0)) | ((in_a == 20'sd0) & !in_b[19] & (in_b != 20'sd0));
    assign bias = !top_left;

    // Sum the terms of the first pixel centre that need no product
    assign origin = 41'(in_c) + (41'(in_a) <<< 6) + (41'(in_b) <<< 6);

    // Multiply by the first owned column and row
    assign column_factor = {1'b0, column_half};
    assign row_factor = {1'b0, row_half};
    assign column_product = ((27'(in_a) * 27'(column_factor)) <<< 1) + (column_step ? (27'(in_a) <<< 1) : 27'sd0) + (phase_x ? 27'(in_a) : 27'sd0);
    assign row_product = ((27'(in_b) * 27'(row_factor)) <<< 1) + (row_step ? (27'(in_b) <<< 1) : 27'sd0) + (phase_y ? 27'(in_b) : 27'sd0);

    // Register the setup
    always_ff @(posedge clk) begin
        if (setup_load) begin
            setup_a <= in_a;
            setup_b <= in_b;
            setup_origin <= origin;
            setup_column <= column_product;
            setup_row <= row_product;
            setup_bias <= bias;
        end
    end

    // Rebase to the first bin and apply the bias there, off the setup path
    assign first_value = setup_origin + (41'(setup_column) <<< 12) + (41'(setup_row) <<< 12) + {41{setup_bias}};

    // Weigh the rising parts for the cull bound
    assign rise_sum = (setup_a[19] ? 20'd0 : 20'(setup_a[18:0])) + (setup_b[19] ? 20'd0 : 20'(setup_b[18:0]));
    assign rise = 32'(rise_sum) * 32'd3968;

    // Step one owned column or row
    assign column_value = current + (41'(step_a) <<< 13);
    assign row_value = row_start + (41'(step_b) <<< 13);

    // Hold the coefficients of the visited primitive
    always_ff @(posedge clk) begin
        if (bins_load) begin
            step_a <= setup_a;
            step_b <= setup_b;
            step_rise <= rise;
        end
    end

    // Move to the next bin
    always_ff @(posedge clk) begin
        if (bins_load) begin
            current <= first_value;
        end else if (bins_advance) begin
            current <= row_end ? row_value : column_value;
        end
    end

    always_ff @(posedge clk) begin
        if (bins_load) begin
            row_start <= first_value;
        end else if (bins_advance & row_end) begin
            row_start <= row_value;
        end
    end

    // Clamp to plus or minus 2^32
    assign over_high = !current[40] & ((current[39:33] != 7'd0) | (current[32] & (current[31:0] != 32'd0)));
    assign over_low = current[40] & (current[39:32] != 8'hff);
    assign clamped = over_high ? 34'sh1_0000_0000 : (over_low ? -34'sh1_0000_0000 : current[33:0]);

    // Test the largest value over the bin
    assign peak = current + 41'(step_rise);
    assign cull = peak[40];

    assign record_edge = {clamped, step_b, step_a};

endmodule
