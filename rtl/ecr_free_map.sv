// Record slot free map

module ecr_free_map (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       advance,
    input  logic       free_record_valid,
    input  logic [9:0] free_record_slot,
    input  logic       free_tail_valid,
    input  logic [9:0] free_tail_slot,
    input  logic       reserve,
    input  logic       release_one,
    input  logic       consume_first,
    input  logic       consume_second,
    output logic       first_valid,
    output logic [9:0] first_slot,
    output logic       second_valid,
    output logic [9:0] second_slot,
    output logic       can_reserve,
    output logic       can_reserve_next
);

    logic [1023:0] map;
    logic [2047:1] any_free;
    logic [9:0]    lowest [2047:1];
    logic [9:0]    highest [2047:1];
    logic          found;
    logic          single;
    logic          refill_first;
    logic          refill_second;
    logic          take_lowest;
    logic          take_highest;
    logic [1023:0] set_bits;
    logic [1023:0] clear_bits;
    logic [1023:0] map_next;
    logic [10:0]   unreserved;
    logic [10:0]   unreserved_held;
    logic [10:0]   unreserved_moved;
    logic [10:0]   unreserved_next;
    logic [1:0]    free_count;

    // Label the leaves with their slots
    for (genvar slot = 0; slot < 1024; slot++) begin : g_leaf
        assign any_free[1024 + slot] = map[slot];
        assign lowest[1024 + slot] = slot;
        assign highest[1024 + slot] = slot;
    end

    // Search for the lowest and the highest free slot in one tree
    for (genvar node = 1; node < 1024; node++) begin : g_node
        assign any_free[node] = any_free[2 * node] | any_free[2 * node + 1];
        assign lowest[node] = any_free[2 * node] ? lowest[2 * node] : lowest[2 * node + 1];
        assign highest[node] = any_free[2 * node + 1] ? highest[2 * node + 1] : highest[2 * node];
    end

    assign found = any_free[1];
    assign single = lowest[1] == highest[1];

    // Refill a ready slot that is empty or leaves with the advancing append
    assign refill_first = !first_valid || (advance && consume_first);
    assign refill_second = !second_valid || (advance && consume_second);
    assign take_lowest = refill_first && found;
    assign take_highest = refill_second && found && !(refill_first && single);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else if (refill_first) begin
            first_valid <= found;
        end
    end

    always_ff @(posedge clk) begin
        if (take_lowest) begin
            first_slot <= lowest[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else if (refill_second) begin
            second_valid <= take_highest;
        end
    end

    always_ff @(posedge clk) begin
        if (take_highest) begin
            second_slot <= highest[1];
        end
    end

    // Decode frees and refills into the map
    always_comb begin
        for (int slot = 0; slot < 1024; slot++) begin
            set_bits[slot] = (free_record_valid && free_record_slot == 10'(slot)) || (free_tail_valid && free_tail_slot == 10'(slot));
            clear_bits[slot] = (take_lowest && lowest[1] == 10'(slot)) || (take_highest && highest[1] == 10'(slot));
        end
    end

    assign map_next = (map | set_bits) & ~clear_bits;

    // Gate the map in groups of 16 slots
    // Each bit is set and cleared on its own, so synthesis finds no shared enable to
    // gate. A group's clock runs only in reset and when a free or a refill names one
    // of its slots.
    for (genvar group = 0; group < 64; group++) begin : g_group
        logic        touched;
        logic        group_clk;
        logic [15:0] bits;

        assign touched = !rst_n
                       || (free_record_valid && free_record_slot[9:4] == 6'(group))
                       || (free_tail_valid && free_tail_slot[9:4] == 6'(group))
                       || (take_lowest && lowest[1][9:4] == 6'(group))
                       || (take_highest && highest[1][9:4] == 6'(group));

        ecr_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (touched),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
            if (!rst_n) begin
                bits <= '1;
            end else begin
                bits <= map_next[16 * group +: 16];
            end
        end

        assign map[16 * group +: 16] = bits;
    end

    // Count free slots that no append has reserved
    assign free_count = {1'b0, free_record_valid} + {1'b0, free_tail_valid};
    assign unreserved_held = unreserved + {9'd0, free_count};
    assign unreserved_moved = unreserved_held + {10'd0, release_one} - {9'd0, reserve, 1'b0};

    // Select late on the hold, which arrives from the record store
    assign unreserved_next = advance ? unreserved_moved : unreserved_held;
    assign can_reserve_next = |unreserved_next[10:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unreserved <= 11'd1024;
            can_reserve <= 1'b1;
        end else begin
            unreserved <= unreserved_next;
            can_reserve <= can_reserve_next;
        end
    end

endmodule
