// Pixel test stage

module ecr_tile_mask (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [2:0][7:0][27:0] in_row_value,
    input  logic [2:0][19:0]      in_a_times_1,
    input  logic [2:0][21:0]      in_a_times_3,
    input  logic [2:0][22:0]      in_a_times_5,
    input  logic [2:0][22:0]      in_a_times_7,
    input  logic [15:0]           in_tag,
    input  logic [15:0]           in_bin,
    input  logic [1:0]            in_column,
    input  logic [1:0]            in_row,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic                  next_accept,
    output logic                  accept,
    output logic                  valid,
    output logic                  valid_next,
    output logic [63:0]           mask,
    output logic [15:0]           tag,
    output logic [19:0]           position,
    output logic                  last
);

    logic [2:0][63:0] edge_inside;
    logic [63:0]      mask_next;
    logic             load;
    logic             record_load;

    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
        logic [7:0][27:0] column_step;

        // List the offsets A c of the eight columns
        assign column_step[0] = 28'd0;
        assign column_step[1] = {{8{in_a_times_1[edge_index][19]}}, in_a_times_1[edge_index]};
        assign column_step[2] = {{7{in_a_times_1[edge_index][19]}}, in_a_times_1[edge_index], 1'b0};
        assign column_step[3] = {{6{in_a_times_3[edge_index][21]}}, in_a_times_3[edge_index]};
        assign column_step[4] = {{6{in_a_times_1[edge_index][19]}}, in_a_times_1[edge_index], 2'b00};
        assign column_step[5] = {{5{in_a_times_5[edge_index][22]}}, in_a_times_5[edge_index]};
        assign column_step[6] = {{5{in_a_times_3[edge_index][21]}}, in_a_times_3[edge_index], 1'b0};
        assign column_step[7] = {{5{in_a_times_7[edge_index][22]}}, in_a_times_7[edge_index]};

        // Test the sign of every pixel value
        // The 28-bit sum never overflows, because C' / 128 is at most 2^26 in size and A i + B j is below 2^25.
        for (genvar row_index = 0; row_index < 8; row_index++) begin : g_row
            for (genvar column_index = 0; column_index < 8; column_index++) begin : g_column
                logic [27:0] pixel_value;

                assign pixel_value = in_row_value[edge_index][row_index] + column_step[column_index];
                assign edge_inside[edge_index][8*row_index+column_index] = !pixel_value[27];
            end
        end
    end

    // Combine the three edges
    assign mask_next = edge_inside[0] & edge_inside[1] & edge_inside[2];

    // Advance when the stage is empty or the output takes the stamp
    assign accept = !valid || next_accept;
    assign load = in_valid && accept;
    assign valid_next = load || (valid && !next_accept);
    assign record_load = load && in_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= valid_next;
        end
    end

    // Load the stamp values
    always_ff @(posedge clk) begin
        if (load) begin
            mask <= mask_next;
            position[3:0] <= {in_row, in_column};
            last <= in_last;
        end
    end

    // Load the record values once a record
    always_ff @(posedge clk) begin
        if (record_load) begin
            tag <= in_tag;
            position[19:4] <= in_bin;
        end
    end

endmodule
