--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,7 +29,8 @@
 
 The runs are ``+test=`` followed by ``workload``, ``backpressure``,
 ``tiles``, ``apply``, ``apb``, ``edges``, ``resets``, ``crossing``,
-``review`` and ``peak``. Together they take about 8 seconds in Verilator.
+``review``, ``peak``, ``drop_frames`` and ``drop_reset``. Together they take
+about 12 seconds in Verilator, of which the two drop runs take 6.5.
 
 The project's simulator runs the same files and plusargs, in four states,
 and can start the design from a random state (see tools/README.rst). The
@@ -156,6 +157,28 @@
        Every centroid therefore walks all 27 cells and stays under 32 hits,
        which the bench checks in the model before it starts. The run prints
        the figures below and fails on a window shorter than 2,000 cycles.
+   * - ``+test=drop_frames``
+     - ``POINTS_DROPPED`` at its limit, cleared by an apply and taken to its
+       limit again. Every tile has 2,048 points and two centroids, the second
+       a certain replay of the first. 32 tiles bring the counter to 65,534,
+       which it must read exactly. A tile with 1,520 more points outside the
+       grid and 16 parity drops must leave it at 0xFFFF, with ``PARITY_DROPS``
+       at 16, ``ERROR`` set and the other counters counting. The same
+       configuration is then applied, and both counters and ``ERROR`` must
+       read 0, also after a clean tile. The next tile must read its own drops,
+       1,528 and 5. A second storm of 31 tiles then brings ``POINTS_DROPPED``
+       to 65,016, and one more tile like the one that reached the limit must
+       leave it at 0xFFFF again, with ``PARITY_DROPS`` at 21. The run takes
+       about 334,000 cycles.
+   * - ``+test=drop_reset``
+     - ``PARITY_DROPS`` at its limit and cleared by a core reset. 42 tiles
+       of 512 kept points and 1,536 parity drops, the first with 7 of them
+       outside the grid instead, bring it to 64,505, and one more tile holds
+       it at 0xFFFF for 506 drops. An APB reset must leave the counters as
+       they are. The core reset that follows clears both counters and
+       ``ERROR`` with no configuration taking effect, because the APB reset
+       has stopped the resend. After an apply with ``TILE_POINTS`` 520, the
+       first drop of each kind must read 1.
 
 Checks in every run
 -------------------
@@ -176,6 +199,12 @@
 * ``STATUS``, ``ERROR`` and the counters match the model once the core is idle.
   ``REPLAYS`` must lie between the replays that are certain and the repeats
   that were sent.
+* ``ERROR``, ``POINTS_DROPPED`` and ``PARITY_DROPS`` cover the tiles run since
+  the configuration in force took effect, and the two counters stop at
+  0xFFFF. The model lets an accepted apply take effect after every tile whose
+  first point the block has taken, and ahead of every tile still waiting.
+  A tile started while ``APPLY_BUSY`` is high leaves the two counters
+  unchecked until the next apply or core reset.
 
 Figures of the workload
 -----------------------
@@ -366,6 +395,15 @@
   first word cannot be seen at the ports. An assertion in the RTL checks it.
 * The order in which centroids repeated within a few cycles are computed or
   replayed is free, so ``REPLAYS`` is checked as a range, not a value.
-* Counter wrap at 16 bits, scan shift and ``scan_out`` are not exercised.
+* The wrap of ``GROUPS_SENT``, ``REPLAYS`` and ``TILES_DONE`` at 16 bits,
+  scan shift and ``scan_out`` are not exercised.
+* A configuration takes effect in IDLE, so a drop in the same cycle cannot be
+  produced at the ports. The property proof of the counters in
+  ``bq_config_sync`` covers that cycle and the wrap of the other three.
+* ``PARITY_DROPS`` reaches its limit only in ``drop_reset``, once, and is
+  cleared there by a core reset. Taking it to the limit again after an apply
+  would add 43 tiles (about 224,000 cycles) to ``drop_frames`` and carry the
+  run past the watchdog's 400,000 cycles. An apply is therefore seen to
+  clear ``PARITY_DROPS`` from 16, not from 0xFFFF.
 * Unaligned APB addresses are not driven, because their response is not
   specified.
--- a/tb/bq_ref_pkg.sv
+++ b/tb/bq_ref_pkg.sv
@@ -106,6 +106,7 @@
     int choice;
     int queries_pushed;
     bit centroid_seen [logic [47:0]];
+    longint dma_position;
 
     function new(ref_config_t config_value, int id);
       this.config_value = config_value;
@@ -114,6 +115,7 @@
       alternative = null;
       choice = -1;
       queries_pushed = 0;
+      dma_position = -1;
     endfunction
 
     function void add_point(logic [47:0] data);
