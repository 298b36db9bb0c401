// Stamp stepper

module ecr_tile_stepper (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       head_valid,
    input  logic [7:0] head_box,
    input  logic       accept,
    output logic       issue,
    output logic [1:0] stamp_column,
    output logic [1:0] stamp_row,
    output logic       stamp_first,
    output logic       stamp_last,
    output logic       release_head
);

    logic [1:0] column_min;
    logic [1:0] column_max;
    logic [1:0] row_min;
    logic [1:0] row_max;
    logic       started;
    logic [1:0] next_column;
    logic [1:0] next_row;
    logic       column_last;
    logic       row_last;

    assign column_min = head_box[1:0];
    assign column_max = head_box[3:2];
    assign row_min = head_box[5:4];
    assign row_max = head_box[7:6];

    // Start each record at its box corner
    assign stamp_first = !started;
    assign stamp_column = started ? next_column : column_min;
    assign stamp_row = started ? next_row : row_min;

    assign column_last = stamp_column == column_max;
    assign row_last = stamp_row == row_max;
    assign stamp_last = column_last && row_last;

    assign issue = head_valid && accept;
    assign release_head = issue && stamp_last;

    // Step row by row across the box
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
            next_column <= 2'd0;
            next_row <= 2'd0;
        end else if (issue) begin
            started <= !stamp_last;
            if (column_last) begin
                next_column <= column_min;
                next_row <= stamp_row + 2'd1;
            end else begin
                next_column <= stamp_column + 2'd1;
                next_row <= stamp_row;
            end
        end
    end

endmodule
