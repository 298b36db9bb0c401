// Four-state reset bench

`timescale 1ps/1ps

module reset_x_tb;

    localparam int CORE_PERIOD = 910;
    localparam int APB_PERIOD = 10000;
    localparam int RESET_CYCLES = 10;
    localparam int CHECK_CYCLES = 300;

    logic         core_clk;
    logic         core_rst_n;
    logic         prim_valid;
    logic         prim_ready;
    logic [319:0] prim_data;
    logic         replay_valid;
    logic         replay_ready;
    logic [15:0]  replay_bin;
    logic         replay_done_valid;
    logic         replay_done_ready;
    logic [15:0]  replay_done_bin;
    logic         replay_done_error;
    logic         replay_binned;
    logic         replay_store_full;
    logic [7:0]   cov_valid;
    logic [7:0]   cov_ready;
    logic [511:0] cov_mask;
    logic [127:0] cov_tag;
    logic [159:0] cov_pos;
    logic         apb_clk;
    logic         apb_rst_n;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic [57:0]  scan_in;
    logic [57:0]  scan_out;

    int core_released;
    int apb_released;
    int checked;
    int apb_checked;
    int unknown;

    ecr_top dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .prim_valid        (prim_valid),
        .prim_ready        (prim_ready),
        .prim_data         (prim_data),
        .replay_valid      (replay_valid),
        .replay_ready      (replay_ready),
        .replay_bin        (replay_bin),
        .replay_done_valid (replay_done_valid),
        .replay_done_ready (replay_done_ready),
        .replay_done_bin   (replay_done_bin),
        .replay_done_error (replay_done_error),
        .replay_binned     (replay_binned),
        .replay_store_full (replay_store_full),
        .cov_valid         (cov_valid),
        .cov_ready         (cov_ready),
        .cov_mask          (cov_mask),
        .cov_tag           (cov_tag),
        .cov_pos           (cov_pos),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Run both clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        apb_clk = 1'b0;
        forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
    end

    // Hold every port idle. Data buses stay unknown while their valid is
    // low, so that no control output may depend on them.
    initial begin
        prim_valid = 1'b0;
        prim_data = 'x;
        replay_valid = 1'b0;
        replay_bin = 'x;
        replay_done_ready = 1'b1;
        cov_ready = 8'hff;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 'x;
        apb_pwdata = 'x;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Assert each reset for ten cycles of its own clock, then release it
    initial begin
        core_rst_n = 1'b0;
        core_released = 0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1;
        $display("four state: core reset released at %0t ps", $time);
    end

    initial begin
        apb_rst_n = 1'b0;
        apb_released = 0;
        repeat (RESET_CYCLES) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_released = 1;
        $display("four state: APB reset released at %0t ps", $time);
    end

    // Check each domain's control outputs for X and Z at every core cycle
    // after its own reset is released, until each has had 300 cycles
    initial begin
        checked = 0;
        apb_checked = 0;
        unknown = 0;
        wait (core_released == 1);
        while (checked < CHECK_CYCLES || apb_checked < CHECK_CYCLES) begin
            @(negedge core_clk);
            check("prim_ready", prim_ready);
            check("replay_ready", replay_ready);
            check("replay_done_valid", replay_done_valid);
            check("replay_binned", replay_binned);
            check("replay_store_full", replay_store_full);
            check("cov_valid", cov_valid);
            checked = checked + 1;
            if (apb_released == 1) begin
                check("apb_pready", apb_pready);
                check("apb_pslverr", apb_pslverr);
                apb_checked = apb_checked + 1;
            end
            if (checked % 100 == 0) begin
                $display("four state: %0d core cycles checked, %0d unknown outputs", checked, unknown);
            end
        end
        if (unknown == 0) begin
            $display("four state: PASS, no control output unknown for %0d core cycles after the core reset, %0d after the APB reset", checked, apb_checked);
        end else begin
            $error("four state: FAIL, %0d unknown control outputs", unknown);
        end
        $finish;
    end

    // Count and report an output that holds X or Z
    task automatic check(input string name, input logic [7:0] value);
        if ($isunknown(value)) begin
            unknown = unknown + 1;
            if (unknown <= 20) begin
                $display("four state: %s is %0b at cycle %0d after reset", name, value, checked);
            end
        end
    endtask

endmodule
