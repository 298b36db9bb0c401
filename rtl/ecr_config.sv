// Configuration, counters and their crossings

module ecr_config (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_ready,
    input  logic        count_primitive,
    input  logic        count_record_written,
    input  logic        count_culled,
    input  logic        count_dropped,
    input  logic        count_replay,
    input  logic        count_record_read,
    input  logic        count_table_access,
    input  logic [7:0]  tile_clock_request,
    output logic [7:0]  cfg_bins_x,
    output logic [7:0]  cfg_bins_y,
    output logic        cfg_phase_x,
    output logic        cfg_phase_y,
    output logic        cfg_binning_enable,
    output logic        cfg_replay_enable,
    output logic [7:0]  cfg_tile_enable,
    output logic        cfg_held
);

    logic         config_request;
    logic [2:0]   held_control;
    logic [17:0]  held_grid;
    logic [7:0]   held_tile_enable;
    logic         config_acknowledge;
    logic         core_ready;
    logic         snapshot_request;
    logic         snapshot_acknowledge;
    logic [255:0] counter_snapshot;
    logic         clear_on_snapshot;

    // Serve the registers on the APB clock
    ecr_apb_registers u_apb_registers (
        .clk                  (apb_clk),
        .rst_n                (apb_rst_n),
        .psel                 (apb_psel),
        .penable              (apb_penable),
        .pwrite               (apb_pwrite),
        .paddr                (apb_paddr),
        .pwdata               (apb_pwdata),
        .prdata               (apb_prdata),
        .pslverr              (apb_pslverr),
        .config_request       (config_request),
        .held_control         (held_control),
        .held_grid            (held_grid),
        .held_tile_enable     (held_tile_enable),
        .config_acknowledge   (config_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .counter_snapshot     (counter_snapshot),
        .table_ready          (table_ready),
        .core_ready           (core_ready)
    );

    // Receive the configuration on the core clock
    ecr_config_core u_config_core (
        .clk                (clk),
        .rst_n              (rst_n),
        .table_ready        (table_ready),
        .config_request     (config_request),
        .held_control       (held_control),
        .held_grid          (held_grid),
        .held_tile_enable   (held_tile_enable),
        .config_acknowledge (config_acknowledge),
        .core_ready         (core_ready),
        .cfg_bins_x         (cfg_bins_x),
        .cfg_bins_y         (cfg_bins_y),
        .cfg_phase_x        (cfg_phase_x),
        .cfg_phase_y        (cfg_phase_y),
        .cfg_binning_enable (cfg_binning_enable),
        .cfg_replay_enable  (cfg_replay_enable),
        .cfg_tile_enable    (cfg_tile_enable),
        .cfg_held           (cfg_held),
        .cfg_clear_on_snapshot (clear_on_snapshot)
    );

    // Count events on the core clock
    ecr_counters u_counters (
        .clk                  (clk),
        .rst_n                (rst_n),
        .table_ready          (table_ready),
        .count_primitive      (count_primitive),
        .count_record_written (count_record_written),
        .count_culled         (count_culled),
        .count_dropped        (count_dropped),
        .count_replay         (count_replay),
        .count_record_read    (count_record_read),
        .count_table_access   (count_table_access),
        .tile_clock_request   (tile_clock_request),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .counter_snapshot     (counter_snapshot),
        .clear_on_snapshot    (clear_on_snapshot)
    );

endmodule
