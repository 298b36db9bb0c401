// Clear-on-snapshot testbench

module ecr_snapshot_tb;

  import ecr_tb_pkg::*;

  localparam int TILES = 8;
  localparam int BIN_KEYS = 16384;
  localparam int STATE_WAITING = 0;
  localparam int STATE_REPLAYING = 1;
  localparam int STATE_REPLAYED = 2;
  localparam int STATE_DISCARDED = 3;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TILE_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h040;

  // Run options
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  string test_name;
  int unsigned seed;
  int unsigned rng_state;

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
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    end
    if (error_count == 200) begin
      $display("INFO stopping after 200 errors");
      end_run();
    end
  endfunction

  // Draw from the bench's own generator, seeded by +seed
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Core configuration in force, as the bench programmed it
  int grid_bins_x;
  int grid_bins_y;
  int grid_phase_x;
  int grid_phase_y;
  int tile_mask;

  function automatic bit bin_held(int bx, int by);
    int width;
    int index;
    if ((bx % 2) != grid_phase_x || (by % 2) != grid_phase_y) return 0;
    if (bx >= grid_bins_x || by >= grid_bins_y) return 0;
    width = (grid_bins_x + 1 - grid_phase_x) >> 1;
    index = (by >> 1) * width + (bx >> 1);
    return index < 1024;
  endfunction

  function automatic bit replay_is_error(logic [15:0] bin);
    if (bin[15:14] != 2'b00) return 1;
    return !bin_held(int'(bin[6:0]), int'(bin[13:7]));
  endfunction

  function automatic int bin_key(int bx, int by);
    /* verilator no_inline_task */
    return by * 128 + bx;
  endfunction

  // Scoreboard tables
  int prim_count;
  int done_bound;
  int tag_next;
  int rec_prim[$];
  int rec_bin[$];
  int rec_box[$];
  int rec_stamps[$];
  int rec_state[$];
  int rec_next[$];
  int rec_index[$];
  int rec_taken[$];
  int rec_tile[$];
  int rec_tag[$];
  logic [63:0] rec_mask[$];
  int rec_lookup[int];
  int bin_head[BIN_KEYS];
  int bin_tail[BIN_KEYS];
  int bin_appended[BIN_KEYS];
  int bin_waiting[BIN_KEYS];
  int cmd_bin[$];
  int cmd_error[$];
  int cmd_bound[$];
  int tile_record[TILES];
  int tile_bin_index[int];
  int tile_records_taken[TILES];

  // Expected counters since the last core reset
  int expect_primitives;
  int expect_written;
  int expect_culled;
  int expect_dropped;
  int expect_replays;
  int expect_read;
  longint stamp_cycles;
  longint reset_cycles;
  int written_through[int];
  int culled_through[int];
  int dropped_through[int];

  // Totals since the start of the run
  longint stamp_total;
  longint replay_total;
  longint prim_total;
  longint done_total;
  int store_full_cycles;
  bit store_full_seen;

  // First primitive of the present core reset epoch
  int epoch_first_prim;

  // Clear the scoreboard for a core reset
  function automatic void scoreboard_reset();
    /* verilator unroll_disable */ for (int rid = 0; rid < rec_state.size(); rid++) begin
      if (rec_state[rid] == STATE_WAITING || rec_state[rid] == STATE_REPLAYING) rec_state[rid] = STATE_DISCARDED;
    end
    rec_lookup.delete();
    /* verilator unroll_disable */ for (int key = 0; key < BIN_KEYS; key++) begin
      bin_head[key] = -1;
      bin_tail[key] = -1;
      bin_appended[key] = 0;
      bin_waiting[key] = 0;
    end
    cmd_bin.delete();
    cmd_error.delete();
    cmd_bound.delete();
    /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
      tile_record[k] = -1;
      tile_records_taken[k] = 0;
    end
    tile_bin_index.delete();
    done_bound = prim_count;
    epoch_first_prim = prim_count;
    expect_primitives = 0;
    expect_written = 0;
    expect_culled = 0;
    expect_dropped = 0;
    expect_replays = 0;
    expect_read = 0;
    stamp_cycles = 0;
    reset_cycles = 0;
  endfunction

  // Append one expected record
  function automatic void add_record(int prim, logic [319:0] word, int bx, int by);
    int rid;
    int key;
    int lookup;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    void'(clip_box(word, bx, by, x_min, x_max, y_min, y_max));
    rid = rec_prim.size();
    key = bin_key(bx, by);
    rec_prim.push_back(prim);
    rec_bin.push_back(key);
    rec_box.push_back(x_min | (x_max << 2) | (y_min << 4) | (y_max << 6));
    rec_stamps.push_back((x_max - x_min + 1) * (y_max - y_min + 1));
    rec_state.push_back(STATE_WAITING);
    rec_next.push_back(-1);
    rec_index.push_back(bin_appended[key]);
    rec_taken.push_back(0);
    rec_tile.push_back(-1);
    rec_tag.push_back(prim_tag(word));
    /* verilator unroll_disable */ for (int i = 0; i < 16; i++) begin
      int column;
      int row;
      column = x_min + i % (x_max - x_min + 1);
      row = y_min + i / (x_max - x_min + 1);
      if (row <= y_max) rec_mask.push_back(stamp_mask(word, bx, by, column, row));
      else rec_mask.push_back('0);
    end
    if (bin_tail[key] >= 0) rec_next[bin_tail[key]] = rid;
    else bin_head[key] = rid;
    bin_tail[key] = rid;
    bin_appended[key]++;
    bin_waiting[key]++;
    lookup = prim_tag(word) * BIN_KEYS + key;
    if (rec_lookup.exists(lookup)) begin
      if (rec_state[rec_lookup[lookup]] == STATE_WAITING || rec_state[rec_lookup[lookup]] == STATE_REPLAYING) begin
        fail($sformatf("bench: tag %0d reused in bin %0d while a record is open", prim_tag(word), key));
      end
    end
    rec_lookup[lookup] = rid;
    expect_written++;
  endfunction

  // Visit the bin_total of an accepted primitive
  function automatic void scoreboard_primitive(logic [319:0] word, bit discard);
    int prim;
    int records;
    prim = prim_count;
    prim_count++;
    if (discard) return;
    expect_primitives++;
    records = 0;
    /* verilator unroll_disable */ for (int by = int'(word[273:267]); by <= int'(word[280:274]); by++) begin
      /* verilator unroll_disable */ for (int bx = int'(word[259:253]); bx <= int'(word[266:260]); bx++) begin
        if (bin_held(bx, by)) begin
          if (bin_culled(word, bx, by)) begin
            expect_culled++;
          end
          else begin
            add_record(prim, word, bx, by);
            records++;
          end
        end
      end
    end
    if (records == 0) expect_dropped++;
    written_through[prim] = expect_written;
    culled_through[prim] = expect_culled;
    dropped_through[prim] = expect_dropped;
  endfunction

  function automatic void scoreboard_replay(logic [15:0] bin);
    cmd_bin.push_back(int'(bin));
    cmd_error.push_back(int'(replay_is_error(bin)));
    cmd_bound.push_back(done_bound);
    expect_replays++;
  endfunction

  function automatic bit command_open(int bin);
    /* verilator unroll_disable */ foreach (cmd_bin[i]) begin
      if (cmd_bin[i] == bin && cmd_error[i] == 0) return 1;
    end
    return 0;
  endfunction

  // Check one coverage transfer
  function automatic void scoreboard_stamp(int k, logic [63:0] mask, logic [15:0] tag, logic [19:0] pos);
    int rid;
    int lookup;
    int index;
    int x_min;
    int x_max;
    int y_min;
    int row;
    int column;
    rid = tile_record[k];
    if (rid >= 0) begin
      if (rec_tag[rid] != int'(tag) || rec_bin[rid] != int'(pos[19:4])) begin
        fail($sformatf("cov port %0d: record tag %0d bin 0x%04h cut short after %0d of %0d stamps, got tag %0d pos 0x%05h",
                       k, rec_tag[rid], rec_bin[rid], rec_taken[rid], rec_stamps[rid], tag, pos));
        tile_record[k] = -1;
        rid = -1;
      end
    end
    if (rid < 0) begin
      lookup = int'(tag) * BIN_KEYS + int'(pos[17:4]);
      if (pos[19:18] != 2'b00 || !rec_lookup.exists(lookup)) begin
        fail($sformatf("cov port %0d: unexpected coverage tag %0d pos 0x%05h mask %016h (no such record)", k, tag, pos, mask));
        return;
      end
      rid = rec_lookup[lookup];
      if (rec_state[rid] != STATE_WAITING) begin
        fail($sformatf("cov port %0d: record tag %0d bin 0x%04h replayed again (state %0d)", k, tag, rec_bin[rid], rec_state[rid]));
        return;
      end
      if (!command_open(rec_bin[rid])) begin
        fail($sformatf("cov port %0d: record tag %0d bin 0x%04h replayed with no command for its bin in flight", k, tag, rec_bin[rid]));
      end
      if (((tile_mask >> k) & 1) == 0) begin
        fail($sformatf("cov port %0d: record tag %0d started on a disabled tile (TILE_ENABLE 0x%02h)", k, tag, tile_mask));
      end
      if (tile_bin_index.exists(k * BIN_KEYS + rec_bin[rid])) begin
        if (tile_bin_index[k * BIN_KEYS + rec_bin[rid]] >= rec_index[rid]) begin
          fail($sformatf("cov port %0d: bin 0x%04h record %0d came after record %0d on one tile", k, rec_bin[rid],
                         rec_index[rid], tile_bin_index[k * BIN_KEYS + rec_bin[rid]]));
        end
      end
      tile_bin_index[k * BIN_KEYS + rec_bin[rid]] = rec_index[rid];
      rec_state[rid] = STATE_REPLAYING;
      rec_tile[rid] = k;
      tile_record[k] = rid;
      tile_records_taken[k]++;
      bin_waiting[rec_bin[rid]]--;
      expect_read++;
    end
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
      fail($sformatf("cov port %0d: tag %0d bin 0x%04h stamp column %0d row %0d mask %016h, expected %016h (differs %016h)",
                     k, tag, rec_bin[rid], column, row, mask, rec_mask[16 * rid + index], mask ^ rec_mask[16 * rid + index]));
    end
    rec_taken[rid]++;
    if (rec_taken[rid] == rec_stamps[rid]) begin
      rec_state[rid] = STATE_REPLAYED;
      tile_record[k] = -1;
    end
  endfunction

  // Check one completion
  function automatic void scoreboard_done(logic [15:0] bin, logic error);
    int expect_bin;
    int expect_error;
    int bound;
    bit later;
    int rid;
    if (cmd_bin.size() == 0) begin
      fail($sformatf("replay_done: completion of bin 0x%04h with no command outstanding", bin));
      return;
    end
    expect_bin = cmd_bin.pop_front();
    expect_error = cmd_error.pop_front();
    bound = cmd_bound.pop_front();
    if (int'(bin) != expect_bin) begin
      fail($sformatf("replay_done: bin 0x%04h, expected 0x%04h (command order)", bin, expect_bin));
    end
    if (int'(error) != expect_error) begin
      fail($sformatf("replay_done: bin 0x%04h error %0d, expected %0d", bin, error, expect_error));
    end
    if (expect_error != 0) return;
    later = command_open(expect_bin);
    rid = bin_head[expect_bin & 16'h3fff];
    while (rid >= 0) begin
      if (rec_prim[rid] < bound && rec_state[rid] != STATE_REPLAYED) begin
        fail($sformatf("replay_done: bin 0x%04h completed but record tag %0d (binned before the command) has %0d of %0d stamps",
                       expect_bin, rec_tag[rid], rec_taken[rid], rec_stamps[rid]));
      end
      else if (!later && rec_state[rid] == STATE_REPLAYING) begin
        fail($sformatf("replay_done: bin 0x%04h completed while record tag %0d is still being replayed (%0d of %0d stamps)",
                       expect_bin, rec_tag[rid], rec_taken[rid], rec_stamps[rid]));
      end
      rid = rec_next[rid];
    end
  endfunction

  // Monitor state
  bit prim_fire;
  bit replay_fire;
  bit done_fire;
  logic [7:0] cov_fire;
  int core_fall_edges;
  int core_rise_edges;
  bit checks_armed;
  int prims_since_reset;
  int replays_since_reset;
  int window_prims;
  int window_replays;
  int window_prim_edges;
  int window_replay_edges;
  int window_prim_ready;
  int window_replay_ready;
  int ready_check_edge;
  real core_fall_ns;
  real edge_one_ns;

  // Note the time of each fall of core_rst_n
  always @(core_rst_n) begin
    if (core_rst_n === 1'b0) core_fall_ns = $realtime;
  end

  bit prev_in_reset;
  bit prev_prim_valid;
  bit prev_prim_fire;
  logic [319:0] prev_prim_data;
  bit prev_replay_valid;
  bit prev_replay_fire;
  logic [15:0] prev_replay_bin;
  bit prev_done_valid;
  bit prev_done_ready;
  logic [15:0] prev_done_bin;
  logic prev_done_error;
  logic [7:0] prev_cov_valid;
  logic [7:0] prev_cov_ready;
  logic [511:0] prev_cov_mask;
  logic [127:0] prev_cov_tag;
  logic [159:0] prev_cov_pos;

  // Sample the core ports at every rising edge
  always @(posedge core_clk) begin
    bit in_window;
    bit any_stamp;
    cycle++;
    prim_fire = prim_valid && prim_ready;
    replay_fire = replay_valid && replay_ready;
    done_fire = replay_done_valid && replay_done_ready;
    cov_fire = cov_valid & cov_ready;

    // Track the core reset
    if (core_rst_n !== 1'b1) begin
      core_fall_edges++;
      core_rise_edges = 0;
    end
    else if (core_fall_edges > 0) begin
      core_fall_edges = 0;
      core_rise_edges = 1;
    end
    else if (core_rise_edges > 0 && core_rise_edges < 1000000) begin
      core_rise_edges++;
    end
    if (core_fall_edges == 6) begin
      scoreboard_reset();
      prims_since_reset = 0;
      replays_since_reset = 0;
      checks_armed = 1;
    end

    // Take no transfer before the first core reset has acted, since the design starts from a random state
    if (!checks_armed) begin
      prim_fire = 0;
      replay_fire = 0;
      done_fire = 0;
      cov_fire = '0;
    end
    in_window = core_fall_edges >= 1 && core_fall_edges <= 5;
    if (core_fall_edges == 1) begin
      window_prims = 0;
      window_replays = 0;
      window_prim_edges = 0;
      window_replay_edges = 0;
      window_prim_ready = 0;
      window_replay_ready = 0;
      edge_one_ns = $realtime;
    end

    // Allow the late case, in which the fall meets edge 1 and the synchronized reset asserts after edge 3
    if (core_fall_edges == 2) ready_check_edge = (core_fall_ns == edge_one_ns) ? 4 : 3;

    if (in_window && prim_fire) window_prims++;
    if (in_window && replay_fire) window_replays++;

    // Note the readies and transfers at each edge of the window
    if (in_window) begin
      if (prim_ready === 1'b1) window_prim_ready |= 1 << core_fall_edges;
      if (replay_ready === 1'b1) window_replay_ready |= 1 << core_fall_edges;
      if (prim_fire) window_prim_edges |= 1 << core_fall_edges;
      if (replay_fire) window_replay_edges |= 1 << core_fall_edges;
    end
    if (core_rst_n === 1'b1) reset_cycles++;

    // Check the readies from the third edge of a core reset, once the synchronized reset is asserted
    // The first reset is judged only from its sixth edge, since the design starts from a random state.
    if (core_fall_edges >= ready_check_edge && (checks_armed || core_fall_edges >= 6)) begin
      if (prim_ready !== 1'b0 || replay_ready !== 1'b0) begin
        fail($sformatf("reset: prim_ready %b replay_ready %b on edge %0d of core reset, with the synchronized reset asserted",
                       prim_ready, replay_ready, core_fall_edges));
      end
    end

    // Check the other outputs from the sixth edge of a core reset, and the readies during the clear
    if (core_fall_edges >= 6) begin
      if (cov_valid !== 8'h00 || replay_done_valid !== 1'b0) begin
        fail($sformatf("reset: cov_valid %b replay_done_valid %b on edge %0d of core reset", cov_valid, replay_done_valid, core_fall_edges));
      end
    end
    if (core_rise_edges >= 1 && core_rise_edges <= 128 && (prim_ready !== 1'b0 || replay_ready !== 1'b0)) begin
      fail($sformatf("reset: prim_ready %b replay_ready %b on edge %0d after core_rst_n rose, during the bin table clear",
                     prim_ready, replay_ready, core_rise_edges));
    end
    if (checks_armed && core_fall_edges == 0 && replays_since_reset == 0) begin
      if (cov_valid !== 8'h00 || replay_done_valid !== 1'b0) begin
        fail($sformatf("reset: stale output after reset, cov_valid %b replay_done_valid %b", cov_valid, replay_done_valid));
      end
    end
    if (checks_armed && (core_fall_edges >= 6 || (core_fall_edges == 0 && prims_since_reset == 0))) begin
      if (replay_binned !== 1'b1 || replay_store_full !== 1'b0) begin
        fail($sformatf("reset: replay_binned %b replay_store_full %b with no primitive since reset", replay_binned, replay_store_full));
      end
    end

    // Check control outputs for unknown values
    if (checks_armed) begin
      if ($isunknown({prim_ready, replay_ready, replay_done_valid, replay_binned, replay_store_full, cov_valid})) begin
        fail($sformatf("unknown control output: prim_ready %b replay_ready %b replay_done_valid %b replay_binned %b replay_store_full %b cov_valid %b",
                       prim_ready, replay_ready, replay_done_valid, replay_binned, replay_store_full, cov_valid));
      end
      if (replay_done_valid === 1'b1 && $isunknown({replay_done_bin, replay_done_error})) begin
        fail("unknown completion payload");
      end
      /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
        if (cov_valid[k] === 1'b1 && $isunknown({cov_mask[64 * k +: 64], cov_tag[16 * k +: 16], cov_pos[20 * k +: 20]})) begin
          fail($sformatf("cov port %0d: unknown payload", k));
        end
      end
    end

    // Check the handshake rules
    if (checks_armed && core_fall_edges == 0 && !prev_in_reset) begin
      /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
        if (prev_cov_valid[k] && !prev_cov_ready[k]) begin
          if (cov_valid[k] !== 1'b1) begin
            fail($sformatf("cov port %0d: cov_valid fell without a transfer", k));
          end
          else if (cov_mask[64 * k +: 64] !== prev_cov_mask[64 * k +: 64] || cov_tag[16 * k +: 16] !== prev_cov_tag[16 * k +: 16] ||
                   cov_pos[20 * k +: 20] !== prev_cov_pos[20 * k +: 20]) begin
            fail($sformatf("cov port %0d: payload changed while cov_ready was low", k));
          end
        end
      end
      if (prev_done_valid && !prev_done_ready) begin
        if (replay_done_valid !== 1'b1) fail("replay_done: valid fell without a transfer");
        else if (replay_done_bin !== prev_done_bin || replay_done_error !== prev_done_error) fail("replay_done: payload changed while ready was low");
      end
      if (prev_prim_fire && replay_binned === 1'b1) begin
        fail("replay_binned high in the cycle after a primitive transfer");
      end
    end
    if (prev_prim_valid && !prev_prim_fire && (!prim_valid || prim_data !== prev_prim_data)) fail("bench: prim_valid or prim_data changed before the transfer");
    if (prev_replay_valid && !prev_replay_fire && (!replay_valid || replay_bin !== prev_replay_bin)) fail("bench: replay_valid or replay_bin changed before the transfer");

    // Note what replay_binned says about earlier primitives
    if (checks_armed && core_fall_edges == 0 && replay_binned === 1'b1) done_bound = prim_count;
    if (checks_armed && replay_store_full === 1'b1) begin
      store_full_cycles++;
      store_full_seen = 1;
    end
    else begin
      store_full_cycles = 0;
    end

    // Take the transfers of this edge
    if (replay_fire) begin
      replay_total++;
      if (!in_window) begin
        scoreboard_replay(replay_bin);
        replays_since_reset++;
      end
    end
    if (prim_fire) begin
      prim_total++;
      scoreboard_primitive(prim_data, in_window);
      if (!in_window) prims_since_reset++;
    end
    any_stamp = 0;
    /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
      if (cov_fire[k]) begin
        scoreboard_stamp(k, cov_mask[64 * k +: 64], cov_tag[16 * k +: 16], cov_pos[20 * k +: 20]);
        stamp_total++;
        any_stamp = 1;
      end
    end
    if (any_stamp) stamp_cycles++;
    if (done_fire) begin
      done_total++;
      scoreboard_done(replay_done_bin, replay_done_error);
    end

    // Hold the commands between transfer and completion to 32
    if (cmd_bin.size() > 32) begin
      fail($sformatf("replay: %0d commands between transfer and completion, at most 32 allowed", cmd_bin.size()));
    end

    // Keep this edge for the next one
    prev_in_reset = (core_fall_edges != 0);
    prev_prim_valid = prim_valid;
    prev_prim_fire = prim_fire;
    prev_prim_data = prim_data;
    prev_replay_valid = replay_valid;
    prev_replay_fire = replay_fire;
    prev_replay_bin = replay_bin;
    prev_done_valid = replay_done_valid;
    prev_done_ready = replay_done_ready;
    prev_done_bin = replay_done_bin;
    prev_done_error = replay_done_error;
    prev_cov_valid = cov_valid;
    prev_cov_ready = cov_ready;
    prev_cov_mask = cov_mask;
    prev_cov_tag = cov_tag;
    prev_cov_pos = cov_pos;
  end

  // Drivers of the core ports, on the falling edge
  logic [319:0] prim_queue[$];
  logic [15:0] replay_queue[$];
  int prim_pause;
  int replay_pause;
  int cov_ready_percent;
  bit [7:0] cov_hold;
  int done_ready_percent;

  // Skip the falling edge that a clock starting high makes at time 0, so that the draws do not depend on the start state
  always @(negedge core_clk) begin
    if (cycle > 0) begin
      if (prim_valid && prim_fire) begin
        prim_valid = 0;
        prim_fire = 0;
      end
      if (!prim_valid && prim_queue.size() > 0 && !random_percent(prim_pause)) begin
        prim_data = prim_queue.pop_front();
        prim_valid = 1;
      end
      if (replay_valid && replay_fire) begin
        replay_valid = 0;
        replay_fire = 0;
      end
      if (!replay_valid && replay_queue.size() > 0 && !random_percent(replay_pause)) begin
        replay_bin = replay_queue.pop_front();
        replay_valid = 1;
      end
      /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
        cov_ready[k] = random_percent(cov_ready_percent) && !cov_hold[k];
      end
      replay_done_ready = random_percent(done_ready_percent);
    end
  end

  // Check the APB outputs at every rising edge of apb_clk
  int apb_fall_edges;
  int apb_rise_edges;
  bit apb_armed;

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_fall_edges++;
      apb_rise_edges = 0;
      if (apb_fall_edges >= 4) apb_armed = 1;
    end
    else if (apb_fall_edges > 0) begin
      if (apb_fall_edges < 4) fail($sformatf("bench: apb_rst_n held low for %0d apb_clk edges, at least 4 required", apb_fall_edges));
      apb_fall_edges = 0;
      apb_rise_edges = 1;
    end
    else if (apb_rise_edges > 0 && apb_rise_edges < 1000000) begin
      apb_rise_edges++;
    end
    if (apb_fall_edges >= 4 && apb_pready !== 1'b0) fail($sformatf("reset: apb_pready %b during APB reset", apb_pready));
    if (apb_rise_edges == 1 && apb_pready !== 1'b0) fail("reset: apb_pready high in the first cycle after apb_rst_n rose");
    if (apb_armed && $isunknown({apb_pready, apb_pslverr})) fail("unknown APB control output");
    if (apb_armed && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) fail("unknown APB read data");
  end

  // Bench counts at the completion edge of the last APB access
  longint mark_low[8];
  longint mark_reset_cycles;
  longint mark_stamp_cycles;

  // Lower bounds on the eight counters from the bench's counts so far
  // Binning counts come from the primitives that replay_binned showed finished, in this core reset epoch.
  function automatic void counts_low(output longint low[8]);
    int last;
    last = done_bound - 1;
    low[0] = expect_primitives;
    low[1] = (last >= epoch_first_prim && written_through.exists(last)) ? written_through[last] : 0;
    low[2] = (last >= epoch_first_prim && culled_through.exists(last)) ? culled_through[last] : 0;
    low[3] = (last >= epoch_first_prim && dropped_through.exists(last)) ? dropped_through[last] : 0;
    low[4] = expect_replays;
    low[5] = expect_read;
    low[6] = 128;
    low[7] = stamp_cycles;
  endfunction

  // Upper bounds on the eight counters from the bench's counts so far
  function automatic void counts_high(output longint high[8]);
    high[0] = expect_primitives;
    high[1] = expect_written;
    high[2] = expect_culled;
    high[3] = expect_dropped;
    high[4] = expect_replays;
    high[5] = expect_written;
    high[6] = reset_cycles + 2;
    high[7] = reset_cycles + 2;
  endfunction

  function automatic void take_marks();
    counts_low(mark_low);
    mark_reset_cycles = reset_cycles;
    mark_stamp_cycles = stamp_cycles;
  endfunction

  // APB requests from the tests
  bit apb_stall_allowed;
  bit apb_request;
  bit apb_request_write;
  bit apb_request_now;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_reply_done;
  logic [31:0] apb_reply_data;
  logic apb_reply_error;
  real apb_reply_ns;

  // Serve APB requests one at a time
  initial begin
    int waits;
    apb_request = 0;
    apb_reply_done = 0;
    forever begin
      wait (apb_request);
      if (!apb_request_now) @(negedge apb_clk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(negedge apb_clk);
      apb_penable = 1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 40) begin
          fail($sformatf("APB: access to 0x%03h never completed", apb_request_address));
          break;
        end
      end
      apb_reply_data = apb_prdata;
      apb_reply_error = apb_pslverr;
      apb_reply_ns = $realtime;
      take_marks();
      if (waits > 0 && !apb_stall_allowed) fail($sformatf("APB: access to 0x%03h stalled %0d cycles", apb_request_address, waits));
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
      apb_reply_done = 1;
    end
  end

  // Tests, as class methods so that the simulator compiles each one once
  class bench_tests;

    // Run one APB3 transfer; start_now begins the setup phase at once, on a falling edge
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output logic error, input bit start_now = 0);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_now = start_now;
      apb_reply_done = 0;
      apb_request = 1;
      wait (apb_reply_done);
      read_data = apb_reply_data;
      error = apb_reply_error;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      apb_access(1, address, data, unused, error);
      if (error !== 1'b0) fail($sformatf("APB: write of 0x%08h to 0x%03h set pslverr", data, address));
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(0, address, 32'h0, data, error);
      if (error !== 1'b0) fail($sformatf("APB: read of 0x%03h set pslverr", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] data;
      read_register(address, data);
      if (data !== value) fail($sformatf("APB: register 0x%03h reads 0x%08h, expected 0x%08h", address, data, value));
    endtask

    // Step the test on core_clk, just after the monitor
    task tick();
      @(posedge core_clk);
      #0.05;
    endtask

    task wait_cycles(input int count);
      /* verilator unroll_disable */ repeat (count) tick();
    endtask

    task wait_binned(input int limit = 30000);
      int waited;
      waited = 0;
      while (prim_queue.size() != 0 || prim_valid || done_bound != prim_count) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout: replay_binned not seen after the last primitive (%0d queued, %0d accepted, %0d records expected, store_full %b)",
                         prim_queue.size(), prim_count, expect_written, replay_store_full));
          end_run();
        end
      end
    endtask

    function bit tiles_quiet();
      /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
        if (tile_record[k] >= 0) return 0;
      end
      return 1;
    endfunction

    task wait_quiet(input int limit = 30000);
      int waited;
      wait_binned(limit);
      waited = 0;
      while (replay_queue.size() != 0 || replay_valid || cmd_bin.size() != 0 || !tiles_quiet()) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout: %0d commands not completed (%0d queued)", cmd_bin.size(), replay_queue.size()));
          end_run();
        end
      end
      wait_cycles(20);
    endtask

    // Replay every bin that holds records
    task replay_waiting();
      /* verilator unroll_disable */ for (int key = 0; key < BIN_KEYS; key++) begin
        if (bin_waiting[key] > 0) replay_queue.push_back(16'(key));
      end
    endtask

    task check_all_replayed();
      int missing;
      missing = 0;
      /* verilator unroll_disable */ for (int rid = 0; rid < rec_state.size(); rid++) begin
        if (rec_state[rid] == STATE_WAITING || rec_state[rid] == STATE_REPLAYING) begin
          missing++;
          if (missing <= 5) fail($sformatf("record tag %0d bin 0x%04h never replayed (%0d of %0d stamps)", rec_tag[rid], rec_bin[rid], rec_taken[rid], rec_stamps[rid]));
        end
      end
      if (missing > 0) fail($sformatf("%0d records never replayed", missing));
    endtask

    // Primitive builders
    function int new_tag();
      int tag;
      tag = tag_next;
      tag_next = (tag_next + 1) & 16'hffff;
      return tag;
    endfunction

    // Half of bin (bx, by) split along its diagonal, with the whole bin as its box
    function logic [319:0] bin_triangle(int bx, int by, int half);
      return tagged_bin_triangle(bx, by, half, new_tag());
    endfunction

    function logic [319:0] tagged_bin_triangle(int bx, int by, int half, int tag);
      longint x0;
      longint y0;
      longint x1;
      longint y1;
      x0 = 4096 * longint'(bx);
      y0 = 4096 * longint'(by);
      x1 = x0 + 4096;
      y1 = y0 + 4096;
      if (half == 0) return set_ranges(make_triangle(x0, y0, x1, y0, x0, y1, tag), bx, bx, by, by, 4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3);
      return set_ranges(make_triangle(x1, y0, x1, y1, x0, y1, tag), bx, bx, by, by, 4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3);
    endfunction

    // Random triangle around a point, of a given spread in pixels
    function logic [319:0] random_triangle(longint centre_x, longint centre_y, int spread, longint limit_x, longint limit_y);
      longint xs[3];
      longint ys[3];
      logic [319:0] word;
      /* verilator unroll_disable */ for (int attempt = 0; attempt < 20; attempt++) begin
        /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
          xs[i] = centre_x + longint'(random_range(-128 * spread, 128 * spread));
          ys[i] = centre_y + longint'(random_range(-128 * spread, 128 * spread));
          if (random_percent(20)) xs[i] = (xs[i] / 64) * 64;
          if (random_percent(20)) ys[i] = (ys[i] / 64) * 64;
          if (xs[i] < 0) xs[i] = 0;
          if (ys[i] < 0) ys[i] = 0;
          if (xs[i] > limit_x) xs[i] = limit_x;
          if (ys[i] > limit_y) ys[i] = limit_y;
        end
        if (triangle_fits(xs[0], ys[0], xs[1], ys[1], xs[2], ys[2])) break;
      end
      return make_triangle(xs[0], ys[0], xs[1], ys[1], xs[2], ys[2], new_tag());
    endfunction

    // Reset both domains and bring the core up
    task reset_both();
      core_rst_n = 0;
      apb_rst_n = 0;
      wait_cycles(20);

      // Hold the APB reset for at least 4 apb_clk cycles
      /* verilator unroll_disable */ repeat (4) @(negedge apb_clk);
      apb_rst_n = 1;
      @(negedge core_clk);
      core_rst_n = 1;
      wait_core_ready();
    endtask

    task wait_core_ready();
      int waited;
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

    task replay_bin_xy(input int bx, input int by);
      replay_queue.push_back(16'(bin_key(bx, by)));
    endtask

    // Replay a bin that holds records, starting the search at a random bin
    task replay_some_waiting();
      int start;
      start = random_range(0, BIN_KEYS - 1);
      /* verilator unroll_disable */ for (int offset = 0; offset < BIN_KEYS; offset++) begin
        if (bin_waiting[(start + offset) % BIN_KEYS] > 0) begin
          replay_queue.push_back(16'((start + offset) % BIN_KEYS));
          return;
        end
      end
    endtask

    // Replay everything and check that every record came back
    task drain(input string where);
      wait_binned();
      replay_waiting();
      wait_quiet();
      check_all_replayed();
      $display("INFO %s drained: %0d records so far, %0d stamps, %0d completions", where, rec_state.size(), stamp_total, done_total);
    endtask

    // Set the core_clk period, changing it between edges
    task set_core_period(input real period);
      @(negedge core_clk);
      core_high_ns = $floor(period * 500.0) / 1000.0;
      core_low_ns = period - core_high_ns;
    endtask


    // Accounting of the readings since the last core reset
    // base_sum holds the sum of the readings taken with the bit at 1. A reading returns the events
    // since the last copy edge at which the core held the bit at 1, so each reading is checked as
    // base_sum plus its value against the bench's counts at its SNAPSHOT write and at the STATUS
    // read that showed bit 1 clear.
    longint base_sum[8];
    longint base_write_cycles;
    longint base_status_stamps;
    longint group_low[8];
    longint group_write_cycles;
    longint group_stamps;
    longint last_value[8];
    bit since_unclear;
    longint unclear_value[8];
    int readings;
    int clearing_readings;
    bit core_clear;
    real core_period;
    bit traffic_on;
    bit hold_primitives;
    bit traffic_running;
    int traffic_gap;

    // Start the accounting of a core reset epoch
    function void start_epoch();
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) base_sum[i] = 0;
      base_write_cycles = 0;
      base_status_stamps = 0;
      since_unclear = 0;
    endfunction

    // Write SNAPSHOT; the first write of a snapshot sets the lower bounds of its reading
    task snapshot_write(input bit start_now, input bit joins = 0);
      logic [31:0] unused;
      logic error;
      apb_access(1, REG_SNAPSHOT, 32'(readings), unused, error, start_now);
      if (error !== 1'b0) fail("APB: write to SNAPSHOT set pslverr");
      if (!joins) begin
        /* verilator unroll_disable */ for (int i = 0; i < 8; i++) group_low[i] = mark_low[i];
        group_write_cycles = mark_reset_cycles;
        group_stamps = mark_stamp_cycles;
      end
    endtask

    // Wait for STATUS[1] to read 0, allowing the crossing at the present core_clk period
    task snapshot_wait(input string where);
      logic [31:0] status;
      real start_ns;
      start_ns = $realtime;
      forever begin
        read_register(REG_STATUS, status);
        if (status[1] === 1'b0) break;
        if ($realtime > start_ns + 3.0 * (140.0 * core_period + 40.0) + 200.0) begin
          fail($sformatf("%s: STATUS 0x%08h, snapshot still pending %0.1f ns after the write", where, status, $realtime - start_ns));
          break;
        end
      end
    endtask

    // Read the counters and check them as a reading taken with the bit at clear
    task check_reading(input bit clear, input string where);
      longint high[8];
      longint value[8];
      longint span;
      longint status_stamps;
      logic [31:0] data;
      string names[8];
      names = '{"PRIMITIVES", "RECORDS_WRITTEN", "BINS_CULLED", "PRIMITIVES_DROPPED", "REPLAYS", "RECORDS_READ", "TABLE_ACCESSES", "TILE_CLOCK_CYCLES"};
      counts_high(high);
      status_stamps = stamp_cycles;
      span = reset_cycles - base_write_cycles + 2;
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        read_register(REG_COUNTERS + 12'(4 * i), data);
        value[i] = longint'(data);
        last_value[i] = value[i];
      end
      readings++;
      $display("INFO reading %0d (%s, bit %0d): %0d %0d %0d %0d %0d %0d %0d %0d", readings, where, clear, value[0], value[1], value[2],
               value[3], value[4], value[5], value[6], value[7]);

      // Check the sum so far against the counts at the write and at completion
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (base_sum[i] + value[i] < group_low[i] || base_sum[i] + value[i] > high[i]) begin
          fail($sformatf("%s: %s reads %0d, so the readings add up to %0d, outside %0d to %0d from the bench's counts at the SNAPSHOT write and at completion",
                         where, names[i], value[i], base_sum[i] + value[i], group_low[i], high[i]));
        end
      end

      // Bound the cycle counters by the cycles since the last clearing write
      if (value[6] > span) fail($sformatf("%s: TABLE_ACCESSES reads %0d, above the %0d cycles since the last clearing SNAPSHOT write", where, value[6], span));
      if (value[7] > span) fail($sformatf("%s: TILE_CLOCK_CYCLES reads %0d, above the %0d cycles since the last clearing SNAPSHOT write", where, value[7], span));
      if (value[7] < group_stamps - base_status_stamps) begin
        fail($sformatf("%s: TILE_CLOCK_CYCLES reads %0d, below the %0d cycles with a coverage transfer between the last clearing reading and the write",
                       where, value[7], group_stamps - base_status_stamps));
      end
      // Find the events of a reading taken with the bit at 0 again in the next one
      if (since_unclear) begin
        /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
          if (value[i] < unclear_value[i]) begin
            fail($sformatf("%s: %s reads %0d, below the %0d of the reading taken with the bit at 0 before it, which restarts nothing",
                           where, names[i], value[i], unclear_value[i]));
          end
        end
      end
      since_unclear = !clear;
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) unclear_value[i] = value[i];
      if (clear) begin
        /* verilator unroll_disable */ for (int i = 0; i < 8; i++) base_sum[i] += value[i];
        base_write_cycles = group_write_cycles;
        base_status_stamps = status_stamps;
        clearing_readings++;
      end
    endtask

    // Take one reading: write SNAPSHOT, wait for STATUS[1] to clear, read and check
    task take_reading(input string where);
      snapshot_write(0);
      snapshot_wait(where);
      check_reading(core_clear, where);
    endtask

    // Wait until STATUS reads 0 in bits 0 and 1
    task wait_status_idle(input string where);
      logic [31:0] status;
      real start_ns;
      start_ns = $realtime;
      forever begin
        read_register(REG_STATUS, status);
        if (status[1:0] === 2'b00) break;
        if ($realtime > start_ns + 3.0 * (140.0 * core_period + 40.0) + 200.0) begin
          fail($sformatf("%s: STATUS 0x%08h, transfer still pending %0.1f ns on", where, status, $realtime - start_ns));
          break;
        end
      end
    endtask

    // Change CONTROL[2] while STATUS reads 0 in bits 0 and 1, waiting for it to land when asked
    task set_clear(input bit clear, input bit wait_landed, input string where);
      wait_status_idle(where);
      write_register(REG_CONTROL, clear ? 32'h7 : 32'h3);
      core_clear = clear;
      if (wait_landed) wait_status_idle(where);
    endtask

    // Offer primitives and replays until traffic_on falls
    // A mix of small random triangles over a 5x5 bin range (records and culls), bin-sized
    // triangles of 16 stamps, primitives on bins of other slices (dropped), primitives whose
    // owned bins are all culled, error replays and replays of empty bins.
    task run_traffic();
      int relief;
      traffic_running = 1;
      while (traffic_on) begin
        int kind;
        int bx;
        int by;
        logic [319:0] word;
        kind = random_range(0, 9);
        bx = 2 * random_range(2, 27);
        by = 2 * random_range(2, 27);
        if (kind < 5) begin
          word = random_triangle(4096 * longint'(bx) + 2048, 4096 * longint'(by) + 2048, 24, 524287, 524287);
          word = set_ranges(word, bx - 2, bx + 2, by - 2, by + 2, 4 * bx - 8, 4 * bx + 11, 4 * by - 8, 4 * by + 11);
        end
        else if (kind < 8) begin
          word = bin_triangle(bx, by, kind % 2);
        end
        else if (kind == 8) begin
          word = bin_triangle(bx + 1, by, 0);
        end
        else begin
          word = set_ranges(bin_triangle(bx, by, 0), bx + 2, bx + 2, by, by, 4 * bx + 8, 4 * bx + 11, 4 * by, 4 * by + 3);
        end
        if (!hold_primitives) prim_queue.push_back(word);
        if (random_percent(30)) replay_some_waiting();
        if (random_percent(3)) replay_queue.push_back(16'h8000 | 16'(random_range(0, 16383)));
        if (random_percent(3)) replay_bin_xy(2 * random_range(0, 31), 2 * random_range(0, 31));

        // Pace the offers and relieve a full store
        relief = 0;
        while (traffic_on && (prim_queue.size() > 3 || replay_queue.size() > 6)) begin
          tick();
          relief++;
          if (replay_store_full === 1'b1 && relief > 30) begin
            replay_some_waiting();
            relief = 0;
          end
        end
        wait_cycles(random_range(0, traffic_gap));
      end
      traffic_running = 0;
    endtask

    task start_traffic();
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      wait_cycles(2);
    endtask

    // Stop the traffic and replay every record, replaying while binning finishes so that a full store drains
    task stop_traffic(input string where);
      int waited;
      traffic_on = 0;
      while (traffic_running) tick();
      waited = 0;
      while (prim_queue.size() != 0 || prim_valid || done_bound != prim_count) begin
        tick();
        waited++;
        if (replay_store_full === 1'b1 && replay_queue.size() == 0 && !replay_valid) replay_some_waiting();
        if (waited > 30000) begin
          fail($sformatf("%s: binning did not finish after the traffic stopped", where));
          end_run();
        end
      end
      drain(where);
    endtask

    // Take the final reading at a quiet point and compare the sum with the scoreboard
    // A further reading with nothing moving between must then read 0 in every counter.
    task final_readings(input string where);
      wait_quiet();
      take_reading($sformatf("%s, final", where));
      if (!core_clear) fail($sformatf("bench: %s ended with the bit at 0", where));
      $display("INFO %s: %0d readings with the bit at 1 add up to %0d %0d %0d %0d %0d %0d %0d %0d", where, clearing_readings,
               base_sum[0], base_sum[1], base_sum[2], base_sum[3], base_sum[4], base_sum[5], base_sum[6], base_sum[7]);
      $display("INFO %s: scoreboard %0d %0d %0d %0d %0d %0d, %0d cycles out of reset, %0d cycles with coverage", where, expect_primitives,
               expect_written, expect_culled, expect_dropped, expect_replays, expect_read, reset_cycles, stamp_cycles);
      if (base_sum[0] != expect_primitives) fail($sformatf("%s: PRIMITIVES readings add up to %0d, scoreboard %0d", where, base_sum[0], expect_primitives));
      if (base_sum[1] != expect_written) fail($sformatf("%s: RECORDS_WRITTEN readings add up to %0d, scoreboard %0d", where, base_sum[1], expect_written));
      if (base_sum[2] != expect_culled) fail($sformatf("%s: BINS_CULLED readings add up to %0d, scoreboard %0d", where, base_sum[2], expect_culled));
      if (base_sum[3] != expect_dropped) fail($sformatf("%s: PRIMITIVES_DROPPED readings add up to %0d, scoreboard %0d", where, base_sum[3], expect_dropped));
      if (base_sum[4] != expect_replays) fail($sformatf("%s: REPLAYS readings add up to %0d, scoreboard %0d", where, base_sum[4], expect_replays));
      if (base_sum[5] != expect_read) fail($sformatf("%s: RECORDS_READ readings add up to %0d, scoreboard %0d", where, base_sum[5], expect_read));
      if (base_sum[6] < 128 || base_sum[6] > reset_cycles + 2) fail($sformatf("%s: TABLE_ACCESSES readings add up to %0d, outside 128 to %0d", where, base_sum[6], reset_cycles + 2));
      if (base_sum[7] < stamp_cycles || base_sum[7] > reset_cycles + 2) begin
        fail($sformatf("%s: TILE_CLOCK_CYCLES readings add up to %0d, outside %0d to %0d", where, base_sum[7], stamp_cycles, reset_cycles + 2));
      end
      take_reading($sformatf("%s, quiet", where));
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (last_value[i] != 0) fail($sformatf("%s: counter 0x%03h reads %0d with nothing moving since the last clearing reading", where, REG_COUNTERS + 12'(4 * i), last_value[i]));
      end
    endtask

    // Set the core_clk period for the traffic and the crossing time-outs
    task use_core_period(input real period);
      set_core_period(period);
      core_period = period;
    endtask

    // Wait a random number of cycles, often none, between readings
    // One time in three the primitives pause until binning has finished, with replay running, so
    // that the reading's binning counters have one exact value.
    task reading_gap();
      int waited;
      if (!random_percent(25)) wait_cycles(random_range(1, 400));
      hold_primitives = traffic_on && random_percent(33);
      waited = 0;
      while (hold_primitives && (prim_queue.size() != 0 || prim_valid || done_bound != prim_count)) begin
        tick();
        waited++;
        if (replay_store_full === 1'b1 && replay_queue.size() == 0 && !replay_valid) replay_some_waiting();
        if (waited > 30000) begin
          fail("timeout: binning did not finish with the primitives paused");
          end_run();
        end
      end
    endtask

    // Take one reading after a random gap, letting the primitives go on afterwards
    task gap_and_reading(input string where);
      reading_gap();
      take_reading(where);
      hold_primitives = 0;
    endtask

    // Assert core_rst_n alone and complete a SNAPSHOT write at a given apb_clk edge around its release
    // completion 1 is the first apb_clk edge after core_rst_n rises, and 0 or below an edge while it
    // is still low. The reset rises phase ns after an apb_clk edge, before the falling edge.
    task core_reset_snapshot(input int completion, input real phase, input string where);
      int rise_edge;
      int start_edge;
      logic [31:0] data;
      @(negedge core_clk);
      #0.1;
      core_rst_n = 0;

      // Read the counter registers, which return 0 from 5 apb_clk cycles after the fall
      /* verilator unroll_disable */ repeat (6) @(posedge apb_clk);
      read_register(REG_COUNTERS, data);
      if (data !== 32'h0) fail($sformatf("%s: PRIMITIVES reads 0x%08h during the core reset, expected 0", where, data));
      read_register(REG_COUNTERS + 12'h18, data);
      if (data !== 32'h0) fail($sformatf("%s: TABLE_ACCESSES reads 0x%08h during the core reset, expected 0", where, data));
      /* verilator unroll_disable */ repeat (4) @(posedge apb_clk);
      start_epoch();
      rise_edge = (completion < 2) ? 2 - completion : 0;
      start_edge = rise_edge + completion - 2;
      fork
        begin
          /* verilator unroll_disable */ repeat (rise_edge) @(posedge apb_clk);
          #(phase);
          core_rst_n = 1;
        end
        begin
          /* verilator unroll_disable */ repeat (start_edge) @(posedge apb_clk);
          @(negedge apb_clk);
          snapshot_write(1);
        end
      join
    endtask

    // Assert apb_rst_n alone for six apb_clk cycles, starting an access in the first cycle after it
    // first_access 1 writes SNAPSHOT, 2 reads STATUS into status, 0 starts nothing and waits for apb_pready.
    // now asserts the reset at once, which the caller does on a falling edge of apb_clk.
    task apb_reset(input int first_access, input bit now, output logic [31:0] status);
      logic error;
      status = '0;
      if (!now) @(negedge apb_clk);
      apb_rst_n = 0;
      /* verilator unroll_disable */ repeat (6) @(negedge apb_clk);
      apb_stall_allowed = 1;
      apb_rst_n = 1;
      if (first_access == 1) snapshot_write(1);
      else if (first_access == 2) begin
        apb_access(0, REG_STATUS, 32'h0, status, error, 1);
        if (error !== 1'b0) fail("APB: first STATUS read after apb_rst_n set pslverr");
      end
      else begin
        /* verilator unroll_disable */ repeat (4) @(negedge apb_clk);
      end
      apb_stall_allowed = 0;
    endtask

    // Test 1: many readings with the bit at 1 during binning and replay
    task test_sum();
      int moving;
      reset_both();
      start_epoch();
      set_clear(1, 1, "sum");
      cov_ready_percent = 80;
      done_ready_percent = 85;
      start_traffic();
      moving = 0;
      /* verilator unroll_disable */ for (int n = 0; n < 40; n++) begin
        gap_and_reading($sformatf("sum %0d", n));
        if (last_value[0] > 0 && last_value[4] > 0) moving++;
      end
      $display("INFO sum: %0d of 40 readings hold primitives and replays", moving);
      if (moving < 20) fail("bench: fewer than half the readings of the sum test saw traffic");
      stop_traffic("sum");
      final_readings("sum");
    endtask

    // Test 2: the bit set and cleared between readings during traffic
    // A reading with the bit at 0 returns the events since the last copy with the bit at 1, and the
    // next reading returns them again. Some changes wait for STATUS[0] to clear, others write
    // SNAPSHOT at once, which must wait for the set written before it.
    task test_toggle();
      bit plan[16];
      plan = '{0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1};
      reset_both();
      start_epoch();
      core_clear = 0;
      cov_ready_percent = 90;
      start_traffic();
      /* verilator unroll_disable */ for (int n = 0; n < 16; n++) begin
        reading_gap();
        if (plan[n] != core_clear) set_clear(plan[n], n % 3 != 0, $sformatf("toggle %0d", n));
        take_reading($sformatf("toggle %0d", n));
        hold_primitives = 0;
      end
      stop_traffic("toggle");
      final_readings("toggle");
    endtask

    // Test 3: each reset alone in mid-traffic with the bit at 1, and SNAPSHOT in the first apb_clk cycle after it
    // After the core reset the reading holds every event since the reset, the clear included.
    // After the APB reset the reset values cross first, so that reading has the bit at 0.
    task test_resets();
      logic [31:0] unused;
      reset_both();
      start_epoch();
      set_clear(1, 1, "resets");
      cov_ready_percent = 85;
      start_traffic();
      /* verilator unroll_disable */ for (int n = 0; n < 6; n++) begin
        gap_and_reading($sformatf("resets before the core reset %0d", n));
      end
      wait_cycles(random_range(20, 200));
      $display("INFO resets: core reset alone at cycle %0d, %0d records open", cycle, rec_state.size());
      core_reset_snapshot(2, 1.3, "resets");
      snapshot_wait("resets, first reading after the core reset");
      check_reading(1, "resets, first reading after the core reset");
      expect_register(REG_CONTROL, 32'h7);
      /* verilator unroll_disable */ for (int n = 0; n < 6; n++) begin
        gap_and_reading($sformatf("resets after the core reset %0d", n));
      end
      wait_cycles(random_range(20, 200));
      $display("INFO resets: APB reset alone at cycle %0d", cycle);
      apb_reset(1, 0, unused);
      core_clear = 0;
      snapshot_wait("resets, first reading after the APB reset");
      check_reading(0, "resets, first reading after the APB reset");
      expect_register(REG_CONTROL, 32'h3);
      set_clear(1, 1, "resets after the APB reset");
      /* verilator unroll_disable */ for (int n = 0; n < 6; n++) begin
        gap_and_reading($sformatf("resets after the APB reset %0d", n));
      end
      stop_traffic("resets");
      final_readings("resets");
    endtask

    // Test 4: reset value and readback of CONTROL[2]
    task test_control();
      longint prims_before;
      longint replays_before;
      logic [31:0] status;
      reset_both();
      expect_register(REG_CONTROL, 32'h3);
      expect_register(REG_STATUS, 32'h4);
      write_register(REG_CONTROL, 32'h7);
      expect_register(REG_CONTROL, 32'h7);
      wait_status_idle("control 0x7");

      // Bit 2 alone, with binning and replay off
      write_register(REG_CONTROL, 32'h4);
      expect_register(REG_CONTROL, 32'h4);
      wait_status_idle("control 0x4");
      prims_before = prim_total;
      replays_before = replay_total;
      prim_queue.push_back(bin_triangle(8, 8, 0));
      replay_bin_xy(8, 8);
      wait_cycles(100);
      if (prim_total != prims_before || replay_total != replays_before) fail("control: a transfer was accepted with CONTROL 0x4");

      // Unused bits read 0
      write_register(REG_CONTROL, 32'hFFFF_FFFF);
      expect_register(REG_CONTROL, 32'h7);
      wait_status_idle("control 0xffffffff");
      wait_cycles(60);
      if (prim_total != prims_before + 1 || replay_total != replays_before + 1) fail("control: the transfers were not accepted with CONTROL 0xffffffff");
      write_register(REG_CONTROL, 32'hFFFF_FFF8);
      expect_register(REG_CONTROL, 32'h0);
      write_register(REG_CONTROL, 32'h3);
      expect_register(REG_CONTROL, 32'h3);
      wait_status_idle("control 0x3");
      drain("control");

      // A core reset keeps the bit, and an APB reset returns CONTROL to 0x3
      set_clear(1, 1, "control");
      core_reset_snapshot(3, 2.0, "control");
      expect_register(REG_CONTROL, 32'h7);
      snapshot_wait("control, after the core reset");
      check_reading(1, "control, after the core reset");
      take_reading("control, quiet after the core reset");
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (last_value[i] != 0) fail($sformatf("control: counter 0x%03h reads %0d with nothing moving and the bit at 1", REG_COUNTERS + 12'(4 * i), last_value[i]));
      end
      apb_reset(2, 0, status);
      expect_register(REG_CONTROL, 32'h3);
      wait_status_idle("control, after the APB reset");
      expect_register(REG_CONTROL, 32'h3);
      expect_register(REG_STATUS, 32'h4);
    endtask

    // Test E1: an APB reset alone after an odd or even number of readings, or with one in flight
    // pending 0 resets with no snapshot pending; 1 writes SNAPSHOT and asserts apb_rst_n at the
    // falling edge after the write completes; 2 does the same with core_clk at 151.3 ns, so that the
    // copy cannot have been loaded when apb_pready returns, and STATUS[1] must still read 1.
    task apb_reset_round(input int readings_before, input int pending);
      string where;
      logic [31:0] status;
      longint prims;
      where = $sformatf("apb_reset_parity after %0d readings", readings_before);
      if (pending == 1) where = {where, ", one in flight"};
      if (pending == 2) where = {where, ", one in flight with a slow core_clk"};
      $display("INFO %s", where);
      reset_both();
      start_epoch();
      set_clear(1, 1, where);
      start_traffic();
      /* verilator unroll_disable */ for (int n = 0; n < readings_before; n++) begin
        gap_and_reading($sformatf("%s, reading %0d", where, n));
      end
      if (pending == 0) begin
        wait_cycles(random_range(50, 300));
        apb_reset(0, 0, status);
      end
      else begin
        if (pending == 2) use_core_period(151.3);

        // Let traffic move, so that the last reading cannot pass for the new one
        prims = prim_total;
        while (prim_total < prims + 2) tick();
        snapshot_write(0);
        apb_reset(2, 1, status);
        $display("INFO %s: first STATUS read after the reset 0x%08h", where, status);
        if (pending == 2 && status[1] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h right after the APB reset, the pending snapshot should still show", where, status));
        snapshot_wait($sformatf("%s, snapshot pending at the reset", where));
        check_reading(1, $sformatf("%s, snapshot pending at the reset", where));
        if (pending == 2) use_core_period(period_ns);
      end
      core_clear = 0;
      wait_status_idle(where);
      expect_register(REG_CONTROL, 32'h3);
      set_clear(1, 1, where);
      /* verilator unroll_disable */ for (int n = 0; n < 3; n++) begin
        gap_and_reading($sformatf("%s, after the reset %0d", where, n));
      end
      stop_traffic(where);
      final_readings(where);
    endtask

    task test_apb_reset_parity();
      apb_reset_round(0, 2);
      apb_reset_round(3, 0);
      apb_reset_round(4, 0);
      apb_reset_round(2, 1);
      apb_reset_round(3, 1);
      apb_reset_round(3, 2);
    endtask

    // Test E2: CONTROL 0x7, a core reset, and SNAPSHOT around the first apb_clk cycle after it
    // With nothing moving, the first reading holds the 128 cycles of the clear and the next one nothing.
    task test_core_reset_first_cycle();
      int completions[7];
      real phases[3];
      completions = '{1, 2, 3, 4, 6, 10, -1};
      phases = '{0.6, 2.5, 4.4};
      reset_both();
      start_epoch();
      set_clear(1, 1, "core_reset_first_cycle");
      /* verilator unroll_disable */ for (int c = 0; c < 7; c++) begin
        /* verilator unroll_disable */ for (int p = 0; p < 3; p++) begin
          string where;
          where = $sformatf("core_reset_first_cycle, write completing at apb_clk edge %0d after the rise at %0.1f ns", completions[c], phases[p]);
          core_reset_snapshot(completions[c], phases[p], where);
          snapshot_wait(where);
          check_reading(1, where);
          /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
            if (last_value[i] != ((i == 6) ? 128 : 0)) begin
              fail($sformatf("%s: counter 0x%03h reads %0d in the first reading, expected %0d", where, REG_COUNTERS + 12'(4 * i), last_value[i], (i == 6) ? 128 : 0));
            end
          end
          take_reading($sformatf("%s, next reading", where));
          /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
            if (last_value[i] != 0) fail($sformatf("%s: counter 0x%03h reads %0d in the next reading, expected 0", where, REG_COUNTERS + 12'(4 * i), last_value[i]));
          end
        end
      end
      expect_register(REG_CONTROL, 32'h7);

      // Count on with traffic after the last of these resets
      start_traffic();
      /* verilator unroll_disable */ for (int n = 0; n < 4; n++) gap_and_reading($sformatf("core_reset_first_cycle, traffic after the resets %0d", n));
      stop_traffic("core_reset_first_cycle");
      final_readings("core_reset_first_cycle");
    endtask

    // Write SNAPSHOT several times back to back, the later writes joining the first
    // STATUS[1] must read 1 until it falls, once, and then stay 0. A mask from 0 to 255 is written
    // to TILE_ENABLE right after the first write, while the snapshot is pending. That set waits for
    // the snapshot, so STATUS[0] must read 1 while STATUS[1] does.
    task snapshot_burst(input int writes, input int mask, input string where);
      logic [31:0] status;
      logic [31:0] unused;
      logic error;
      real start_ns;
      real fall_ns;
      int polls;
      snapshot_write(0);
      // Widen the scoreboard's tile mask at once, and never narrow it, since a tile finishes the records it holds
      if (mask >= 0) begin
        tile_mask = tile_mask | mask;
        apb_access(1, REG_TILE_ENABLE, 32'(mask), unused, error, 1);
        if (error !== 1'b0) fail("APB: write to TILE_ENABLE set pslverr");
      end
      /* verilator unroll_disable */ for (int w = 1; w < writes; w++) snapshot_write(1, 1);
      start_ns = $realtime;
      polls = 0;
      forever begin
        read_register(REG_STATUS, status);
        if (status[1] === 1'b0) break;
        if (mask >= 0 && status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, the TILE_ENABLE set landed while the snapshot was pending", where, status));
        polls++;
        if ($realtime > start_ns + 3.0 * (140.0 * core_period + 40.0) + 200.0) begin
          fail($sformatf("%s: snapshot still pending %0.1f ns after the burst", where, $realtime - start_ns));
          break;
        end
      end
      fall_ns = $realtime;
      check_reading(1, where);
      while ($realtime < fall_ns + 4.0 * core_period + 60.0) begin
        read_register(REG_STATUS, status);
        if (status[1] !== 1'b0) begin
          fail($sformatf("%s: STATUS[1] rose again %0.1f ns after it fell, with no SNAPSHOT write", where, $realtime - fall_ns));
          break;
        end
      end
      $display("INFO %s: %0d writes, STATUS[1] read 1 %0d times after the last", where, writes, polls);
      if (mask >= 0) begin
        wait_status_idle(where);
        expect_register(REG_TILE_ENABLE, 32'(mask));
      end
    endtask

    // Test E3: bursts of SNAPSHOT writes while one is pending, with the bit at 1 during traffic
    // Each burst runs with core_clk slow enough that the crossing of the first write cannot
    // complete before the last write of the burst. Two bursts also write TILE_ENABLE while pending.
    task test_join();
      real periods[6];
      int writes[6];
      int masks[6];
      periods = '{29.9, 63.7, 151.3, 151.3, 63.7, 29.9};
      writes = '{2, 3, 4, 6, 2, 2};
      masks = '{-1, -1, 8'h3C, 8'hFF, -1, -1};
      reset_both();
      start_epoch();
      set_clear(1, 1, "join");
      cov_ready_percent = 85;
      traffic_gap = 1;
      start_traffic();
      /* verilator unroll_disable */ for (int g = 0; g < 6; g++) begin
        gap_and_reading($sformatf("join, reading before burst %0d", g));
        use_core_period(periods[g]);
        wait_cycles(random_range(2, 6));
        snapshot_burst(writes[g], masks[g], $sformatf("join, burst %0d at %0.1f ns", g, periods[g]));
        use_core_period(period_ns);
      end
      stop_traffic("join");
      final_readings("join");
    endtask

    // Start a write at once, on the falling edge that ended the last access
    task write_now(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      apb_access(1, address, data, unused, error, 1);
      if (error !== 1'b0) fail($sformatf("APB: write of 0x%08h to 0x%03h set pslverr", data, address));
    endtask

    // Let a few primitives through, so that the next reading has events of its own
    task let_traffic_move(input int count, input string where);
      longint prims;
      int waited;
      prims = prim_total;
      waited = 0;
      while (prim_total < prims + count) begin
        tick();
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s: no primitive accepted in 5000 cycles", where));
          break;
        end
      end
    endtask

    // Take the bounds of the next reading from the bench's counts now
    // Used where the SNAPSHOT write came before the core reset that the reading starts from.
    function void restart_group();
      counts_low(group_low);
      group_write_cycles = reset_cycles;
      group_stamps = stamp_cycles;
    endfunction

    // Order 1: change CONTROL[2] with STATUS idle and write SNAPSHOT at once
    // The snapshot must be copied with the new value, even when core_clk is too slow to take the
    // set before the SNAPSHOT request would reach it.
    task change_then_snapshot(input bit clear, input string where);
      wait_status_idle(where);
      let_traffic_move(2, where);
      write_register(REG_CONTROL, clear ? 32'h7 : 32'h3);
      core_clear = clear;
      snapshot_write(1);
      snapshot_wait(where);
      check_reading(core_clear, where);
    endtask

    // Order 2: write TILE_ENABLE, change CONTROL[2] while that set is on its way, then write SNAPSHOT
    // The second set crosses after the first, and the snapshot waits for it and takes its value.
    task two_sets_then_snapshot(input bit clear, input string where);
      wait_status_idle(where);
      let_traffic_move(2, where);
      write_register(REG_TILE_ENABLE, 32'hFF);
      write_now(REG_CONTROL, clear ? 32'h7 : 32'h3);
      core_clear = clear;
      snapshot_write(1);
      snapshot_wait(where);
      check_reading(core_clear, where);
    endtask

    // Order 3: change CONTROL[2], write SNAPSHOT behind it, then TILE_ENABLE while the snapshot waits
    // The snapshot takes the CONTROL set, and the TILE_ENABLE set waits until the snapshot has
    // completed, so STATUS[0] reads 1 for as long as STATUS[1] does.
    task set_behind_snapshot(input bit clear, input string where);
      logic [31:0] status;
      real start_ns;
      wait_status_idle(where);
      let_traffic_move(2, where);
      write_register(REG_CONTROL, clear ? 32'h7 : 32'h3);
      core_clear = clear;
      snapshot_write(1);
      write_now(REG_TILE_ENABLE, 32'hFF);
      start_ns = $realtime;
      forever begin
        read_register(REG_STATUS, status);
        if (status[1] === 1'b0) break;
        if (status[0] !== 1'b1) begin
          fail($sformatf("%s: STATUS 0x%08h, the TILE_ENABLE set written behind the snapshot landed before the snapshot completed", where, status));
        end
        if ($realtime > start_ns + 3.0 * (140.0 * core_period + 40.0) + 200.0) begin
          fail($sformatf("%s: STATUS 0x%08h, snapshot still pending %0.1f ns after the write", where, status, $realtime - start_ns));
          break;
        end
      end
      check_reading(core_clear, where);
      wait_status_idle(where);
    endtask

    // Order 4: with the bit at 1, write SNAPSHOT behind a TILE_ENABLE set on its way, then keep
    // writing SNAPSHOT back to back across the edge at which the snapshot starts
    // Every write joins, so there is one copy. The burst ends before the earliest completion, which
    // is two core_clk periods for each crossing after the TILE_ENABLE write, plus the synchronizers.
    task burst_across_start(input int offset, input string where);
      real set_ns;
      real limit_ns;
      int writes;
      wait_status_idle(where);
      let_traffic_move(2, where);
      write_register(REG_TILE_ENABLE, 32'hFF);
      set_ns = apb_reply_ns;
      limit_ns = set_ns + 4.0 * core_period + 20.0;
      /* verilator unroll_disable */ repeat (offset) @(negedge apb_clk);
      snapshot_write(1);
      writes = 1;
      while ($realtime + 20.0 < limit_ns) begin
        snapshot_write(1, 1);
        writes++;
      end
      snapshot_wait(where);
      check_reading(1, where);
      $display("INFO %s: %0d SNAPSHOT writes in %0.1f ns after the TILE_ENABLE write", where, writes, $realtime - set_ns);
    endtask

    // Test: orders of configuration writes and snapshots at several core_clk periods
    task test_order();
      real periods[4];
      periods = '{period_ns, 29.9, 63.7, 151.3};
      reset_both();
      start_epoch();
      set_clear(1, 1, "order");
      cov_ready_percent = 85;
      traffic_gap = 2;
      start_traffic();
      /* verilator unroll_disable */ for (int g = 0; g < 4; g++) begin
        string where;
        where = $sformatf("order at %0.1f ns", periods[g]);
        use_core_period(periods[g]);
        change_then_snapshot(0, $sformatf("%s, CONTROL[2] to 0 then SNAPSHOT", where));
        change_then_snapshot(1, $sformatf("%s, CONTROL[2] to 1 then SNAPSHOT", where));
        two_sets_then_snapshot(0, $sformatf("%s, two sets to bit 0 then SNAPSHOT", where));
        two_sets_then_snapshot(1, $sformatf("%s, two sets to bit 1 then SNAPSHOT", where));
        set_behind_snapshot(0, $sformatf("%s, set behind a snapshot with bit 0", where));
        set_behind_snapshot(1, $sformatf("%s, set behind a snapshot with bit 1", where));
        if (g > 0) begin
          /* verilator unroll_disable */ for (int r = 0; r < ((g == 3) ? 6 : 2); r++) begin
            burst_across_start(r % 2, $sformatf("%s, SNAPSHOT burst across the start %0d", where, r));
          end
        end
        use_core_period(period_ns);
      end
      stop_traffic("order");
      final_readings("order");
    endtask

    // Reset order 1: change CONTROL[2] to 1, write SNAPSHOT behind it and assert apb_rst_n at once
    // With core_clk slow, the set is still on its way and the snapshot not yet started at the reset.
    // The set lands and the snapshot completes with the bit at 1 before the reset values cross.
    task apb_reset_behind_set(input real period, input string where);
      logic [31:0] status;
      set_clear(0, 1, where);
      use_core_period(period);
      let_traffic_move(2, where);
      write_register(REG_CONTROL, 32'h7);
      core_clear = 1;
      snapshot_write(1);
      apb_reset(2, 1, status);
      $display("INFO %s: first STATUS read after the reset 0x%08h", where, status);
      if (status[1] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h right after the APB reset, the pending snapshot should still show", where, status));
      snapshot_wait(where);
      check_reading(1, where);
      use_core_period(period_ns);
      core_clear = 0;
      wait_status_idle(where);
      expect_register(REG_CONTROL, 32'h3);
      set_clear(1, 1, where);
      gap_and_reading($sformatf("%s, next reading", where));
    endtask

    // Reset order 2: assert core_rst_n with a snapshot started but not yet copied
    // core_clk runs slow while the reset and the SNAPSHOT request cross, so the reset reaches the
    // counters first. The snapshot is taken again once the core holds its set, after an odd or an
    // even number of snapshots since the last core reset.
    task core_reset_with_snapshot(input bit odd, input string where);
      reset_both();
      start_epoch();
      set_clear(1, 1, where);
      if (!odd) take_reading($sformatf("%s, reading before", where));
      use_core_period(151.3);
      @(negedge core_clk);
      #0.1;
      core_rst_n = 0;
      @(negedge apb_clk);
      start_epoch();
      snapshot_write(1);
      wait_cycles(8);
      restart_group();
      use_core_period(period_ns);
      wait_cycles(4);
      @(negedge core_clk);
      core_rst_n = 1;
      snapshot_wait(where);
      check_reading(1, where);
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (last_value[i] != ((i == 6) ? 128 : 0)) begin
          fail($sformatf("%s: counter 0x%03h reads %0d in the reading after the reset, expected %0d", where, REG_COUNTERS + 12'(4 * i), last_value[i], (i == 6) ? 128 : 0));
        end
      end
      take_reading($sformatf("%s, next reading", where));
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (last_value[i] != 0) fail($sformatf("%s: counter 0x%03h reads %0d in the next reading, expected 0", where, REG_COUNTERS + 12'(4 * i), last_value[i]));
      end
    endtask

    // Reset order 3: SNAPSHOT written during a core reset, and apb_rst_n asserted at a swept apb_clk
    // edge around the end of the clear
    // With the bit at 0 in both the registers and the reset values, the snapshot restarts nothing
    // however the two resets meet, so only liveness is checked: the core takes the reset values,
    // the ports rise and STATUS returns to idle. The sum is checked afterwards.
    task overlap_sweep(input real phase, input string where);
      logic [31:0] status;
      int kept;
      kept = 0;
      set_clear(0, 1, where);
      /* verilator unroll_disable */ for (int k = 4; k <= 20; k++) begin
        string step;
        step = $sformatf("%s, apb_rst_n %0d apb_clk edges after core_rst_n rose", where, k);
        @(negedge core_clk);
        #0.1;
        core_rst_n = 0;
        /* verilator unroll_disable */ repeat (6) @(posedge apb_clk);
        @(negedge apb_clk);
        snapshot_write(1);
        /* verilator unroll_disable */ repeat (2) @(posedge apb_clk);
        #(phase);
        core_rst_n = 1;
        /* verilator unroll_disable */ repeat (k) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_reset(2, 1, status);
        if (status[1] === 1'b1) kept++;
        $display("INFO %s: first STATUS read after the APB reset 0x%08h", step, status);
        wait_core_ready();
        wait_status_idle(step);
        expect_register(REG_CONTROL, 32'h3);
      end
      $display("INFO %s: STATUS[1] read 1 after the APB reset in %0d of 17 steps", where, kept);
      start_epoch();
      set_clear(1, 1, where);
      take_reading($sformatf("%s, first reading with the bit at 1", where));
      take_reading($sformatf("%s, quiet reading", where));
      /* verilator unroll_disable */ for (int i = 0; i < 8; i++) begin
        if (last_value[i] != 0) fail($sformatf("%s: counter 0x%03h reads %0d with nothing moving", where, REG_COUNTERS + 12'(4 * i), last_value[i]));
      end
    endtask

    // Test: snapshots and configuration sets meeting each reset
    task test_order_resets();
      reset_both();
      start_epoch();
      set_clear(1, 1, "order_resets");
      cov_ready_percent = 85;
      start_traffic();
      apb_reset_behind_set(63.7, "order_resets, APB reset behind a set at 63.7 ns");
      apb_reset_behind_set(151.3, "order_resets, APB reset behind a set at 151.3 ns");
      stop_traffic("order_resets");
      final_readings("order_resets");
      core_reset_with_snapshot(1, "order_resets, core reset with the first snapshot pending");
      core_reset_with_snapshot(0, "order_resets, core reset with the second snapshot pending");
      overlap_sweep(0.6, "order_resets, both resets at 0.6 ns");
      overlap_sweep(4.4, "order_resets, both resets at 4.4 ns");
      final_readings("order_resets, after the sweeps");
    endtask

    // Offer a primitive and a replay command in every cycle while offers_on is set
    // The primitive is a bin-sized triangle in an owned bin and the command replays that bin.
    // With offer_empty_box the primitive has an empty stamp box instead, so its bin is culled
    // and binning makes no record.
    bit offers_on;
    bit offers_running;
    bit offer_replays;
    bit offer_empty_box;

    task run_offers();
      int step;
      offers_running = 1;
      step = 0;
      while (offers_on) begin
        int bx;
        int by;
        bx = 2 * (4 + step % 8);
        by = 2 * (4 + (step / 8) % 8);
        if (prim_queue.size() < 2) begin
          if (offer_empty_box) prim_queue.push_back(set_ranges(bin_triangle(bx, by, 0), bx, bx, by, by, 4 * bx + 3, 4 * bx, 4 * by, 4 * by + 3));
          else prim_queue.push_back(bin_triangle(bx, by, step % 2));
          step++;
        end
        if (offer_replays && replay_queue.size() < 2) replay_bin_xy(bx, by);
        tick();
      end
      offers_running = 0;
    endtask

    task start_offers(input bit replays, input bit empty_box);
      offer_replays = replays;
      offer_empty_box = empty_box;
      offers_on = 1;
      fork
        run_offers();
      join_none
    endtask

    task stop_offers();
      offers_on = 0;
      while (offers_running) tick();
    endtask

    // List the edges set in a mask of edges 1 to 5
    function string edge_list(int mask);
      string list;
      list = "";
      /* verilator unroll_disable */ for (int n = 1; n <= 5; n++) begin
        if ((mask >> n) & 1) list = {list, (list == "") ? "" : " ", $sformatf("%0d", n)};
      end
      return (list == "") ? "none" : list;
    endfunction

    // Assert core_rst_n alone offset ns after a core_clk edge, with prim_valid and replay_valid high
    // Held offers run from 30 cycles before the fall. Fresh offers start at the fall on an idle
    // slice, so that both readies are 1 up to the reset. After the reset every offered bin is
    // replayed, and the scoreboard, which discarded the transfers of the window, must see only
    // the records binned since.
    task ready_trial(input real offset, input bit fresh, input string where);
      int late_prims;
      int late_replays;
      wait_core_ready();
      if (!fresh) begin
        start_offers(1, 0);
        wait_cycles(30);
      end
      @(posedge core_clk);
      #(offset);
      core_rst_n = 0;
      if (fresh) start_offers(1, 0);
      wait_cycles(12);
      stop_offers();
      prim_queue.delete();
      replay_queue.delete();
      $display("INFO %s: prim_ready 1 at edges %s, replay_ready 1 at edges %s, primitives taken at edges %s, commands at edges %s", where,
               edge_list(window_prim_ready), edge_list(window_replay_ready), edge_list(window_prim_edges), edge_list(window_replay_edges));
      if (((window_prim_ready >> 2) & 1) && ((window_replay_ready >> 2) & 1)) ready_trials_reached++;

      // Fail a transfer after the synchronized reset asserted
      late_prims = window_prim_edges >> ready_check_edge;
      late_replays = window_replay_edges >> ready_check_edge;
      if (late_prims != 0 || late_replays != 0) begin
        fail($sformatf("%s: a transfer was accepted at edge %0d or later of the core reset (primitives at edges %s, commands at edges %s)",
                       where, ready_check_edge, edge_list(window_prim_edges), edge_list(window_replay_edges)));
      end
      @(negedge core_clk);
      core_rst_n = 1;
      wait_core_ready();

      // Replay every offered bin
      /* verilator unroll_disable */ for (int step = 0; step < 64; step++) replay_bin_xy(2 * (4 + step % 8), 2 * (4 + step / 8));
      wait_binned();
      replay_waiting();
      wait_quiet();
      check_all_replayed();
    endtask

    // Test: readies across the assertion of core_rst_n
    // core_rst_n falls at six offsets within a core_clk cycle, with held and with fresh offers.
    // The monitor fails a ready that is 1 from the third edge on. A transfer accepted at edge
    // 3 or later, or any coverage or completion of a discarded transfer, fails as well. The
    // readings after the last reset must add up to the scoreboard's counts since it.
    int ready_trials_reached;

    task test_reset_ready();
      real fractions[6];
      fractions = '{0.05, 0.25, 0.45, 0.55, 0.75, 0.95};
      reset_both();
      ready_trials_reached = 0;
      /* verilator unroll_disable */ for (int f = 0; f < 6; f++) begin
        /* verilator unroll_disable */ for (int fresh = 0; fresh < 2; fresh++) begin
          real offset;
          string kind;
          offset = fractions[f] * core_period;
          kind = (fresh != 0) ? "fresh" : "held";
          ready_trial(offset, fresh[0], $sformatf("reset_ready, fall %0.3f ns after an edge, %s offers", offset, kind));
        end
      end
      $display("INFO reset_ready: %0d of 12 trials had both readies at 1 on edge 2", ready_trials_reached);
      if (ready_trials_reached < 6) fail("bench: fewer than half the reset_ready trials had both readies at 1 on edge 2, so the check at edge 3 tests little");
      start_epoch();
      set_clear(1, 1, "reset_ready");
      final_readings("reset_ready");
    endtask

    // Watch prim_ready fall after a CONTROL write that turns binning off
    // landing_ns is the core_clk edge after which prim_ready reads 0. It must stay 0 while watching.
    bit watching;
    real landing_ns;

    task watch_landing();
      landing_ns = -1.0;
      while (watching && prim_ready !== 1'b0) tick();
      if (prim_ready === 1'b0) landing_ns = $realtime - 0.05;
      while (watching) begin
        tick();
        if (prim_ready !== 1'b0) begin
          fail($sformatf("config_stream: prim_ready rose again %0.1f ns after it fell, with binning off", $realtime - landing_ns));
          break;
        end
      end
    endtask

    // Write SNAPSHOT 75 times, and CONTROL with binning off right after the tenth
    // A primitive with an empty stamp box is offered in every cycle, so prim_ready falls once the
    // set lands. idle puts an idle apb_clk cycle before a write at random. pause stops the writes
    // for 100 apb_clk cycles after the CONTROL write, so that the follow-up asked before it may
    // go first. The set lands within 12 core_clk plus 4 apb_clk cycles after the snapshot pending
    // at its write completes. That snapshot and a follow-up asked before the write take one
    // round trip each, for which the same time is allowed, and prim_ready falls at most two
    // core_clk edges after the set lands.
    task stream_trial(input bit clear, input bit idle, input bit pause, input string where);
      logic [31:0] unused;
      logic error;
      real control_ns;
      real stream_ns;
      real bound_ns;
      real waited_ns;
      bound_ns = 3.0 * (12.0 * core_period + 40.0) + 2.0 * core_period;
      set_clear(clear, 1, where);
      start_offers(0, 1);
      wait_cycles(20);
      if (prim_ready !== 1'b1) fail($sformatf("%s: prim_ready %b before the stream, with binning on", where, prim_ready));
      control_ns = 0.0;
      /* verilator unroll_disable */ for (int w = 1; w <= 75; w++) begin
        apb_access(1, REG_SNAPSHOT, 32'(w), unused, error, !(idle && random_percent(50)));
        if (error !== 1'b0) fail("APB: write to SNAPSHOT set pslverr");
        if (w == 10) begin
          write_now(REG_CONTROL, clear ? 32'h6 : 32'h2);
          control_ns = apb_reply_ns;
          watching = 1;
          fork
            watch_landing();
          join_none
          if (pause) begin
            /* verilator unroll_disable */ repeat (100) @(negedge apb_clk);
          end
        end
      end
      stream_ns = apb_reply_ns;

      // Judge the wait once STATUS is idle
      wait_status_idle(where);
      wait_cycles(4);
      watching = 0;
      wait_cycles(2);
      waited_ns = landing_ns - control_ns;
      if (landing_ns < 0.0) begin
        fail($sformatf("%s: prim_ready still 1 with STATUS idle, %0.1f ns after the CONTROL write that turned binning off", where, $realtime - control_ns));
      end
      else begin
        $display("INFO %s: prim_ready fell %0.1f ns after the CONTROL write (bound %0.1f ns), the last SNAPSHOT write completed %0.1f ns after it",
                 where, waited_ns, bound_ns, stream_ns - control_ns);
        if (waited_ns > stream_wait_worst) stream_wait_worst = waited_ns;
        if (waited_ns > bound_ns) begin
          fail($sformatf("%s: prim_ready still 1 %0.1f ns after the CONTROL write that turned binning off, above the bound of %0.1f ns",
                         where, waited_ns, bound_ns));
        end
      end
      expect_register(REG_CONTROL, clear ? 32'h6 : 32'h2);

      // Turn binning on again and let the held primitive through
      stop_offers();
      prim_queue.delete();
      set_clear(clear, 1, where);
      wait_core_ready();
      wait_binned();
    endtask

    // Test: a configuration set written during a stream of SNAPSHOT writes
    real stream_wait_worst;

    task test_config_stream();
      reset_both();
      start_epoch();
      stream_wait_worst = 0.0;
      stream_trial(0, 0, 0, "config_stream, bit 0, back to back");
      /* verilator unroll_disable */ for (int n = 0; n < 3; n++) stream_trial(0, 1, 0, $sformatf("config_stream, bit 0, idle cycles %0d", n));
      stream_trial(1, 0, 0, "config_stream, bit 1, back to back");
      /* verilator unroll_disable */ for (int n = 0; n < 2; n++) stream_trial(1, 1, 0, $sformatf("config_stream, bit 1, idle cycles %0d", n));
      stream_trial(0, 0, 1, "config_stream, bit 0, follow-up asked and writes paused");
      stream_trial(0, 1, 1, "config_stream, bit 0, follow-up asked and writes paused, idle cycles");
      $display("INFO config_stream: longest wait %0.1f ns", stream_wait_worst);
      drain("config_stream");
    endtask

    task run_test();
      core_period = period_ns;
      traffic_gap = 3;
      traffic_on = 0;
      hold_primitives = 0;
      traffic_running = 0;
      offers_on = 0;
      offers_running = 0;
      watching = 0;
      readings = 0;
      clearing_readings = 0;
      core_clear = 0;
      start_epoch();
      case (test_name)
        "sum": test_sum();
        "toggle": test_toggle();
        "resets": test_resets();
        "control": test_control();
        "apb_reset_parity": test_apb_reset_parity();
        "core_reset_first_cycle": test_core_reset_first_cycle();
        "join": test_join();
        "order": test_order();
        "order_resets": test_order_resets();
        "reset_ready": test_reset_ready();
        "config_stream": test_config_stream();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass


  bench_tests tests;

  // Stop a run that hangs
  initial begin
    #150us;
    fail("watchdog: run did not finish in 150 us");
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
    tag_next = 1;
    stamp_total = 0;
    replay_total = 0;
    prim_total = 0;
    done_total = 0;
    store_full_cycles = 0;
    store_full_seen = 0;
    prim_fire = 0;
    replay_fire = 0;
    done_fire = 0;
    cov_fire = '0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    checks_armed = 0;
    prims_since_reset = 0;
    replays_since_reset = 0;
    window_prims = 0;
    window_replays = 0;
    window_prim_edges = 0;
    window_replay_edges = 0;
    window_prim_ready = 0;
    window_replay_ready = 0;
    ready_check_edge = 3;
    core_fall_ns = 0.0;
    edge_one_ns = -1.0;
    prev_in_reset = 1;
    prev_prim_valid = 0;
    prev_prim_fire = 0;
    prev_prim_data = '0;
    prev_replay_valid = 0;
    prev_replay_fire = 0;
    prev_replay_bin = '0;
    prev_done_valid = 0;
    prev_done_ready = 0;
    prev_done_bin = '0;
    prev_done_error = 0;
    prev_cov_valid = '0;
    prev_cov_ready = '0;
    prev_cov_mask = '0;
    prev_cov_tag = '0;
    prev_cov_pos = '0;
    apb_fall_edges = 0;
    apb_rise_edges = 0;
    apb_armed = 0;
    apb_stall_allowed = 0;
    prim_pause = 0;
    replay_pause = 0;
    cov_ready_percent = 100;
    done_ready_percent = 100;
    grid_bins_x = 64;
    grid_bins_y = 64;
    grid_phase_x = 0;
    grid_phase_y = 0;
    tile_mask = 8'hFF;
    expect_primitives = 0;
    expect_written = 0;
    expect_culled = 0;
    expect_dropped = 0;
    expect_replays = 0;
    expect_read = 0;
    stamp_cycles = 0;
    reset_cycles = 0;
    /* verilator unroll_disable */ for (int key = 0; key < BIN_KEYS; key++) begin
      bin_head[key] = -1;
      bin_tail[key] = -1;
      bin_appended[key] = 0;
      bin_waiting[key] = 0;
    end
    /* verilator unroll_disable */ for (int k = 0; k < TILES; k++) begin
      tile_record[k] = -1;
      tile_records_taken[k] = 0;
    end

    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0) rng_state = 1;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    $display("INFO test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);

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

    tests = new;
    tests.run_test();
    end_run();
  end

endmodule
