// Bin table pipelines

module ecr_bin_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,

    input  logic         append_valid,
    output logic         append_ready,
    input  logic [9:0]   append_bin,
    input  logic [245:0] append_record,

    input  logic         take_request,
    input  logic         take_valid,
    input  logic [9:0]   take_index,
    output logic         take_result_valid,
    output logic [9:0]   take_head,
    output logic [9:0]   take_tail,
    output logic [9:0]   take_count,

    input  logic         first_valid,
    input  logic [9:0]   first_slot,
    input  logic [9:0]   second_slot,
    input  logic         can_reserve,
    input  logic         can_reserve_next,
    output logic         reserve,
    output logic         release_one,
    output logic         consume_first,
    output logic         consume_second,

    output logic         write_valid,
    output logic [9:0]   write_slot,
    output logic [255:0] write_data,

    output logic         lists_idle,
    output logic         store_full,
    output logic         table_ready,
    output logic         count_record_written,
    output logic         count_table_access
);

    localparam logic [63:0] MASK_LOW = {34'd0, {30{1'b1}}};
    localparam logic [63:0] MASK_HIGH = {2'd0, {30{1'b1}}, 32'd0};

    // Clear state
    logic         clearing;
    logic [6:0]   clear_word;

    // Append queue
    logic [245:0] queue_record [4];
    logic [9:0]   queue_bin [4];
    logic [1:0]   write_pointer;
    logic [1:0]   lookup_pointer;
    logic [1:0]   waiting;
    logic [2:0]   occupancy;
    logic [1:0]   waiting_next;
    logic [2:0]   occupancy_next;
    logic         transfer;
    logic         waiting_valid;
    logic [9:0]   waiting_bin;
    logic         append_request;
    logic         enter;
    logic         retire;

    // Stage L
    logic [3:0]   take_here;
    logic [3:0]   append_here;
    logic [3:0]   read_enable;
    logic [6:0]   read_address [4];
    logic [63:0]  read_data [4];

    // Stage M
    logic [3:0]   m_valid;
    logic [3:0]   m_take;
    logic [6:0]   m_word [4];
    logic [3:0]   m_half;
    logic [3:0]   m_first;
    logic [29:0]  m_entry [4];
    logic [1:0]   m_queue;
    logic [29:0]  read_half [4];
    logic [3:0]   w_hit;
    logic [3:0]   landed_hit;
    logic [29:0]  merged [4];
    logic [3:0]   open;
    logic [29:0]  append_entry [4];
    logic [29:0]  next_entry [4];
    logic [3:0]   m_append;
    logic [3:0]   m_takes;
    logic         append_present;
    logic         append_open;
    logic [9:0]   append_tail;
    logic [29:0]  take_entry;
    logic [9:0]   new_slot;
    logic [9:0]   record_slot;
    logic [9:0]   record_next;

    // Stage W and the landed write
    logic [3:0]   w_valid;
    logic [6:0]   w_word [4];
    logic [3:0]   w_half;
    logic [29:0]  w_entry [4];
    logic         w_append;
    logic [9:0]   w_slot;
    logic [9:0]   w_next;
    logic [1:0]   w_queue;
    logic [3:0]   landed_valid;
    logic [6:0]   landed_word [4];
    logic [3:0]   landed_half;
    logic [29:0]  landed_entry [4];
    logic [3:0]   write_enable;
    logic [6:0]   write_address [4];
    logic [63:0]  write_word [4];
    logic [63:0]  write_mask [4];

    // Clear every word after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_word <= 7'd0;
            table_ready <= 1'b0;
        end else if (clearing) begin
            clear_word <= clear_word + 7'd1;
            if (clear_word == 7'd127) begin
                clearing <= 1'b0;
                table_ready <= 1'b1;
            end
        end
    end

    // Queue appends until they leave W
    assign transfer = append_valid && append_ready;

    always_ff @(posedge clk) begin
        if (transfer) begin
            queue_record[write_pointer] <= append_record;
            queue_bin[write_pointer] <= append_bin;
        end
    end

    assign waiting_valid = waiting != 2'd0;
    assign waiting_bin = queue_bin[lookup_pointer];

    // Give stage L to a take of the same bank
    assign append_request = waiting_valid && can_reserve && !(take_request && take_index[1:0] == waiting_bin[1:0]);
    assign reserve = append_request;
    assign enter = append_request && advance;
    assign retire = w_append && advance;

    assign waiting_next = waiting + {1'b0, transfer} - {1'b0, enter};
    assign occupancy_next = occupancy + {2'd0, transfer} - {2'd0, retire};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            lookup_pointer <= 2'd0;
            waiting <= 2'd0;
            occupancy <= 3'd0;
            append_ready <= 1'b0;
            lists_idle <= 1'b1;
            store_full <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, transfer};
            lookup_pointer <= lookup_pointer + {1'b0, enter};
            waiting <= waiting_next;
            occupancy <= occupancy_next;
            append_ready <= table_ready && waiting_next < 2'd2;
            lists_idle <= occupancy_next == 3'd0;
            store_full <= waiting_next != 2'd0 && !can_reserve_next;
        end
    end

    // Read the bin table words in stage L
    for (genvar bank = 0; bank < 4; bank++) begin : g_read
        assign take_here[bank] = take_request && take_index[1:0] == bank;
        assign append_here[bank] = append_request && waiting_bin[1:0] == bank;
        assign read_enable[bank] = take_here[bank] || append_here[bank];
        assign read_address[bank] = take_here[bank] ? take_index[9:3] : waiting_bin[9:3];
    end

    // Merge the read entry with the writes it missed
    for (genvar bank = 0; bank < 4; bank++) begin : g_merge
        assign read_half[bank] = m_half[bank] ? read_data[bank][61:32] : read_data[bank][29:0];
        assign w_hit[bank] = w_valid[bank] && w_word[bank] == m_word[bank] && w_half[bank] == m_half[bank];
        assign landed_hit[bank] = landed_valid[bank] && landed_word[bank] == m_word[bank] && landed_half[bank] == m_half[bank];

        always_comb begin
            if (w_hit[bank]) begin
                merged[bank] = w_entry[bank];
            end else if (!m_first[bank]) begin
                merged[bank] = m_entry[bank];
            end else if (landed_hit[bank]) begin
                merged[bank] = landed_entry[bank];
            end else begin
                merged[bank] = read_half[bank];
            end
        end
    end

    // Build the new entry of an append
    assign new_slot = first_valid ? first_slot : second_slot;

    for (genvar bank = 0; bank < 4; bank++) begin : g_build
        assign open[bank] = merged[bank][29:20] != 10'd0;
        assign append_entry[bank] = open[bank] ? {merged[bank][29:20] + 10'd1, new_slot, merged[bank][9:0]} : {10'd1, second_slot, first_slot};
        assign next_entry[bank] = m_take[bank] ? 30'd0 : append_entry[bank];
        assign m_append[bank] = m_valid[bank] && !m_take[bank];
        assign m_takes[bank] = m_valid[bank] && m_take[bank];
    end

    // Select the one append and the one take in stage M
    always_comb begin
        append_tail = 10'd0;
        take_entry = 30'd0;
        for (int bank = 0; bank < 4; bank++) begin
            if (m_append[bank]) begin
                append_tail = append_tail | merged[bank][19:10];
            end
            if (m_takes[bank]) begin
                take_entry = take_entry | merged[bank];
            end
        end
    end

    assign append_present = |m_append;
    assign append_open = |(m_append & open);
    assign record_slot = append_open ? append_tail : first_slot;
    assign record_next = append_open ? new_slot : second_slot;
    assign release_one = append_present && append_open;
    assign consume_first = append_present && (!append_open || first_valid);
    assign consume_second = append_present && (!append_open || !first_valid);

    assign take_result_valid = advance && |m_takes;
    assign take_count = take_entry[29:20];
    assign take_tail = take_entry[19:10];
    assign take_head = take_entry[9:0];

    // Advance stage M
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 4'd0;
        end else if (advance) begin
            m_valid <= (take_here & {4{take_valid}}) | append_here;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_stage_m
        always_ff @(posedge clk) begin
            if (advance && read_enable[bank]) begin
                m_take[bank] <= take_here[bank];
                m_word[bank] <= read_address[bank];
                m_half[bank] <= take_here[bank] ? take_index[2] : waiting_bin[2];
            end
        end

        // Keep the merged entry while the pipeline holds
        always_ff @(posedge clk) begin
            m_first[bank] <= advance;
        end

        always_ff @(posedge clk) begin
            if (!advance && m_valid[bank]) begin
                m_entry[bank] <= merged[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enter) begin
            m_queue <= lookup_pointer;
        end
    end

    // Advance stage W
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 4'd0;
            w_append <= 1'b0;
            landed_valid <= 4'd0;
        end else if (advance) begin
            w_valid <= m_valid;
            w_append <= append_present;
            landed_valid <= w_valid;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_stage_w
        always_ff @(posedge clk) begin
            if (advance && m_valid[bank]) begin
                w_word[bank] <= m_word[bank];
                w_half[bank] <= m_half[bank];
                w_entry[bank] <= next_entry[bank];
            end
        end

        always_ff @(posedge clk) begin
            if (advance && w_valid[bank]) begin
                landed_word[bank] <= w_word[bank];
                landed_half[bank] <= w_half[bank];
                landed_entry[bank] <= w_entry[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && append_present) begin
            w_slot <= record_slot;
            w_next <= record_next;
            w_queue <= m_queue;
        end
    end

    // Write the entry in stage W, or clear the word
    for (genvar bank = 0; bank < 4; bank++) begin : g_table
        assign write_enable[bank] = clearing || (w_valid[bank] && advance);
        assign write_address[bank] = clearing ? clear_word : w_word[bank];
        assign write_word[bank] = clearing ? 64'd0 : {2'd0, w_entry[bank], 2'd0, w_entry[bank]};
        assign write_mask[bank] = clearing ? {64{1'b1}} : (w_half[bank] ? MASK_HIGH : MASK_LOW);

        ecr_sram_bintable u_table (
            .clk           (clk),
            .read_enable   (read_enable[bank]),
            .read_address  (read_address[bank]),
            .read_data     (read_data[bank]),
            .write_enable  (write_enable[bank]),
            .write_address (write_address[bank]),
            .write_data    (write_word[bank]),
            .write_mask    (write_mask[bank])
        );
    end

    // Write the record in stage W
    assign write_valid = w_append;
    assign write_slot = w_slot;
    assign write_data = {w_next, queue_record[w_queue]};

    // Count store writes and table accesses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_record_written <= 1'b0;
            count_table_access <= 1'b0;
        end else begin
            count_record_written <= retire;
            count_table_access <= |read_enable || |write_enable;
        end
    end

endmodule
