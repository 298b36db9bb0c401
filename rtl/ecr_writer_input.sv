// Record writer input register

module ecr_writer_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic [316:0] prim_data,
    input  logic         take,
    output logic         accept,
    output logic         main_valid,
    output logic [316:0] main_data,
    output logic         busy_next
);

    logic         skid_valid;
    logic [316:0] skid_data;
    logic         main_free;
    logic         main_load;
    logic         skid_load;
    logic         main_valid_next;
    logic         skid_valid_next;
    logic         input_ready;

    // Hold ready low while the reset is asserted
    // The occupancy register falls only at the edge at which the reset acts, so the port's
    // ready is gated by the reset. Loads inside take the register alone, which keeps the
    // reset tree off their enables, and the reset discards a load in that cycle.
    assign prim_ready = input_ready & rst_n;
    assign accept = prim_valid & input_ready;

    // Decide where the word goes
    assign main_free = !main_valid | take;
    assign main_load = main_free & (skid_valid | accept);
    assign skid_load = !skid_valid & accept & !main_free;
    assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;
    assign skid_valid_next = !main_free & (skid_valid | accept);
    assign busy_next = main_valid_next | skid_valid_next;

    // Track occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            input_ready <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            input_ready <= enable & !skid_valid_next;
        end
    end

    // Load the main register
    always_ff @(posedge clk) begin
        if (main_load) begin
            main_data <= skid_valid ? skid_data : prim_data;
        end
    end

    // Park a word behind a held main register
    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= prim_data;
        end
    end

endmodule
