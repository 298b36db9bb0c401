// Replay dispatcher

module ecr_dispatcher (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  cfg_bins_x,
    input  logic [7:0]  cfg_bins_y,
    input  logic        cfg_phase_x,
    input  logic        cfg_phase_y,
    input  logic        cfg_replay_enable,
    input  logic [7:0]  cfg_tile_enable,
    input  logic        table_ready,

    input  logic        replay_valid,
    output logic        replay_ready,
    input  logic [15:0] replay_bin,
    output logic        replay_done_valid,
    input  logic        replay_done_ready,
    output logic [15:0] replay_done_bin,
    output logic        replay_done_error,

    input  logic        advance,
    output logic        take_request,
    output logic        take_valid,
    output logic [9:0]  take_index,
    input  logic        take_result_valid,
    input  logic [9:0]  take_head,
    input  logic [9:0]  take_tail,
    input  logic [9:0]  take_count,

    output logic        read_valid,
    output logic [9:0]  read_slot,
    input  logic [9:0]  read_next,

    output logic        send_valid,
    output logic [7:0]  send_tile,
    output logic [15:0] send_bin,
    input  logic [7:0]  tile_credit,
    input  logic [7:0]  tile_retired,

    output logic        free_record_valid,
    output logic [9:0]  free_record_slot,
    output logic        free_tail_valid,
    output logic [9:0]  free_tail_slot,
    output logic        count_replay
);

    // Command queue
    logic [2:0]  command_count;
    logic [15:0] command_bin [4];
    logic [4:0]  command_id [4];
    logic [2:0]  command_count_next;
    logic [2:0]  push_index;
    logic        transfer;
    logic        pop;

    // Bin mapping
    logic [7:0]  grid_width;
    logic [14:0] local_index;
    logic        bin_error;

    // Take in stage M
    logic        inflight;
    logic [4:0]  inflight_id;
    logic [15:0] inflight_bin;

    // Taken bins
    logic [2:0]  taken_count;
    logic [9:0]  taken_head [4];
    logic [9:0]  taken_tail [4];
    logic [9:0]  taken_records [4];
    logic [4:0]  taken_id [4];
    logic [15:0] taken_bin [4];
    logic [2:0]  taken_push_index;
    logic        taken_pop;
    logic        room;

    // Walk
    logic        current_more;
    logic [9:0]  current_left;
    logic [9:0]  current_tail;
    logic [4:0]  current_id;
    logic [15:0] current_bin;
    logic        queue_valid;
    logic        queue_empty_bin;
    logic        start;
    logic        skip;
    logic        last;
    logic [4:0]  read_id;
    logic [15:0] read_bin;
    logic [9:0]  read_tail;

    // Tiles
    logic [1:0]  credit [8];
    logic [7:0]  eligible;
    logic [7:0]  chosen;
    logic [2:0]  chosen_index;
    logic [2:0]  last_tile;
    logic [3:0]  sent_count [8];
    logic [2:0]  sent_head [8];
    logic [4:0]  sent_id [8][8];

    // Completion tracker
    logic [5:0]  track_count;
    logic [31:0] track_done;
    logic [31:0] track_error;
    logic [15:0] track_bin [32];
    logic [4:0]  next_id;
    logic [4:0]  done_pointer;
    logic        pointer_busy;
    logic        complete;
    logic        done_load;
    logic [5:0]  outstanding;
    logic [5:0]  outstanding_next;
    logic        command_ready;

    // Accept commands
    // The port's ready is the register gated by the reset, since the register falls only at
    // the edge at which the reset acts. Loads inside take the register alone, which keeps the
    // reset tree off their enables, and the reset discards a load in that cycle.
    assign replay_ready = command_ready && rst_n;
    assign transfer = replay_valid && command_ready;
    assign pop = take_request && advance;
    assign command_count_next = command_count + {2'd0, transfer} - {2'd0, pop};
    assign outstanding_next = outstanding + {5'd0, transfer} - {5'd0, replay_done_valid && replay_done_ready};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_count <= 3'd0;
            outstanding <= 6'd0;
            next_id <= 5'd0;
            command_ready <= 1'b0;
            count_replay <= 1'b0;
        end else begin
            command_count <= command_count_next;
            outstanding <= outstanding_next;
            next_id <= next_id + {4'd0, transfer};
            command_ready <= cfg_replay_enable && table_ready && command_count_next < 3'd4 && outstanding_next < 6'd32;
            count_replay <= transfer;
        end
    end

    // Shift the queue toward its head
    assign push_index = command_count - {2'd0, pop};

    for (genvar entry = 0; entry < 4; entry++) begin : g_command
        always_ff @(posedge clk) begin
            if (transfer && push_index == entry) begin
                command_bin[entry] <= replay_bin;
                command_id[entry] <= next_id;
            end else if (pop && entry < 3) begin
                command_bin[entry] <= command_bin[(entry + 1) % 4];
                command_id[entry] <= command_id[(entry + 1) % 4];
            end
        end
    end

    // Map the head command to its local index
    always_ff @(posedge clk) begin
        grid_width <= 8'((9'(cfg_bins_x) + 9'd1 - 9'(cfg_phase_x)) >> 1);
    end

    assign local_index = 15'(command_bin[0][13:8]) * 15'(grid_width) + 15'(command_bin[0][6:1]);
    assign bin_error = command_bin[0][15:14] != 2'd0
        || command_bin[0][0] != cfg_phase_x
        || command_bin[0][7] != cfg_phase_y
        || {1'b0, command_bin[0][6:0]} >= cfg_bins_x
        || {1'b0, command_bin[0][13:7]} >= cfg_bins_y
        || local_index[14:10] != 5'd0;

    // Issue one take a cycle while taken bins have room
    assign room = taken_count + {2'd0, inflight} < 3'd4;
    assign take_request = command_count != 3'd0 && room;
    assign take_valid = take_request && !bin_error;
    assign take_index = local_index[9:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inflight <= 1'b0;
        end else if (advance) begin
            inflight <= take_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (take_valid && advance) begin
            inflight_id <= command_id[0];
            inflight_bin <= command_bin[0];
        end
    end

    // Queue the taken bins
    assign taken_push_index = taken_count - {2'd0, taken_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_count <= 3'd0;
        end else begin
            taken_count <= taken_count + {2'd0, take_result_valid} - {2'd0, taken_pop};
        end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_taken
        always_ff @(posedge clk) begin
            if (take_result_valid && taken_push_index == entry) begin
                taken_head[entry] <= take_head;
                taken_tail[entry] <= take_tail;
                taken_records[entry] <= take_count;
                taken_id[entry] <= inflight_id;
                taken_bin[entry] <= inflight_bin;
            end else if (taken_pop && entry < 3) begin
                taken_head[entry] <= taken_head[(entry + 1) % 4];
                taken_tail[entry] <= taken_tail[(entry + 1) % 4];
                taken_records[entry] <= taken_records[(entry + 1) % 4];
                taken_id[entry] <= taken_id[(entry + 1) % 4];
                taken_bin[entry] <= taken_bin[(entry + 1) % 4];
            end
        end
    end

    // Choose a tile round robin among enabled tiles with a credit
    for (genvar tile = 0; tile < 8; tile++) begin : g_eligible
        assign eligible[tile] = cfg_tile_enable[tile] && credit[tile] != 2'd0;
    end

    always_comb begin
        chosen = 8'd0;
        chosen_index = 3'd0;
        for (int offset = 8; offset >= 1; offset--) begin
            if (eligible[3'(last_tile + 3'(offset))]) begin
                chosen = 8'd0;
                chosen[3'(last_tile + 3'(offset))] = 1'b1;
                chosen_index = 3'(last_tile + 3'(offset));
            end
        end
    end

    // Read the head of the next bin, or follow the next pointer
    assign queue_valid = taken_count != 3'd0;
    assign queue_empty_bin = queue_valid && taken_records[0] == 10'd0;
    assign read_valid = |eligible && (current_more || (queue_valid && !queue_empty_bin));
    assign read_slot = current_more ? read_next : taken_head[0];
    assign start = read_valid && !current_more;
    assign skip = !current_more && queue_empty_bin;
    assign taken_pop = start || skip;
    assign last = current_more ? current_left == 10'd1 : taken_records[0] == 10'd1;
    assign read_id = current_more ? current_id : taken_id[0];
    assign read_bin = current_more ? current_bin : taken_bin[0];
    assign read_tail = current_more ? current_tail : taken_tail[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_more <= 1'b0;
        end else if (read_valid) begin
            current_more <= !last;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            current_left <= (current_more ? current_left : taken_records[0]) - 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            current_tail <= taken_tail[0];
            current_id <= taken_id[0];
            current_bin <= taken_bin[0];
        end
    end

    // Send the record and free its slot, then the tail after the last one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_valid <= 1'b0;
            free_record_valid <= 1'b0;
            free_tail_valid <= 1'b0;
        end else begin
            send_valid <= read_valid;
            free_record_valid <= read_valid;
            free_tail_valid <= read_valid && last;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            send_tile <= chosen;
            send_bin <= read_bin;
            free_record_slot <= read_slot;
            free_tail_slot <= read_tail;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_tile <= 3'd7;
        end else if (read_valid) begin
            last_tile <= chosen_index;
        end
    end

    // Count credits and the commands of records held by each tile
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
        logic push;
        logic retire;

        assign push = read_valid && chosen[tile];
        assign retire = tile_retired[tile];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit[tile] <= 2'd2;
                sent_count[tile] <= 4'd0;
                sent_head[tile] <= 3'd0;
            end else begin
                credit[tile] <= credit[tile] - {1'b0, push} + {1'b0, tile_credit[tile]};
                sent_count[tile] <= sent_count[tile] + {3'd0, push} - {3'd0, retire};
                sent_head[tile] <= sent_head[tile] + {2'd0, retire};
            end
        end

        always_ff @(posedge clk) begin
            if (push) begin
                sent_id[tile][3'(sent_head[tile] + sent_count[tile][2:0])] <= read_id;
            end
        end
    end

    // Find records of the oldest command at the head of a tile
    always_comb begin
        pointer_busy = 1'b0;
        for (int tile = 0; tile < 8; tile++) begin
            if (sent_count[tile] != 4'd0 && sent_id[tile][sent_head[tile]] == done_pointer) begin
                pointer_busy = 1'b1;
            end
        end
    end

    assign complete = track_count != 6'd0 && track_done[done_pointer] && !pointer_busy;
    assign done_load = !replay_done_valid || replay_done_ready;

    // Count the commands held in the tracker ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_count <= 6'd0;
        end else begin
            track_count <= track_count + {5'd0, transfer} - {5'd0, done_load && complete};
        end
    end

    for (genvar id = 0; id < 32; id++) begin : g_track
        always_ff @(posedge clk) begin
            if (transfer && next_id == id) begin
                track_done[id] <= 1'b0;
                track_error[id] <= 1'b0;
                track_bin[id] <= replay_bin;
            end else if (pop && bin_error && command_id[0] == id) begin
                track_done[id] <= 1'b1;
                track_error[id] <= 1'b1;
            end else if ((read_valid && last && read_id == id) || (skip && taken_id[0] == id)) begin
                track_done[id] <= 1'b1;
            end
        end
    end

    // Return completions in command order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_pointer <= 5'd0;
            replay_done_valid <= 1'b0;
        end else if (done_load) begin
            done_pointer <= done_pointer + {4'd0, complete};
            replay_done_valid <= complete;
        end
    end

    always_ff @(posedge clk) begin
        if (done_load && complete) begin
            replay_done_bin <= track_bin[done_pointer];
            replay_done_error <= track_error[done_pointer];
        end
    end

endmodule
