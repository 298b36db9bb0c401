// Record writer bin stepper

module ecr_writer_bins (
    input  logic        clk,
    input  logic [7:0]  cfg_bins_x,
    input  logic [7:0]  cfg_bins_y,
    input  logic        cfg_phase_x,
    input  logic        cfg_phase_y,
    input  logic [27:0] range_in,
    input  logic [35:0] box_in,
    input  logic        setup_load,
    input  logic        bins_load,
    input  logic        bins_advance,
    output logic [5:0]  column_half,
    output logic        column_step,
    output logic [5:0]  row_half,
    output logic        row_step,
    output logic        bin_present,
    output logic        bin_last,
    output logic        row_end,
    output logic [9:0]  bin_index,
    output logic        box_reach,
    output logic [7:0]  box_record
);

    logic [6:0]        x_min;
    logic [6:0]        x_max;
    logic [6:0]        y_min;
    logic [6:0]        y_max;
    logic [7:0]        width;
    logic [7:0]        height;
    logic [10:0]       twice_width;
    logic [7:0]        x_first;
    logic [7:0]        y_first;
    logic signed [8:0] x_first_signed;
    logic signed [8:0] y_first_signed;
    logic signed [8:0] x_max_offset;
    logic signed [8:0] y_max_offset;
    logic signed [8:0] x_last_range;
    logic signed [8:0] x_last_grid;
    logic signed [8:0] x_last;
    logic signed [8:0] y_last_range;
    logic signed [8:0] y_last_grid;
    logic signed [8:0] y_last;
    logic [13:0]       first_index;
    logic              empty;
    logic              box_valid;

    logic [5:0]        setup_x_first;
    logic [5:0]        setup_x_last;
    logic [5:0]        setup_y_first;
    logic [5:0]        setup_y_last;
    logic [9:0]        setup_index;
    logic              setup_empty;
    logic [35:0]       setup_box;
    logic              setup_box_valid;

    logic              first_row_end;
    logic              first_column_end;
    logic [10:0]       first_next_row;
    logic              first_last;

    logic [5:0]        bin_x;
    logic [5:0]        bin_x_first;
    logic [5:0]        bin_x_last;
    logic [5:0]        bin_y;
    logic [5:0]        bin_y_last;
    logic [9:0]        row_index;
    logic              column_end;
    logic              single_column;
    logic [35:0]       bin_box;
    logic              bin_box_valid;

    logic [5:0]        x_next;
    logic [5:0]        y_next;
    logic [9:0]        index_next;
    logic [10:0]       row_index_next;
    logic [10:0]       row_index_after;
    logic              row_end_next;
    logic              column_end_next;
    logic              row_over_next;
    logic              last_next;

    logic [6:0]        column;
    logic [6:0]        row;
    logic [1:0]        box_x_low;
    logic [1:0]        box_x_high;
    logic [1:0]        box_y_low;
    logic [1:0]        box_y_high;

    assign x_min = range_in[6:0];
    assign x_max = range_in[13:7];
    assign y_min = range_in[20:14];
    assign y_max = range_in[27:21];

    // Count the owned columns and rows of the grid
    always_ff @(posedge clk) begin
        width <= 8'((9'(cfg_bins_x) + 9'(!cfg_phase_x)) >> 1);
        height <= 8'((9'(cfg_bins_y) + 9'(!cfg_phase_y)) >> 1);
    end

    assign twice_width = {2'b00, width, 1'b0};

    // Round the first bin up to an owned one
    assign column_half = x_min[6:1];
    assign column_step = x_min[0] & !cfg_phase_x;
    assign row_half = y_min[6:1];
    assign row_step = y_min[0] & !cfg_phase_y;
    assign x_first = 8'(column_half) + 8'(column_step);
    assign y_first = 8'(row_half) + 8'(row_step);

    // Clip the last bin to the range and the grid
    assign x_max_offset = 9'(x_max) - 9'(cfg_phase_x);
    assign x_last_range = x_max_offset >>> 1;
    assign x_last_grid = 9'(width) - 9'sd1;
    assign x_last = (x_last_range < x_last_grid) ? x_last_range : x_last_grid;
    assign y_max_offset = 9'(y_max) - 9'(cfg_phase_y);
    assign y_last_range = y_max_offset >>> 1;
    assign y_last_grid = 9'(height) - 9'sd1;
    assign y_last = (y_last_range < y_last_grid) ? y_last_range : y_last_grid;

    // Index the first bin and drop an empty range
    assign first_index = (14'(row_half) * 14'(width)) + (row_step ? 14'(width) : 14'd0) + 14'(column_half) + 14'(column_step);
    assign x_first_signed = {1'b0, x_first};
    assign y_first_signed = {1'b0, y_first};
    assign empty = (x_first_signed > x_last) | (y_first_signed > y_last) | (first_index >= 14'd1024);
    assign box_valid = (box_in[8:0] <= box_in[17:9]) & (box_in[26:18] <= box_in[35:27]);

    // Register the setup
    always_ff @(posedge clk) begin
        if (setup_load) begin
            setup_x_first <= x_first[5:0];
            setup_x_last <= x_last[5:0];
            setup_y_first <= y_first[5:0];
            setup_y_last <= y_last[5:0];
            setup_index <= first_index[9:0];
            setup_empty <= empty;
            setup_box <= box_in;
            setup_box_valid <= box_valid;
        end
    end

    // Find whether the first bin is the last
    assign first_row_end = setup_x_first == setup_x_last;
    assign first_column_end = setup_y_first == setup_y_last;
    assign first_next_row = 11'(setup_index) + 11'(width);
    assign first_last = setup_empty | (first_row_end ? (first_column_end | first_next_row[10]) : (setup_index == 10'd1023));

    // Step along the row or down to the next row
    assign row_index_next = 11'(row_index) + 11'(width);
    assign row_index_after = 11'(row_index) + twice_width;
    assign x_next = row_end ? bin_x_first : bin_x + 6'd1;
    assign y_next = row_end ? bin_y + 6'd1 : bin_y;
    assign index_next = row_end ? row_index_next[9:0] : bin_index + 10'd1;
    assign row_end_next = row_end ? single_column : (bin_x + 6'd1 == bin_x_last);
    assign column_end_next = row_end ? (bin_y + 6'd1 == bin_y_last) : column_end;
    assign row_over_next = row_end ? row_index_after[10] : row_index_next[10];
    assign last_next = row_end_next ? (column_end_next | row_over_next) : (index_next == 10'd1023);

    // Hold the range of the visited primitive
    always_ff @(posedge clk) begin
        if (bins_load) begin
            bin_x_first <= setup_x_first;
            bin_x_last <= setup_x_last;
            bin_y_last <= setup_y_last;
            single_column <= first_row_end;
            bin_present <= !setup_empty;
            bin_box <= setup_box;
            bin_box_valid <= setup_box_valid;
        end
    end

    // Move to the next bin
    always_ff @(posedge clk) begin
        if (bins_load) begin
            bin_x <= setup_x_first;
            bin_y <= setup_y_first;
            bin_index <= setup_index;
            row_end <= first_row_end;
            column_end <= first_column_end;
            bin_last <= first_last;
        end else if (bins_advance) begin
            bin_x <= x_next;
            bin_y <= y_next;
            bin_index <= index_next;
            row_end <= row_end_next;
            column_end <= column_end_next;
            bin_last <= last_next;
        end
    end

    always_ff @(posedge clk) begin
        if (bins_load) begin
            row_index <= setup_index;
        end else if (bins_advance & row_end) begin
            row_index <= row_index_next[9:0];
        end
    end

    // Test the stamp box against the bin
    assign column = {bin_x, cfg_phase_x};
    assign row = {bin_y, cfg_phase_y};
    assign box_reach = bin_box_valid & (bin_box[8:2] <= column) & (bin_box[17:11] >= column) & (bin_box[26:20] <= row) & (bin_box[35:29] >= row);

    // Clip the stamp box to the bin
    assign box_x_low = (bin_box[8:2] == column) ? bin_box[1:0] : 2'd0;
    assign box_x_high = (bin_box[17:11] == column) ? bin_box[10:9] : 2'd3;
    assign box_y_low = (bin_box[26:20] == row) ? bin_box[19:18] : 2'd0;
    assign box_y_high = (bin_box[35:29] == row) ? bin_box[28:27] : 2'd3;
    assign box_record = {box_y_high, box_y_low, box_x_high, box_x_low};

endmodule
