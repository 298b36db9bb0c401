// Record writer

module ecr_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic [319:0] prim_data,
    input  logic [7:0]   cfg_bins_x,
    input  logic [7:0]   cfg_bins_y,
    input  logic         cfg_phase_x,
    input  logic         cfg_phase_y,
    input  logic         cfg_enable,
    output logic         append_valid,
    input  logic         append_ready,
    output logic [9:0]   append_bin,
    output logic [245:0] append_record,
    output logic         writer_idle,
    output logic         count_primitive,
    output logic         count_culled,
    output logic         count_dropped
);

    logic         accept;
    logic         main_valid;
    logic [316:0] main_data;
    logic         input_busy_next;

    logic         setup_valid;
    logic [15:0]  setup_tag;
    logic         bins_valid;
    logic [15:0]  bins_tag;
    logic         bins_appended;

    logic         output_free;
    logic         bins_take;
    logic         setup_take;
    logic         setup_load;
    logic         bins_load;
    logic         bins_advance;
    logic         bin_visit;
    logic         bin_append;
    logic         setup_valid_next;
    logic         bins_valid_next;
    logic         append_valid_next;

    logic [5:0]   column_half;
    logic         column_step;
    logic [5:0]   row_half;
    logic         row_step;
    logic         bin_present;
    logic         bin_last;
    logic         row_end;
    logic [9:0]   bin_index;
    logic         box_reach;
    logic [7:0]   box_record;
    logic [221:0] record_edges;
    logic [2:0]   edge_cull;
    logic         cull;

    // Hand the pipeline on from the output end
    assign output_free = !append_valid | append_ready;
    assign bins_take = !bins_valid | (bin_last & output_free);
    assign setup_take = !setup_valid | bins_take;
    assign setup_load = setup_take & main_valid;
    assign bins_load = bins_take & setup_valid;
    assign bins_advance = bins_valid & output_free & !bin_last;

    ecr_writer_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (cfg_enable),
        .prim_valid (prim_valid),
        .prim_ready (prim_ready),
        .prim_data  (prim_data[316:0]),
        .take       (setup_take),
        .accept     (accept),
        .main_valid (main_valid),
        .main_data  (main_data),
        .busy_next  (input_busy_next)
    );

    ecr_writer_bins u_bins (
        .clk          (clk),
        .cfg_bins_x   (cfg_bins_x),
        .cfg_bins_y   (cfg_bins_y),
        .cfg_phase_x  (cfg_phase_x),
        .cfg_phase_y  (cfg_phase_y),
        .range_in     (main_data[280:253]),
        .box_in       (main_data[316:281]),
        .setup_load   (setup_load),
        .bins_load    (bins_load),
        .bins_advance (bins_advance),
        .column_half  (column_half),
        .column_step  (column_step),
        .row_half     (row_half),
        .row_step     (row_step),
        .bin_present  (bin_present),
        .bin_last     (bin_last),
        .row_end      (row_end),
        .bin_index    (bin_index),
        .box_reach    (box_reach),
        .box_record   (box_record)
    );

    // Rebase, clamp and test each edge
    for (genvar k = 0; k < 3; k++) begin : g_edge
        ecr_writer_edge u_edge (
            .clk          (clk),
            .edge_in      (main_data[79*k+78:79*k]),
            .column_half  (column_half),
            .column_step  (column_step),
            .phase_x      (cfg_phase_x),
            .row_half     (row_half),
            .row_step     (row_step),
            .phase_y      (cfg_phase_y),
            .setup_load   (setup_load),
            .bins_load    (bins_load),
            .bins_advance (bins_advance),
            .row_end      (row_end),
            .record_edge  (record_edges[74*k+73:74*k]),
            .cull         (edge_cull[k])
        );
    end

    // Carry the tag along
    always_ff @(posedge clk) begin
        if (setup_load) begin
            setup_tag <= main_data[252:237];
        end
    end

    always_ff @(posedge clk) begin
        if (bins_load) begin
            bins_tag <= setup_tag;
        end
    end

    // Cull the bin
    assign cull = !box_reach | (edge_cull != 3'd0);
    assign bin_visit = bins_valid & bin_present & output_free;
    assign bin_append = bin_visit & !cull;

    // Track the stage occupancy
    assign setup_valid_next = setup_take ? main_valid : setup_valid;
    assign bins_valid_next = bins_take ? setup_valid : bins_valid;
    assign append_valid_next = output_free ? (bins_valid & bin_present & !cull) : append_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            setup_valid <= 1'b0;
            bins_valid <= 1'b0;
            append_valid <= 1'b0;
            writer_idle <= 1'b1;
        end else begin
            setup_valid <= setup_valid_next;
            bins_valid <= bins_valid_next;
            append_valid <= append_valid_next;
            writer_idle <= !(input_busy_next | setup_valid_next | bins_valid_next | append_valid_next);
        end
    end

    // Note the appends of the visited primitive
    always_ff @(posedge clk) begin
        if (bins_take) begin
            bins_appended <= 1'b0;
        end else if (bin_append) begin
            bins_appended <= 1'b1;
        end
    end

    // Register the record
    always_ff @(posedge clk) begin
        if (bin_visit) begin
            append_bin <= bin_index;
            append_record <= {box_record, bins_tag, record_edges};
        end
    end

    // Pulse the counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_primitive <= 1'b0;
            count_culled <= 1'b0;
            count_dropped <= 1'b0;
        end else begin
            count_primitive <= accept;
            count_culled <= bin_visit & cull;
            count_dropped <= bins_valid & bin_last & output_free & !(bins_appended | bin_append);
        end
    end

endmodule
