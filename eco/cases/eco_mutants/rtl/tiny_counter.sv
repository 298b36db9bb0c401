// Event counter with snapshot

module tiny_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       event_pulse,
    input  logic       snapshot,
    output logic [1:0] held
);

    logic [1:0] count;

    // Count events, wrapping at 4
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (event_pulse) begin
            count <= count + 2'd1;
        end
    end

    // Hold the count at a snapshot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= 2'd0;
        end else if (snapshot) begin
            held <= count;
        end
    end

endmodule
