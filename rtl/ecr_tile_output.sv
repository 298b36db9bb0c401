// Coverage output register and skid buffer

module ecr_tile_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [63:0] in_mask,
    input  logic [15:0] in_tag,
    input  logic [19:0] in_position,
    input  logic        in_last,
    output logic        accept,
    output logic        holding_next,
    output logic        retired_next,
    output logic        cov_valid,
    input  logic        cov_ready,
    output logic [63:0] cov_mask,
    output logic [15:0] cov_tag,
    output logic [19:0] cov_pos,
    output logic        rec_retired
);

    logic        skid_valid;
    logic [63:0] skid_mask;
    logic [15:0] skid_tag;
    logic [19:0] skid_position;
    logic        skid_last;
    logic        cov_last;
    logic        push;
    logic        output_free;
    logic        output_load;
    logic        cov_valid_next;
    logic        skid_valid_next;

    // Take a stamp whenever the skid entry is free
    // The upstream stages stall on the skid entry alone, so cov_ready reaches only this module's flops.
    assign accept = !skid_valid;
    assign push = in_valid && !skid_valid;

    // Refill the port from the skid entry first
    assign output_free = !cov_valid || cov_ready;
    assign output_load = output_free && (skid_valid || push);
    assign cov_valid_next = output_free ? (skid_valid || push) : 1'b1;
    assign skid_valid_next = output_free ? 1'b0 : (skid_valid || push);

    assign retired_next = cov_valid && cov_ready && cov_last;
    assign holding_next = cov_valid_next || skid_valid_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_valid <= 1'b0;
            skid_valid <= 1'b0;
            rec_retired <= 1'b0;
        end else begin
            cov_valid <= cov_valid_next;
            skid_valid <= skid_valid_next;
            rec_retired <= retired_next;
        end
    end

    // Load the port register
    always_ff @(posedge clk) begin
        if (output_load) begin
            if (skid_valid) begin
                cov_mask <= skid_mask;
                cov_tag <= skid_tag;
                cov_pos <= skid_position;
                cov_last <= skid_last;
            end else begin
                cov_mask <= in_mask;
                cov_tag <= in_tag;
                cov_pos <= in_position;
                cov_last <= in_last;
            end
        end
    end

    // Park a stamp while the port is stalled
    always_ff @(posedge clk) begin
        if (push && !output_free) begin
            skid_mask <= in_mask;
            skid_tag <= in_tag;
            skid_position <= in_position;
            skid_last <= in_last;
        end
    end

endmodule
