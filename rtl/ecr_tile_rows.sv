// Row value stage

module ecr_tile_rows (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [2:0][27:0]      in_origin,
    input  logic [2:0][19:0]      in_coefficient_a,
    input  logic [2:0][19:0]      in_coefficient_b,
    input  logic [2:0][21:0]      in_b_times_3,
    input  logic [2:0][22:0]      in_b_times_5,
    input  logic [2:0][22:0]      in_b_times_7,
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
    output logic [2:0][7:0][27:0] row_value,
    output logic [2:0][19:0]      a_times_1,
    output logic [2:0][21:0]      a_times_3,
    output logic [2:0][22:0]      a_times_5,
    output logic [2:0][22:0]      a_times_7,
    output logic [15:0]           tag,
    output logic [15:0]           bin,
    output logic [1:0]            column,
    output logic [1:0]            row,
    output logic                  first,
    output logic                  last
);

    logic [2:0][7:0][27:0] row_value_next;
    logic [2:0][21:0]      a_times_3_next;
    logic [2:0][22:0]      a_times_5_next;
    logic [2:0][22:0]      a_times_7_next;
    logic                  load;
    logic                  record_load;

    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
        logic [27:0]      b_wide;
        logic [27:0]      b3_wide;
        logic [27:0]      b5_wide;
        logic [27:0]      b7_wide;
        logic [7:0][27:0] row_step;
        logic [22:0]      a_narrow;

        // List the offsets B r of the eight rows
        assign b_wide = {{8{in_coefficient_b[edge_index][19]}}, in_coefficient_b[edge_index]};
        assign b3_wide = {{6{in_b_times_3[edge_index][21]}}, in_b_times_3[edge_index]};
        assign b5_wide = {{5{in_b_times_5[edge_index][22]}}, in_b_times_5[edge_index]};
        assign b7_wide = {{5{in_b_times_7[edge_index][22]}}, in_b_times_7[edge_index]};

        assign row_step[0] = 28'd0;
        assign row_step[1] = b_wide;
        assign row_step[2] = b_wide << 1;
        assign row_step[3] = b3_wide;
        assign row_step[4] = b_wide << 2;
        assign row_step[5] = b5_wide;
        assign row_step[6] = b3_wide << 1;
        assign row_step[7] = b7_wide;

        // Add each row offset to the stamp origin
        for (genvar row_index = 0; row_index < 8; row_index++) begin : g_row
            assign row_value_next[edge_index][row_index] = in_origin[edge_index] + row_step[row_index];
        end

        // Form the odd multiples of A
        assign a_narrow = {{3{in_coefficient_a[edge_index][19]}}, in_coefficient_a[edge_index]};
        assign a_times_3_next[edge_index] = a_narrow[21:0] + {a_narrow[20:0], 1'b0};
        assign a_times_5_next[edge_index] = a_narrow + {a_narrow[20:0], 2'b00};
        assign a_times_7_next[edge_index] = {a_narrow[19:0], 3'b000} - a_narrow;
    end

    // Advance when the stage is empty or the next stage takes the stamp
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
            row_value <= row_value_next;
            column <= in_column;
            row <= in_row;
            first <= in_first;
            last <= in_last;
        end
    end

    // Load the record values once a record
    always_ff @(posedge clk) begin
        if (record_load) begin
            a_times_1 <= in_coefficient_a;
            a_times_3 <= a_times_3_next;
            a_times_5 <= a_times_5_next;
            a_times_7 <= a_times_7_next;
            tag <= in_tag;
            bin <= in_bin;
        end
    end

endmodule
