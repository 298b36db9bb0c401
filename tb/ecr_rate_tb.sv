// Pixel-test rate testbench

module ecr_rate_tb;

  import ecr_tb_pkg::*;

  localparam int TILES = 8;
  localparam int BIN_KEYS = 16384;
  localparam int ROUNDS = 6;
  localparam int ROUND_BINS = 32;
  localparam int BIN_RECORDS = 8;
  localparam int SETS = 2;
  localparam int STATE_WAITING = 0;
  localparam int STATE_REPLAYING = 1;
  localparam int STATE_REPLAYED = 2;

  // Run options
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  string test_name;
  int record_stamps;

  // Ports of the design
  logic core_clk;
  logic core_rst_n;
  logic prim_valid;
  logic prim_ready;
  logic [319:0] prim_data;
  logic replay_valid;
  logic replay_ready;
  logic [15:0] replay_bin;
  logic replay_done_valid;
  logic replay_done_ready;
  logic [15:0] replay_done_bin;
  logic replay_done_error;
  logic replay_binned;
  logic replay_store_full;
  logic [7:0] cov_valid;
  logic [7:0] cov_ready;
  logic [511:0] cov_mask;
  logic [127:0] cov_tag;
  logic [159:0] cov_pos;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [63:0] scan_in;
  logic [63:0] scan_out;

  ecr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_bin(replay_bin),
    .replay_done_valid(replay_done_valid),
    .replay_done_ready(replay_done_ready),
    .replay_done_bin(replay_done_bin),
    .replay_done_error(replay_done_error),
    .replay_binned(replay_binned),
    .replay_store_full(replay_store_full),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .cov_mask(cov_mask),
    .cov_tag(cov_tag),
    .cov_pos(cov_pos),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and the end of a run
  int error_count;
  longint cycle;

  function automatic void end_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count == 200) begin
      $display("INFO stopping after 200 errors");
      end_run();
    end
  endfunction

  // Hold the even bins of the reset grid (64x64 bins, phase 0)
  function automatic bit bin_held(int bx, int by);
    if ((bx % 2) != 0 || (by % 2) != 0) return 0;
    return bx < 64 && by < 64;
  endfunction

  function automatic int bin_key(int bx, int by);
    return by * 128 + bx;
  endfunction

  // Expected records, by record id
  int rec_tag[$];
  int rec_bin[$];
  int rec_box[$];
  int rec_stamps[$];
  int rec_index[$];
  int rec_state[$];
  int rec_taken[$];
  logic [63:0] rec_mask[$];
  int rec_lookup[int];

  // Expected and seen counts of each bin since its last completion
  int bin_appended[int];
  int bin_expect_records[int];
  int bin_expect_stamps[int];
  int bin_seen_records[int];
  int bin_seen_stamps[int];
  int bin_finished_records[int];

  // Commands between transfer and completion
  int cmd_bin[$];
  int cmd_open[int];

  // Record on each coverage port, and the last append index of each bin on each tile
  int tile_record[TILES];
  int tile_bin_index[int];

  // Totals
  int prim_count;
  int done_bound;
  longint expect_stamp_total;
  longint stamp_total;
  longint done_total;
  int tag_next;

  // Transfers at each edge of the measured stretch
  bit stretch_open;
  byte stretch_counts[$];

  // Read a primitive's field
  function automatic int field(logic [319:0] word, int low, int width);
    return int'((word >> low) & ((320'd1 << width) - 1));
  endfunction

  // Append the expected record of one owned bin
  function automatic void add_record(logic [319:0] word, int bx, int by);
    int rid;
    int key;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int stamps;
    void'(clip_box(word, bx, by, x_min, x_max, y_min, y_max));
    rid = rec_tag.size();
    key = bin_key(bx, by);
    stamps = (x_max - x_min + 1) * (y_max - y_min + 1);
    if (stamps != record_stamps) fail($sformatf("bench: record of %0d stamps in bin 0x%04h, the run needs %0d", stamps, key, record_stamps));
    if (!bin_appended.exists(key)) begin
      bin_appended[key] = 0;
      bin_expect_records[key] = 0;
      bin_expect_stamps[key] = 0;
      bin_seen_records[key] = 0;
      bin_seen_stamps[key] = 0;
      bin_finished_records[key] = 0;
    end
    rec_tag.push_back(prim_tag(word));
    rec_bin.push_back(key);
    rec_box.push_back(x_min | (x_max << 2) | (y_min << 4) | (y_max << 6));
    rec_stamps.push_back(stamps);
    rec_index.push_back(bin_appended[key]);
    rec_state.push_back(STATE_WAITING);
    rec_taken.push_back(0);

    // Take the reference mask of every stamp in stepping order
    for (int i = 0; i < 16; i++) begin
      int column;
      int row;
      column = x_min + i % (x_max - x_min + 1);
      row = y_min + i / (x_max - x_min + 1);
      if (i < stamps) rec_mask.push_back(stamp_mask(word, bx, by, column, row));
      else rec_mask.push_back('0);
    end

    if (rec_lookup.exists(prim_tag(word) * BIN_KEYS + key)) fail($sformatf("bench: tag %0d reused in bin 0x%04h", prim_tag(word), key));
    rec_lookup[prim_tag(word) * BIN_KEYS + key] = rid;
    bin_appended[key]++;
    bin_expect_records[key]++;
    bin_expect_stamps[key] += stamps;
    expect_stamp_total += stamps;
  endfunction

  // Visit the owned bins of an accepted primitive
  function automatic void scoreboard_primitive(logic [319:0] word);
    int records;
    records = 0;
    prim_count++;
    for (int by = field(word, 267, 7); by <= field(word, 274, 7); by++) begin
      for (int bx = field(word, 253, 7); bx <= field(word, 260, 7); bx++) begin
        if (bin_held(bx, by) && !bin_culled(word, bx, by)) begin
          add_record(word, bx, by);
          records++;
        end
      end
    end
    if (records != 1) fail($sformatf("bench: primitive tag %0d gives this slice %0d records, the run needs 1", prim_tag(word), records));
  endfunction

  // Check one coverage transfer against the expected record
  function automatic void scoreboard_stamp(int k, logic [63:0] mask, logic [15:0] tag, logic [19:0] pos);
    int rid;
    int key;
    int index;
    int x_min;
    int x_max;
    int y_min;
    int column;
    int row;
    rid = tile_record[k];

    // End a record that another one interrupts
    if (rid >= 0 && (rec_tag[rid] != int'(tag) || rec_bin[rid] != int'(pos[19:4]))) begin
      fail($sformatf("cov port %0d: record tag %0d bin 0x%04h cut short after %0d of %0d stamps by tag %0d pos 0x%05h",
                     k, rec_tag[rid], rec_bin[rid], rec_taken[rid], rec_stamps[rid], tag, pos));
      tile_record[k] = -1;
      rid = -1;
    end

    // Start the next record on this port
    if (rid < 0) begin
      key = int'(pos[19:4]);
      if (pos[19:18] != 2'b00 || !rec_lookup.exists(int'(tag) * BIN_KEYS + key)) begin
        fail($sformatf("cov port %0d: unexpected coverage tag %0d pos 0x%05h (no such record)", k, tag, pos));
        return;
      end
      rid = rec_lookup[int'(tag) * BIN_KEYS + key];
      if (rec_state[rid] != STATE_WAITING) begin
        fail($sformatf("cov port %0d: record tag %0d bin 0x%04h replayed again", k, tag, key));
        return;
      end
      if (!cmd_open.exists(key) || cmd_open[key] == 0) begin
        fail($sformatf("cov port %0d: record tag %0d bin 0x%04h with no command for its bin in flight", k, tag, key));
      end
      if (tile_bin_index.exists(k * BIN_KEYS + key) && tile_bin_index[k * BIN_KEYS + key] >= rec_index[rid]) begin
        fail($sformatf("cov port %0d: bin 0x%04h record %0d after record %0d on one tile", k, key, rec_index[rid],
                       tile_bin_index[k * BIN_KEYS + key]));
      end
      tile_bin_index[k * BIN_KEYS + key] = rec_index[rid];
      rec_state[rid] = STATE_REPLAYING;
      tile_record[k] = rid;
      bin_seen_records[key]++;
    end

    // Compare the stamp with the reference in stepping order
    index = rec_taken[rid];
    x_min = rec_box[rid] & 3;
    x_max = (rec_box[rid] >> 2) & 3;
    y_min = (rec_box[rid] >> 4) & 3;
    column = x_min + index % (x_max - x_min + 1);
    row = y_min + index / (x_max - x_min + 1);
    if (int'(pos[1:0]) != column || int'(pos[3:2]) != row) begin
      fail($sformatf("cov port %0d: tag %0d bin 0x%04h stamp %0d at column %0d row %0d, expected column %0d row %0d",
                     k, tag, rec_bin[rid], index, pos[1:0], pos[3:2], column, row));
    end
    else if (mask !== rec_mask[16 * rid + index]) begin
      fail($sformatf("cov port %0d: tag %0d bin 0x%04h stamp column %0d row %0d mask %016h, expected %016h",
                     k, tag, rec_bin[rid], column, row, mask, rec_mask[16 * rid + index]));
    end
    rec_taken[rid]++;
    bin_seen_stamps[rec_bin[rid]]++;
    if (rec_taken[rid] == rec_stamps[rid]) begin
      rec_state[rid] = STATE_REPLAYED;
      bin_finished_records[rec_bin[rid]]++;
      tile_record[k] = -1;
    end
  endfunction

  // Check one completion against the bin's expected records and stamps
  function automatic void scoreboard_done(logic [15:0] bin, logic error);
    int key;
    if (cmd_bin.size() == 0) begin
      fail($sformatf("replay_done: bin 0x%04h with no command outstanding", bin));
      return;
    end
    key = cmd_bin.pop_front();
    cmd_open[key]--;
    if (int'(bin) != key) fail($sformatf("replay_done: bin 0x%04h, expected 0x%04h (command order)", bin, key));
    if (error !== 1'b0) fail($sformatf("replay_done: bin 0x%04h reports an error", bin));
    if (!bin_appended.exists(key)) begin
      fail($sformatf("replay_done: bin 0x%04h holds no record of the run", key));
      return;
    end
    if (bin_seen_records[key] != bin_expect_records[key] || bin_finished_records[key] != bin_expect_records[key] ||
        bin_seen_stamps[key] != bin_expect_stamps[key]) begin
      fail($sformatf("replay_done: bin 0x%04h completed with %0d records started, %0d finished and %0d stamps, expected %0d records and %0d stamps",
                     key, bin_seen_records[key], bin_finished_records[key], bin_seen_stamps[key], bin_expect_records[key],
                     bin_expect_stamps[key]));
    end
    bin_expect_records[key] = 0;
    bin_expect_stamps[key] = 0;
    bin_seen_records[key] = 0;
    bin_seen_stamps[key] = 0;
    bin_finished_records[key] = 0;
  endfunction

  // Sample the core ports at every rising edge
  bit prim_fire;
  bit replay_fire;
  bit done_fire;
  logic [7:0] cov_fire;
  int reset_edges;
  bit checks_armed;

  always @(posedge core_clk) begin
    int count;
    cycle++;
    prim_fire = prim_valid && prim_ready;
    replay_fire = replay_valid && replay_ready;
    done_fire = replay_done_valid && replay_done_ready;
    cov_fire = cov_valid & cov_ready;

    // Judge the ports from the sixth edge of the core reset, since the design starts from a random state
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 6) checks_armed = 1;
      if (reset_edges >= 6 && (prim_ready !== 1'b0 || replay_ready !== 1'b0 || cov_valid !== 8'h00 || replay_done_valid !== 1'b0)) begin
        fail($sformatf("reset: prim_ready %b replay_ready %b cov_valid %b replay_done_valid %b in core reset",
                       prim_ready, replay_ready, cov_valid, replay_done_valid));
      end
    end
    else begin
      reset_edges = 0;
    end
    if (!checks_armed || core_rst_n !== 1'b1) begin
      prim_fire = 0;
      replay_fire = 0;
      done_fire = 0;
      cov_fire = '0;
    end

    // Note the primitives that replay_binned shows appended
    if (checks_armed && core_rst_n === 1'b1 && replay_binned === 1'b1) done_bound = prim_count;

    // Take the transfers of this edge
    if (replay_fire) begin
      cmd_bin.push_back(int'(replay_bin));
      if (!cmd_open.exists(int'(replay_bin))) cmd_open[int'(replay_bin)] = 0;
      cmd_open[int'(replay_bin)]++;
    end
    if (prim_fire) scoreboard_primitive(prim_data);
    count = 0;
    for (int k = 0; k < TILES; k++) begin
      if (cov_fire[k]) begin
        scoreboard_stamp(k, cov_mask[64 * k +: 64], cov_tag[16 * k +: 16], cov_pos[20 * k +: 20]);
        count++;
      end
    end
    stamp_total += count;
    if (stretch_open) stretch_counts.push_back(byte'(count));
    if (done_fire) begin
      done_total++;
      scoreboard_done(replay_done_bin, replay_done_error);
    end
  end

  // Drive the core inputs on the falling edge
  logic [319:0] prim_queue[$];
  logic [15:0] replay_queue[$];

  always @(negedge core_clk) begin
    if (prim_valid && prim_fire) prim_valid = 0;
    if (!prim_valid && prim_queue.size() > 0) begin
      prim_data = prim_queue.pop_front();
      prim_valid = 1;
    end
    if (replay_valid && replay_fire) replay_valid = 0;
    if (!replay_valid && replay_queue.size() > 0) begin
      replay_bin = replay_queue.pop_front();
      replay_valid = 1;
    end
  end

  // Step the test on core_clk, just after the monitor
  task automatic tick();
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // Reset both domains and wait for the bin table clear
  task automatic reset_both();
    int waited;
    core_rst_n = 0;
    apb_rst_n = 0;
    wait_cycles(20);
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    waited = 0;
    while (prim_ready !== 1'b1 || replay_ready !== 1'b1) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("timeout: prim_ready and replay_ready never rose after reset");
        end_run();
      end
    end
  endtask

  // Wait until replay_binned shows every accepted primitive appended
  task automatic wait_binned();
    int waited;
    waited = 0;
    while (prim_queue.size() != 0 || prim_valid || done_bound != prim_count) begin
      tick();
      waited++;
      if (waited > 30000) begin
        fail($sformatf("timeout: replay_binned not seen after %0d primitives", prim_count));
        end_run();
      end
    end
  endtask

  task automatic wait_done(input longint count);
    int waited;
    waited = 0;
    while (done_total < count) begin
      tick();
      waited++;
      if (waited > 30000) begin
        fail($sformatf("timeout: %0d of %0d completions", done_total, count));
        end_run();
      end
    end
  endtask

  function automatic bit tiles_quiet();
    for (int k = 0; k < TILES; k++) begin
      if (tile_record[k] >= 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet();
    int waited;
    wait_binned();
    waited = 0;
    while (replay_queue.size() != 0 || replay_valid || cmd_bin.size() != 0 || !tiles_quiet()) begin
      tick();
      waited++;
      if (waited > 30000) begin
        fail($sformatf("timeout: %0d commands not completed", cmd_bin.size()));
        end_run();
      end
    end
    wait_cycles(20);
  endtask

  function automatic int new_tag();
    int tag;
    tag = tag_next;
    tag_next = (tag_next + 1) & 16'hffff;
    return tag;
  endfunction

  // Bin i of a round, one of SETS sets of owned bins
  function automatic int round_bx(int round, int i);
    return 2 * (i % 16) + 2;
  endfunction

  function automatic int round_by(int round, int i);
    return 2 * (i / 16 + 2 * (round % SETS)) + 2;
  endfunction

  // Half of a 32x32-pixel square at pixel (x, y), with the square as its stamp box
  function automatic logic [319:0] square_half(int x, int y, int half);
    longint x0;
    longint y0;
    longint x1;
    longint y1;
    logic [319:0] word;
    x0 = 128 * longint'(x);
    y0 = 128 * longint'(y);
    x1 = x0 + 4096;
    y1 = y0 + 4096;
    if (half == 0) word = make_triangle(x0, y0, x1, y0, x0, y1, new_tag());
    else word = make_triangle(x1, y0, x1, y1, x0, y1, new_tag());
    return set_ranges(word, x / 32, (x + 31) / 32, y / 32, (y + 31) / 32, x / 8, x / 8 + 3, y / 8, y / 8 + 3);
  endfunction

  // Build the triangle of bin (bx, by), aligned to it, or with its box 16 pixels into bin (bx - 1, by) across and down
  // The straddling square covers four bins of 2x2 stamps each. Under the reset grid this slice owns
  // one of them, (bx, by), which the square's diagonal crosses, so both halves give it a record.
  function automatic logic [319:0] rate_triangle(int bx, int by, int half);
    if (test_name == "straddle") return square_half(32 * bx - 16, 32 * by + 16, half);
    return square_half(32 * bx, 32 * by, half);
  endfunction

  // Bin the rounds while the round before replays, as the release bench's full-load run does
  task automatic run_rounds();
    longint done_start;
    done_start = done_total;
    stretch_open = 1;
    for (int round = 0; round < ROUNDS; round++) begin

      // Bin a round only after the last replay of its bins has completed
      if (round >= SETS) wait_done(done_start + (round - SETS + 1) * ROUND_BINS);
      for (int j = 0; j < BIN_RECORDS; j++) begin
        for (int i = 0; i < ROUND_BINS; i++) prim_queue.push_back(rate_triangle(round_bx(round, i), round_by(round, i), j % 2));
      end
      wait_binned();
      if (round > 0 && cmd_bin.size() == 0) $display("NOTE %s: replay ran out of commands before round %0d was binned", test_name, round);
      for (int i = 0; i < ROUND_BINS; i++) replay_queue.push_back(16'(bin_key(round_bx(round, i), round_by(round, i))));
      $display("INFO %s: round %0d binned and queued at cycle %0d, %0d commands outstanding", test_name, round, cycle, cmd_bin.size());
    end
    wait_quiet();
    stretch_open = 0;
  endtask

  // Check that every record came back whole
  task automatic check_all_replayed();
    int missing;
    missing = 0;
    for (int rid = 0; rid < rec_state.size(); rid++) begin
      if (rec_state[rid] != STATE_REPLAYED) begin
        missing++;
        if (missing <= 5) fail($sformatf("record tag %0d bin 0x%04h never replayed whole (%0d of %0d stamps)", rec_tag[rid], rec_bin[rid], rec_taken[rid], rec_stamps[rid]));
      end
    end
    if (missing > 0) fail($sformatf("%0d of %0d records never replayed whole", missing, rec_state.size()));
    if (rec_state.size() != ROUNDS * ROUND_BINS * BIN_RECORDS) fail($sformatf("bench: %0d records expected, the run needs %0d", rec_state.size(), ROUNDS * ROUND_BINS * BIN_RECORDS));
    if (stamp_total != expect_stamp_total) fail($sformatf("%0d stamps transferred, %0d expected", stamp_total, expect_stamp_total));
    if (done_total != ROUNDS * ROUND_BINS) fail($sformatf("%0d completions, %0d commands", done_total, ROUNDS * ROUND_BINS));
    $display("INFO %s: %0d records, %0d stamps, %0d completions", test_name, rec_state.size(), stamp_total, done_total);
  endtask

  // Print the rate over the window of full load
  // The window runs from the first to the last edge at which the most ports of the stretch
  // transfer at once. With records of eight stamps or more that is all eight ports, the release
  // bench's rule. Records of fewer stamps never keep all eight busy, so the same rule would find
  // no window. The ramp and the drain lie outside it either way.
  task automatic print_rate(input string name);
    int peak;
    int first;
    int last;
    longint stretch_stamps;
    longint stamps;
    longint cycles;
    peak = 0;
    stretch_stamps = 0;
    foreach (stretch_counts[i]) begin
      if (int'(stretch_counts[i]) > peak) peak = int'(stretch_counts[i]);
      stretch_stamps += longint'(stretch_counts[i]);
    end
    if (peak == 0) begin
      fail($sformatf("bench: no coverage transfer in the stretch of %0d edges for %s", stretch_counts.size(), name));
      return;
    end
    first = -1;
    last = -1;
    foreach (stretch_counts[i]) begin
      if (int'(stretch_counts[i]) == peak) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    stamps = 0;
    for (int i = first; i <= last; i++) stamps += longint'(stretch_counts[i]);
    cycles = longint'(last - first + 1);
    $display("INFO %s window: %0d stamps in %0d cycles, %0d ports at its first and last edge, %0d of %0d stamps of the stretch",
             name, stamps, cycles, peak, stamps, stretch_stamps);
    if (stamps * 100 < stretch_stamps * 95) begin
      fail($sformatf("bench: %s window holds fewer than 95%% of the stamps", name));
      return;
    end
    $display("FIGURE %s %0d", name, (stamps * 64) / cycles);
  endtask

  // Stop a run that hangs
  initial begin
    #100us;
    fail("watchdog: run did not finish in 100 us");
    end_run();
  end

  // Start the clocks and run the selected test
  initial begin
    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    prim_valid = 0;
    prim_data = '0;
    replay_valid = 0;
    replay_bin = '0;
    replay_done_ready = 1;
    cov_ready = '1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    error_count = 0;
    cycle = 0;
    prim_count = 0;
    done_bound = 0;
    expect_stamp_total = 0;
    stamp_total = 0;
    done_total = 0;
    tag_next = 1;
    stretch_open = 0;
    prim_fire = 0;
    replay_fire = 0;
    done_fire = 0;
    cov_fire = '0;
    reset_edges = 0;
    checks_armed = 0;
    for (int k = 0; k < TILES; k++) tile_record[k] = -1;

    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "straddle";
    void'($value$plusargs("test=%s", test_name));
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    $display("INFO test %s core_clk period %0.3f ns", test_name, period_ns);

    fork
      forever begin
        #(core_low_ns);
        core_clk = 1;
        #(core_high_ns);
        core_clk = 0;
      end
      begin
        #3.3;
        forever begin
          #5.0;
          apb_clk = 1;
          #5.0;
          apb_clk = 0;
        end
      end
    join_none

    // Run the selected test
    if (test_name == "straddle") record_stamps = 4;
    else if (test_name == "aligned") record_stamps = 16;
    else begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
    reset_both();
    $display("INFO %s: %0d rounds of %0d bins with %0d records of %0d stamps, %0d sets of bins", test_name, ROUNDS,
             ROUND_BINS, BIN_RECORDS, record_stamps, SETS);
    run_rounds();
    check_all_replayed();
    print_rate({"pixel_tests_per_cycle_", test_name});
    end_run();
  end

endmodule