@@ -366,4 +368,62 @@
     endfunction
   endclass
 
+  // largest value of POINTS_DROPPED and PARITY_DROPS
+  localparam int DROP_COUNT_LIMIT = 65535;
+
+  // ERROR and the drop counters, from the tiles run since the configuration in force took effect
+  class drop_record;
+    tile_model tiles [$];
+
+    function void clear();
+      tiles.delete();
+    endfunction
+
+    function void add(tile_model tile);
+      tiles.push_back(tile);
+    endfunction
+
+    // An accepted apply takes effect after every tile whose first point the block has
+    // already taken, and ahead of every tile whose DMA has not reached the block yet.
+    function void take(longint points_consumed);
+      tile_model later [$];
+      foreach (tiles[index])
+        if (tiles[index].dma_position < 0 || tiles[index].dma_position >= points_consumed)
+          later.push_back(tiles[index]);
+      tiles = later;
+    endfunction
+
+    function int points_dropped();
+      longint total;
+      total = 0;
+      foreach (tiles[index])
+        total += tiles[index].outside_drops;
+      return total > DROP_COUNT_LIMIT ? DROP_COUNT_LIMIT : int'(total);
+    endfunction
+
+    function int parity_drops();
+      longint total;
+      total = 0;
+      foreach (tiles[index])
+        total += tiles[index].parity_drops;
+      return total > DROP_COUNT_LIMIT ? DROP_COUNT_LIMIT : int'(total);
+    endfunction
+
+    function bit parity_error();
+      foreach (tiles[index])
+        if (tiles[index].parity_drops > 0)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // A tile started while an apply is on its way can run before or after the apply takes
+    // effect, so the counts are known again only once a later apply or a core reset clears it.
+    function bit exact();
+      foreach (tiles[index])
+        if (tiles[index].alternative != null)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/captiva_bq_tb.sv
+++ b/tb/captiva_bq_tb.sv
@@ -186,19 +186,17 @@
   bit applied_since_apb_reset = 1'b0;
 
   // counters as the core must show them
-  int model_points_dropped = 0;
-  int model_parity_drops = 0;
+  drop_record model_drops = new();
   int model_groups_sent = 0;
   int model_tiles_done = 0;
   int model_replays_certain = 0;
   int model_replays_possible = 0;
-  bit model_error = 1'b0;
-  bit model_drops_exact = 1'b1;
 
   //--------------------------------------------------------------------------
   // stream sources, expected groups and workload figures
 
   logic [47:0] point_queue [$];
+  longint points_pushed = 0;
   int point_gap_pct = 0;
   int withdraw_pct = 0;
   bit idle_noise = 1'b0;
@@ -440,7 +438,7 @@
         latest_applied = staging;
         applied_since_apb_reset = 1'b1;
         core_config = staging;
-        model_error = 1'b0;
+        model_drops.take(points_pushed - point_queue.size());
       end
     endtask
 
@@ -663,25 +661,22 @@
 
     // push part of the DMA sequence, both passes counted from 0
     static function void push_dma(tile_model tile, int first, int count);
+      if (first == 0 && tile.dma_position < 0)
+        tile.dma_position = points_pushed;
       for (int position = first; position < first + count; position++)
         point_queue.push_back(tile.point_data(position % tile.points));
