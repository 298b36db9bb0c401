// Counter bench with clear on snapshot never set

module tiny_counter_tb;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       event_pulse = 1'b0;
    logic       snapshot = 1'b0;
    logic [1:0] held;
    logic [1:0] expect_count = 2'd0;
    logic [1:0] expect_held = 2'd0;
    int         errors = 0;
    string      test_name;

    tiny_counter dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .event_pulse       (event_pulse),
        .snapshot          (snapshot),
        .clear_on_snapshot (1'b0),
        .held              (held)
    );

    always #5 clk = ~clk;

    // Model the count and the held copy
    always @(posedge clk) begin
        if (!rst_n) begin
            expect_count <= 2'd0;
            expect_held <= 2'd0;
        end else begin
            if (snapshot) expect_held <= expect_count;
            if (event_pulse) expect_count <= expect_count + 2'd1;
        end
    end

    // Compare the held copy between edges
    always @(negedge clk) begin
        if (rst_n && held !== expect_held) begin
            errors++;
            $display("BENCH FAIL held %0d, expected %0d at %0t", held, expect_held, $time);
        end
    end

    // Stop a run that hangs
    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Drive events and snapshots
    initial begin
        if (!$value$plusargs("test=%s", test_name) || test_name != "count") begin
            $display("BENCH FAIL unknown test");
            $finish;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int i = 0; i < 64; i++) begin
            @(negedge clk);
            event_pulse = (i % 3) != 0;
            snapshot = (i % 5) == 0 || (i % 7) == 3;
        end
        @(negedge clk);
        event_pulse = 1'b0;
        snapshot = 1'b0;
        repeat (2) @(negedge clk);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
