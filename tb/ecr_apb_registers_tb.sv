// Register block testbench

module ecr_apb_registers_tb;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GRID = 12'h008;
  localparam logic [11:0] REG_TILE_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam int CLEAR_CYCLES = 128;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_FIRST_EDGE = 8.3;
  localparam int SHORT_DELAY = 2;
  localparam int LONG_DELAY = 60;

  real core_period;

  // Ports of the block
  logic apb_clk;
  logic rst_n;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pslverr;
  logic config_request;
  logic [2:0] held_control;
  logic [17:0] held_grid;
  logic [7:0] held_tile_enable;
  logic config_acknowledge;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [255:0] counter_snapshot;
  logic table_ready;
  logic core_ready;

  ecr_apb_registers dut (
    .clk                  (apb_clk),
    .rst_n                (rst_n),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pslverr              (pslverr),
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

  // Kinds of transfer pending at the core reset
  localparam int KIND_SNAPSHOT_EVEN = 0;
  localparam int KIND_SNAPSHOT_ODD = 1;
  localparam int KIND_SET_EVEN = 2;
  localparam int KIND_SET_ODD = 3;
  localparam int KIND_SNAPSHOT_SET_BEHIND = 4;
  localparam int KIND_SET_SNAPSHOT_BEHIND = 5;
  localparam int KIND_SNAPSHOT_CLEARING = 6;
  localparam int KINDS = 7;

  string kind_names[KINDS];
  int trials_of_kind[KINDS];
  int failed_of_kind[KINDS];

  // Errors and the end of a run
  int error_count;

  function automatic void end_run();
    for (int k = 0; k < KINDS; k++) begin
      $display("INFO %s: %0d trials, %0d failed", kind_names[k], trials_of_kind[k], failed_of_kind[k]);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL (%0.1f ns): %s", $realtime, message);
    if (error_count == 1000) begin
      $display("INFO stopping after 1000 errors");
      end_run();
    end
  endfunction

  // Core model
  // It takes a set or copies the counters a set number of core_clk cycles after it sees a new
  // request, once its table is clear. Its reset lowers both acknowledges, table_ready and
  // core_ready and clears the counters at one core_clk edge, and the table then clears for
  // 128 cycles. The held copy of the counters has no reset.
  logic core_clk;
  logic core_rst_n;
  logic config_request_first;
  logic config_request_synced;
  logic snapshot_request_first;
  logic snapshot_request_synced;
  logic model_config_acknowledge;
  logic model_snapshot_acknowledge;
  logic model_table_ready;
  logic model_core_ready;
  logic model_held;
  logic [2:0] model_control;
  logic [17:0] model_grid;
  logic [7:0] model_tile_enable;
  logic [31:0] model_counter[8];
  logic [255:0] model_snapshot;
  int clear_count;
  int config_wait;
  int snapshot_wait;
  int config_delay;
  int snapshot_delay;
  int captures;
  int copies;
  int captures_total;
  int copies_total;
  longint core_cycles;

  // Synchronize the request toggles
  always @(posedge core_clk) begin
    config_request_first <= config_request;
    config_request_synced <= config_request_first;
    snapshot_request_first <= snapshot_request;
    snapshot_request_synced <= snapshot_request_first;
  end

  // Count, take sets and copy
  always @(posedge core_clk) begin
    bit copy;
    bit event_now;
    if (!core_rst_n) begin
      model_config_acknowledge <= 1'b0;
      model_snapshot_acknowledge <= 1'b0;
      model_table_ready <= 1'b0;
      model_core_ready <= 1'b0;
      model_held <= 1'b0;
      model_control <= 3'b011;
      model_grid <= 18'h0_4040;
      model_tile_enable <= 8'hff;
      clear_count <= 0;
      config_wait <= 0;
      snapshot_wait <= 0;
      captures <= 0;
      copies <= 0;
      core_cycles <= 0;
      for (int i = 0; i < 8; i++) model_counter[i] <= 32'd0;
    end
    else begin
      core_cycles <= core_cycles + 1;

      // Clear the table
      if (!model_table_ready) begin
        clear_count <= clear_count + 1;
        if (clear_count == CLEAR_CYCLES - 1) model_table_ready <= 1'b1;
      end

      // Take a set
      if (model_table_ready && config_request_synced != model_config_acknowledge) begin
        if (config_wait >= config_delay) begin
          model_config_acknowledge <= config_request_synced;
          model_control <= held_control;
          model_grid <= held_grid;
          model_tile_enable <= held_tile_enable;
          model_held <= 1'b1;
          captures <= captures + 1;
          captures_total <= captures_total + 1;
          config_wait <= 0;
        end
        else begin
          config_wait <= config_wait + 1;
        end
      end
      else begin
        config_wait <= 0;
      end

      // Copy the counters, restarting them with clear on snapshot
      copy = 0;
      if (model_table_ready && snapshot_request_synced != model_snapshot_acknowledge) begin
        if (snapshot_wait >= snapshot_delay) begin
          copy = 1;
          model_snapshot_acknowledge <= snapshot_request_synced;
          copies <= copies + 1;
          copies_total <= copies_total + 1;
          snapshot_wait <= 0;
        end
        else begin
          snapshot_wait <= snapshot_wait + 1;
        end
      end
      else begin
        snapshot_wait <= 0;
      end
      for (int i = 0; i < 8; i++) begin
        event_now = (core_cycles % (i + 2)) == 0;
        if (copy) model_snapshot[32 * i +: 32] <= model_counter[i];
        if (copy && model_control[2]) model_counter[i] <= {31'd0, event_now};
        else if (event_now) model_counter[i] <= model_counter[i] + 32'd1;
      end

      model_core_ready <= model_held && model_table_ready;
    end
  end

  // Deliver the core's outputs to the block
  // While skewing is set, each of the four keeps its value until the reset task delivers its fall.
  bit skewing;

  always @(model_config_acknowledge or skewing) begin
    if (!skewing) config_acknowledge = model_config_acknowledge;
  end

  always @(model_snapshot_acknowledge or skewing) begin
    if (!skewing) snapshot_acknowledge = model_snapshot_acknowledge;
  end

  always @(model_table_ready or skewing) begin
    if (!skewing) table_ready = model_table_ready;
  end

  always @(model_core_ready or skewing) begin
    if (!skewing) core_ready = model_core_ready;
  end

  assign counter_snapshot = model_snapshot;

  // APB master
  // A write takes effect at the edge at which it completes. start_now begins the setup phase at
  // once, on the falling edge that ended the last access, so that accesses run back to back.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit start_now = 0);
    if (!start_now) @(negedge apb_clk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_clk);
    penable = 1;
    @(posedge apb_clk);
    read_data = prdata;
    error = pslverr;
    @(negedge apb_clk);
    psel = 0;
    penable = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit start_now = 0);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, data, unused, error, start_now);
    if (error !== 1'b0) fail($sformatf("APB: write of 0x%08h to 0x%03h set pslverr", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit start_now = 0);
    logic error;
    apb_access(0, address, 32'h0, data, error, start_now);
    if (error !== 1'b0) fail($sformatf("APB: read of 0x%03h set pslverr", address));
  endtask

  // Index of the last rising edge of apb_clk at or before a time
  function automatic int apb_edge_index(real time_ns);
    return int'($floor((time_ns - APB_FIRST_EDGE + 0.001) / APB_PERIOD));
  endfunction

  // Register values as written
  logic [2:0] shadow_control;
  logic [17:0] shadow_grid;
  logic [7:0] shadow_tile_enable;

  // Wait until STATUS reads idle with the core ready
  task automatic wait_idle(input string where);
    logic [31:0] status;
    real start_ns;
    start_ns = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2:0] === 3'b100) break;
      if ($realtime > start_ns + 3000.0) begin
        fail($sformatf("%s: STATUS 0x%08h, not idle %0.1f ns on", where, status, $realtime - start_ns));
        break;
      end
    end
  endtask

  // Read STATUS back to back until the bits in mask read 0
  // A 0 in a masked bit fails, once a trial, unless the core has taken that kind of transfer
  // since its reset.
  bit polling;
  bit reset_seen;
  int poll_first_edge;
  int poll_reads;

  task automatic poll_status(input logic [1:0] mask, input string where);
    logic [31:0] status;
    real start_ns;
    logic [1:0] failed;
    failed = 2'b00;
    polling = 1;
    poll_reads = 0;
    start_ns = $realtime;
    poll_first_edge = apb_edge_index($realtime);
    forever begin
      read_register(REG_STATUS, status, 1);
      poll_reads++;
      if (mask[1] && !failed[1] && status[1] !== 1'b1 && !(reset_seen && copies > 0)) begin
        failed[1] = 1;
        fail($sformatf("%s: STATUS 0x%08h at read %0d, bit 1 reads 0 before the snapshot after the core reset was taken", where, status, poll_reads));
      end
      if (mask[0] && !failed[0] && status[0] !== 1'b1 && !(reset_seen && captures > 0)) begin
        failed[0] = 1;
        fail($sformatf("%s: STATUS 0x%08h at read %0d, bit 0 reads 0 before the set after the core reset was taken", where, status, poll_reads));
      end
      if ((status[1:0] & mask) === 2'b00 && reset_seen && (!mask[1] || copies > 0) && (!mask[0] || captures > 0)) break;
      if ($realtime > start_ns + 3000.0) begin
        fail($sformatf("%s: STATUS 0x%08h, the transfer pending at the core reset never completed (%0d copies and %0d sets taken since the reset)",
                       where, status, copies, captures));
        break;
      end
    end
    polling = 0;
  endtask

  // Assert the core model's reset with the falls of its four outputs skewed
  // The reset acts at a core_clk edge 2 to 4 ns before an apb_clk edge, whose index from the
  // first read of the polling has the given parity, so that both parities of the reads meet
  // the cycles after it. arrival holds each fall's time against that apb_clk edge, in the order
  // snapshot_acknowledge, config_acknowledge, core_ready, table_ready: a negative time is seen
  // at that edge and a positive one at the next.
  real reset_edge_ns;

  task automatic core_reset(input real arrival[4], input int parity, input int copies_before, input int captures_before, input string where);
    real target_ns;
    @(posedge apb_clk);
    if (((apb_edge_index($realtime) + 1 - poll_first_edge) % 2) != parity) @(posedge apb_clk);
    target_ns = $realtime + APB_PERIOD;
    #(APB_PERIOD - 3.0 - core_period);
    @(negedge core_clk);
    skewing = 1;
    core_rst_n = 0;
    @(posedge core_clk);
    reset_edge_ns = $realtime;
    reset_seen = 1;

    // Check that the transfer was still pending at the reset
    if (copies_total != copies_before || captures_total != captures_before) begin
      fail($sformatf("bench: %s: the core answered before its reset (%0d copies, %0d sets), so nothing was pending",
                     where, copies_total - copies_before, captures_total - captures_before));
    end
    if (target_ns - reset_edge_ns < 1.6 || target_ns - reset_edge_ns > 4.5) begin
      fail($sformatf("bench: %s: reset edge %0.3f ns before the apb_clk edge", where, target_ns - reset_edge_ns));
    end

    // Deliver each fall at its own time
    fork
      begin
        #(target_ns + arrival[0] - $realtime);
        snapshot_acknowledge = model_snapshot_acknowledge;
      end
      begin
        #(target_ns + arrival[1] - $realtime);
        config_acknowledge = model_config_acknowledge;
      end
      begin
        #(target_ns + arrival[2] - $realtime);
        core_ready = model_core_ready;
      end
      begin
        #(target_ns + arrival[3] - $realtime);
        table_ready = model_table_ready;
      end
    join
    skewing = 0;

    // Hold the reset for 12 core_clk cycles
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // Run one transfer of a kind first when the request already stands at the phase that it should toggle to
  task automatic set_phase(input logic request_now, input logic wanted_next, input bit snapshot, input string where);
    if (request_now == wanted_next) begin
      if (snapshot) write_register(REG_SNAPSHOT, 32'h0);
      else write_register(REG_TILE_ENABLE, {24'd0, shadow_tile_enable});
      wait_idle(where);
    end
  endtask

  // One trial: a transfer of the given kind pending at a core reset with skewed falls
  int trials;

  task automatic trial(input int kind, input real arrival[4], input int parity);
    string where;
    logic [1:0] mask;
    logic [31:0] data;
    int copies_before;
    int captures_before;
    bit clear;
    int errors_before;
    logic [17:0] new_grid;
    logic [7:0] new_tile_enable;
    where = $sformatf("%s, falls at %0.1f %0.1f %0.1f %0.1f ns, reads at parity %0d", kind_names[kind],
                      arrival[0], arrival[1], arrival[2], arrival[3], parity);
    clear = kind == KIND_SNAPSHOT_CLEARING;
    errors_before = error_count;

    // Set clear on snapshot and the request phases with short delays
    config_delay = SHORT_DELAY;
    snapshot_delay = SHORT_DELAY;
    if (shadow_control[2] != clear) begin
      shadow_control = {clear, 2'b11};
      write_register(REG_CONTROL, {29'd0, shadow_control});
      wait_idle(where);
    end
    case (kind)
      KIND_SNAPSHOT_EVEN, KIND_SNAPSHOT_SET_BEHIND, KIND_SNAPSHOT_CLEARING: set_phase(snapshot_request, 1'b0, 1, where);
      KIND_SNAPSHOT_ODD: set_phase(snapshot_request, 1'b1, 1, where);
      KIND_SET_EVEN, KIND_SET_SNAPSHOT_BEHIND: set_phase(config_request, 1'b0, 0, where);
      KIND_SET_ODD: set_phase(config_request, 1'b1, 0, where);
      default: ;
    endcase

    // Start the transfer, with the core slow to answer
    config_delay = LONG_DELAY;
    snapshot_delay = LONG_DELAY;
    reset_seen = 0;
    copies_before = copies_total;
    captures_before = captures_total;
    new_grid = {kind[1:0] ^ 2'(parity), 8'h30 + 8'(trials % 16), 8'h20 + 8'(trials % 32)};
    new_tile_enable = 8'(trials * 37 + 1);
    case (kind)
      KIND_SNAPSHOT_EVEN, KIND_SNAPSHOT_ODD, KIND_SNAPSHOT_CLEARING: begin
        mask = 2'b10;
        write_register(REG_SNAPSHOT, 32'h0);
      end
      KIND_SET_EVEN, KIND_SET_ODD: begin
        mask = 2'b01;
        shadow_grid = new_grid;
        write_register(REG_GRID, {14'd0, shadow_grid});
      end
      KIND_SNAPSHOT_SET_BEHIND: begin
        mask = 2'b11;
        shadow_tile_enable = new_tile_enable;
        write_register(REG_SNAPSHOT, 32'h0);
        write_register(REG_TILE_ENABLE, {24'd0, shadow_tile_enable}, 1);
      end
      default: begin
        mask = 2'b11;
        shadow_grid = new_grid;
        write_register(REG_GRID, {14'd0, shadow_grid});
        write_register(REG_SNAPSHOT, 32'h0, 1);
      end
    endcase

    // Poll STATUS through the reset until the transfers after it complete
    fork
      poll_status(mask, where);
    join_none
    #0;
    core_reset(arrival, parity, copies_before, captures_before, where);
    config_delay = SHORT_DELAY;
    snapshot_delay = SHORT_DELAY;
    wait (!polling);

    // Check the reading and the set that the core holds
    if (mask[1]) begin
      for (int i = 0; i < 8; i++) begin
        read_register(REG_COUNTERS + 12'(4 * i), data);
        if (data !== model_snapshot[32 * i +: 32]) begin
          fail($sformatf("%s: counter 0x%03h reads %0d, the core's last copy holds %0d (%0d copies since its reset)",
                         where, REG_COUNTERS + 12'(4 * i), data, model_snapshot[32 * i +: 32], copies));
        end
      end
      if (copies < 1) fail($sformatf("%s: no snapshot was taken after the core reset", where));
    end
    if (captures < 1) fail($sformatf("%s: the core took no set after its reset", where));
    if (model_control !== shadow_control || model_grid !== shadow_grid || model_tile_enable !== shadow_tile_enable) begin
      fail($sformatf("%s: the core holds CONTROL 0x%0h GRID 0x%05h TILE_ENABLE 0x%02h, the registers 0x%0h 0x%05h 0x%02h", where,
                     model_control, model_grid, model_tile_enable, shadow_control, shadow_grid, shadow_tile_enable));
    end
    wait_idle(where);
    $display("INFO %s: %0d STATUS reads until idle, %0d sets and %0d copies after the reset, PRIMITIVES copy %0d",
             where, poll_reads, captures, copies, model_snapshot[31:0]);
    trials++;
    trials_of_kind[kind]++;
    if (error_count != errors_before) failed_of_kind[kind]++;
  endtask

  // Stop a run that hangs
  initial begin
    #2ms;
    fail("watchdog: run did not finish in 2 ms");
    end_run();
  end

  // Start the clocks, reset both ends and run the trials
  initial begin
    real arrival[4];
    kind_names = '{"snapshot pending, even", "snapshot pending, odd", "set pending, even", "set pending, odd",
                   "snapshot pending with a set behind it", "set pending with a snapshot behind it",
                   "snapshot pending with clear on snapshot"};
    error_count = 0;
    trials = 0;
    for (int k = 0; k < KINDS; k++) begin
      trials_of_kind[k] = 0;
      failed_of_kind[k] = 0;
    end
    core_period = 0.909;
    void'($value$plusargs("core_period_ns=%f", core_period));
    $display("INFO register block bench, core_clk period %0.3f ns, apb_clk period %0.1f ns", core_period, APB_PERIOD);
    apb_clk = 0;
    core_clk = 0;
    rst_n = 0;
    core_rst_n = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    skewing = 0;
    polling = 0;
    reset_seen = 0;
    captures_total = 0;
    copies_total = 0;
    config_delay = SHORT_DELAY;
    snapshot_delay = SHORT_DELAY;
    shadow_control = 3'b011;
    shadow_grid = 18'h0_4040;
    shadow_tile_enable = 8'hff;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #3.3;
        forever begin
          #(APB_PERIOD / 2.0);
          apb_clk = 1;
          #(APB_PERIOD / 2.0);
          apb_clk = 0;
        end
      end
    join_none

    // Reset both ends
    repeat (6) @(negedge apb_clk);
    rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait_idle("start");

    // Sweep each fall before and after the apb_clk edge, at both parities of the reads
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int order = 0; order < 16; order++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int s = 0; s < 4; s++) arrival[s] = ((order >> s) & 1) ? 1.5 : -1.5;
          trial(kind, arrival, parity);
        end
      end
    end
    $display("INFO %0d trials", trials);
    end_run();
  end

endmodule