+      points_pushed += count;
     endfunction
 
     static task start_tile(tile_model tile, bit push = 1'b1);
       if (tile.points != tile.config_value.tile_points)
         bench_report::fail($sformatf("bench: tile %0d has %0d points for TILE_POINTS %0d", tile.id, tile.points, tile.config_value.tile_points));
       tile.build();
-      if (tile.alternative != null) begin
+      if (tile.alternative != null)
         tile.alternative.build();
-        if (tile.alternative.outside_drops != tile.outside_drops || tile.alternative.parity_drops != tile.parity_drops)
-          model_drops_exact = 1'b0;
-      end
       if (push)
         push_dma(tile, 0, 2 * tile.points);
-      model_points_dropped += tile.outside_drops;
-      model_parity_drops += tile.parity_drops;
-      if (tile.parity_drops > 0)
-        model_error = 1'b1;
+      model_drops.add(tile);
       bench_report::note($sformatf("tile %0d: %0d points, %0d outside, %0d parity drops, %s", tile.id, tile.points,
                      tile.outside_drops, tile.parity_drops, config_text(tile.config_value)));
     endtask
@@ -753,10 +748,10 @@
       read_register(REG_STATUS, value);
       if (value[0] !== 1'b0 || value[1] !== core_config.enable || value[4:2] !== 3'(PHASE_IDLE_CODE))
         bench_report::fail($sformatf("%s: STATUS 0x%02h, expected busy 0, enabled %0d, phase IDLE", what, value, core_config.enable));
-      expect_register(REG_ERROR, {31'd0, model_error}, {what, ": ERROR"});
-      if (model_drops_exact) begin
-        expect_register(REG_POINTS_DROPPED, 32'(model_points_dropped & 16'hffff), {what, ": POINTS_DROPPED"});
-        expect_register(REG_PARITY_DROPS, 32'(model_parity_drops & 16'hffff), {what, ": PARITY_DROPS"});
+      expect_register(REG_ERROR, {31'd0, model_drops.parity_error()}, {what, ": ERROR"});
+      if (model_drops.exact()) begin
+        expect_register(REG_POINTS_DROPPED, 32'(model_drops.points_dropped()), {what, ": POINTS_DROPPED"});
+        expect_register(REG_PARITY_DROPS, 32'(model_drops.parity_drops()), {what, ": PARITY_DROPS"});
       end
       expect_register(REG_GROUPS_SENT, 32'(model_groups_sent & 16'hffff), {what, ": GROUPS_SENT"});
       expect_register(REG_TILES_DONE, 32'(model_tiles_done & 16'hffff), {what, ": TILES_DONE"});
@@ -2542,6 +2537,165 @@
       sweep_tile_end(configs, 16, 4, 1);
       check_counters("review cases");
     endtask
+
+    //--------------------------------------------------------------------------
+    // drop counters at their limit
+
+    // point inside cell (x, y, z) of 16 units, with the origin at 0
+    static function logic [47:0] cell_point(int cell_x, int cell_y, int cell_z);
+      return box_point(16 * cell_x, 16 * cell_x + 15, 16 * cell_y, 16 * cell_y + 15, 16 * cell_z, 16 * cell_z + 15);
+    endfunction
+
+    // The kept points fill parity 0 up to 512 first and then parities 1 to 3, each parity
+    // in one cell next to the origin. The parity drops follow them in one cell of parity 0,
+    // and the points outside the grid are mixed in at random places.
+    static function tile_model drop_tile(int kept, int parity_dropped, int outside);
+      tile_model tile;
+      logic [47:0] in_grid_points [$];
+      int parity;
+      int drop_x;
+      int drop_y;
+      int drop_z;
+      int left;
+
+      // Keep each parity in one cell. Points of one table that change cell from one to the
+      // next stall the count pass once a point, which a storm cannot afford.
+      for (int point = 0; point < kept; point++) begin
+        parity = point < PARITY_POINTS ? 0 : 1 + (point - PARITY_POINTS) % 3;
+        in_grid_points.push_back(cell_point(parity & 1, parity >> 1, 0));
+      end
+
+      // parity drops in one cell
+      drop_x = 2 * sequence_random.below(8);
+      drop_y = 2 * sequence_random.below(8);
+      drop_z = sequence_random.below(4);
+      for (int point = 0; point < parity_dropped; point++)
+        in_grid_points.push_back(cell_point(drop_x, drop_y, drop_z));
+
+      // merge the points outside, keeping the order of the others
+      tile = new_tile();
+      left = outside;
+      while (in_grid_points.size() > 0 || left > 0) begin
+        if (sequence_random.below(in_grid_points.size() + left) < left) begin
+          tile.add_point(box_point(-2000, 2000, -2000, 2000, 16 * GRID_Z, 4000));
+          left--;
+        end else begin
+          tile.add_point(in_grid_points.pop_front());
+        end
+      end
+      return tile;
+    endfunction
+
+    // Send a centroid, wait for its group, then send it again, so that the repeat is
+    // certain to be replayed.
+    static task replay_pair(tile_model tile);
+      logic [47:0] position;
+      longint target;
+      position = make_point(8, 8, 8);
+      push_query(tile, {8'd0, position});
+      target = groups_taken + expected_queries.size() + query_queue.size();
+      wait_groups(target);
+      push_query(tile, {8'd1, position});
+      model_replays_certain++;
+    endtask
+
+    // Tiles of one kind back to back, the next tile's DMA offered while the last one groups
+    static task drop_tiles(int count, int kept, int parity_dropped, int outside);
+      tile_model tile;
+      tile_model next;
+      tile = drop_tile(kept, parity_dropped, outside);
+      start_tile(tile);
+      for (int number = 0; number < count; number++) begin
+        next = null;
+        if (number + 1 < count) begin
+          next = drop_tile(kept, parity_dropped, outside);
+          start_tile(next);
+        end
+        replay_pair(tile);
+        tile = next;
+      end
+      wait_drained();
+    endtask
+
+    // hold the model to the values that the case is built for, then read the registers
+    static task check_drops(string what, int points_dropped, int parity_drops, bit parity_error);
+      if (model_drops.points_dropped() != points_dropped || model_drops.parity_drops() != parity_drops ||
+          model_drops.parity_error() != parity_error || !model_drops.exact())
+        bench_report::fail($sformatf("bench: %s: model gives POINTS_DROPPED %0d PARITY_DROPS %0d ERROR %0d, case is built for %0d %0d %0d",
+                                     what, model_drops.points_dropped(), model_drops.parity_drops(), model_drops.parity_error(),
+                                     points_dropped, parity_drops, parity_error));
+      check_counters(what);
+    endtask
+
+    // POINTS_DROPPED stops at 0xFFFF, and a configuration taking effect clears both counters
+    static task run_drop_frames();
+      ref_config_t config_value;
+
+      power_up();
+      config_value = make_config(0, 0, 0, 4, 16, 32, 2048, 2);
+      apply_config(config_value);
+
+      // 65,534 points outside the grid
+      bench_report::note("storm of points outside the grid");
+      drop_tiles(31, 0, 0, 2048);
+      drop_tiles(1, 2, 0, 2046);
+      check_drops("one below the limit", 65534, 0, 1'b0);
+
+      // the limit is reached and held, while PARITY_DROPS and the other counters go on
+      drop_tiles(1, PARITY_POINTS, 16, 1520);
+      check_drops("held at the limit", 65535, 16, 1'b1);
+
+      // taking effect clears both counters and ERROR
+      bench_report::note("the same configuration applied again");
+      apply_config(config_value);
+      check_drops("configuration taken", 0, 0, 1'b0);
+      drop_tiles(1, 2048, 0, 0);
+      check_drops("clean tile", 0, 0, 1'b0);
+
+      // counting starts again from zero
+      drop_tiles(1, PARITY_POINTS + 3, 5, 1528);
+      check_drops("tile after the clean tile", 1528, 5, 1'b1);
+
+      // a second storm takes POINTS_DROPPED back to its limit
+      bench_report::note("second storm of points outside the grid");
+      drop_tiles(31, 0, 0, 2048);
+      check_drops("second storm under the limit", 65016, 5, 1'b1);
+      drop_tiles(1, PARITY_POINTS, 16, 1520);
+      check_drops("held at the limit again", 65535, 21, 1'b1);
+    endtask
+
+    // PARITY_DROPS stops at 0xFFFF, and a core reset clears both counters
+    static task run_drop_reset();
+      ref_config_t config_value;
+
+      power_up();
+      config_value = make_config(0, 0, 0, 4, 16, 32, 2048, 2);
+      apply_config(config_value);
+
+      // 64,505 parity drops, with a few points outside the grid
+      bench_report::note("storm of parity drops");
+      drop_tiles(1, PARITY_POINTS, 1529, 7);
+      drop_tiles(41, PARITY_POINTS, 1536, 0);
+      check_drops("storm under the limit", 7, 64505, 1'b1);
+
+      // the limit is reached and held for 506 more drops
+      drop_tiles(1, PARITY_POINTS, 1536, 0);
+      check_drops("held at the limit", 7, 65535, 1'b1);
+
+      // An APB reset first, so that the core reset is followed by no resend. The counters
+      // then read 0 because of the core reset alone, as no configuration takes effect.
+      bench_report::note("APB reset, then a core reset with PARITY_DROPS at its limit");
+      apb_reset(4);
+      check_drops("APB reset", 7, 65535, 1'b1);
+      core_reset(8);
+      check_drops("core reset", 0, 0, 1'b0);
+
+      // the first drop of each kind after the reset, in a short tile
+      config_value.tile_points = PARITY_POINTS + 8;
+      apply_config(config_value);
+      drop_tiles(1, PARITY_POINTS + 6, 1, 1);
+      check_drops("first drops after the reset", 1, 1, 1'b1);
+    endtask
   endclass
 
   //--------------------------------------------------------------------------
@@ -2570,15 +2724,12 @@
         core_reset_acted = 1'b1;
         expected_queries.delete();
         expected_tiles.delete();
-        model_points_dropped = 0;
-        model_parity_drops = 0;
+        model_drops.clear();
         model_groups_sent = 0;
         group_times.delete();
         model_tiles_done = 0;
         model_replays_certain = 0;
         model_replays_possible = 0;
-        model_error = 1'b0;
-        model_drops_exact = 1'b1;
       end
     end else begin
       core_low_edges = 0;
@@ -2829,6 +2980,8 @@
       "crossing": bench::run_crossing();
       "review": bench::run_review();
       "peak": bench::run_peak();
+      "drop_frames": bench::run_drop_frames();
+      "drop_reset": bench::run_drop_reset();
       default: bench_report::fail($sformatf("unknown test %s", test_name));
     endcase
     bench_report::note($sformatf("%0d points and %0d centroids taken, %0d groups checked (%0d full, %0d empty), %0d cycles",
