// Bin lists, record store and replay

module ecr_lists (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   cfg_bins_x,
    input  logic [7:0]   cfg_bins_y,
    input  logic         cfg_phase_x,
    input  logic         cfg_phase_y,
    input  logic         cfg_replay_enable,
    input  logic [7:0]   cfg_tile_enable,
    input  logic         append_valid,
    output logic         append_ready,
    input  logic [9:0]   append_bin,
    input  logic [245:0] append_record,
    output logic         lists_idle,
    output logic         store_full,
    output logic         table_ready,
    input  logic         replay_valid,
    output logic         replay_ready,
    input  logic [15:0]  replay_bin,
    output logic         replay_done_valid,
    input  logic         replay_done_ready,
    output logic [15:0]  replay_done_bin,
    output logic         replay_done_error,
    output logic         send_valid,
    output logic [7:0]   send_tile,
    output logic [15:0]  send_bin,
    output logic [255:0] send_record,
    input  logic [7:0]   tile_credit,
    input  logic [7:0]   tile_retired,
    output logic         count_record_written,
    output logic         count_replay,
    output logic         count_record_read,
    output logic         count_table_access
);

    logic         hold;
    logic         advance;
    logic         take_request;
    logic         take_valid;
    logic [9:0]   take_index;
    logic         take_result_valid;
    logic [9:0]   take_head;
    logic [9:0]   take_tail;
    logic [9:0]   take_count;
    logic         first_valid;
    logic [9:0]   first_slot;
    logic         second_valid;
    logic [9:0]   second_slot;
    logic         can_reserve;
    logic         can_reserve_next;
    logic         reserve;
    logic         release_one;
    logic         consume_first;
    logic         consume_second;
    logic         write_valid;
    logic [9:0]   write_slot;
    logic [255:0] write_data;
    logic         read_valid;
    logic [9:0]   read_slot;
    logic [255:0] read_data;
    logic         free_record_valid;
    logic [9:0]   free_record_slot;
    logic         free_tail_valid;
    logic [9:0]   free_tail_slot;

    // Hold every bin table pipeline when the walk takes the write's bank
    assign advance = !hold;

    ecr_bin_table u_bin_table (
        .clk                  (clk),
        .rst_n                (rst_n),
        .advance              (advance),
        .append_valid         (append_valid),
        .append_ready         (append_ready),
        .append_bin           (append_bin),
        .append_record        (append_record),
        .take_request         (take_request),
        .take_valid           (take_valid),
        .take_index           (take_index),
        .take_result_valid    (take_result_valid),
        .take_head            (take_head),
        .take_tail            (take_tail),
        .take_count           (take_count),
        .first_valid          (first_valid),
        .first_slot           (first_slot),
        .second_slot          (second_slot),
        .can_reserve          (can_reserve),
        .can_reserve_next     (can_reserve_next),
        .reserve              (reserve),
        .release_one          (release_one),
        .consume_first        (consume_first),
        .consume_second       (consume_second),
        .write_valid          (write_valid),
        .write_slot           (write_slot),
        .write_data           (write_data),
        .lists_idle           (lists_idle),
        .store_full           (store_full),
        .table_ready          (table_ready),
        .count_record_written (count_record_written),
        .count_table_access   (count_table_access)
    );

    ecr_free_map u_free_map (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .advance           (advance),
        .free_record_valid (free_record_valid),
        .free_record_slot  (free_record_slot),
        .free_tail_valid   (free_tail_valid),
        .free_tail_slot    (free_tail_slot),
        .reserve           (reserve),
        .release_one       (release_one),
        .consume_first     (consume_first),
        .consume_second    (consume_second),
        .first_valid       (first_valid),
        .first_slot        (first_slot),
        .second_valid      (second_valid),
        .second_slot       (second_slot),
        .can_reserve       (can_reserve),
        .can_reserve_next  (can_reserve_next)
    );

    ecr_record_store u_record_store (
        .clk               (clk),
        .rst_n             (rst_n),
        .read_valid        (read_valid),
        .read_slot         (read_slot),
        .write_valid       (write_valid),
        .write_slot        (write_slot),
        .write_data        (write_data),
        .hold              (hold),
        .read_data         (read_data),
        .count_record_read (count_record_read)
    );

    ecr_dispatcher u_dispatcher (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_bins_x        (cfg_bins_x),
        .cfg_bins_y        (cfg_bins_y),
        .cfg_phase_x       (cfg_phase_x),
        .cfg_phase_y       (cfg_phase_y),
        .cfg_replay_enable (cfg_replay_enable),
        .cfg_tile_enable   (cfg_tile_enable),
        .table_ready       (table_ready),
        .replay_valid      (replay_valid),
        .replay_ready      (replay_ready),
        .replay_bin        (replay_bin),
        .replay_done_valid (replay_done_valid),
        .replay_done_ready (replay_done_ready),
        .replay_done_bin   (replay_done_bin),
        .replay_done_error (replay_done_error),
        .advance           (advance),
        .take_request      (take_request),
        .take_valid        (take_valid),
        .take_index        (take_index),
        .take_result_valid (take_result_valid),
        .take_head         (take_head),
        .take_tail         (take_tail),
        .take_count        (take_count),
        .read_valid        (read_valid),
        .read_slot         (read_slot),
        .read_next         (read_data[255:246]),
        .send_valid        (send_valid),
        .send_tile         (send_tile),
        .send_bin          (send_bin),
        .tile_credit       (tile_credit),
        .tile_retired      (tile_retired),
        .free_record_valid (free_record_valid),
        .free_record_slot  (free_record_slot),
        .free_tail_valid   (free_tail_valid),
        .free_tail_slot    (free_tail_slot),
        .count_replay      (count_replay)
    );

    assign send_record = read_data;

endmodule
