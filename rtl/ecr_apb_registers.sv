// APB registers

module ecr_apb_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pslverr,
    output logic         config_request,
    output logic [2:0]   held_control,
    output logic [17:0]  held_grid,
    output logic [7:0]   held_tile_enable,
    input  logic         config_acknowledge,
    output logic         snapshot_request,
    input  logic         snapshot_acknowledge,
    input  logic [255:0] counter_snapshot,
    input  logic         table_ready,
    input  logic         core_ready
);

    localparam logic [31:0] BLOCK_ID = 32'h4543_5231;

    logic [2:0]   control;
    logic [17:0]  grid;
    logic [7:0]   tile_enable;
    logic         config_acknowledge_synced;
    logic         snapshot_acknowledge_synced;
    logic         config_acknowledge_settled;
    logic         snapshot_acknowledge_settled;
    logic         core_running_synced;
    logic         core_ready_synced;
    logic [9:0]   word;
    logic         select_id;
    logic         select_control;
    logic         select_grid;
    logic         select_tile_enable;
    logic         select_status;
    logic         select_snapshot;
    logic         select_counter;
    logic         readable;
    logic         writable;
    logic         write;
    logic         config_write;
    logic         snapshot_write;
    logic         config_dirty;
    logic         config_pending;
    logic         config_start;
    logic         snapshot_wanted;
    logic         snapshot_awaiting;
    logic         snapshot_pending;
    logic         snapshot_start;
    logic         snapshot_complete;
    logic         snapshot_merge;
    logic         snapshot_ahead;
    logic         snapshot_first;
    logic [255:0] counter_copy;
    logic [31:0]  status;
    logic [31:0]  read_value;

    // Synchronize the core side
    ecr_sync u_config_acknowledge_sync (
        .clk (clk),
        .d   (config_acknowledge),
        .q   (config_acknowledge_synced)
    );

    ecr_sync u_snapshot_acknowledge_sync (
        .clk (clk),
        .d   (snapshot_acknowledge),
        .q   (snapshot_acknowledge_synced)
    );

    ecr_sync u_core_running_sync (
        .clk (clk),
        .d   (table_ready),
        .q   (core_running_synced)
    );

    ecr_sync u_core_ready_sync (
        .clk (clk),
        .d   (core_ready),
        .q   (core_ready_synced)
    );

    // Settle each acknowledge one more cycle
    // A core reset returns both acknowledges and table_ready to 0 at one core edge, and their
    // synchronizers may see the falls an apb_clk edge apart. One more stage on each
    // acknowledge lets the reset be seen no later than any acknowledge that it causes, so a
    // reset never passes for a completed transfer, whatever the order of arrival.
    always_ff @(posedge clk) begin
        config_acknowledge_settled <= config_acknowledge_synced;
        snapshot_acknowledge_settled <= snapshot_acknowledge_synced;
    end

    // Decode the word address
    assign word = paddr[11:2];
    assign select_id = word == 10'h000;
    assign select_control = word == 10'h001;
    assign select_grid = word == 10'h002;
    assign select_tile_enable = word == 10'h003;
    assign select_status = word == 10'h004;
    assign select_snapshot = word == 10'h005;
    assign select_counter = word[9:3] == 7'h02;
    assign readable = select_id | select_control | select_grid | select_tile_enable | select_status | select_counter;
    assign writable = select_control | select_grid | select_tile_enable | select_snapshot;

    // Complete writes in the access phase
    // pready is the synchronized reset itself, so no access completes while rst_n is low.
    assign write = psel & penable & pwrite;
    assign config_write = write & (select_control | select_grid | select_tile_enable);
    assign snapshot_write = write & select_snapshot;

    // Write the configuration registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control <= 3'b011;
            grid <= 18'h0_4040;
            tile_enable <= 8'hff;
        end else begin
            if (write & select_control) begin
                control <= pwdata[2:0];
            end
            if (write & select_grid) begin
                grid <= pwdata[17:0];
            end
            if (write & select_tile_enable) begin
                tile_enable <= pwdata[7:0];
            end
        end
    end

    // Start a configuration transfer when the set changed and none is in flight
    // A set changed behind a snapshot waits for it, so that each snapshot is copied with
    // the set of the writes before it. While the core is in reset or clearing, its end sits
    // at phase 0. Return the request to 0 and mark the set dirty, so that the core takes
    // the registers again once it runs.
    assign config_pending = config_request != config_acknowledge_settled;
    assign config_start = config_dirty & !config_pending & core_running_synced & rst_n
                        & !(snapshot_first & core_ready_synced);

    // Keep the request phase through an APB reset
    // Returning it to 0 there would show the core a transfer that the register side never
    // opened. The core's own reset returns both ends to phase 0.
    always_ff @(posedge clk) begin
        if (!core_running_synced) begin
            config_request <= 1'b0;
            config_dirty <= 1'b1;
        end else if (!rst_n) begin
            config_dirty <= 1'b1;
        end else begin
            if (config_start) begin
                config_request <= !config_request;
            end
            if (config_write) begin
                config_dirty <= 1'b1;
            end else if (config_start) begin
                config_dirty <= 1'b0;
            end
        end
    end

    // Hold the set for the core
    // The held copy changes only when a transfer starts, so it is stable whenever the core
    // takes it. It has no reset, so an APB reset leaves the core's last set in place until
    // the reset values are sent.
    always_ff @(posedge clk) begin
        if (config_start) begin
            held_control <= control;
            held_grid <= grid;
            held_tile_enable <= tile_enable;
        end
    end

    // Request a snapshot when one is wanted, the core holds a set and no set goes first
    assign snapshot_pending = snapshot_request != snapshot_acknowledge_settled;
    assign snapshot_start = snapshot_wanted & !snapshot_awaiting & !snapshot_pending & core_running_synced
                          & core_ready_synced & !config_pending & !(config_dirty & !snapshot_ahead) & rst_n;
    assign snapshot_complete = snapshot_awaiting & !snapshot_pending;

    // Mark a wanted snapshot that was asked before the changed set
    // Only such a snapshot and the awaited one go ahead of the set. A SNAPSHOT write after the
    // set's write makes the wanted snapshot wait for the set, and so does its start, after
    // which nothing is wanted. An APB reset changes the set as a write does. A core reset
    // clears the mark, since the set then always crosses first.
    assign snapshot_first = snapshot_awaiting | (snapshot_wanted & snapshot_ahead);

    always_ff @(posedge clk) begin
        if (!core_running_synced) begin
            snapshot_ahead <= 1'b0;
        end else if (!rst_n) begin
            snapshot_ahead <= snapshot_ahead | snapshot_wanted;
        end else if (config_write) begin
            snapshot_ahead <= snapshot_wanted & !snapshot_start & (snapshot_ahead | !config_dirty);
        end else if ((snapshot_write & !snapshot_merge) | snapshot_start) begin
            snapshot_ahead <= 1'b0;
        end
    end

    // Join a write to the snapshot under way when that snapshot clears the counters
    // A second copy would clear them again and overwrite the first before it is read.
    assign snapshot_merge = held_control[2] & (snapshot_awaiting | snapshot_start);

    // Track the snapshot request
    // While the core is in reset or clearing, return the request to 0 and keep a started
    // snapshot wanted, so that it is taken again once the core runs. An APB reset leaves
    // the handshake alone while the core runs, so that a snapshot under way is still loaded.
    always_ff @(posedge clk) begin
        if (!core_running_synced) begin
            snapshot_request <= 1'b0;
            snapshot_wanted <= rst_n & (snapshot_wanted | snapshot_awaiting | snapshot_write);
            snapshot_awaiting <= 1'b0;
        end else if (rst_n) begin
            if (snapshot_start) begin
                snapshot_request <= !snapshot_request;
            end
            if (snapshot_write & !snapshot_merge) begin
                snapshot_wanted <= 1'b1;
            end else if (snapshot_start) begin
                snapshot_wanted <= 1'b0;
            end
            if (snapshot_start) begin
                snapshot_awaiting <= 1'b1;
            end else if (snapshot_complete) begin
                snapshot_awaiting <= 1'b0;
            end
        end
    end

    // Copy the core's held snapshot once acknowledged
    // The copy is kept through an APB reset and cleared while the core is in reset.
    always_ff @(posedge clk) begin
        if (!core_running_synced) begin
            counter_copy <= 256'd0;
        end else if (snapshot_complete & rst_n) begin
            counter_copy <= counter_snapshot;
        end
    end

    // Assemble the status word
    // Bit 0 also shows the core's end out of reset. In the cycle in which a core reset is
    // first seen, its acknowledge fall may already have ended the pending transfer while the
    // set is marked dirty only at the next edge.
    assign status = {29'd0, core_ready_synced, snapshot_wanted | snapshot_awaiting,
                     config_dirty | config_pending | !core_running_synced};

    // Select the read value
    always_comb begin
        read_value = 32'd0;
        if (select_id) begin
            read_value = BLOCK_ID;
        end
        if (select_control) begin
            read_value = {29'd0, control};
        end
        if (select_grid) begin
            read_value = {14'd0, grid};
        end
        if (select_tile_enable) begin
            read_value = {24'd0, tile_enable};
        end
        if (select_status) begin
            read_value = status;
        end
        if (select_counter) begin
            read_value = counter_copy[32*word[2:0] +: 32];
        end
    end

    // Register the read data and error for the access phase
    // Both load in every cycle of a transfer, reset included, so that an access that waits
    // out the reset completes with data of its own address.
    always_ff @(posedge clk) begin
        prdata <= (psel & !pwrite) ? read_value : 32'd0;
        pslverr <= psel & (pwrite ? !writable : !readable);
    end

endmodule
