// Captiva-BQ testbench

`timescale 1ns/1ps

module captiva_bq_tb;

  import bq_pkg::*;
  import bq_ref_pkg::*;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ORIGIN_X = 12'h008;
  localparam logic [11:0] REG_ORIGIN_Y = 12'h00C;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h010;
  localparam logic [11:0] REG_CELL_SHIFT = 12'h014;
  localparam logic [11:0] REG_RADIUS = 12'h018;
  localparam logic [11:0] REG_GROUP_SIZE = 12'h01C;
  localparam logic [11:0] REG_TILE_POINTS = 12'h020;
  localparam logic [11:0] REG_TILE_QUERIES = 12'h024;
  localparam logic [11:0] REG_ERROR = 12'h028;
  localparam logic [11:0] REG_POINTS_DROPPED = 12'h02C;
  localparam logic [11:0] REG_PARITY_DROPS = 12'h030;
  localparam logic [11:0] REG_GROUPS_SENT = 12'h034;
  localparam logic [11:0] REG_REPLAYS = 12'h038;
  localparam logic [11:0] REG_TILES_DONE = 12'h03C;

  // patterns on grp_ready
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PERIODIC = 4;

  // phases as STATUS shows them
  localparam int PHASE_IDLE_CODE = 1;
  localparam int PHASE_COUNT_CODE = 2;
  localparam int PHASE_SCATTER_CODE = 4;
  localparam int PHASE_GROUPING_CODE = 5;

  localparam int STALL_CYCLES = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int CLEAR_CYCLES = 256;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int PEAK_QUERIES = 256;
  localparam int PEAK_WINDOW_CYCLES = 2000;
  localparam int MODEL_TWO_TABLES_EXTRA = 0;
  localparam int MODEL_ONE_TABLE_EXTRA = 2;
  localparam int PROBE_SHORT_POINTS = 24;
  localparam int PROBE_LONG_POINTS = 100;

  // APB transfers that meet an APB reset
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_UNMAPPED = 2;
  localparam int ACCESS_APPLY = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;

  // streams
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [47:0] pt_data = '0;
  logic qry_valid = 1'b0;
  logic qry_ready;
  logic [55:0] qry_data = '0;
  logic grp_valid;
  logic grp_ready = 1'b0;
  logic [OUTPUT_BITS-1:0] grp_data;

  // APB and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  captiva_bq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .qry_valid   (qry_valid),
    .qry_ready   (qry_ready),
    .qry_data    (qry_data),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_data    (grp_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string test_name = "workload";
  real period_ns = 0.937;
  real clk_high_ns = 0.468;
  real clk_low_ns = 0.469;
  longint cycle = 0;
  longint apb_cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 400000;

  // random streams, one per process so that timing never moves the data
  class random_stream;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  random_stream sequence_random = new(32'h1234_5678);
  random_stream point_random = new(32'h2468_ace1);
  random_stream query_random = new(32'h1357_9bdf);
  random_stream ready_random = new(32'h0f1e_2d3c);

  // Messages and the verdict live in a class, because the simulator copies every task or
  // function that touches module variables into each place that calls it.
  class bench_report;
    static int errors = 0;
    static bit finished = 1'b0;
    static string test_name = "";

    static function void note(string message);
      $display("%12.3f ns  %s", $realtime, message);
    endfunction

    static function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $error("test %s failed", test_name);
      end
      $finish;
    endfunction

    static function void fail(string message);
      errors++;
      $display("%12.3f ns  ERROR %s", $realtime, message);
      if (errors >= ERROR_LIMIT)
        finish_run();
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // software view of the registers

  ref_config_t staging;
  ref_config_t latest_applied;
  ref_config_t core_config;
  bit applied_since_apb_reset = 1'b0;

  // counters as the core must show them
  drop_record model_drops = new();
  int model_groups_sent = 0;
  int model_tiles_done = 0;
  int model_replays_certain = 0;
  int model_replays_possible = 0;

  //--------------------------------------------------------------------------
  // stream sources, expected groups and workload figures

  logic [47:0] point_queue [$];
  longint points_pushed = 0;
  int point_gap_pct = 0;
  int withdraw_pct = 0;
  bit idle_noise = 1'b0;
  bit point_flush = 1'b0;
  longint points_taken = 0;

  logic [55:0] query_queue [$];
  tile_model query_tiles [$];
  int query_gap_pct = 0;
  bit query_flush = 1'b0;
  longint queries_taken = 0;

  logic [55:0] expected_queries [$];
  tile_model expected_tiles [$];
  int ready_mode = READY_HIGH;
  int ready_pct = 50;
  int ready_period = 10;
  longint groups_taken = 0;
  longint groups_full = 0;
  longint groups_empty = 0;
  longint first_query_cycle = -1;
  longint last_query_cycle = -1;
  longint last_group_cycle = -1;
  realtime first_query_ns = 0;
  realtime last_query_ns = 0;
  realtime last_group_ns = 0;
  realtime group_times [$];
  longint walk_words = 0;
  longint walk_slots = 0;

  // core reset tracking, counted in clk edges
  int core_low_edges = 0;
  longint core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit hold_pending = 1'b0;
  logic [OUTPUT_BITS-1:0] held_data = '0;

  // APB reset tracking, counted in apb_pclk edges
  int apb_low_edges = 0;
  longint apb_high_edges = 0;
  bit apb_reset_acted = 1'b0;

  // reset pin edges and the handshakes around them, for +test=reset_transfers
  bit transfer_check = 1'b0;
  bit core_pin_fell = 1'b0;
  bit core_pin_rose = 1'b0;
  realtime core_fall_ns = 0;
  realtime core_rise_ns = 0;
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  int point_edge_mask = 0;
  int query_edge_mask = 0;
  bit apb_pin_fell = 1'b0;
  bit apb_pin_rose = 1'b0;
  realtime apb_fall_ns = 0;
  realtime apb_rise_ns = 0;
  int apb_fall_edges = 0;
  int apb_rise_edges = 0;
  int apb_done_fall_edge = -1;
  int apb_done_rise_edge = -1;

  // one transfer at a time, requested by the sequence
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_request_check = 1'b1;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  realtime apb_response_ns = 0;

  // tiles made so far
  int tile_count = 0;

  //--------------------------------------------------------------------------
  // Sequences, utilities and checks. Their calls stay calls in the simulator, which copies
  // module-level tasks into every caller.
  class bench;

    static function bit apply_refused(ref_config_t config_value);
      return config_value.cell_shift > MAX_CELL_SHIFT ||
             config_value.radius > (1 << config_value.cell_shift) ||
             config_value.group_size < 1 || config_value.group_size > MAX_GROUP ||
             config_value.tile_points < 1 || config_value.tile_points > 2048 ||
             config_value.tile_queries < 1 || config_value.tile_queries > 512;
    endfunction

    static function int signed16(logic [31:0] value);
      return int'(signed'(value[15:0]));
    endfunction

    // note a completed write in the staging view
    static function void stage_write(logic [11:0] address, logic [31:0] value);
      case (address)
        REG_CTRL: staging.enable = value[0];
        REG_ORIGIN_X: staging.origin_x = signed16(value);
        REG_ORIGIN_Y: staging.origin_y = signed16(value);
        REG_ORIGIN_Z: staging.origin_z = signed16(value);
        REG_CELL_SHIFT: staging.cell_shift = int'(value[3:0]);
        REG_RADIUS: staging.radius = int'(value[12:0]);
        REG_GROUP_SIZE: staging.group_size = int'(value[5:0]);
        REG_TILE_POINTS: staging.tile_points = int'(value[11:0]);
        REG_TILE_QUERIES: staging.tile_queries = int'(value[9:0]);
        default: ;
      endcase
    endfunction

    static function logic [31:0] staged_value(logic [11:0] address);
      case (address)
        REG_CTRL: return {31'd0, staging.enable};
        REG_ORIGIN_X: return {16'd0, 16'(staging.origin_x)};
        REG_ORIGIN_Y: return {16'd0, 16'(staging.origin_y)};
        REG_ORIGIN_Z: return {16'd0, 16'(staging.origin_z)};
        REG_CELL_SHIFT: return 32'(staging.cell_shift);
        REG_RADIUS: return 32'(staging.radius);
        REG_GROUP_SIZE: return 32'(staging.group_size);
        REG_TILE_POINTS: return 32'(staging.tile_points);
        REG_TILE_QUERIES: return 32'(staging.tile_queries);
        default: return 32'd0;
      endcase
    endfunction

    static function string group_text(logic [OUTPUT_BITS-1:0] word);
      string text;
      int count;
      count = int'(word[GROUP_BITS-1 -: COUNT_BITS]);
      text = $sformatf("tag %0d count %0d [", word[OUTPUT_BITS-1 -: TAG_BITS], count);
      for (int slot = 0; slot < MAX_GROUP; slot++) begin
        if (slot > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d", word[slot * INDEX_BITS +: INDEX_BITS])};
      end
      return {text, "]"};
    endfunction

    static function void check_group(logic [OUTPUT_BITS-1:0] word, logic [55:0] query, tile_model tile);
      logic [OUTPUT_BITS-1:0] expected;
      logic [OUTPUT_BITS-1:0] other;
      int count;
      bit seen [int];

      // tally full and empty groups
      count = int'(word[GROUP_BITS-1 -: COUNT_BITS]);
      if (count == 0)
        groups_empty++;
      else if (count == tile.config_value.group_size)
        groups_full++;

      // no index twice in one group
      for (int slot = 0; slot < count && slot < MAX_GROUP; slot++) begin
        if (seen.exists(int'(word[slot * INDEX_BITS +: INDEX_BITS])))
          bench_report::fail($sformatf("index %0d twice in group of tag %0d", word[slot * INDEX_BITS +: INDEX_BITS], query[55:48]));
        seen[int'(word[slot * INDEX_BITS +: INDEX_BITS])] = 1'b1;
      end

      expected = tile.group_word(query);
      if (tile.alternative == null) begin
        if (word !== expected)
          bench_report::fail($sformatf("group of centroid (%0d,%0d,%0d) in tile %0d\n    expected %s\n    received %s",
                         coordinate(query[15:0]), coordinate(query[31:16]), coordinate(query[47:32]), tile.id,
                         group_text(expected), group_text(word)));
        return;
      end

      // a tile whose configuration is either of two
      other = tile.alternative.group_word(query);
      if (tile.choice < 0 && word === expected && word !== other)
        tile.choice = 0;
      else if (tile.choice < 0 && word === other && word !== expected)
        tile.choice = 1;
      if ((tile.choice == 0 && word !== expected) || (tile.choice == 1 && word !== other) ||
          (tile.choice < 0 && word !== expected))
        bench_report::fail($sformatf("group of centroid (%0d,%0d,%0d) in tile %0d (choice %0d)\n    new config %s\n    old config %s\n    received   %s",
                       coordinate(query[15:0]), coordinate(query[31:16]), coordinate(query[47:32]), tile.id, tile.choice,
                       group_text(expected), group_text(other), group_text(word)));
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output bit slave_error, input bit check_wait = 1'b1);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = value;
      apb_request_check = check_wait;
      apb_request = 1'b1;
      wait (apb_request == 1'b0);
      read_data = apb_response_data;
      slave_error = apb_response_error;
    endtask

    static task write_register(logic [11:0] address, logic [31:0] value);
      logic [31:0] read_data;
      bit slave_error;
      apb_access(1'b1, address, value, read_data, slave_error);
      if (slave_error)
        bench_report::fail($sformatf("PSLVERR on write of 0x%08h to 0x%03h", value, address));
    endtask

    static task read_register(logic [11:0] address, output logic [31:0] value);
      bit slave_error;
      apb_access(1'b0, address, 32'd0, value, slave_error);
      if (slave_error)
        bench_report::fail($sformatf("PSLVERR on read of 0x%03h", address));
    endtask

    static task expect_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected)
        bench_report::fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    static task wait_apb(int cycles);
      repeat (cycles) @(posedge apb_pclk);
    endtask

    static task wait_apply_idle(int polls = 60);
      logic [31:0] status;
      int count;
      count = 0;
      do begin
        read_register(REG_STATUS, status);
        count++;
      end while (status[0] !== 1'b0 && count < polls);
      if (status[0] !== 1'b0)
        bench_report::fail("STATUS.APPLY_BUSY stuck at 1");
    endtask

    // write only the staging registers that differ
    static task stage_config(ref_config_t config_value);
      if (staging.origin_x != config_value.origin_x)
        write_register(REG_ORIGIN_X, 32'(config_value.origin_x));
      if (staging.origin_y != config_value.origin_y)
        write_register(REG_ORIGIN_Y, 32'(config_value.origin_y));
      if (staging.origin_z != config_value.origin_z)
        write_register(REG_ORIGIN_Z, 32'(config_value.origin_z));
      if (staging.cell_shift != config_value.cell_shift)
        write_register(REG_CELL_SHIFT, 32'(config_value.cell_shift));
      if (staging.radius != config_value.radius)
        write_register(REG_RADIUS, 32'(config_value.radius));
      if (staging.group_size != config_value.group_size)
        write_register(REG_GROUP_SIZE, 32'(config_value.group_size));
      if (staging.tile_points != config_value.tile_points)
        write_register(REG_TILE_POINTS, 32'(config_value.tile_points));
      if (staging.tile_queries != config_value.tile_queries)
        write_register(REG_TILE_QUERIES, 32'(config_value.tile_queries));
    endtask

    // write CTRL with APPLY and check the verdict against the staging view
    static task apply_write(bit enable, bit expect_busy, output bit refused);
      logic [31:0] read_data;
      bit expected;
      apb_access(1'b1, REG_CTRL, {30'd0, 1'b1, enable}, read_data, refused);
      staging.enable = enable;
      expected = expect_busy || apply_refused(staging);
      if (refused !== expected)
        bench_report::fail($sformatf("apply of %s: PSLVERR %0d, expected %0d", config_text(staging), refused, expected));
      if (!refused) begin
        latest_applied = staging;
        applied_since_apb_reset = 1'b1;
        core_config = staging;
        model_drops.take(points_pushed - point_queue.size());
      end
    endtask

    static task apply_config(ref_config_t config_value, bit wait_done = 1'b1);
      bit refused;
      wait_apply_idle();
      stage_config(config_value);
      apply_write(config_value.enable, 1'b0, refused);
      if (wait_done)
        wait_apply_idle();
    endtask

    //--------------------------------------------------------------------------
    // resets

    static task core_reset_assert();
      @(negedge clk);
      rst_n = 1'b0;
      point_flush = 1'b1;
      query_flush = 1'b1;
      core_config = applied_since_apb_reset ? latest_applied : default_config();
    endtask

    static task core_reset_release();
      @(negedge clk);
      rst_n = 1'b1;
    endtask

    static task core_reset(int cycles = 8);
      core_reset_assert();
      repeat (cycles - 1) @(negedge clk);
      core_reset_release();
    endtask

    static task apb_reset(int cycles = 4);
      @(negedge apb_pclk);
      apb_presetn = 1'b0;
      staging = default_config();
      applied_since_apb_reset = 1'b0;
      repeat (cycles) @(negedge apb_pclk);
      apb_presetn = 1'b1;
    endtask

    // Both reset pins fall in the same instant, each held for its own length. rst_n also
    // stays low for 5 apb_pclk cycles after the fall, so that the APB reset has cleared the
    // configuration request before the core leaves reset.
    static task both_resets(int core_cycles = 8, int apb_cycles = 4);
      @(negedge apb_pclk);
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      point_flush = 1'b1;
      query_flush = 1'b1;
      staging = default_config();
      applied_since_apb_reset = 1'b0;
      core_config = default_config();
      fork
        begin
          fork
            repeat (core_cycles) @(negedge clk);
            repeat (5) @(negedge apb_pclk);
          join
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (apb_cycles) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
    endtask

    // both resets from the first edge, as at power-up
    static task power_up();
      staging = default_config();
      latest_applied = default_config();
      core_config = default_config();
      applied_since_apb_reset = 1'b0;
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      repeat (6) @(negedge apb_pclk);
      apb_presetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_apb(4);
    endtask

    static function tile_model new_tile_for(ref_config_t config_value);
      tile_model tile;
      tile = new(config_value, tile_count);
      tile_count++;
      return tile;
    endfunction

    static function tile_model new_tile();
      return new_tile_for(core_config);
    endfunction

    static function logic [15:0] clamp16(int value);
      if (value > 32767)
        return 16'h7fff;
      if (value < -32768)
        return 16'h8000;
      return 16'(value);
    endfunction

    static function logic [47:0] make_point(int x, int y, int z);
      return {clamp16(z), clamp16(y), clamp16(x)};
    endfunction

    // Draw one axis after the other: argument order is free in SystemVerilog, so a call with
    // several draws in its arguments would give each simulator other data.
    static function logic [47:0] box_point(int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
      int x;
      int y;
      int z;
      x = sequence_random.range(x_low, x_high);
      y = sequence_random.range(y_low, y_high);
      z = sequence_random.range(z_low, z_high);
      return make_point(x, y, z);
    endfunction

    // coordinates picked from tables, each with a small jitter
    static function logic [47:0] table_point(int values_xy [16], int values_z [12], int jitter, bit z_from_xy);
      int x;
      int y;
      int z;
      x = values_xy[sequence_random.below(16)];
      x += sequence_random.range(-jitter, jitter);
      y = values_xy[sequence_random.below(16)];
      y += sequence_random.range(-jitter, jitter);
      if (z_from_xy)
        z = values_xy[sequence_random.below(16)];
      else
        z = values_z[sequence_random.below(12)];
      z += sequence_random.range(-jitter, jitter);
      return make_point(x, y, z);
    endfunction

    // point inside the grid, or up to margin cells beyond it
    static function logic [47:0] grid_point(ref_config_t config_value, int margin);
      int size;
      size = 1 << config_value.cell_shift;
      return box_point(config_value.origin_x - margin * size, config_value.origin_x + (GRID_X + margin) * size - 1,
                       config_value.origin_y - margin * size, config_value.origin_y + (GRID_Y + margin) * size - 1,
                       config_value.origin_z - margin * size, config_value.origin_z + (GRID_Z + margin) * size - 1);
    endfunction

    static function logic [47:0] near_point(logic [47:0] base, int spread);
      return box_point(coordinate(base[15:0]) - spread, coordinate(base[15:0]) + spread,
                       coordinate(base[31:16]) - spread, coordinate(base[31:16]) + spread,
                       coordinate(base[47:32]) - spread, coordinate(base[47:32]) + spread);
    endfunction

    // random points, some in clusters and some outside the grid
    static function tile_model random_tile_for(ref_config_t config_value, int cluster_pct, int outside_pct);
      tile_model tile;
      logic [47:0] point;
      tile = new_tile_for(config_value);
      for (int index = 0; index < tile.config_value.tile_points; index++) begin
        if (index > 0 && sequence_random.below(100) < cluster_pct)
          point = near_point(tile.point_data(sequence_random.below(index)), tile.config_value.radius / 2 + 1);
        else if (sequence_random.below(100) < outside_pct)
          point = grid_point(tile.config_value, 2);
        else
          point = grid_point(tile.config_value, 0);
        tile.add_point(point);
      end
      return tile;
    endfunction

    static function tile_model random_tile(int cluster_pct, int outside_pct);
      return random_tile_for(core_config, cluster_pct, outside_pct);
    endfunction

    // two points in every cell, in random order
    static function tile_model dense_tile();
      tile_model tile;
      logic [47:0] points [2048];
      logic [47:0] swap;
      int size;
      int other;
      tile = new_tile();
      size = 1 << tile.config_value.cell_shift;
      for (int cell_index = 0; cell_index < 1024; cell_index++) begin
        for (int copy = 0; copy < 2; copy++)
          points[2 * cell_index + copy] = box_point(tile.config_value.origin_x + (cell_index % 16) * size,
                                                    tile.config_value.origin_x + (cell_index % 16) * size + size - 1,
                                                    tile.config_value.origin_y + ((cell_index / 16) % 16) * size,
                                                    tile.config_value.origin_y + ((cell_index / 16) % 16) * size + size - 1,
                                                    tile.config_value.origin_z + (cell_index / 256) * size,
                                                    tile.config_value.origin_z + (cell_index / 256) * size + size - 1);
      end
      for (int index = 2047; index > 0; index--) begin
        other = sequence_random.below(index + 1);
        swap = points[index];
        points[index] = points[other];
        points[other] = swap;
      end
      for (int index = 0; index < 2048; index++)
        tile.add_point(points[index]);
      return tile;
    endfunction

    // centroids near tile points, uniform ones, and repeats of recent ones
    static function void random_queries(tile_model tile, int count, int repeat_pct, int margin,
                                           inout logic [55:0] queries [$]);
      logic [47:0] position;
      int first;
      first = queries.size();
      for (int query = 0; query < count; query++) begin
        if (query > 0 && sequence_random.below(100) < repeat_pct)
          position = queries[first + sequence_random.range((query > 20 ? query - 20 : 0), query - 1)][47:0];
        else if (sequence_random.below(100) < 80)
          position = near_point(tile.point_data(sequence_random.below(tile.points)), tile.config_value.radius / 2);
        else
          position = grid_point(tile.config_value, margin);
        queries.push_back({8'(queries.size()), position});
      end
    endfunction

    // push part of the DMA sequence, both passes counted from 0
    static function void push_dma(tile_model tile, int first, int count);
      if (first == 0 && tile.dma_position < 0)
        tile.dma_position = points_pushed;
      for (int position = first; position < first + count; position++)
        point_queue.push_back(tile.point_data(position % tile.points));
      points_pushed += count;
    endfunction

    static task start_tile(tile_model tile, bit push = 1'b1);
      if (tile.points != tile.config_value.tile_points)
        bench_report::fail($sformatf("bench: tile %0d has %0d points for TILE_POINTS %0d", tile.id, tile.points, tile.config_value.tile_points));
      tile.build();
      if (tile.alternative != null)
        tile.alternative.build();
      if (push)
        push_dma(tile, 0, 2 * tile.points);
      model_drops.add(tile);
      bench_report::note($sformatf("tile %0d: %0d points, %0d outside, %0d parity drops, %s", tile.id, tile.points,
                     tile.outside_drops, tile.parity_drops, config_text(tile.config_value)));
    endtask

    static function void push_query(tile_model tile, logic [55:0] query);
      if (tile.queries_pushed >= tile.config_value.tile_queries)
        bench_report::fail($sformatf("bench: too many centroids for tile %0d", tile.id));
      if (tile.centroid_seen.exists(query[47:0]))
        model_replays_possible++;
      tile.centroid_seen[query[47:0]] = 1'b1;
      tile.queries_pushed++;
      if (tile.queries_pushed == tile.config_value.tile_queries)
        model_tiles_done++;
      query_queue.push_back(query);
      query_tiles.push_back(tile);
    endfunction

    static function void push_queries(tile_model tile, logic [55:0] queries [$]);
      foreach (queries[index])
        push_query(tile, queries[index]);
    endfunction

    static task wait_cycles(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    static task wait_points_sent(int limit = 100000);
      int waited;
      waited = 0;
      while ((point_queue.size() > 0 || pt_valid) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        bench_report::fail($sformatf("%0d points still waiting after %0d cycles", point_queue.size(), limit));
    endtask

    static task wait_queries_sent(int limit = 100000);
      int waited;
      waited = 0;
      while ((query_queue.size() > 0 || qry_valid) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        bench_report::fail($sformatf("%0d centroids still waiting after %0d cycles", query_queue.size(), limit));
    endtask

    static task wait_drained(int limit = 100000);
      int waited;
      waited = 0;
      while ((point_queue.size() > 0 || query_queue.size() > 0 || expected_queries.size() > 0 || pt_valid || qry_valid) &&
             waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        bench_report::fail($sformatf("not drained after %0d cycles: %0d points, %0d centroids, %0d groups outstanding",
                       limit, point_queue.size(), query_queue.size(), expected_queries.size()));
      wait_cycles(20);
      if (grp_valid === 1'b1)
        bench_report::fail($sformatf("group offered with no centroid outstanding: %s", group_text(grp_data)));
    endtask

    // counters and status once the core is idle; the snapshot is at most 16 apb_pclk cycles old
    static task check_counters(string what);
      logic [31:0] value;
      wait_apb(50);
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b0 || value[1] !== core_config.enable || value[4:2] !== 3'(PHASE_IDLE_CODE))
        bench_report::fail($sformatf("%s: STATUS 0x%02h, expected busy 0, enabled %0d, phase IDLE", what, value, core_config.enable));
      expect_register(REG_ERROR, {31'd0, model_drops.parity_error()}, {what, ": ERROR"});
      if (model_drops.exact()) begin
        expect_register(REG_POINTS_DROPPED, 32'(model_drops.points_dropped()), {what, ": POINTS_DROPPED"});
        expect_register(REG_PARITY_DROPS, 32'(model_drops.parity_drops()), {what, ": PARITY_DROPS"});
      end
      expect_register(REG_GROUPS_SENT, 32'(model_groups_sent & 16'hffff), {what, ": GROUPS_SENT"});
      expect_register(REG_TILES_DONE, 32'(model_tiles_done & 16'hffff), {what, ": TILES_DONE"});
      read_register(REG_REPLAYS, value);
      if (model_replays_possible < 65536 && (value < 32'(model_replays_certain) || value > 32'(model_replays_possible)))
        bench_report::fail($sformatf("%s: REPLAYS %0d, expected %0d to %0d", what, value, model_replays_certain, model_replays_possible));
      bench_report::note($sformatf("%s: counters checked, %0d groups, %0d tiles, REPLAYS %0d", what, model_groups_sent, model_tiles_done, value));
    endtask

    static task expect_phase(int phase, string what);
      logic [31:0] value;
      wait_apb(20);
      read_register(REG_STATUS, value);
      if (value[4:2] !== 3'(phase))
        bench_report::fail($sformatf("%s: STATUS.PHASE %0d, expected %0d", what, value[4:2], phase));
    endtask

    static function ref_config_t make_config(int origin_x, int origin_y, int origin_z, int cell_shift, int radius,
                                                int group_size, int tile_points, int tile_queries);
      ref_config_t config_value;
      config_value.enable = 1'b1;
      config_value.origin_x = origin_x;
      config_value.origin_y = origin_y;
      config_value.origin_z = origin_z;
      config_value.cell_shift = cell_shift;
      config_value.radius = radius;
      config_value.group_size = group_size;
      config_value.tile_points = tile_points;
      config_value.tile_queries = tile_queries;
      return config_value;
    endfunction

    // one random tile with its centroids
    static task random_tile_run(int cluster_pct, int outside_pct, int repeat_pct);
      tile_model tile;
      logic [55:0] queries [$];
      tile = random_tile(cluster_pct, outside_pct);
      start_tile(tile);
      random_queries(tile, tile.config_value.tile_queries, repeat_pct, 1, queries);
      push_queries(tile, queries);
    endtask

    //--------------------------------------------------------------------------
    // sustained workload

    static task run_workload();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      bit used [logic [47:0]];
      logic [47:0] position;
      longint cycles;
      real bank_duty;
      real lane_duty;

      power_up();
      config_value = default_config();
      config_value.enable = 1'b1;
      apply_config(config_value);

      // dense tile and 512 distinct centroids
      tile = dense_tile();
      start_tile(tile);
      while (queries.size() < 512) begin
        position = grid_point(config_value, 0);
        if (!used.exists(position)) begin
          used[position] = 1'b1;
          queries.push_back({8'(queries.size()), position});
        end
      end
      walk_words = 0;
      walk_slots = 0;
      first_query_cycle = -1;
      push_queries(tile, queries);
      wait_drained();

      // Duties come from the model's walk (bank words and valid slots up to each stop),
      // because the bench cannot see the banks or lanes.
      cycles = last_group_cycle - first_query_cycle;
      bank_duty = 100.0 * real'(walk_words) / real'(BANKS * cycles);
      lane_duty = 100.0 * real'(walk_slots) / real'(LANES * cycles);
      bench_report::note($sformatf("workload: %0d groups in %0d cycles, %0d bank words, %0d lane slots",
                     queries.size(), cycles, walk_words, walk_slots));
      $display("FIGURE workload_cycles %0d", cycles);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE grouping_start_ns %0.3f", first_query_ns);
      $display("FIGURE grouping_end_ns %0.3f", last_group_ns);
      $display("FIGURE lane_duty_pct %0.1f", lane_duty);
      $display("FIGURE bank_duty_pct %0.1f", bank_duty);
      if (cycles > 512 * (LANES >= 8 ? 10 : 18))
        bench_report::fail($sformatf("workload took %0d cycles, more than %0d per group with %0d lanes",
                                     cycles, LANES >= 8 ? 10 : 18, LANES));
      check_counters("workload");
    endtask

    //--------------------------------------------------------------------------
    // peak draw

    // Centroids sit within one unit of their cell's centre on every axis, so that the box
    // distance to each of the 26 neighbours is at most 9 on an axis and 243 in all, within
    // the squared radius of 256.
    static function logic [47:0] peak_centroid(ref_config_t config_value, int parity);
      int size;
      int cell_x;
      int cell_y;
      int cell_z;
      int x;
      int y;
      int z;
      size = 1 << config_value.cell_shift;
      cell_x = 2 * sequence_random.range(0, GRID_X / 2 - 2) + 2 - (parity & 1);
      cell_y = 2 * sequence_random.range(0, GRID_Y / 2 - 2) + 2 - (parity >> 1);
      cell_z = sequence_random.range(1, GRID_Z - 2);
      x = config_value.origin_x + cell_x * size + size / 2 - sequence_random.below(2);
      y = config_value.origin_y + cell_y * size + size / 2 - sequence_random.below(2);
      z = config_value.origin_z + cell_z * size + size / 2 - sequence_random.below(2);
      return make_point(x, y, z);
    endfunction

    static task run_peak();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      bit used [logic [47:0]];
      logic [47:0] position;
      int index [MAX_GROUP];
      int hits;
      int words;
      int slots;
      int cells;
      longint cycles;
      real bank_duty;
      real lane_duty;

      power_up();
      config_value = default_config();
      config_value.enable = 1'b1;
      config_value.tile_queries = PEAK_QUERIES;
      apply_config(config_value);

      // Take a dense tile, and centroids that walk all 27 cells without reaching 32 hits.
      // Their cells' parities run 0, 0, 3, 3, so that the bank that a query reads most
      // (12 of its 27 words, the parity opposite its own in x and y) alternates between
      // banks 3 and 0, and banks 1 and 2 share the rest evenly.
      tile = dense_tile();
      start_tile(tile);
      while (queries.size() < PEAK_QUERIES) begin
        position = peak_centroid(config_value, 3 * (queries.size() / 2 % 2));
        if (!used.exists(position)) begin
          used[position] = 1'b1;
          queries.push_back({8'(queries.size()), position});
        end
      end
      foreach (queries[query]) begin
        hits = tile.find_group(queries[query][47:0], index);
        tile.walk_reads(queries[query][47:0], words, slots, cells);
        if (hits >= MAX_GROUP || cells != WALK_CELLS)
          bench_report::fail($sformatf("bench: peak centroid %0d has %0d hits and walks %0d cells", query, hits, cells));
      end
      bench_report::note($sformatf("peak: %0d distinct centroids, each under %0d hits and walking %0d cells",
                                   queries.size(), MAX_GROUP, WALK_CELLS));
      walk_words = 0;
      walk_slots = 0;
      first_query_cycle = -1;
      push_queries(tile, queries);
      wait_drained();

      // duties from the model's walk, as in the workload
      cycles = last_group_cycle - first_query_cycle;
      bank_duty = 100.0 * real'(walk_words) / real'(BANKS * cycles);
      lane_duty = 100.0 * real'(walk_slots) / real'(LANES * cycles);
      bench_report::note($sformatf("peak: %0d groups in %0d cycles, %0d bank words, %0d lane slots",
                                   queries.size(), cycles, walk_words, walk_slots));
      $display("FIGURE peak_start_ns %0.3f", first_query_ns);
      $display("FIGURE peak_end_ns %0.3f", last_group_ns);
      $display("FIGURE peak_lane_duty_pct %0.1f", lane_duty);
      $display("FIGURE peak_bank_duty_pct %0.1f", bank_duty);
      if (cycles < PEAK_WINDOW_CYCLES)
        bench_report::fail($sformatf("peak window of %0d cycles, shorter than %0d", cycles, PEAK_WINDOW_CYCLES));
      check_counters("peak");
    endtask

    //--------------------------------------------------------------------------
    // back-pressure on every stream

    static task wait_admission_stalled();
      longint taken;
      do begin
        taken = queries_taken;
        wait_cycles(300);
      end while (queries_taken != taken);
    endtask

    // With the output blocked, admission stops with exactly 68 centroids waiting to be
    // sent: 2 groups in the skid buffer, 64 queue entries, and the input and waiting
    // registers.
    static task expect_blocked_admission(string what);
      wait_admission_stalled();
      if (expected_queries.size() != 68 || query_queue.size() == 0 || qry_ready !== 1'b0)
        bench_report::fail($sformatf("%s: %0d centroids outstanding with grp_ready low, %0d offered, qry_ready %b; expected 68",
                                     what, expected_queries.size(), query_queue.size(), qry_ready));
      bench_report::note($sformatf("%s: %0d centroids outstanding, %0d held back", what, expected_queries.size(), query_queue.size()));
    endtask

    static function void distinct_queries(tile_model tile, int count, inout bit used [logic [47:0]],
                                             inout logic [55:0] queries [$]);
      logic [47:0] position;
      int first;
      first = queries.size();
      while (queries.size() < first + count) begin
        position = near_point(tile.point_data(sequence_random.below(tile.points)), tile.config_value.radius / 2);
        if (!used.exists(position)) begin
          used[position] = 1'b1;
          queries.push_back({8'(queries.size()), position});
        end
      end
    endfunction

    // A replay that waits for a place in the full output queue is dispatched in the cycle in
    // which the head's data leave the result memory. When the replays cycle through 16
    // centroids, that head and the replay share a slot, which gains and loses a reference in
    // the same cycle. Distinct centroids ahead of the 16 move them over every slot, and a
    // blocked output afterwards must still take 64 distinct centroids into the queue.
    static task same_cycle_references();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      bit used [logic [47:0]];
      int fillers [5] = '{0, 16, 30, 46, 50};

      foreach (fillers[round]) begin
        config_value = make_config(0, 0, 0, 4, 16, 8, 200, fillers[round] + 16 + 80);
        apply_config(config_value);
        tile = random_tile(60, 0);
        start_tile(tile);
        queries.delete();
        used.delete();
        distinct_queries(tile, fillers[round] + 16, used, queries);
        for (int query = 0; query < 80; query++)
          queries.push_back({8'(fillers[round] + 16 + query), queries[fillers[round] + query % 16][47:0]});
        wait_points_sent();
        ready_mode = READY_LOW;
        push_queries(tile, queries);
        wait_admission_stalled();
        ready_mode = READY_TOGGLE;
        wait_drained();
      end

      config_value = make_config(0, 0, 0, 4, 16, 8, 200, 80);
      apply_config(config_value);
      tile = random_tile(60, 0);
      start_tile(tile);
      queries.delete();
      used.delete();
      distinct_queries(tile, 80, used, queries);
      wait_points_sent();
      ready_mode = READY_LOW;
      push_queries(tile, queries);
      expect_blocked_admission("distinct centroids after same-cycle references");
      ready_mode = READY_TOGGLE;
      wait_drained();
    endtask

    static task run_backpressure();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      longint taken;

      power_up();
      config_value = make_config(0, 0, 0, 4, 12, 8, 600, 200);
      apply_config(config_value);

      // random gaps and random grp_ready
      bench_report::note("random gaps on pt_valid and qry_valid, grp_ready random every cycle");
      point_gap_pct = 30;
      query_gap_pct = 30;
      withdraw_pct = 20;
      idle_noise = 1'b1;
      ready_mode = READY_RANDOM;
      ready_pct = 50;
      for (int round = 0; round < 3; round++)
        random_tile_run(70, 10, 20);
      wait_drained();
      check_counters("random back-pressure");

      // grp_ready low for 2,000 cycles while a short tile ends and the next one bins
      bench_report::note("grp_ready low for 2000 cycles, then toggled every cycle");
      point_gap_pct = 0;
      query_gap_pct = 0;
      withdraw_pct = 0;
      config_value = make_config(-40, 24, -8, 4, 16, 12, 300, 40);
      apply_config(config_value);
      ready_mode = READY_LOW;
      taken = queries_taken;
      random_tile_run(70, 5, 10);
      random_tile_run(70, 5, 10);
      while (queries_taken < taken + 40)
        wait_cycles(1);
      wait_cycles(2000);
      if (point_queue.size() > 0 || pt_valid)
        bench_report::fail("the next tile's points were not taken while grp_ready was low");
      ready_mode = READY_TOGGLE;
      wait_drained();

      // centroids from a pool larger than the scoreboard, so that pinned slots are evicted
      // while the output queue still refers to them
      bench_report::note("replays from a pool of 24 centroids behind a random grp_ready");
      config_value.tile_queries = 240;
      apply_config(config_value);
      ready_mode = READY_RANDOM;
      ready_pct = 25;
      tile = random_tile(70, 5);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 24, 0, 0, queries);
      for (int query = 0; query < 240; query++)
        push_query(tile, {8'(query), queries[sequence_random.below(24)][47:0]});
      wait_drained();

      // replays that gain and lose a reference to their slot in one cycle
      bench_report::note("replays queued in the cycle their slot is read");
      same_cycle_references();

      // long tile behind a blocked output
      config_value.tile_queries = 150;
      apply_config(config_value);
      ready_mode = READY_LOW;
      random_tile_run(70, 5, 15);
      wait_points_sent();
      wait_cycles(2000);
      expect_blocked_admission("long tile behind a blocked output");
      ready_mode = READY_TOGGLE;
      wait_drained();
      check_counters("grp_ready held low");
    endtask

    //--------------------------------------------------------------------------
    // tile changes and configuration changes in mid-traffic

    static task run_tiles();
      ref_config_t config_value;
      ref_config_t split_config;
      tile_model tile;
      tile_model next_tile;
      tile_model whole;
      logic [55:0] queries [$];
      longint taken;

      power_up();

      // a tile's last centroid in admission while the next tile is offered
      bench_report::note("last centroid in admission while the next tile is offered");
      flush_wait_case();

      config_value = make_config(100, -200, 50, 5, 20, 16, 500, 60);
      apply_config(config_value);

      // long gaps between centroids while the next tile's points are offered at full rate
      bench_report::note("long gaps in the centroid stream, next tile offered at full rate");
      tile = random_tile(70, 10);
      next_tile = random_tile(70, 10);
      start_tile(tile);
      start_tile(next_tile);
      random_queries(tile, 60, 10, 1, queries);
      for (int part = 0; part < 3; part++) begin
        for (int query = 20 * part; query < 20 * part + 20 && query < 59; query++)
          push_query(tile, queries[query]);
        wait_queries_sent();
        wait_cycles(600 + 300 * part);
      end
      push_query(tile, queries[59]);
      queries.delete();
      random_queries(next_tile, 60, 10, 1, queries);
      push_queries(next_tile, queries);
      wait_drained();
      check_counters("query gaps");

      // the last centroid of a tile waits for a context while the next tile's points wait
      bench_report::note("last centroid held back by busy contexts");
      config_value = make_config(0, 0, 0, 5, 32, 32, 400, 24);
      apply_config(config_value);
      tile = random_tile(90, 0);
      next_tile = random_tile(70, 10);
      start_tile(tile);
      start_tile(next_tile);
      queries.delete();
      random_queries(tile, 24, 0, 0, queries);
      push_queries(tile, queries);
      queries.delete();
      random_queries(next_tile, 24, 10, 1, queries);
      push_queries(next_tile, queries);
      wait_drained();
      config_value = make_config(100, -200, 50, 5, 20, 16, 500, 60);
      apply_config(config_value);

      // apply in the count pass of a tile
      bench_report::note("apply in a count pass");
      tile = random_tile(70, 10);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 60, 10, 1, queries);
      push_queries(tile, queries);
      taken = points_taken;
      while (points_taken < taken + 250)
        wait_cycles(1);
      config_value = make_config(-300, 400, -20, 6, 64, 32, 700, 50);
      apply_config(config_value);

      // apply in the grouping phase of a tile
      bench_report::note("apply in a grouping phase");
      tile = random_tile(70, 10);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 50, 10, 1, queries);
      for (int query = 0; query < 25; query++)
        push_query(tile, queries[query]);
      wait_queries_sent();
      config_value = make_config(0, 0, 0, 3, 5, 8, 300, 30);
      apply_config(config_value);
      for (int query = 25; query < 50; query++)
        push_query(tile, queries[query]);
      random_tile_run(70, 5, 10);
      wait_drained();
      check_counters("configuration changes");

      // ENABLE clear applied while the tile's groups wait, then set with the next tile waiting
      bench_report::note("ENABLE clear with groups waiting, then set with the next tile waiting");
      ready_mode = READY_LOW;
      tile = random_tile(70, 10);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 30, 10, 1, queries);
      push_queries(tile, queries);
      taken = queries_taken;
      while (queries_taken < taken + 30)
        wait_cycles(1);
      config_value.enable = 1'b0;
      apply_config(config_value);
      wait_cycles(200);
      ready_mode = READY_RANDOM;
      wait_drained();
      ready_mode = READY_HIGH;
      config_value.enable = 1'b1;
      tile = random_tile(70, 10);
      tile.config_value.enable = 1'b1;
      start_tile(tile);
      queries.delete();
      random_queries(tile, 30, 10, 1, queries);
      push_queries(tile, queries);
      taken = points_taken;
      wait_cycles(1500);
      if (points_taken != taken)
        bench_report::fail("points taken while ENABLE was clear");
      expect_register(REG_STATUS, 32'(PHASE_IDLE_CODE << 2), "STATUS with ENABLE clear");
      apply_config(config_value);
      wait_drained();
      check_counters("enable");

      // one dense tile sent as two tiles of 1,048 and 1,000 points
      bench_report::note("tile split in parts of 1048 and 1000 points");
      split_config = make_config(0, 0, 0, 4, 16, 32, 1048, 64);
      apply_config(split_config);
      whole = dense_tile();
      tile = new_tile();
      for (int index = 0; index < 1048; index++)
        tile.add_point(whole.point_data(index));
      start_tile(tile);
      queries.delete();
      random_queries(tile, 64, 5, 0, queries);
      push_queries(tile, queries);
      wait_points_sent();
      split_config.tile_points = 1000;
      apply_config(split_config);
      tile = new_tile();
      for (int index = 1048; index < 2048; index++)
        tile.add_point(whole.point_data(index));
      start_tile(tile);
      queries.delete();
      random_queries(tile, 64, 5, 0, queries);
      push_queries(tile, queries);
      wait_drained();
      check_counters("split tile");
    endtask

    //--------------------------------------------------------------------------
    // an apply swept over the clk cycles around the end of a tile

    // Offer a tile's last centroid a number of cycles after the apply of the next configuration
    // starts, so that the tile end and the request meet at every offset.
    static task sweep_tile_end(ref_config_t configs [2], int steps, int step_cycles, int kind);
      tile_model tile;
      logic [55:0] queries [$];
      logic [55:0] last_query;
      bit refused;
      int last;

      for (int step = 0; step < steps; step++) begin
        if (kind == 0)
          tile = random_tile(50, 5);
        else
          tile = radius_tile();
        start_tile(tile);
        queries.delete();
        if (kind == 0)
          random_queries(tile, tile.config_value.tile_queries, 0, 0, queries);
        else
          for (int query = 0; query < tile.config_value.tile_queries; query++)
            queries.push_back({8'(query), tile.point_data(query)});
        last = queries.size() - 1;
        for (int query = 0; query < last; query++)
          push_query(tile, queries[query]);
        wait_queries_sent();
        stage_config(configs[(step + 1) % 2]);
        last_query = queries[last];
        fork
          begin
            automatic int delay = step * step_cycles;
            automatic tile_model last_tile = tile;
            automatic logic [55:0] query = last_query;
            wait_cycles(delay);
            push_query(last_tile, query);
          end
        join_none
        apply_write(1'b1, 1'b0, refused);
        wait_apply_idle();
        while (tile.queries_pushed < tile.config_value.tile_queries)
          wait_cycles(1);
      end
      wait_drained();
    endtask

    // points around the first four, at distances from 0 to beyond 1,000
    static function tile_model radius_tile();
      tile_model tile;
      tile = new_tile();
      for (int index = 0; index < tile.config_value.tile_points; index++) begin
        if (index < 4)
          tile.add_point(box_point(-6000, 6000, -6000, 6000, -1000, 1000));
        else if (index % 2 == 0)
          tile.add_point(near_point(tile.point_data(index % 4), 80));
        else
          tile.add_point(near_point(tile.point_data(index % 4), 700));
      end
      return tile;
    endfunction

    static task run_apply();
      ref_config_t configs [2];
      ref_config_t old_config;
      tile_model tile;
      logic [55:0] queries [$];
      bit refused;

      power_up();
      configs[0] = make_config(0, 0, 0, 6, 40, 32, 16, 2);
      configs[1] = make_config(1000, -1000, 500, 6, 64, 12, 16, 2);
      apply_config(configs[0]);
      bench_report::note("apply swept over 56 clk cycles around the end of a tile");
      sweep_tile_end(configs, 56, 1, 0);
      check_counters("apply sweep");

      // a tile started while APPLY_BUSY is high uses either configuration throughout
      bench_report::note("DMA started while APPLY_BUSY is high");
      for (int round = 0; round < 4; round++) begin
        old_config = core_config;
        stage_config(config_equal(configs[0], old_config) ? configs[1] : configs[0]);
        apply_write(1'b1, 1'b0, refused);
        tile = random_tile(50, 5);
        tile.alternative = new_tile_for(old_config);
        for (int index = 0; index < tile.points; index++)
          tile.alternative.add_point(tile.point_data(index));
        start_tile(tile);
        queries.delete();
        random_queries(tile, tile.config_value.tile_queries, 0, 0, queries);
        push_queries(tile, queries);
        wait_drained();
        if (tile.choice == 1)
          core_config = old_config;
        bench_report::note($sformatf("tile %0d used the %s configuration", tile.id,
                                     tile.choice == 1 ? "old" : tile.choice == 0 ? "new" : "old or new"));
        wait_apply_idle();
        apply_config(configs[round % 2]);
      end
    endtask

    //--------------------------------------------------------------------------
    // APB registers

    static task refuse_apply(logic [11:0] address, logic [31:0] value);
      logic [31:0] previous;
      bit refused;
      previous = staged_value(address);
      write_register(address, value);
      apply_write(1'b1, 1'b0, refused);
      wait_apb(20);
      expect_register(REG_STATUS, {27'd0, 3'(PHASE_IDLE_CODE), core_config.enable, 1'b0}, "STATUS after refused apply");
      write_register(address, previous);
    endtask

    static task accept_apply(logic [11:0] address, logic [31:0] value);
      bit refused;
      write_register(address, value);
      wait_apply_idle();
      apply_write(1'b1, 1'b0, refused);
      wait_apply_idle();
    endtask

    // A snapshot read at edge T shows the core as it was between 16 and 3 apb_pclk cycles
    // before T, so GROUPS_SENT must lie between the groups sent by those two times. The
    // interface does not say at which edge after a transfer the core counts it, so the old
    // end allows two clk cycles more.
    static task check_groups_sent(logic [31:0] value, inout realtime youngest, inout realtime oldest);
      realtime newest_ns;
      realtime oldest_ns;
      int shown;
      newest_ns = apb_response_ns - 3 * APB_PERIOD_NS;
      oldest_ns = apb_response_ns - 16 * APB_PERIOD_NS - 2 * period_ns;
      shown = int'(value[15:0]);
      if (shown > group_times.size() || (shown > 0 && group_times[shown - 1] > newest_ns) ||
          (shown < group_times.size() && group_times[shown] <= oldest_ns)) begin
        bench_report::fail($sformatf("GROUPS_SENT %0d read at %0.3f ns; %0d groups were sent by %0.3f ns and %0d by %0.3f ns",
                                     shown, apb_response_ns, group_count_at(oldest_ns), oldest_ns,
                                     group_count_at(newest_ns), newest_ns));
        return;
      end
      if (shown > 0 && apb_response_ns - group_times[shown - 1] < youngest)
        youngest = apb_response_ns - group_times[shown - 1];
      if (shown < group_times.size() && apb_response_ns - group_times[shown] > oldest)
        oldest = apb_response_ns - group_times[shown];
    endtask

    static function int group_count_at(realtime time_ns);
      int count;
      count = 0;
      while (count < group_times.size() && group_times[count] <= time_ns)
        count++;
      return count;
    endfunction

    // Read GROUPS_SENT and STATUS over and over while a group leaves every 10 clk cycles,
    // about one in each apb_pclk cycle.
    static task snapshot_age_case();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      logic [31:0] value;
      longint taken;
      realtime first_ns;
      realtime youngest;
      realtime oldest;
      int reads;

      config_value = make_config(0, 0, 0, 4, 16, 8, 400, 360);
      apply_config(config_value);
      tile = random_tile(60, 0);
      start_tile(tile);
      random_queries(tile, config_value.tile_queries, 0, 1, queries);
      wait_points_sent();
      ready_mode = READY_PERIODIC;
      ready_period = 10;
      taken = queries_taken;
      push_queries(tile, queries);
      while (queries_taken == taken)
        wait_cycles(1);
      first_ns = last_query_ns;
      wait_apb(20);

      youngest = 1.0e9;
      oldest = 0;
      reads = 0;
      while (expected_queries.size() + query_queue.size() > 20) begin
        read_register(REG_GROUPS_SENT, value);
        check_groups_sent(value, youngest, oldest);
        reads++;

        // The tile is in GROUPING from before its first centroid until after its last.
        if (reads % 4 == 0) begin
          read_register(REG_STATUS, value);
          if (apb_response_ns - 16 * APB_PERIOD_NS - 2 * period_ns > first_ns &&
              (queries_taken < taken + config_value.tile_queries || last_query_ns > apb_response_ns - 3 * APB_PERIOD_NS) &&
              value[4:0] !== {3'(PHASE_GROUPING_CODE), 1'b1, 1'b0})
            bench_report::fail($sformatf("STATUS 0x%02h read at %0.3f ns in GROUPING", value, apb_response_ns));
        end

        // Vary the gap, so that reads meet every phase of the snapshot handshake.
        wait_apb(sequence_random.below(4));
      end
      bench_report::note($sformatf("snapshot: %0d reads of GROUPS_SENT, newest group shown %0.1f apb_pclk cycles old, oldest unseen one %0.1f",
                                   reads, youngest / APB_PERIOD_NS, oldest / APB_PERIOD_NS));
      ready_mode = READY_HIGH;
      wait_drained();
    endtask

    static task run_apb();
      logic [11:0] unmapped [6];
      logic [31:0] value;
      bit slave_error;
      bit refused;
      ref_config_t config_value;
      ref_config_t held_config;
      tile_model tile;
      logic [55:0] queries [$];

      power_up();
      wait_apb(60);

      // reset values
      bench_report::note("register reset values");
      expect_register(REG_CTRL, 32'h0, "CTRL reset");
      expect_register(REG_STATUS, 32'(PHASE_IDLE_CODE << 2), "STATUS reset");
      expect_register(REG_ORIGIN_X, 32'h0, "ORIGIN_X reset");
      expect_register(REG_ORIGIN_Y, 32'h0, "ORIGIN_Y reset");
      expect_register(REG_ORIGIN_Z, 32'h0, "ORIGIN_Z reset");
      expect_register(REG_CELL_SHIFT, 32'd4, "CELL_SHIFT reset");
      expect_register(REG_RADIUS, 32'd16, "RADIUS reset");
      expect_register(REG_GROUP_SIZE, 32'd32, "GROUP_SIZE reset");
      expect_register(REG_TILE_POINTS, 32'd2048, "TILE_POINTS reset");
      expect_register(REG_TILE_QUERIES, 32'd512, "TILE_QUERIES reset");
      for (logic [11:0] address = REG_ERROR; address <= REG_TILES_DONE; address += 4)
        expect_register(address, 32'h0, "counter reset");

      // field widths
      bench_report::note("field widths");
      write_register(REG_ORIGIN_X, 32'hffff_ffff);
      expect_register(REG_ORIGIN_X, 32'h0000_ffff, "ORIGIN_X width");
      write_register(REG_ORIGIN_Y, 32'h1234_5678);
      expect_register(REG_ORIGIN_Y, 32'h0000_5678, "ORIGIN_Y width");
      write_register(REG_ORIGIN_Z, 32'ha5a5_8001);
      expect_register(REG_ORIGIN_Z, 32'h0000_8001, "ORIGIN_Z width");
      write_register(REG_CELL_SHIFT, 32'hffff_fff7);
      expect_register(REG_CELL_SHIFT, 32'h0000_0007, "CELL_SHIFT width");
      write_register(REG_RADIUS, 32'hffff_ffff);
      expect_register(REG_RADIUS, 32'h0000_1fff, "RADIUS width");
      write_register(REG_GROUP_SIZE, 32'hffff_ffc0);
      expect_register(REG_GROUP_SIZE, 32'h0000_0000, "GROUP_SIZE width");
      write_register(REG_TILE_POINTS, 32'hffff_ffff);
      expect_register(REG_TILE_POINTS, 32'h0000_0fff, "TILE_POINTS width");
      write_register(REG_TILE_QUERIES, 32'hffff_fc00);
      expect_register(REG_TILE_QUERIES, 32'h0000_0000, "TILE_QUERIES width");
      write_register(REG_CTRL, 32'hffff_fffd);
      expect_register(REG_CTRL, 32'h0000_0001, "CTRL width");
      write_register(REG_CTRL, 32'h0);
      expect_register(REG_CTRL, 32'h0, "CTRL clear");
      expect_register(REG_STATUS, 32'(PHASE_IDLE_CODE << 2), "STATUS after staging writes");

      // read-only registers ignore writes
      bench_report::note("writes to read-only registers");
      for (logic [11:0] address = REG_STATUS; address <= REG_TILES_DONE; address += 4)
        if (address == REG_STATUS || address >= REG_ERROR)
          write_register(address, 32'hffff_ffff);
      expect_register(REG_STATUS, 32'(PHASE_IDLE_CODE << 2), "STATUS after write");
      for (logic [11:0] address = REG_ERROR; address <= REG_TILES_DONE; address += 4)
        expect_register(address, 32'h0, "counter after write");

      // offsets beyond the map
      bench_report::note("unmapped offsets");
      unmapped = '{12'h040, 12'h044, 12'h07c, 12'h100, 12'h800, 12'hffc};
      foreach (unmapped[index]) begin
        apb_access(1'b0, unmapped[index], 32'd0, value, slave_error);
        if (slave_error !== 1'b1 || value !== 32'd0)
          bench_report::fail($sformatf("read of unmapped 0x%03h: PSLVERR %b data 0x%08h", unmapped[index], slave_error, value));
        apb_access(1'b1, unmapped[index], 32'hffff_ffff, value, slave_error);
        if (slave_error !== 1'b1)
          bench_report::fail($sformatf("write of unmapped 0x%03h: PSLVERR %b", unmapped[index], slave_error));
      end
      for (logic [11:0] address = REG_CTRL; address <= REG_TILE_QUERIES; address += 4)
        if (address != REG_STATUS)
          expect_register(address, staged_value(address), "staging after unmapped writes");

      // refused applies leave the configuration in force
      bench_report::note("refused applies");
      config_value = make_config(0, 0, 0, 4, 16, 32, 200, 20);
      apply_config(config_value);
      refuse_apply(REG_CELL_SHIFT, 13);
      refuse_apply(REG_CELL_SHIFT, 15);
      refuse_apply(REG_RADIUS, 17);
      refuse_apply(REG_RADIUS, 8191);
      refuse_apply(REG_GROUP_SIZE, 0);
      refuse_apply(REG_GROUP_SIZE, 33);
      refuse_apply(REG_GROUP_SIZE, 63);
      refuse_apply(REG_TILE_POINTS, 0);
      refuse_apply(REG_TILE_POINTS, 2049);
      refuse_apply(REG_TILE_POINTS, 4095);
      refuse_apply(REG_TILE_QUERIES, 0);
      refuse_apply(REG_TILE_QUERIES, 513);
      refuse_apply(REG_TILE_QUERIES, 1023);

      // RADIUS first, then a smaller CELL_SHIFT, in both orders
      bench_report::note("RADIUS then a smaller CELL_SHIFT");
      write_register(REG_RADIUS, 16);
      write_register(REG_CELL_SHIFT, 3);
      apply_write(1'b1, 1'b0, refused);
      write_register(REG_CELL_SHIFT, 4);
      write_register(REG_CELL_SHIFT, 2);
      write_register(REG_RADIUS, 16);
      apply_write(1'b1, 1'b0, refused);
      write_register(REG_CELL_SHIFT, 4);

      // the ENABLE staging bit is written by a refused apply
      write_register(REG_CELL_SHIFT, 13);
      apply_write(1'b0, 1'b0, refused);
      expect_register(REG_CTRL, 32'h0, "CTRL after refused apply with ENABLE clear");
      apply_write(1'b1, 1'b0, refused);
      expect_register(REG_CTRL, 32'h1, "CTRL after refused apply with ENABLE set");
      write_register(REG_CELL_SHIFT, 4);

      // a tile proves that the refusals changed nothing
      random_tile_run(70, 10, 10);
      wait_drained();
      check_counters("refused applies");

      // limits that are accepted
      bench_report::note("accepted limits");
      held_config = core_config;
      write_register(REG_CELL_SHIFT, 0);
      accept_apply(REG_RADIUS, 1);
      refuse_apply(REG_RADIUS, 2);
      write_register(REG_CELL_SHIFT, 12);
      accept_apply(REG_RADIUS, 4096);
      refuse_apply(REG_RADIUS, 4097);
      accept_apply(REG_GROUP_SIZE, 1);
      accept_apply(REG_GROUP_SIZE, 32);
      accept_apply(REG_TILE_POINTS, 1);
      accept_apply(REG_TILE_POINTS, 2048);
      accept_apply(REG_TILE_QUERIES, 1);
      accept_apply(REG_TILE_QUERIES, 512);
      write_register(REG_CELL_SHIFT, 3);
      accept_apply(REG_RADIUS, 8);

      // a second apply before the first is acknowledged
      bench_report::note("apply while APPLY_BUSY");
      stage_config(held_config);
      apply_write(1'b1, 1'b0, refused);
      apply_write(1'b1, 1'b1, refused);
      wait_apply_idle();

      // phases seen in STATUS, and a replay that must be counted
      bench_report::note("STATUS.PHASE through a tile");
      tile = random_tile(70, 10);
      start_tile(tile, 1'b0);
      push_dma(tile, 0, 100);
      wait_points_sent();
      expect_phase(PHASE_COUNT_CODE, "count pass");
      push_dma(tile, 100, 200);
      wait_points_sent();
      expect_phase(PHASE_SCATTER_CODE, "scatter pass");
      push_dma(tile, 300, 100);
      wait_points_sent();
      expect_phase(PHASE_GROUPING_CODE, "grouping");
      random_queries(tile, 18, 0, 1, queries);
      push_query(tile, queries[0]);
      wait_drained();
      push_query(tile, {8'd200, queries[0][47:0]});
      model_replays_certain++;

      // ten centroids computed since the original still leave its replay certain
      for (int query = 1; query < 11; query++)
        push_query(tile, queries[query]);
      wait_drained();
      push_query(tile, {8'd201, queries[0][47:0]});
      model_replays_certain++;
      for (int query = 11; query < 18; query++)
        push_query(tile, queries[query]);
      wait_drained();
      check_counters("registers");

      // age of the status snapshot while groups leave
      bench_report::note("status snapshot read while groups leave");
      snapshot_age_case();
      check_counters("status snapshot");
    endtask

    //--------------------------------------------------------------------------
    // parity overflow and the edges of the grid

    static task run_edges();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      int values_xy [16];
      int values_z [12];
      int low_x;

      power_up();

      // 513 points of one parity in one cell
      bench_report::note("parity overflow in one cell");
      config_value = make_config(0, 0, 0, 4, 16, 32, 530, 8);
      apply_config(config_value);
      tile = new_tile();
      for (int index = 0; index < 10; index++)
        tile.add_point(box_point(48, 63, 32, 63, 16, 31));
      for (int index = 0; index < 513; index++)
        tile.add_point(box_point(32, 47, 32, 47, 16, 31));
      tile.add_point(make_point(5, 5, 5));
      tile.add_point(make_point(70, 40, 20));
      for (int index = 0; index < 5; index++)
        tile.add_point(box_point(48, 63, 32, 47, 16, 31));
      start_tile(tile);
      queries = '{{8'd0, tile.point_data(522)}, {8'd1, make_point(40, 40, 24)}, {8'd2, make_point(5, 5, 5)},
                  {8'd3, make_point(70, 40, 20)}, {8'd4, tile.point_data(526)}, {8'd5, make_point(47, 40, 24)},
                  {8'd6, make_point(40, 40, 24)}, {8'd7, make_point(-8, -8, -8)}};
      push_queries(tile, queries);
      wait_drained();
      check_counters("parity overflow in one cell");

      // 513 points of one parity over two cells, the 513th in the smaller cell
      bench_report::note("parity overflow over two cells");
      tile = new_tile();
      for (int index = 0; index < 6; index++)
        tile.add_point(box_point(84, 91, 68, 75, 36, 43));
      for (int index = 0; index < 500; index++)
        tile.add_point(box_point(48, 63, 0, 15, 0, 15));
      for (int index = 0; index < 7; index++)
        tile.add_point(box_point(84, 91, 68, 75, 36, 43));
      for (int index = 0; index < 17; index++) begin
        low_x = 32 * sequence_random.below(8);
        tile.add_point(box_point(low_x, low_x + 15, 0, 255, 0, 63));
      end
      start_tile(tile);
      queries = '{{8'd10, make_point(88, 72, 40)}, {8'd11, tile.point_data(512)}, {8'd12, make_point(56, 8, 8)},
                  {8'd13, make_point(88, 72, 40)}, {8'd14, make_point(72, 72, 40)}, {8'd15, make_point(88, 88, 40)},
                  {8'd16, make_point(100, 72, 40)}, {8'd17, make_point(88, 60, 30)}};
      push_queries(tile, queries);
      wait_drained();
      check_counters("parity overflow over two cells");

      // a configuration taking effect clears ERROR
      apply_config(config_value);
      check_counters("apply clears ERROR");

      // points and centroids on both sides of every face of the grid
      bench_report::note("grid faces");
      config_value = make_config(0, 0, 0, 4, 16, 32, 400, 60);
      apply_config(config_value);
      values_xy = '{-33, -17, -16, -1, 0, 1, 8, 15, 16, 240, 254, 255, 256, 257, 271, 272};
      values_z = '{-33, -17, -16, -1, 0, 1, 62, 63, 64, 65, 79, 80};
      tile = new_tile();
      for (int index = 0; index < 400; index++)
        if (index % 3 == 0)
          tile.add_point(grid_point(config_value, 1));
        else
          tile.add_point(table_point(values_xy, values_z, 2, 1'b0));
      start_tile(tile);
      queries.delete();
      for (int query = 0; query < 60; query++)
        queries.push_back({8'(query), table_point(values_xy, values_z, 0, 1'b0)});
      push_queries(tile, queries);
      wait_drained();

      // the full coordinate range, with cells of 4,096
      bench_report::note("coordinate extremes");
      config_value = make_config(-32768, -32768, -32768, 12, 4096, 32, 300, 40);
      apply_config(config_value);
      values_xy = '{-32768, -32767, -28673, -28672, -4097, -4096, -1, 0, 1, 4095, 4096, 28671, 28672, 32766, 32767, 12345};
      values_z = '{-32768, -32767, -28673, -28672, -20481, -20480, -16385, -16384, -16383, 0, 32767, -24000};
      tile = new_tile();
      for (int index = 0; index < 300; index++)
        tile.add_point(table_point(values_xy, values_z, 3, 1'b0));
      start_tile(tile);
      queries.delete();
      for (int query = 0; query < 40; query++)
        queries.push_back({8'(query), table_point(values_xy, values_z, 0, 1'b0)});
      push_queries(tile, queries);
      wait_drained();

      // origin at the top of the range, where a 16-bit difference would wrap into the grid
      bench_report::note("17-bit differences");
      config_value = make_config(32767, 32767, 32766, 0, 1, 32, 100, 20);
      apply_config(config_value);
      values_xy = '{-32768, -32767, -32766, 32765, 32766, 32767, 32767, 32767, 32766, -32768, 0, 32767, 32766, -1, 32767, 32766};
      tile = new_tile();
      for (int index = 0; index < 100; index++)
        tile.add_point(table_point(values_xy, values_z, 0, 1'b1));
      start_tile(tile);
      queries.delete();
      for (int query = 0; query < 20; query++)
        queries.push_back({8'(query), table_point(values_xy, values_z, 0, 1'b1)});
      push_queries(tile, queries);
      wait_drained();

      // unit cells with radius 0 and 1, group size 1 and 5
      bench_report::note("unit cells");
      for (int round = 0; round < 2; round++) begin
        config_value = make_config(-8, -8, -2, 0, round, round == 0 ? 1 : 5, 200, 30);
        apply_config(config_value);
        tile = new_tile();
        for (int index = 0; index < 200; index++)
          tile.add_point(box_point(-10, 9, -10, 9, -3, 2));
        start_tile(tile);
        queries.delete();
        for (int query = 0; query < 30; query++)
          queries.push_back({8'(query), box_point(-10, 9, -10, 9, -3, 2)});
        push_queries(tile, queries);
        wait_drained();
      end
      check_counters("grid edges");
    endtask

    //--------------------------------------------------------------------------
    // resets in mid-traffic

    // hold rst_n low for exactly 8 cycles with the next tile offered from the sixth
    static task core_reset_with_tile();
      core_reset_assert();
      wait_cycles(6);
      random_tile_run(70, 10, 10);
      wait_cycles(1);
      core_reset_release();
    endtask

    static task run_resets();
      ref_config_t config_value;
      ref_config_t other_config;
      tile_model tile;
      logic [55:0] queries [$];
      longint taken;
      logic [31:0] value;
      bit slave_error;
      bit refused;
      bit resend_seen;

      power_up();
      config_value = make_config(0, 0, 0, 4, 16, 32, 300, 40);
      apply_config(config_value);
      random_tile_run(70, 10, 10);
      wait_drained();
      check_counters("before resets");

      // core reset in the count pass
      bench_report::note("core reset in a count pass");
      random_tile_run(70, 10, 10);
      taken = points_taken;
      while (points_taken < taken + 150)
        wait_cycles(1);
      core_reset_with_tile();
      wait_drained();
      check_counters("core reset in a count pass");

      // core reset in the prefix pass
      bench_report::note("core reset in a prefix pass");
      random_tile_run(70, 10, 10);
      taken = points_taken;
      while (points_taken < taken + 300)
        wait_cycles(1);
      wait_cycles(40);
      core_reset_with_tile();
      wait_drained();

      // core reset in the scatter pass
      bench_report::note("core reset in a scatter pass");
      random_tile_run(70, 10, 10);
      taken = points_taken;
      while (points_taken < taken + 450)
        wait_cycles(1);
      core_reset_with_tile();
      wait_drained();

      // core reset with every output queue entry waiting
      bench_report::note("core reset with groups waiting");
      ready_mode = READY_LOW;
      random_tile_run(70, 10, 10);
      taken = queries_taken;
      while (queries_taken < taken + 40)
        wait_cycles(1);
      wait_cycles(300);
      core_reset_with_tile();
      ready_mode = READY_RANDOM;
      wait_drained();

      // core reset in CLEAR right after a tile ends
      bench_report::note("core reset in CLEAR");
      ready_mode = READY_HIGH;
      random_tile_run(70, 10, 10);
      wait_queries_sent();
      wait_cycles(12);
      core_reset_with_tile();
      wait_drained();
      check_counters("core resets");

      // An apply during the resend is refused. The core is held in reset so that the
      // resend stays unacknowledged while the apply is judged.
      bench_report::note("apply during the resend after a core reset");
      core_reset_assert();
      resend_seen = 1'b0;
      for (int poll = 0; poll < 8 && !resend_seen; poll++) begin
        read_register(REG_STATUS, value);
        resend_seen = value[0];
      end
      if (resend_seen)
        apply_write(config_value.enable, 1'b1, refused);
      else
        bench_report::fail("STATUS.APPLY_BUSY never rose for the resend during a core reset");
      wait_cycles(40);
      core_reset_release();
      wait_apply_idle();
      random_tile_run(70, 10, 10);
      wait_drained();

      // APB reset alone in mid-traffic, then a read in the first cycle after it
      bench_report::note("APB reset in mid-traffic");
      query_gap_pct = 60;
      random_tile_run(70, 10, 10);
      taken = points_taken;
      while (points_taken < taken + 400)
        wait_cycles(1);
      apb_reset(4);
      expect_register(REG_RADIUS, 32'd16, "RADIUS right after APB reset");
      expect_register(REG_CTRL, 32'd0, "CTRL after APB reset");
      query_gap_pct = 0;
      wait_drained();
      check_counters("APB reset");

      // a write that starts while the APB side is in reset completes after it
      bench_report::note("APB write under way across an APB reset");
      fork
        apb_reset(4);
        begin
          @(negedge apb_pclk);
          @(negedge apb_pclk);
          apb_access(1'b1, REG_RADIUS, 32'd8, value, slave_error, 1'b0);
        end
      join
      expect_register(REG_RADIUS, 32'd8, "RADIUS written across the APB reset");
      write_register(REG_RADIUS, 32'd16);

      // a core reset after the APB reset leaves the core disabled
      bench_report::note("core reset after APB reset");
      core_reset(8);
      tile = random_tile_for(config_value, 70, 10);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 40, 10, 1, queries);
      push_queries(tile, queries);
      taken = points_taken;
      wait_cycles(2000);
      if (points_taken != taken)
        bench_report::fail("points taken after a core reset that followed an APB reset");
      expect_register(REG_STATUS, 32'(PHASE_IDLE_CODE << 2), "STATUS of a disabled core");
      apply_config(config_value);
      wait_drained();
      check_counters("core reset after APB reset");

      // both resets together at minimum length in mid-traffic
      bench_report::note("both resets together");
      random_tile_run(70, 10, 10);
      taken = points_taken;
      while (points_taken < taken + 200)
        wait_cycles(1);
      both_resets();
      expect_register(REG_CTRL, 32'd0, "CTRL after both resets");
      tile = random_tile_for(config_value, 70, 10);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 40, 10, 1, queries);
      push_queries(tile, queries);
      taken = points_taken;
      wait_cycles(1500);
      if (points_taken != taken)
        bench_report::fail("points taken after both resets without an apply");
      apply_config(config_value);
      wait_drained();
      check_counters("both resets");

      // apply, then an APB reset alone: the next tile uses the applied values
      bench_report::note("apply then APB reset");
      other_config = make_config(16, -16, 8, 5, 30, 20, 300, 40);
      apply_config(other_config);
      apb_reset(4);
      expect_register(REG_RADIUS, 32'd16, "RADIUS after APB reset");
      random_tile_run(70, 10, 10);
      wait_drained();
      check_counters("apply then APB reset");
    endtask

    //--------------------------------------------------------------------------
    // resets in each cycle of a configuration transfer

    static task small_tile_run();
      random_tile_run(60, 0, 0);
      wait_drained();
    endtask

    static task run_crossing();
      ref_config_t configs [3];
      ref_config_t old_config;
      tile_model tile;
      logic [55:0] queries [$];
      bit refused;
      longint taken;

      power_up();
      configs[0] = make_config(0, 0, 0, 4, 16, 32, 8, 2);
      configs[1] = make_config(-37, 0, 0, 4, 11, 5, 8, 2);
      configs[2] = make_config(-32, 32, -8, 3, 8, 8, 8, 2);
      apply_config(configs[0]);
      small_tile_run();

      // core reset alone: the core ends with the applied values whatever the cycle
      bench_report::note("core reset in each clk cycle of a configuration transfer");
      for (int offset = 0; offset < 96; offset++) begin
        stage_config(configs[(offset + 1) % 2]);
        apply_write(1'b1, 1'b0, refused);
        wait_cycles(offset);
        core_reset(8);
        wait_apply_idle();
        small_tile_run();
      end
      check_counters("core reset sweep");

      // APB reset alone: the transfer completes in full or not at all
      bench_report::note("APB reset in each apb_pclk cycle of a configuration transfer");
      for (int offset = 0; offset < 12; offset++) begin
        old_config = core_config;
        stage_config(config_equal(configs[1 + offset % 2], old_config) ? configs[0] : configs[1 + offset % 2]);
        apply_write(1'b1, 1'b0, refused);
        wait_apb(offset);
        apb_reset(4);
        wait_apply_idle();
        tile = random_tile(60, 0);
        tile.alternative = new_tile_for(old_config);
        for (int index = 0; index < tile.points; index++)
          tile.alternative.add_point(tile.point_data(index));
        start_tile(tile);
        queries.delete();
        random_queries(tile, tile.config_value.tile_queries, 0, 0, queries);
        push_queries(tile, queries);
        wait_drained();
        bench_report::note($sformatf("APB reset %0d cycles after the apply: tile used the %s configuration", offset,
                       tile.choice == 1 ? "old" : tile.choice == 0 ? "new" : "old or new"));
        apply_config(configs[offset % 2]);
        small_tile_run();
      end

      // both resets: the core ends disabled, or with the values whose request was still up
      bench_report::note("both resets in each apb_pclk cycle of a configuration transfer");
      for (int offset = 0; offset < 12; offset++) begin
        stage_config(configs[(offset + 1) % 2]);
        apply_write(1'b1, 1'b0, refused);
        old_config = core_config;
        wait_apb(offset);
        both_resets();
        core_config = latest_applied;
        tile = random_tile(60, 0);
        start_tile(tile);
        queries.delete();
        random_queries(tile, tile.config_value.tile_queries, 0, 0, queries);
        push_queries(tile, queries);
        taken = points_taken;
        wait_cycles(1200);
        if (points_taken != taken) begin
          bench_report::note($sformatf("both resets %0d cycles after the apply: the core took the applied values", offset));
          applied_since_apb_reset = 1'b0;
        end else begin
          bench_report::note($sformatf("both resets %0d cycles after the apply: the core is disabled", offset));
          apply_config(tile.config_value);
        end
        wait_drained();
      end
      check_counters("crossing");
    endtask

    //--------------------------------------------------------------------------
    // directed cases of the design review

    // The centroid's own cell holds 28 hits, cell A (next in the walk, same bank) holds 20
    // points of which only the last four are hits, and cell B (a later face, another bank)
    // holds hits that must not count before A is finished.
    static task early_stop_tile(int later_hits);
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      logic [55:0] centroid;
      int index [MAX_GROUP];
      int count;

      config_value = make_config(0, 0, 0, 4, 16, 32, 56 + later_hits, 4);
      apply_config(config_value);
      tile = new_tile();
      for (int point = 0; point < 28; point++)
        tile.add_point(make_point(86 + point % 5, 86 + (point / 5) % 5, 23 + point % 3));
      for (int point = 0; point < 16; point++)
        tile.add_point(make_point(80 + point % 16, 80 + (point * 7) % 16, point % 3));
      for (int point = 0; point < 4; point++)
        tile.add_point(make_point(87 + point, 88, 15));
      for (int point = 0; point < later_hits; point++)
        tile.add_point(make_point(86 + point % 5, 79, 22 + (point / 5) % 5));
      for (int point = 0; point < 8; point++)
        tile.add_point(make_point(88, 96 + point, 24));
      start_tile(tile);
      centroid = {8'd77, make_point(88, 88, 24)};
      count = tile.find_group(centroid[47:0], index);
      if (count != 32 || index[28] != 44 || index[31] != 47)
        bench_report::fail($sformatf("bench: early-stop case builds %0d hits ending %0d..%0d", count, index[28], index[31]));
      queries = '{centroid, {8'd78, make_point(88, 80, 24)}, {8'd79, centroid[47:0]}, {8'd80, make_point(88, 88, 10)}};
      push_queries(tile, queries);
      wait_drained();
    endtask

    //--------------------------------------------------------------------------
    // counterexamples of the replay protocol models

    static function logic [47:0] cell_corner(ref_config_t config_value, int cell_x, int cell_y, int cell_z);
      int size;
      size = 1 << config_value.cell_shift;
      return make_point(config_value.origin_x + cell_x * size, config_value.origin_y + cell_y * size,
                        config_value.origin_z + cell_z * size);
    endfunction

    // Points in the far quarter of a cell on every axis, so that a centroid on the cell's
    // near corner reads them all and hits none of them.
    static function void add_far_points(tile_model tile, int cell_x, int cell_y, int cell_z, int count);
      logic [47:0] corner;
      int size;
      int low;
      size = 1 << tile.config_value.cell_shift;
      low = size - size / 4;
      corner = cell_corner(tile.config_value, cell_x, cell_y, cell_z);
      for (int point = 0; point < count; point++)
        tile.add_point(box_point(coordinate(corner[15:0]) + low, coordinate(corner[15:0]) + size - 1,
                                 coordinate(corner[31:16]) + low, coordinate(corner[31:16]) + size - 1,
                                 coordinate(corner[47:32]) + low, coordinate(corner[47:32]) + size - 1));
    endfunction

    // Centroids of the replay cases, on a grid of cell size 16 and radius 16: four long
    // queries of 100 points without a hit, one in each bank, a cluster of 12 points around
    // the repeated centroid, and six clusters of 1 to 6 points around centroids whose groups
    // all differ.
    static function logic [47:0] long_centroid(int query);
      return make_point(32 + 48 * (query % 2), 32 + 48 * (query / 2), 16);
    endfunction

    static function logic [47:0] repeated_centroid();
      return make_point(168, 168, 40);
    endfunction

    static function logic [47:0] cluster_centroid(int cluster);
      return make_point(24 + 32 * cluster, 216, 40);
    endfunction

    // misses that walk no cell, because every neighbour lies outside the grid
    static function logic [47:0] outside_centroid(int query);
      return make_point(-2000 - 40 * query, 100, 20);
    endfunction

    static function tile_model replay_tile();
      tile_model tile;
      tile = new_tile();
      for (int query = 0; query < CONTEXTS; query++)
        add_far_points(tile, 2 + 3 * (query % 2), 2 + 3 * (query / 2), 1, 100);
      for (int point = 0; point < 12; point++)
        tile.add_point(near_point(repeated_centroid(), 3));
      for (int cluster = 0; cluster < 6; cluster++)
        for (int point = 0; point <= cluster; point++)
          tile.add_point(near_point(cluster_centroid(cluster), 2));
      return tile;
    endfunction

    static task wait_groups(longint count, int limit = 100000);
      int waited;
      waited = 0;
      while (groups_taken < count && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        bench_report::fail($sformatf("%0d of %0d groups sent after %0d cycles", groups_taken, count, limit));
    endtask

    // wait until a number of centroids have been accepted, and give the edge of the last
    static task wait_queries_accepted(longint count, output longint accepted_cycle, input int limit = 10000);
      int waited;
      waited = 0;
      while (queries_taken < count && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (queries_taken != count)
        bench_report::fail($sformatf("%0d centroids accepted, expected %0d within %0d cycles", queries_taken, count, limit));
      accepted_cycle = last_query_cycle;
    endtask

    // X is sent, its entry becomes the oldest of a full scoreboard, and a miss that
    // waits for a context replaces it in the cycle in which the lookup of X advances.
    // The waiting register must pin X's slot, or the next miss Z is given it.
    static task replay_pin_case(ref_config_t config_value);
      tile_model tile;
      logic [47:0] repeated;
      longint sent;

      config_value.tile_queries = 19;
      apply_config(config_value);
      tile = replay_tile();
      start_tile(tile);
      repeated = repeated_centroid();
      sent = groups_taken;
      push_query(tile, {8'd100, repeated});
      wait_groups(sent + 1);
      for (int query = 0; query < 11; query++)
        push_query(tile, {8'(101 + query), outside_centroid(query)});
      wait_drained();

      ready_mode = READY_LOW;
      for (int query = 0; query < CONTEXTS; query++)
        push_query(tile, {8'(112 + query), long_centroid(query)});
      push_query(tile, {8'd116, outside_centroid(11)});
      push_query(tile, {8'd117, repeated});
      push_query(tile, {8'd118, cluster_centroid(5)});
      wait_queries_sent();
      wait_cycles(200);
      ready_mode = READY_HIGH;
      wait_drained();
    endtask

    // Three equal centroids back to back: the second is looked up while the first is
    // dispatched, and must hit the slot just allocated.
    static task replay_bypass_case(ref_config_t config_value);
      tile_model tile;

      config_value.tile_queries = 5;
      apply_config(config_value);
      tile = replay_tile();
      start_tile(tile);
      push_query(tile, {8'd120, cluster_centroid(2)});
      wait_drained();
      for (int query = 0; query < 3; query++)
        push_query(tile, {8'(121 + query), repeated_centroid()});
      wait_drained();
      push_query(tile, {8'd124, repeated_centroid()});
      model_replays_certain++;
      wait_drained();
    endtask

    // Misses at full rate are dispatched in pairs of consecutive cycles, and the second of
    // a pair must not be offered the slot that the first took.
    static task replay_allocation_case(ref_config_t config_value);
      tile_model tile;

      config_value.tile_queries = 6;
      apply_config(config_value);
      tile = replay_tile();
      start_tile(tile);
      wait_points_sent();
      ready_mode = READY_LOW;
      for (int cluster = 0; cluster < 6; cluster++)
        push_query(tile, {8'(130 + cluster), cluster_centroid(cluster)});
      wait_queries_sent();
      wait_cycles(300);
      ready_mode = READY_HIGH;
      wait_drained();
    endtask

    // More distinct centroids than slots behind a blocked output: qry_ready must fall, and
    // every centroid must still complete once grp_ready returns.
    static task replay_slots_case();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      bit used [logic [47:0]];

      config_value = make_config(0, 0, 0, 4, 16, 16, 600, 90);
      apply_config(config_value);
      tile = random_tile(60, 5);
      start_tile(tile);
      distinct_queries(tile, 90, used, queries);
      wait_points_sent();
      ready_mode = READY_LOW;
      push_queries(tile, queries);
      wait_cycles(2000);
      expect_blocked_admission("more distinct centroids than slots");
      ready_mode = READY_TOGGLE;
      wait_drained();
    endtask

    // The tile's last centroid waits in admission until a long query frees its context,
    // while the next tile's points are offered. The tile must not end before it leaves
    // admission, or it is computed on the next tile's tables. The second tile's last
    // centroid arrives alone after every context has gone idle, so that it is still in
    // admission when the reads of the tile are done.
    static task flush_wait_case();
      ref_config_t config_value;
      tile_model tile;
      tile_model second_tile;
      tile_model third_tile;
      logic [55:0] queries [$];

      config_value = make_config(0, 0, 0, 4, 16, 32, 433, CONTEXTS + 1);
      apply_config(config_value);
      tile = replay_tile();
      second_tile = random_tile(70, 0);
      third_tile = random_tile(70, 0);
      start_tile(tile);
      start_tile(second_tile);
      start_tile(third_tile);
      for (int query = 0; query < CONTEXTS; query++)
        push_query(tile, {8'(query), long_centroid(query)});
      push_query(tile, {8'(CONTEXTS), repeated_centroid()});
      wait_queries_sent();

      random_queries(second_tile, CONTEXTS, 0, 0, queries);
      push_queries(second_tile, queries);
      wait_queries_sent();
      wait_cycles(300);
      push_query(second_tile, {8'd99, second_tile.point_data(7)});
      wait_queries_sent();

      queries.delete();
      random_queries(third_tile, CONTEXTS + 1, 0, 0, queries);
      push_queries(third_tile, queries);
      wait_drained();
      check_counters("last centroid in admission at the tile end");
    endtask

    // Lone queries on an idle block, with radius 4 in cells of 16, so that each centroid
    // reaches its own cell alone or with one face neighbour, each of two points. The
    // throughput model's directed cases (model/throughput.py --directed) give the group of
    // two cells on two tables in the same cycle as that of one cell, because both table
    // reads issue together, and two cells on one table two cycles later. The tolerance is
    // zero cycles, because nothing else runs and every count is exact, and the one-cell
    // query of the same base cell cancels the fixed admission and output latency.
    static task lone_query_case();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] query;
      int bases [4][3] = '{'{2, 2, 1}, '{5, 4, 1}, '{8, 7, 1}, '{11, 9, 2}};
      int offsets [3][3] = '{'{8, 8, 8}, '{15, 8, 8}, '{8, 8, 15}};
      int model_extra [3] = '{0, MODEL_TWO_TABLES_EXTRA, MODEL_ONE_TABLE_EXTRA};
      string names [3] = '{"one cell", "two cells on two tables", "two cells on one table"};
      longint latency [3];
      int words;
      int slots;
      int cells;

      config_value = make_config(0, 0, 0, 4, 4, 32, 72, 13);
      apply_config(config_value);
      tile = new_tile();
      foreach (bases[base]) begin
        for (int point = 0; point < 2; point++) begin
          tile.add_point(make_point(16 * bases[base][0] + 7 + point, 16 * bases[base][1] + 8, 16 * bases[base][2] + 8));
          tile.add_point(make_point(16 * bases[base][0] + 16 + point, 16 * bases[base][1] + 8, 16 * bases[base][2] + 8));
          tile.add_point(make_point(16 * bases[base][0] + 8, 16 * bases[base][1] + 8, 16 * bases[base][2] + 16 + point));
        end
      end
      for (int point = tile.points; point < config_value.tile_points; point++)
        tile.add_point(make_point(-100, -100, -100));
      start_tile(tile);
      wait_points_sent();

      // Send a centroid that walks no cell first, because the first centroid of a tile can
      // take one cycle more.
      push_query(tile, {8'd99, make_point(-2000, 100, 20)});
      wait_drained();

      foreach (bases[base]) begin
        foreach (offsets[kind]) begin
          query = {8'(3 * base + kind), make_point(16 * bases[base][0] + offsets[kind][0], 16 * bases[base][1] + offsets[kind][1],
                                                   16 * bases[base][2] + offsets[kind][2])};
          tile.walk_reads(query[47:0], words, slots, cells);
          if (cells != (kind == 0 ? 1 : 2) || slots != 2 * cells)
            bench_report::fail($sformatf("bench: lone query %0d walks %0d cells of %0d slots", 3 * base + kind, cells, slots));
          push_query(tile, query);
          wait_drained();
          latency[kind] = last_group_cycle - last_query_cycle;
        end
        bench_report::note($sformatf("lone queries in cell (%0d,%0d,%0d): %0d, %0d and %0d cycles from centroid to group",
                                     bases[base][0], bases[base][1], bases[base][2], latency[0], latency[1], latency[2]));
        for (int kind = 1; kind < 3; kind++)
          if (latency[kind] != latency[0] + model_extra[kind])
            bench_report::fail($sformatf("lone query of %s in cell (%0d,%0d,%0d) took %0d cycles, expected %0d as the model gives",
                                         names[kind], bases[base][0], bases[base][1], bases[base][2], latency[kind],
                                         latency[0] + model_extra[kind]));
      end
    endtask

    // A probe of one or two cells runs in each context in turn, as in the throughput model's
    // directed case. Admission gives a centroid the lowest free context, so a short query sent
    // in place k of four takes context k, and long queries take the other three. All four read
    // the two banks and tables that the probe does not, so the probe starts when the short
    // query ends and then holds its context alone. Three centroids that walk no cell follow.
    // The first waits for the probe's context, so the second is accepted as the probe starts
    // and the third as the probe releases its context. The probe's group leaves behind the
    // long queries' groups, which hide its own time at the output.
    static task context_probe_case();
      ref_config_t config_value;
      tile_model tile;
      logic [55:0] queries [$];
      logic [55:0] probe;
      int bases [CONTEXTS][3] = '{'{2, 2, 1}, '{5, 4, 1}, '{8, 7, 1}, '{11, 9, 2}};
      int offsets [3][3] = '{'{8, 8, 8}, '{15, 8, 8}, '{8, 8, 15}};
      int model_extra [3] = '{0, MODEL_TWO_TABLES_EXTRA, MODEL_ONE_TABLE_EXTRA};
      string names [3] = '{"one cell", "two cells on two tables", "two cells on one table"};
      longint held [CONTEXTS][3];
      longint taken;
      longint started;
      longint released;
      int scenario;
      int serial;
      bit long_query;
      int words;
      int slots;
      int cells;

      config_value = make_config(0, 0, 0, 4, 4, 32, CONTEXTS * (6 + PROBE_SHORT_POINTS + PROBE_LONG_POINTS), 8 * 3 * CONTEXTS);
      apply_config(config_value);
      tile = new_tile();

      // probe cells as in the lone queries, short and long cells in the next row of y
      foreach (bases[base]) begin
        for (int point = 0; point < 2; point++) begin
          tile.add_point(make_point(16 * bases[base][0] + 7 + point, 16 * bases[base][1] + 8, 16 * bases[base][2] + 8));
          tile.add_point(make_point(16 * bases[base][0] + 16 + point, 16 * bases[base][1] + 8, 16 * bases[base][2] + 8));
          tile.add_point(make_point(16 * bases[base][0] + 8, 16 * bases[base][1] + 8, 16 * bases[base][2] + 16 + point));
        end
        add_far_points(tile, bases[base][0], bases[base][1] + 1, bases[base][2], PROBE_SHORT_POINTS);
        add_far_points(tile, bases[base][0] + 1, bases[base][1] + 1, bases[base][2], PROBE_LONG_POINTS);
      end
      start_tile(tile);
      wait_points_sent();

      serial = 0;
      foreach (bases[base]) begin
        foreach (offsets[kind]) begin
          scenario = 3 * base + kind;
          probe = {8'(8 * scenario + CONTEXTS), make_point(16 * bases[base][0] + offsets[kind][0],
                   16 * bases[base][1] + offsets[kind][1], 16 * bases[base][2] + offsets[kind][2])};
          tile.walk_reads(probe[47:0], words, slots, cells);
          if (cells != (kind == 0 ? 1 : 2) || slots != 2 * cells)
            bench_report::fail($sformatf("bench: probe %0d walks %0d cells of %0d slots", scenario, cells, slots));

          // Place the short query at the probe's context and long ones elsewhere. Every
          // centroid is new, because a replay would take no context.
          queries.delete();
          for (int place = 0; place < CONTEXTS; place++) begin
            long_query = place != base;
            queries.push_back({8'(8 * scenario + place),
                               make_point(16 * (bases[base][0] + long_query) + 4 + serial % 6,
                                          16 * (bases[base][1] + 1) + 4 + (serial / 6) % 6, 16 * bases[base][2] + 4 + serial / 36)});
            serial++;
            tile.walk_reads(queries[place][47:0], words, slots, cells);
            if (cells != 1 || slots != (long_query ? PROBE_LONG_POINTS : PROBE_SHORT_POINTS) ||
                (tile.walk_banks(queries[place][47:0]) & tile.walk_banks(probe[47:0])) != 0)
              bench_report::fail($sformatf("bench: query in place %0d of probe %0d walks %0d cells of %0d slots, banks 0x%0h against 0x%0h",
                                           place, scenario, cells, slots, tile.walk_banks(queries[place][47:0]),
                                           tile.walk_banks(probe[47:0])));
          end
          queries.push_back(probe);
          for (int follower = 0; follower < 3; follower++)
            queries.push_back({8'(8 * scenario + CONTEXTS + 1 + follower), outside_centroid(3 * scenario + follower)});

          // time the probe from its start to the release of its context
          taken = queries_taken;
          push_queries(tile, queries);
          wait_queries_accepted(taken + CONTEXTS + 3, started);
          wait_queries_accepted(taken + CONTEXTS + 4, released);
          held[base][kind] = released - started;
          wait_drained();
        end
        bench_report::note($sformatf("probes in context %0d, cell (%0d,%0d,%0d): %0d, %0d and %0d cycles from start to release",
                                     base, bases[base][0], bases[base][1], bases[base][2], held[base][0], held[base][1], held[base][2]));
      end

      // The model gives the same times in every context, so context 0's one-cell probe is
      // the reference of all twelve. The tolerance is zero cycles.
      foreach (held[base])
        foreach (held[base][kind])
          if (held[base][kind] != held[0][0] + model_extra[kind])
            bench_report::fail($sformatf("probe of %s in context %0d held it %0d cycles, expected %0d as the model gives",
                                         names[kind], base, held[base][kind], held[0][0] + model_extra[kind]));
    endtask

    static task run_review();
      ref_config_t config_value;
      ref_config_t configs [2];
      tile_model tile;
      tile_model next_tile;
      logic [55:0] queries [$];
      int cell_x;
      int cell_y;
      longint taken;

      power_up();

      // counterexamples of the replay protocol models
      config_value = make_config(0, 0, 0, 4, 16, 32, 433, 1);
      bench_report::note("looked-up hit pinned while its entry is replaced");
      replay_pin_case(config_value);
      bench_report::note("equal centroids back to back");
      replay_bypass_case(config_value);
      bench_report::note("misses in consecutive cycles");
      replay_allocation_case(config_value);
      bench_report::note("more distinct centroids than slots behind a blocked output");
      replay_slots_case();
      check_counters("replay cases");

      // four centroids of one parity in a row, on a dense tile
      bench_report::note("four centroids of one parity");
      config_value = make_config(0, 0, 0, 4, 16, 32, 2048, 64);
      apply_config(config_value);
      tile = dense_tile();
      start_tile(tile);
      for (int query = 0; query < 64; query++) begin
        cell_x = 2 * sequence_random.below(8) + (query / 4) % 2;
        cell_y = 2 * sequence_random.below(8) + (query / 8) % 2;
        queries.push_back({8'(query), box_point(16 * cell_x, 16 * cell_x + 15, 16 * cell_y, 16 * cell_y + 15, 0, 63)});
      end
      push_queries(tile, queries);
      wait_drained();

      // a 20-point cell whose neighbour in the same bank is wanted by other contexts
      bench_report::note("20-point cell with a contended neighbour");
      config_value = make_config(0, 0, 0, 4, 16, 32, 400, 32);
      apply_config(config_value);
      tile = new_tile();
      for (int index_point = 0; index_point < 400; index_point++)
        if (index_point >= 380)
          tile.add_point(box_point(96, 111, 96, 111, 32, 47));
        else if (index_point % 20 < 3) begin
          cell_x = 16 + 32 * sequence_random.below(2);
          tile.add_point(box_point(96, 111, 96, 111, cell_x, cell_x + 15));
        end else begin
          tile.add_point(grid_point(config_value, 0));
        end
      start_tile(tile);
      queries.delete();
      for (int query = 0; query < 32; query++)
        queries.push_back({8'(query), box_point(88, 119, 88, 119, 16, 63)});
      push_queries(tile, queries);
      wait_drained();

      // 28 hits before cell A, whose last four points alone are hits, and cell B in another bank
      // with 4 hits, then with more hits than the group size
      bench_report::note("early stop with two open cells");
      early_stop_tile(4);
      early_stop_tile(40);

      // lone queries of one and two cells against the throughput model
      bench_report::note("lone queries of one and two cells");
      lone_query_case();

      // probes of one and two cells in each context
      bench_report::note("probes in each context");
      context_probe_case();

      // output queue full while the tile's last centroids wait
      bench_report::note("output queue full with the last centroid waiting");
      config_value = make_config(0, 0, 0, 4, 16, 32, 300, 80);
      apply_config(config_value);
      ready_mode = READY_LOW;
      tile = random_tile(40, 5);
      next_tile = random_tile(40, 5);
      start_tile(tile);
      queries.delete();
      random_queries(tile, 80, 0, 0, queries);
      push_queries(tile, queries);
      taken = points_taken;
      start_tile(next_tile);
      while (points_taken < taken + 2 * tile.points)
        wait_cycles(1);
      do begin
        taken = queries_taken;
        wait_cycles(400);
      end while (queries_taken != taken);
      if (query_queue.size() == 0)
        bench_report::fail("bench: every centroid was taken with grp_ready low");
      taken = points_taken;
      bench_report::note($sformatf("%0d centroids wait with grp_ready low", query_queue.size()));
      wait_cycles(1000);
      if (points_taken != taken)
        bench_report::fail("next tile's points taken before the last centroid of the tile");
      ready_mode = READY_HIGH;
      queries.delete();
      random_queries(next_tile, 80, 0, 0, queries);
      push_queries(next_tile, queries);
      wait_drained();

      // RADIUS 1000 in force and RADIUS 100 pending as the last centroid reads
      bench_report::note("RADIUS 1000 in force with RADIUS 100 pending");
      configs[0] = make_config(-8192, -8192, -2048, 10, 1000, 32, 64, 4);
      configs[1] = configs[0];
      configs[1].radius = 100;
      apply_config(configs[0]);
      sweep_tile_end(configs, 16, 4, 1);
      check_counters("review cases");
    endtask

    //--------------------------------------------------------------------------
    // drop counters at their limit

    // point inside cell (x, y, z) of 16 units, with the origin at 0
    static function logic [47:0] cell_point(int cell_x, int cell_y, int cell_z);
      return box_point(16 * cell_x, 16 * cell_x + 15, 16 * cell_y, 16 * cell_y + 15, 16 * cell_z, 16 * cell_z + 15);
    endfunction

    // The kept points fill parity 0 up to 512 first and then parities 1 to 3, each parity
    // in one cell next to the origin. The parity drops follow them in one cell of parity 0,
    // and the points outside the grid are mixed in at random places.
    static function tile_model drop_tile(int kept, int parity_dropped, int outside);
      tile_model tile;
      logic [47:0] in_grid_points [$];
      int parity;
      int drop_x;
      int drop_y;
      int drop_z;
      int left;

      // Keep each parity in one cell. Points of one table that change cell from one to the
      // next stall the count pass once a point, which a storm cannot afford.
      for (int point = 0; point < kept; point++) begin
        parity = point < PARITY_POINTS ? 0 : 1 + (point - PARITY_POINTS) % 3;
        in_grid_points.push_back(cell_point(parity & 1, parity >> 1, 0));
      end

      // parity drops in one cell
      drop_x = 2 * sequence_random.below(8);
      drop_y = 2 * sequence_random.below(8);
      drop_z = sequence_random.below(4);
      for (int point = 0; point < parity_dropped; point++)
        in_grid_points.push_back(cell_point(drop_x, drop_y, drop_z));

      // merge the points outside, keeping the order of the others
      tile = new_tile();
      left = outside;
      while (in_grid_points.size() > 0 || left > 0) begin
        if (sequence_random.below(in_grid_points.size() + left) < left) begin
          tile.add_point(box_point(-2000, 2000, -2000, 2000, 16 * GRID_Z, 4000));
          left--;
        end else begin
          tile.add_point(in_grid_points.pop_front());
        end
      end
      return tile;
    endfunction

    // Send a centroid, wait for its group, then send it again, so that the repeat is
    // certain to be replayed.
    static task replay_pair(tile_model tile);
      logic [47:0] position;
      longint target;
      position = make_point(8, 8, 8);
      push_query(tile, {8'd0, position});
      target = groups_taken + expected_queries.size() + query_queue.size();
      wait_groups(target);
      push_query(tile, {8'd1, position});
      model_replays_certain++;
    endtask

    // Tiles of one kind back to back, the next tile's DMA offered while the last one groups
    static task drop_tiles(int count, int kept, int parity_dropped, int outside);
      tile_model tile;
      tile_model next;
      tile = drop_tile(kept, parity_dropped, outside);
      start_tile(tile);
      for (int number = 0; number < count; number++) begin
        next = null;
        if (number + 1 < count) begin
          next = drop_tile(kept, parity_dropped, outside);
          start_tile(next);
        end
        replay_pair(tile);
        tile = next;
      end
      wait_drained();
    endtask

    // hold the model to the values that the case is built for, then read the registers
    static task check_drops(string what, int points_dropped, int parity_drops, bit parity_error);
      if (model_drops.points_dropped() != points_dropped || model_drops.parity_drops() != parity_drops ||
          model_drops.parity_error() != parity_error || !model_drops.exact())
        bench_report::fail($sformatf("bench: %s: model gives POINTS_DROPPED %0d PARITY_DROPS %0d ERROR %0d, case is built for %0d %0d %0d",
                                     what, model_drops.points_dropped(), model_drops.parity_drops(), model_drops.parity_error(),
                                     points_dropped, parity_drops, parity_error));
      check_counters(what);
    endtask

    // POINTS_DROPPED stops at 0xFFFF, and a configuration taking effect clears both counters
    static task run_drop_frames();
      ref_config_t config_value;

      power_up();
      config_value = make_config(0, 0, 0, 4, 16, 32, 2048, 2);
      apply_config(config_value);

      // 65,534 points outside the grid
      bench_report::note("storm of points outside the grid");
      drop_tiles(31, 0, 0, 2048);
      drop_tiles(1, 2, 0, 2046);
      check_drops("one below the limit", 65534, 0, 1'b0);

      // the limit is reached and held, while PARITY_DROPS and the other counters go on
      drop_tiles(1, PARITY_POINTS, 16, 1520);
      check_drops("held at the limit", 65535, 16, 1'b1);

      // taking effect clears both counters and ERROR
      bench_report::note("the same configuration applied again");
      apply_config(config_value);
      check_drops("configuration taken", 0, 0, 1'b0);
      drop_tiles(1, 2048, 0, 0);
      check_drops("clean tile", 0, 0, 1'b0);

      // counting starts again from zero
      drop_tiles(1, PARITY_POINTS + 3, 5, 1528);
      check_drops("tile after the clean tile", 1528, 5, 1'b1);

      // a second storm takes POINTS_DROPPED back to its limit
      bench_report::note("second storm of points outside the grid");
      drop_tiles(31, 0, 0, 2048);
      check_drops("second storm under the limit", 65016, 5, 1'b1);
      drop_tiles(1, PARITY_POINTS, 16, 1520);
      check_drops("held at the limit again", 65535, 21, 1'b1);
    endtask

    // PARITY_DROPS stops at 0xFFFF, and a core reset clears both counters
    static task run_drop_reset();
      ref_config_t config_value;

      power_up();
      config_value = make_config(0, 0, 0, 4, 16, 32, 2048, 2);
      apply_config(config_value);

      // 64,505 parity drops, with a few points outside the grid
      bench_report::note("storm of parity drops");
      drop_tiles(1, PARITY_POINTS, 1529, 7);
      drop_tiles(41, PARITY_POINTS, 1536, 0);
      check_drops("storm under the limit", 7, 64505, 1'b1);

      // the limit is reached and held for 506 more drops
      drop_tiles(1, PARITY_POINTS, 1536, 0);
      check_drops("held at the limit", 7, 65535, 1'b1);

      // An APB reset first, so that the core reset is followed by no resend. The counters
      // then read 0 because of the core reset alone, as no configuration takes effect.
      bench_report::note("APB reset, then a core reset with PARITY_DROPS at its limit");
      apb_reset(4);
      check_drops("APB reset", 7, 65535, 1'b1);
      core_reset(8);
      check_drops("core reset", 0, 0, 1'b0);

      // the first drop of each kind after the reset, in a short tile
      config_value.tile_points = PARITY_POINTS + 8;
      apply_config(config_value);
      drop_tiles(1, PARITY_POINTS + 6, 1, 1);
      check_drops("first drops after the reset", 1, 1, 1'b1);
    endtask

    //--------------------------------------------------------------------------
    // transfers through each reset

    static function string edge_list(int mask);
      string text;
      text = "";
      for (int number = 1; number < 31; number++)
        if (mask[number])
          text = {text, text == "" ? "" : " ", $sformatf("%0d", number)};
      return text == "" ? "none" : text;
    endfunction

    // Drop rst_n offset_ps after the next clk edge and raise it at the same offset 8 cycles
    // later. At offset 0 the pin changes in the instant of the edge, after the edge.
    static task core_reset_at(int offset_ps);
      @(posedge clk);
      if (offset_ps == 0) begin
        rst_n <= 1'b0;
      end else begin
        #(offset_ps * 1ps);
        rst_n = 1'b0;
      end
      core_config = applied_since_apb_reset ? latest_applied : default_config();
      repeat (8) @(posedge clk);
      if (offset_ps == 0) begin
        rst_n <= 1'b1;
      end else begin
        #(offset_ps * 1ps);
        rst_n = 1'b1;
      end
    endtask

    // Drop apb_presetn offset_ps after the fourth apb_pclk edge from now and raise it at the
    // same offset 4 cycles later
    static task apb_reset_at(int offset_ps);
      repeat (4) @(posedge apb_pclk);
      if (offset_ps == 0) begin
        apb_presetn <= 1'b0;
      end else begin
        #(offset_ps * 1ps);
        apb_presetn = 1'b0;
      end
      staging = default_config();
      applied_since_apb_reset = 1'b0;
      repeat (4) @(posedge apb_pclk);
      if (offset_ps == 0) begin
        apb_presetn <= 1'b1;
      end else begin
        #(offset_ps * 1ps);
        apb_presetn = 1'b1;
      end
    endtask

    // drop what the sources still offer, before CLEAR ends, so the next tile starts afresh
    static task stop_sources();
      wait_cycles(4);
      point_flush = 1'b1;
      query_flush = 1'b1;
      wait_cycles(2);
    endtask

    static task points_through_reset(int offset_ps);
      tile_model tile;
      longint taken;

      // Spread the points over the grid, so that the table pipeline seldom stalls.
      tile = random_tile(0, 0);
      start_tile(tile);
      taken = points_taken;
      while (points_taken < taken + 24)
        wait_cycles(1);
      core_reset_at(offset_ps);
      stop_sources();
      bench_report::note($sformatf("count pass, rst_n fell %0d ps after a clk edge: points taken at edges %s after the fall",
                                   offset_ps, edge_list(point_edge_mask)));
      if (point_edge_mask[2:1] == 0)
        bench_report::fail("no point taken at the two edges before the core reset acted, so the case tests nothing");
    endtask

    static task centroids_through_reset(int offset_ps, int delay);
      tile_model tile;
      logic [55:0] queries [$];
      longint taken;
      int size;

      // Centroids three cells or more beyond the grid walk no cell, so admission runs at its
      // full rate into the reset.
      tile = random_tile(0, 0);
      start_tile(tile);
      size = 1 << tile.config_value.cell_shift;
      for (int query = 0; query < tile.config_value.tile_queries; query++)
        queries.push_back({8'(query), box_point(-12 * size, -3 * size, 0, GRID_Y * size - 1, 0, GRID_Z * size - 1)});
      push_queries(tile, queries);
      taken = queries_taken;
      while (queries_taken < taken + 2)
        wait_cycles(1);
      wait_cycles(delay);
      core_reset_at(offset_ps);
      stop_sources();
      bench_report::note($sformatf("grouping, rst_n fell %0d ps after a clk edge: centroids taken at edges %s after the fall",
                                   offset_ps, edge_list(query_edge_mask)));
      if (query_edge_mask[2:1] == 0)
        bench_report::fail("no centroid taken at the two edges before the core reset acted, so the case tests nothing");
    endtask

    // STATUS with no apply on its way and ENABLED at the given value
    static task wait_enabled(bit enabled, output bit seen);
      logic [31:0] status;
      seen = 1'b0;
      for (int poll = 0; poll < 40 && !seen; poll++) begin
        read_register(REG_STATUS, status);
        seen = status[0] === 1'b0 && status[1] === enabled;
      end
    endtask

    // One transfer whose access phase starts at edge access_edge after apb_presetn falls.
    // From edge 2 on it meets the reset, so it must wait, complete after the release with
    // its wait state and act on the registers as the reset left them.
    static task apb_through_reset(int kind, int offset_ps, int access_edge);
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] expected_data;
      logic [31:0] status;
      bit write;
      bit slave_error;
      bit caught;
      bit seen;
      string what;

      // pick the transfer and prepare what it meets
      case (kind)
        ACCESS_READ: begin
          write = 1'b0;
          address = REG_RADIUS;
          data = 32'd0;
          what = "read of RADIUS";
          write_register(REG_RADIUS, 32'd9);
        end
        ACCESS_WRITE: begin
          write = 1'b1;
          address = REG_ORIGIN_X;
          data = 32'h5a3c_81e7;
          what = "write of ORIGIN_X";
        end
        ACCESS_UNMAPPED: begin
          write = 1'b1;
          address = 12'h040;
          data = 32'hffff_ffff;
          what = "write of unmapped 0x040";
        end
        default: begin
          write = 1'b1;
          address = REG_CTRL;
          data = 32'hf19d_64f3;
          what = "apply";
          if (core_config.enable) begin
            apply_config(default_config());
            wait_enabled(1'b0, seen);
            if (!seen)
              bench_report::fail("a configuration with ENABLE clear never showed in STATUS");
          end
        end
      endcase
      caught = access_edge >= 2;

      // start the access phase at the chosen edge after the fall
      apb_done_fall_edge = -1;
      apb_done_rise_edge = -1;
      @(posedge apb_pclk);
      fork
        apb_reset_at(offset_ps);
        begin
          repeat (access_edge + 1) @(posedge apb_pclk);
          #(APB_PERIOD_NS / 2);
          apb_access(write, address, data, read_data, slave_error, 1'b0);
        end
      join

      // Go on between edges. A request made in the instant of an edge could reach the
      // master at that edge in one simulator and one edge later in another.
      @(negedge apb_pclk);
      bench_report::note($sformatf("%s, apb_presetn fell %0d ps after an apb_pclk edge, access phase at edge %0d: completed at edge %0d after the fall and %0d after the rise, PSLVERR %b, data 0x%08h",
                                   what, offset_ps, access_edge, apb_done_fall_edge, apb_done_rise_edge, slave_error, read_data));

      // check when it completed and what it answered
      if (caught && apb_done_rise_edge <= 0)
        bench_report::fail($sformatf("%s with its access phase at edge %0d after apb_presetn fell completed at edge %0d after the fall, before the release, expected the third or fourth edge after the rise",
                                     what, access_edge, apb_done_fall_edge));
      else if (caught && (apb_done_rise_edge < 3 || apb_done_rise_edge > 4))
        bench_report::fail($sformatf("%s with its access phase at edge %0d after apb_presetn fell completed at edge %0d after the rise, expected the third or fourth",
                                     what, access_edge, apb_done_rise_edge));
      if (!caught && (apb_done_fall_edge != access_edge + 1 || apb_done_rise_edge != 0))
        bench_report::fail($sformatf("%s with its access phase at edge %0d after apb_presetn fell completed at edge %0d after the fall, expected edge %0d",
                                     what, access_edge, apb_done_fall_edge, access_edge + 1));
      expected_data = kind == ACCESS_READ ? (caught ? 32'd16 : 32'd9) : 32'd0;
      if (slave_error !== (kind == ACCESS_UNMAPPED) || read_data !== expected_data)
        bench_report::fail($sformatf("%s with its access phase at edge %0d after apb_presetn fell: PSLVERR %b data 0x%08h, expected %b and 0x%08h",
                                     what, access_edge, slave_error, read_data, kind == ACCESS_UNMAPPED, expected_data));

      // A transfer that completed before the reset acted was cleared by it, and a caught
      // one landed in the reset registers.
      if (!caught)
        staging = default_config();
      if (kind == ACCESS_WRITE)
        expect_register(REG_ORIGIN_X, caught ? 32'h0000_81e7 : 32'd0, {what, " across an APB reset"});
      if (kind != ACCESS_APPLY)
        return;
      expect_register(REG_CTRL, {31'd0, caught}, "CTRL after an apply across an APB reset");

      // An accepted apply that was caught must take effect. One that completed before the
      // reset may take effect or not.
      if (caught) begin
        wait_enabled(1'b1, seen);
        if (!seen)
          bench_report::fail($sformatf("apply with its access phase at edge %0d after apb_presetn fell was accepted but never took effect, STATUS.ENABLED stays 0",
                                       access_edge));
        latest_applied = staging;
        applied_since_apb_reset = 1'b1;
      end else begin
        wait_apply_idle();
        wait_apb(20);
        read_register(REG_STATUS, status);
        seen = status[1];
        bench_report::note($sformatf("apply completed before the APB reset acted: the core %s", seen ? "took it" : "kept its configuration"));
      end
      if (seen) begin
        core_config = default_config();
        core_config.enable = 1'b1;
        model_drops.take(points_pushed - point_queue.size());
      end
    endtask

    static task run_reset_transfers();
      ref_config_t config_value;
      int core_offsets [6];
      int apb_offsets [6];
      string access_names [4];
      int period_ps;

      power_up();
      transfer_check = 1'b1;
      config_value = make_config(0, 0, 0, 4, 16, 32, 96, 24);
      apply_config(config_value);

      // Sweep each pin over its clock period: at the edge, just after it, a quarter, a half,
      // three quarters and just before the next edge.
      period_ps = int'(period_ns * 1000.0);
      core_offsets = '{0, 1, period_ps / 4, period_ps / 2, 3 * period_ps / 4, period_ps - 1};
      apb_offsets = '{0, 1, 2500, 5000, 7500, 9999};

      // points through a core reset
      bench_report::note("core resets with pt_valid held high in a count pass");
      foreach (core_offsets[index])
        points_through_reset(core_offsets[index]);

      // Centroids through a core reset, at three cycles from the start of admission, because
      // admission takes two centroids in every three cycles.
      bench_report::note("core resets with qry_valid held high in grouping");
      for (int delay = 0; delay < 3; delay++)
        foreach (core_offsets[index])
          centroids_through_reset(core_offsets[index], delay);

      // a clean tile after the core resets
      random_tile_run(70, 10, 10);
      wait_drained();
      check_counters("core resets");

      // APB transfers through an APB reset
      access_names = '{"reads", "writes", "writes to an unmapped offset", "applies"};
      for (int kind = ACCESS_READ; kind <= ACCESS_APPLY; kind++) begin
        bench_report::note({"APB resets against ", access_names[kind]});
        foreach (apb_offsets[index])
          for (int access_edge = 0; access_edge <= 4; access_edge++)
            apb_through_reset(kind, apb_offsets[index], access_edge);
      end

      // a tile under the configuration of the last caught apply
      bench_report::note("tile under the configuration of the last caught apply");
      random_tile_run(70, 10, 10);
      wait_drained();
      check_counters("APB resets");
    endtask
  endclass

  //--------------------------------------------------------------------------
  // stream sources, group checker and core reset checks, in one process so that their
  // order within an edge is fixed

  always @(posedge clk) begin
    bit quiet;
    bit point_taken;
    bit query_taken;
    bit group_taken;
    int words;
    int slots;
    int cells;
    logic [31:0] noise;

    cycle++;

    // reset windows: transfers at the first four edges after the fall are normal
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 5) begin
        if (!core_reset_acted)
          $asserton;
        core_reset_acted = 1'b1;
        expected_queries.delete();
        expected_tiles.delete();
        model_drops.clear();
        model_groups_sent = 0;
        group_times.delete();
        model_tiles_done = 0;
        model_replays_certain = 0;
        model_replays_possible = 0;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 64'd1_000_000_000)
        core_high_edges++;
    end
    quiet = core_low_edges >= 5 || (core_reset_acted && rst_n && core_high_edges <= 3);

    if (core_reset_acted) begin
      if ($isunknown({pt_ready, qry_ready, grp_valid}))
        bench_report::fail($sformatf("unknown control output: pt_ready %b qry_ready %b grp_valid %b", pt_ready, qry_ready, grp_valid));
      if (quiet && (pt_ready !== 1'b0 || qry_ready !== 1'b0 || grp_valid !== 1'b0))
        bench_report::fail($sformatf("core in reset but pt_ready %b qry_ready %b grp_valid %b (edge %0d low, %0d high)", pt_ready, qry_ready, grp_valid, core_low_edges, core_high_edges));
    end

    // point source
    point_taken = core_reset_acted && pt_valid && pt_ready === 1'b1;
    if (point_taken) begin
      points_taken++;
      progress_cycle = cycle;
      if (rst_n && core_high_edges <= CLEAR_CYCLES)
        bench_report::fail($sformatf("point taken %0d cycles after core reset, before CLEAR ended", core_high_edges));
    end
    if (point_flush) begin
      point_queue.delete();
      pt_valid <= 1'b0;
      point_flush = 1'b0;
    end else begin
      if (point_taken)
        void'(point_queue.pop_front());
      if (pt_valid && !point_taken && point_random.below(100) >= withdraw_pct) begin
        pt_valid <= 1'b1;
      end else if (point_queue.size() > 0 && point_random.below(100) >= point_gap_pct) begin
        pt_valid <= 1'b1;
        pt_data <= point_queue[0];
      end else begin
        pt_valid <= 1'b0;
        if (idle_noise) begin
          noise = point_random.next();
          pt_data <= {noise[15:0], noise};
        end
      end
    end

    // query source
    query_taken = core_reset_acted && qry_valid && qry_ready === 1'b1;
    if (query_flush) begin
      query_queue.delete();
      query_tiles.delete();
      qry_valid <= 1'b0;
      query_flush = 1'b0;
    end else begin
      if (query_taken) begin
        queries_taken++;
        progress_cycle = cycle;
        if (first_query_cycle < 0) begin
          first_query_cycle = cycle;
          first_query_ns = $realtime;
        end
        last_query_cycle = cycle;
        last_query_ns = $realtime;
        expected_queries.push_back(query_queue[0]);
        expected_tiles.push_back(query_tiles[0]);
        query_tiles[0].walk_reads(query_queue[0][47:0], words, slots, cells);
        walk_words += words;
        walk_slots += slots;
        void'(query_queue.pop_front());
        void'(query_tiles.pop_front());
      end
      if (qry_valid && !query_taken && query_random.below(100) >= withdraw_pct) begin
        qry_valid <= 1'b1;
      end else if (query_queue.size() > 0 && query_random.below(100) >= query_gap_pct) begin
        qry_valid <= 1'b1;
        qry_data <= query_queue[0];
      end else begin
        qry_valid <= 1'b0;
        if (idle_noise) begin
          noise = query_random.next();
          qry_data <= {noise[23:0], noise};
        end
      end
    end

    // group checker; grp_valid and grp_data hold while grp_ready is low
    group_taken = core_reset_acted && grp_valid === 1'b1 && grp_ready;
    if (hold_pending && rst_n && (grp_valid !== 1'b1 || grp_data !== held_data))
      bench_report::fail($sformatf("group changed while grp_ready was low: was %s, now valid %b %s",
                     bench::group_text(held_data), grp_valid, bench::group_text(grp_data)));
    hold_pending = core_reset_acted && rst_n && grp_valid === 1'b1 && !grp_ready;
    held_data = grp_data;
    if (group_taken) begin
      groups_taken++;
      model_groups_sent++;
      group_times.push_back($realtime);
      progress_cycle = cycle;
      last_group_cycle = cycle;
      last_group_ns = $realtime;
      if (expected_queries.size() == 0) begin
        bench_report::fail($sformatf("group with no centroid outstanding: %s", bench::group_text(grp_data)));
      end else begin
        bench::check_group(grp_data, expected_queries[0], expected_tiles[0]);
        void'(expected_queries.pop_front());
        void'(expected_tiles.pop_front());
      end
    end

    case (ready_mode)
      READY_HIGH: grp_ready <= 1'b1;
      READY_RANDOM: grp_ready <= ready_random.below(100) < ready_pct;
      READY_LOW: grp_ready <= 1'b0;
      READY_PERIODIC: grp_ready <= cycle % ready_period == 0;
      default: grp_ready <= !grp_ready;
    endcase

    // watchdog
    if (cycle - progress_cycle > STALL_CYCLES) begin
      bench_report::fail($sformatf("watchdog: no transfer for %0d cycles, %0d points and %0d centroids waiting, %0d groups outstanding, taken %0d points %0d centroids %0d groups",
                                   STALL_CYCLES, point_queue.size(), query_queue.size(), expected_queries.size(),
                                   points_taken, queries_taken, groups_taken));
      bench_report::finish_run();
    end
    if (cycle > cycle_limit) begin
      bench_report::fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      bench_report::finish_run();
    end
  end

  //--------------------------------------------------------------------------
  // APB reset and protocol checks

  always @(posedge apb_pclk) begin
    bit quiet;

    apb_cycle++;
    if (!apb_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges == 5)
        apb_reset_acted = 1'b1;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 64'd1_000_000_000)
        apb_high_edges++;
    end
    quiet = apb_low_edges >= 5 || (apb_reset_acted && apb_presetn && apb_high_edges <= 3);

    if (apb_reset_acted) begin
      if ($isunknown(apb_pready))
        bench_report::fail("apb_pready unknown");
      else if (quiet && apb_pready)
        bench_report::fail("apb_pready high while the APB side is in reset");
      else if (apb_pready && !(apb_psel && apb_penable) && apb_low_edges == 0)
        bench_report::fail("apb_pready high outside an access phase");
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        bench_report::fail("apb_pslverr or apb_prdata unknown with apb_pready");
    end
  end

  //--------------------------------------------------------------------------
  // transfers while a domain is in reset

  // The logic behind a reset pin is in reset from the third edge after the pin falls until
  // the second edge after it rises, and no handshake may take place in that window. An
  // edge at the same instant as a fall is counted before it, and one at the same instant
  // as a rise after it, so that the window is never longer than the design's, whichever
  // way the simulator orders the two events. Where the bench changes a pin at an edge it
  // uses a nonblocking assignment, which that edge never sees.
  always @(negedge rst_n) begin
    core_fall_ns = $realtime;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_pin_fell = 1'b1;
    core_pin_rose = 1'b0;
    point_edge_mask = 0;
    query_edge_mask = 0;
  end

  always @(posedge rst_n) begin
    core_rise_ns = $realtime;
    core_pin_rose = 1'b1;
  end

  always @(posedge clk) begin
    bit in_reset;

    // count edges from each pin change
    if (core_pin_fell && $realtime > core_fall_ns && core_fall_edges < 1000000)
      core_fall_edges++;
    if (core_pin_rose && $realtime >= core_rise_ns && core_rise_edges < 1000000)
      core_rise_edges++;
    in_reset = core_pin_fell && core_fall_edges >= 3 && !(core_pin_rose && core_rise_edges > 2);

    // record and judge stream handshakes
    if (pt_valid && pt_ready === 1'b1) begin
      if (core_fall_edges < 31)
        point_edge_mask |= 1 << core_fall_edges;
      if (transfer_check && in_reset)
        bench_report::fail($sformatf("point taken at clk edge %0d after rst_n fell at %0.3f ns, with the core in reset",
                                     core_fall_edges, core_fall_ns));
    end
    if (qry_valid && qry_ready === 1'b1) begin
      if (core_fall_edges < 31)
        query_edge_mask |= 1 << core_fall_edges;
      if (transfer_check && in_reset)
        bench_report::fail($sformatf("centroid taken at clk edge %0d after rst_n fell at %0.3f ns, with the core in reset",
                                     core_fall_edges, core_fall_ns));
    end
  end

  always @(negedge apb_presetn) begin
    apb_fall_ns = $realtime;
    apb_fall_edges = 0;
    apb_rise_edges = 0;
    apb_pin_fell = 1'b1;
    apb_pin_rose = 1'b0;
  end

  always @(posedge apb_presetn) begin
    apb_rise_ns = $realtime;
    apb_pin_rose = 1'b1;
  end

  always @(posedge apb_pclk) begin
    bit in_reset;

    // count edges from each pin change
    if (apb_pin_fell && $realtime > apb_fall_ns && apb_fall_edges < 1000000)
      apb_fall_edges++;
    if (apb_pin_rose && $realtime >= apb_rise_ns && apb_rise_edges < 1000000)
      apb_rise_edges++;
    in_reset = apb_pin_fell && apb_fall_edges >= 3 && !(apb_pin_rose && apb_rise_edges > 2);

    // record and judge completed transfers
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_done_fall_edge = apb_fall_edges;
      apb_done_rise_edge = apb_pin_rose ? apb_rise_edges : 0;
      if (transfer_check && in_reset)
        bench_report::fail($sformatf("APB %s of 0x%03h completed at apb_pclk edge %0d after apb_presetn fell at %0.3f ns, with the APB side in reset (PSLVERR %b)",
                                     apb_pwrite ? "write" : "read", apb_paddr, apb_fall_edges, apb_fall_ns, apb_pslverr));
    end
  end

  // The master is a clocked process, not a waiting one, so that its outputs change after
  // the edge in every simulator.
  int apb_state = 0;
  int apb_waited = 0;

  always @(posedge apb_pclk) begin
    case (apb_state)
      0: begin
        if (apb_request) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_state = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_state = 2;
      end
      default: begin
        apb_waited++;
        if (apb_pready === 1'b1 || apb_waited >= 400) begin
          apb_response_data = apb_prdata;
          apb_response_error = apb_pslverr;
          apb_response_ns = $realtime;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          progress_cycle = cycle;
          if (apb_waited >= 400)
            bench_report::fail($sformatf("APB %s of 0x%03h never completed", apb_request_write ? "write" : "read", apb_request_address));
          else if (apb_request_check && apb_waited != 2)
            bench_report::fail($sformatf("APB %s of 0x%03h took %0d wait states, expected one",
                                         apb_request_write ? "write" : "read", apb_request_address, apb_waited - 1));
          if (apb_request_write && (!apb_response_error || apb_request_address == REG_CTRL))
            bench::stage_write(apb_request_address, apb_request_data);
          apb_request = 1'b0;
          apb_state = 0;
        end
      end
    endcase
  end

  //--------------------------------------------------------------------------
  // run selection

  initial begin
    int period_ps;
    int seed;

    void'($value$plusargs("test=%s", test_name));
    bench_report::test_name = test_name;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      sequence_random = new(32'h1234_5678 ^ (32'(seed) * 32'h9e37_79b9));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    staging = default_config();
    latest_applied = default_config();
    core_config = default_config();

    // The reset synchronisers start in any state, so for up to two edges the design can
    // look released while its registers still hold their start values. Hold the design's
    // assertions off until the first core reset has acted.
    $assertoff;

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #3.3;
        forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
      end
    join_none

    bench_report::note($sformatf("test %s, clk period %0d ps", test_name, period_ps));
    case (test_name)
      "workload": bench::run_workload();
      "backpressure": bench::run_backpressure();
      "tiles": bench::run_tiles();
      "apply": bench::run_apply();
      "apb": bench::run_apb();
      "edges": bench::run_edges();
      "resets": begin
        bench::run_resets();
        bench::run_reset_transfers();
      end
      "crossing": bench::run_crossing();
      "review": bench::run_review();
      "peak": bench::run_peak();
      "drop_frames": bench::run_drop_frames();
      "drop_reset": bench::run_drop_reset();
      "reset_transfers": bench::run_reset_transfers();
      default: bench_report::fail($sformatf("unknown test %s", test_name));
    endcase
    bench_report::note($sformatf("%0d points and %0d centroids taken, %0d groups checked (%0d full, %0d empty), %0d cycles",
                                 points_taken, queries_taken, groups_taken, groups_full, groups_empty, cycle));
    bench_report::finish_run();
  end

endmodule
