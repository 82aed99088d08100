// Clock gate properties

// Binning
// The proof script gives u_free an open gate, so its registers load on every
// edge with their own load conditions, while u_gated keeps the kit's gate. Both
// copies see the same inputs, and an edge that the enable misses while a
// register would change leaves them apart. In CLEAR and GROUPING the free copy
// reloads stage data that no valid bit marks, so stage data is compared only
// where its valid bit is set.
module bq_gate_binning
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic pt_valid,
  input  logic [POINT_BITS-1:0] pt_data,
  input  config_t cfg,
  input  logic cfg_pending,
  input  logic grouping_idle,
  input  logic reads_done,
  input  logic queries_done,
  input  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_rdata,
  input  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata
);

  bq_gate_clock u_clock (.clk(clk));

  bq_binning u_gated (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pt_valid         (pt_valid),
    .pt_ready         (),
    .pt_data          (pt_data),
    .cfg              (cfg),
    .cfg_pending      (cfg_pending),
    .cfg_take         (),
    .grouping_idle    (grouping_idle),
    .reads_done       (reads_done),
    .queries_done     (queries_done),
    .grouping_open    (),
    .tile_start       (),
    .mem_owner        (),
    .table_ce         (),
    .table_clock      (),
    .table_we         (),
    .table_addr       (),
    .table_wdata      (),
    .table_rdata      (table_rdata),
    .bank_ce          (),
    .bank_we          (),
    .bank_addr        (),
    .bank_wdata       (),
    .bank_rdata       (bank_rdata),
    .phase            (),
    .ev_point_dropped (),
    .ev_parity_drop   (),
    .ev_tile_done     ()
  );

  bq_binning u_free (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pt_valid         (pt_valid),
    .pt_ready         (),
    .pt_data          (pt_data),
    .cfg              (cfg),
    .cfg_pending      (cfg_pending),
    .cfg_take         (),
    .grouping_idle    (grouping_idle),
    .reads_done       (reads_done),
    .queries_done     (queries_done),
    .grouping_open    (),
    .tile_start       (),
    .mem_owner        (),
    .table_ce         (),
    .table_clock      (),
    .table_we         (),
    .table_addr       (),
    .table_wdata      (),
    .table_rdata      (table_rdata),
    .bank_ce          (),
    .bank_we          (),
    .bank_addr        (),
    .bank_wdata       (),
    .bank_rdata       (bank_rdata),
    .phase            (),
    .ev_point_dropped (),
    .ev_parity_drop   (),
    .ev_tile_done     ()
  );

  // APB refuses a tile size outside 1 to 2048
  always_comb begin
    tile_points_range: assume (cfg.tile_points >= 12'd1 && cfg.tile_points <= 12'd2048);
  end

  // control on the free clock
  logic control_same;

  assign control_same = u_gated.phase == u_free.phase
    && u_gated.sweep == u_free.sweep
    && u_gated.grouping_open == u_free.grouping_open
    && u_gated.tile_start == u_free.tile_start
    && u_gated.ready_q == u_free.ready_q
    && u_gated.accept_late == u_free.accept_late
    && u_gated.pass_load == u_free.pass_load
    && u_gated.head_valid == u_free.head_valid
    && u_gated.skid_valid == u_free.skid_valid
    && u_gated.s1_valid == u_free.s1_valid
    && u_gated.s2_valid == u_free.s2_valid
    && u_gated.s3_valid == u_free.s3_valid
    && u_gated.same_table == u_free.same_table
    && u_gated.m_valid == u_free.m_valid
    && u_gated.m_first == u_free.m_first
    && u_gated.m_hold == u_free.m_hold
    && u_gated.bank_forward == u_free.bank_forward
    && u_gated.b1_valid == u_free.b1_valid
    && u_gated.table_clock == u_free.table_clock
    && u_gated.write_prefix == u_free.write_prefix
    && u_gated.write_count == u_free.write_count
    && u_gated.write_pointer == u_free.write_pointer
    && u_gated.write_forward_count == u_free.write_forward_count
    && u_gated.write_forward_pointer == u_free.write_forward_pointer
    && u_gated.ev_point_dropped == u_free.ev_point_dropped
    && u_gated.ev_parity_drop == u_free.ev_parity_drop;

  // counters and held entries
  logic counters_same;
  logic held_same;

  assign counters_same = u_gated.next_index == u_free.next_index
    && u_gated.parity_count == u_free.parity_count
    && u_gated.prefix_sum == u_free.prefix_sum
    && u_gated.remaining == u_free.remaining;

  assign held_same = u_gated.last_entry == u_free.last_entry
    && u_gated.m_slot_hold == u_free.m_slot_hold
    && u_gated.last_slot_data == u_free.last_slot_data;

  // stage data where a valid bit marks it
  logic input_same;
  logic s1_same;
  logic s2_same;
  logic s3_same;
  logic m_same;
  logic b1_same;

  assign input_same = (!u_free.head_valid || u_gated.head_point == u_free.head_point)
    && (!u_free.skid_valid || u_gated.skid_point == u_free.skid_point);

  assign s1_same = !u_free.s1_valid
    || (u_gated.s1_point == u_free.s1_point
      && u_gated.s1_index == u_free.s1_index
      && u_gated.s1_diff_x == u_free.s1_diff_x
      && u_gated.s1_diff_y == u_free.s1_diff_y
      && u_gated.s1_diff_z == u_free.s1_diff_z);

  assign s2_same = !u_free.s2_valid
    || (u_gated.s2_point == u_free.s2_point
      && u_gated.s2_index == u_free.s2_index
      && u_gated.s2_outside == u_free.s2_outside
      && u_gated.s2_parity == u_free.s2_parity
      && u_gated.s2_addr == u_free.s2_addr);

  assign s3_same = (!u_free.s3_valid
    || (u_gated.s3_point == u_free.s3_point
      && u_gated.s3_index == u_free.s3_index
      && u_gated.s3_outside == u_free.s3_outside
      && u_gated.s3_parity == u_free.s3_parity
      && u_gated.s3_addr == u_free.s3_addr))
    && (!u_free.same_table || u_gated.same_addr == u_free.same_addr);

  assign m_same = !u_free.m_valid
    || (u_gated.m_forward == u_free.m_forward
      && u_gated.m_table == u_free.m_table
      && u_gated.m_addr == u_free.m_addr
      && u_gated.m_slot_data == u_free.m_slot_data);

  assign b1_same = !u_free.b1_valid
    || (u_gated.b1_table == u_free.b1_table
      && u_gated.b1_word == u_free.b1_word
      && u_gated.b1_slot_low == u_free.b1_slot_low
      && u_gated.b1_last_low == u_free.b1_last_low
      && u_gated.b1_slot_high == u_free.b1_slot_high
      && u_gated.b1_slot_data == u_free.b1_slot_data);

  // memory ports where an enable marks them
  logic ports_same;

  always_comb begin
    ports_same = u_gated.table_ce == u_free.table_ce
      && u_gated.table_we == u_free.table_we
      && u_gated.bank_ce == u_free.bank_ce
      && u_gated.bank_we == u_free.bank_we
      && u_gated.cfg_take == u_free.cfg_take
      && u_gated.mem_owner == u_free.mem_owner;
    for (int t = 0; t < BANKS; t++) begin
      if (u_free.table_ce[t] && u_gated.table_addr[t] != u_free.table_addr[t]) begin
        ports_same = 1'b0;
      end
      if (u_free.table_we[t] && u_gated.table_wdata[t] != u_free.table_wdata[t]) begin
        ports_same = 1'b0;
      end
      if (u_free.bank_ce[t] && u_gated.bank_addr[t] != u_free.bank_addr[t]) begin
        ports_same = 1'b0;
      end
      if (u_free.bank_we[t] && u_gated.bank_wdata[t] != u_free.bank_wdata[t]) begin
        ports_same = 1'b0;
      end
    end
  end

  // Hold the pipeline empty and the ready register low while the gate is
  // closed, and the ready register low once a pass has taken its last point.
  // The first is the assertion that bq_binning makes in the bench. The
  // induction needs both.
  logic gate_idle;
  logic pipeline_quiet;
  logic ready_in_pass;

  assign gate_idle = u_free.phase == PHASE_CLEAR || u_free.phase == PHASE_GROUPING;
  assign pipeline_quiet = u_free.pipeline_empty && !u_free.accept_late && !u_free.pass_load && !u_free.ready_q;
  assign ready_in_pass = !u_free.ready_q || !u_free.remaining_zero
    || !(u_free.phase == PHASE_COUNT || u_free.phase == PHASE_SCATTER);

  // Start both copies alike and in reset. The two invariants above hold from
  // the first edge of a reset on, not in an arbitrary start state.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (reset && control_same && counters_same && held_same && input_same
        && s1_same && s2_same && s3_same && m_same && b1_same);
    end
    control_equal: assert (control_same);
    counters_equal: assert (counters_same);
    held_equal: assert (held_same);
    input_equal: assert (input_same);
    s1_equal: assert (s1_same);
    s2_equal: assert (s2_same);
    s3_equal: assert (s3_same);
    m_equal: assert (m_same);
    b1_equal: assert (b1_same);
    ports_equal: assert (ports_same);
    if (!start) begin
      gate_idle_quiet: assert (!gate_idle || pipeline_quiet);
      ready_with_points: assert (ready_in_pass);
    end
  end

endmodule

// Configuration and status crossings
// Two copies as for binning. Both clocks run free here, because every register
// pair is compared and equal pairs stay equal from one edge to the next.
module bq_gate_config
  import bq_pkg::*;
(
  input  logic apb_pclk,
  input  logic apb_reset,
  input  logic apply,
  input  config_t staging,
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic cfg_take,
  input  phase_t phase,
  input  logic ev_point_dropped,
  input  logic ev_parity_drop,
  input  logic ev_tile_done,
  input  logic ev_group_sent,
  input  logic ev_replay
);

  bq_config_sync u_gated (
    .apb_pclk         (apb_pclk),
    .apb_reset        (apb_reset),
    .apply            (apply),
    .staging          (staging),
    .apply_busy       (),
    .apb_status       (),
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cfg              (),
    .cfg_pending      (),
    .cfg_updated      (),
    .cfg_take         (cfg_take),
    .phase            (phase),
    .ev_point_dropped (ev_point_dropped),
    .ev_parity_drop   (ev_parity_drop),
    .ev_tile_done     (ev_tile_done),
    .ev_group_sent    (ev_group_sent),
    .ev_replay        (ev_replay)
  );

  bq_config_sync u_free (
    .apb_pclk         (apb_pclk),
    .apb_reset        (apb_reset),
    .apply            (apply),
    .staging          (staging),
    .apply_busy       (),
    .apb_status       (),
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cfg              (),
    .cfg_pending      (),
    .cfg_updated      (),
    .cfg_take         (cfg_take),
    .phase            (phase),
    .ev_point_dropped (ev_point_dropped),
    .ev_parity_drop   (ev_parity_drop),
    .ev_tile_done     (ev_tile_done),
    .ev_group_sent    (ev_group_sent),
    .ev_replay        (ev_replay)
  );

  // APB side and crossings
  logic apb_same;
  logic crossing_same;

  assign apb_same = u_gated.shadow == u_free.shadow
    && u_gated.apply_delayed == u_free.apply_delayed
    && u_gated.applied == u_free.applied
    && u_gated.req == u_free.req
    && u_gated.sack == u_free.sack
    && u_gated.apb_status == u_free.apb_status;

  assign crossing_same = u_gated.u_ack_sync.stage1_q == u_free.u_ack_sync.stage1_q
    && u_gated.u_ack_sync.stage2_q == u_free.u_ack_sync.stage2_q
    && u_gated.u_need_config_sync.stage1_q == u_free.u_need_config_sync.stage1_q
    && u_gated.u_need_config_sync.stage2_q == u_free.u_need_config_sync.stage2_q
    && u_gated.u_sreq_sync.stage1_q == u_free.u_sreq_sync.stage1_q
    && u_gated.u_sreq_sync.stage2_q == u_free.u_sreq_sync.stage2_q
    && u_gated.u_req_sync.stage1_q == u_free.u_req_sync.stage1_q
    && u_gated.u_req_sync.stage2_q == u_free.u_req_sync.stage2_q
    && u_gated.u_sack_sync.stage1_q == u_free.u_sack_sync.stage1_q
    && u_gated.u_sack_sync.stage2_q == u_free.u_sack_sync.stage2_q;

  // core control on the free clock
  logic control_same;

  assign control_same = u_gated.take_state == u_free.take_state
    && u_gated.square_bit == u_free.square_bit
    && u_gated.need_config == u_free.need_config
    && u_gated.cfg_updated == u_free.cfg_updated
    && u_gated.status_holdoff == u_free.status_holdoff
    && u_gated.sreq == u_free.sreq;

  // configuration gate
  logic config_same;

  assign config_same = u_gated.pending == u_free.pending
    && u_gated.cfg == u_free.cfg
    && u_gated.cfg_pending == u_free.cfg_pending
    && u_gated.snapshot == u_free.snapshot;

  // counter gate
  logic counters_same;

  assign counters_same = u_gated.tiles_done == u_free.tiles_done
    && u_gated.points_dropped == u_free.points_dropped
    && u_gated.parity_drops == u_free.parity_drops
    && u_gated.groups_sent == u_free.groups_sent
    && u_gated.replays == u_free.replays
    && u_gated.parity_error == u_free.parity_error;

  // Record the configuration in force before each core edge. The sequencer's
  // proof assumes that it changes only where cfg_updated follows.
  config_t past_cfg;
  logic past_change;
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_cfg <= u_gated.cfg;
    past_change <= core_reset | cfg_take;
    past_valid <= 1'b1;
  end

  // start both copies alike
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (apb_same && crossing_same && control_same && config_same && counters_same);
    end
    apb_equal: assert (apb_same);
    crossing_equal: assert (crossing_same);
    control_equal: assert (control_same);
    config_equal: assert (config_same);
    counters_equal: assert (counters_same);
    if (past_valid) begin
      flag_late: assert (u_gated.cfg_updated == past_change);
    end
    if (past_valid && u_gated.cfg != past_cfg) begin
      change_flagged: assert (u_gated.cfg_updated);
    end
  end

endmodule

// Sequencer configuration copies
// The copies read only the configuration in force, which the configuration
// proof shows to change only at an edge that raises cfg_updated.
module bq_gate_sequencer
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  config_t cfg,
  input  logic cfg_updated,
  input  logic start_valid,
  input  logic [CONTEXT_BITS-1:0] start_context,
  input  logic [POINT_BITS-1:0] start_centroid,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_rdata,
  input  collector_to_seq_t from_collector
);

  bq_gate_clock u_clock (.clk(clk));

  bq_sequencer u_gated (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .cfg_updated    (cfg_updated),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_centroid (start_centroid),
    .start_slot     (start_slot),
    .context_free   (),
    .reads_done     (),
    .table_ce       (),
    .table_clock    (),
    .table_addr     (),
    .table_rdata    (table_rdata),
    .bank_ce        (),
    .bank_clock     (),
    .bank_addr      (),
    .lane_issue     (),
    .lane_mask      (),
    .lane_centroid  (),
    .to_collector   (),
    .from_collector (from_collector)
  );

  bq_sequencer u_free (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .cfg_updated    (cfg_updated),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_centroid (start_centroid),
    .start_slot     (start_slot),
    .context_free   (),
    .reads_done     (),
    .table_ce       (),
    .table_clock    (),
    .table_addr     (),
    .table_rdata    (table_rdata),
    .bank_ce        (),
    .bank_clock     (),
    .bank_addr      (),
    .lane_issue     (),
    .lane_mask      (),
    .lane_centroid  (),
    .to_collector   (),
    .from_collector (from_collector)
  );

  // change the configuration only where cfg_updated follows
  config_t past_cfg;
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_cfg <= cfg;
    past_valid <= 1'b1;
  end

  always_comb begin
    if (past_valid && cfg != past_cfg) begin
      change_flagged: assume (cfg_updated);
    end
  end

  logic copies_same;

  assign copies_same = u_gated.cell_size == u_free.cell_size
    && u_gated.cell_mask == u_free.cell_mask
    && u_gated.far_limit == u_free.far_limit;

  // Start both copies alike and in reset, because before the first edge no
  // configuration has been recorded that the copies could be held to.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (copies_same && reset);
    end
    copies_equal: assert (copies_same);
  end

endmodule

// Output queue
module bq_gate_result
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic queue_push,
  input  logic [TAG_BITS-1:0] queue_tag,
  input  logic [SLOT_BITS-1:0] queue_slot,
  input  logic slot_alloc,
  input  logic [SLOTS-1:0] pinned,
  input  logic group_valid,
  input  logic [SLOT_BITS-1:0] group_slot,
  input  logic [GROUP_BITS-1:0] group_data,
  input  logic [2*RESULT_DATA_BITS-1:0] mem_rdata,
  input  logic out_ready
);

  bq_gate_clock u_clock (.clk(clk));

  bq_result_buffer u_gated (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .queue_push      (queue_push),
    .queue_tag       (queue_tag),
    .queue_slot      (queue_slot),
    .queue_full      (),
    .free_slot_valid (),
    .free_slot       (),
    .slot_alloc      (slot_alloc),
    .pinned          (pinned),
    .group_valid     (group_valid),
    .group_slot      (group_slot),
    .group_data      (group_data),
    .group_ready     (),
    .mem_ce          (),
    .mem_we          (),
    .mem_addr        (),
    .mem_wdata       (),
    .mem_rdata       (mem_rdata),
    .out_valid       (),
    .out_data        (),
    .out_ready       (out_ready)
  );

  bq_result_buffer u_free (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .queue_push      (queue_push),
    .queue_tag       (queue_tag),
    .queue_slot      (queue_slot),
    .queue_full      (),
    .free_slot_valid (),
    .free_slot       (),
    .slot_alloc      (slot_alloc),
    .pinned          (pinned),
    .group_valid     (group_valid),
    .group_slot      (group_slot),
    .group_data      (group_data),
    .group_ready     (),
    .mem_ce          (),
    .mem_we          (),
    .mem_addr        (),
    .mem_wdata       (),
    .mem_rdata       (mem_rdata),
    .out_valid       (),
    .out_data        (),
    .out_ready       (out_ready)
  );

  // Compare the queue and the pointer that addresses its writes. The rest of
  // the unit is the same logic in both copies and reads the gated group only
  // through the queue, so it follows.
  logic queue_same;

  assign queue_same = u_gated.queue == u_free.queue && u_gated.write_pointer == u_free.write_pointer;

  // start both copies alike
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (queue_same);
    end
    queue_equal: assert (queue_same);
  end

endmodule

// Scoreboard keys and slots
module bq_gate_scoreboard
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [POINT_BITS-1:0] lookup_key,
  input  logic insert,
  input  logic [POINT_BITS-1:0] insert_key,
  input  logic [SLOT_BITS-1:0] insert_slot,
  input  logic flush
);

  bq_gate_clock u_clock (.clk(clk));

  bq_scoreboard u_gated (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_key  (lookup_key),
    .lookup_hit  (),
    .lookup_slot (),
    .insert      (insert),
    .insert_key  (insert_key),
    .insert_slot (insert_slot),
    .flush       (flush),
    .pinned      ()
  );

  bq_scoreboard u_free (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_key  (lookup_key),
    .lookup_hit  (),
    .lookup_slot (),
    .insert      (insert),
    .insert_key  (insert_key),
    .insert_slot (insert_slot),
    .flush       (flush),
    .pinned      ()
  );

  // Compare the entries and the pointer that addresses their writes, from
  // which the rest of the unit follows.
  logic entries_same;

  assign entries_same = u_gated.key == u_free.key && u_gated.slot == u_free.slot && u_gated.oldest == u_free.oldest;

  // start both copies alike
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (entries_same);
    end
    entries_equal: assert (entries_same);
  end

endmodule

// Distance lane
// Two copies would make the solver prove the squarers of both equal, so the
// lane keeps one copy and a twin of each gated register on the free clock, fed
// from the same next-state signals. The datapath has no reset and the gate no
// reset term, so a stage is compared only where its valid bit marks it.
module bq_gate_lane
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic issue,
  input  logic slot_valid,
  input  logic [POINT_BITS-1:0] centroid,
  input  logic [RADIUS_SQ_BITS-1:0] radius_sq,
  input  logic [BANK_SLOT_BITS-1:0] slot
);

  // widths as the lane has them
  localparam int DIFF_BITS = COORD_BITS + 1;
  localparam int SQUARE_BITS = 2 * 13;

  bq_gate_clock u_clock (.clk(clk));

  bq_lane u_gated (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .issue      (issue),
    .slot_valid (slot_valid),
    .centroid   (centroid),
    .radius_sq  (radius_sq),
    .slot       (slot),
    .hit        (),
    .index      ()
  );

  // A shift clocks the datapath on every edge, so only the functional mode is compared.
  always_comb begin
    functional_mode: assume (!scan_en);
  end

  // twins on the free clock
  bank_slot_t point;
  point_t center;
  logic [2:0][DIFF_BITS-1:0] difference_twin;
  logic [INDEX_BITS-1:0] index_e3_twin;
  logic [2:0][SQUARE_BITS-1:0] square_sum_twin;
  logic [2:0][SQUARE_BITS-1:1] square_carry_twin;
  logic in_range_twin;
  logic [INDEX_BITS-1:0] index_e4_twin;
  logic [INDEX_BITS-1:0] index_twin;

  assign point = slot;
  assign center = centroid;

  always_ff @(posedge clk) begin
    difference_twin[0] <= DIFF_BITS'(point.point.x) - DIFF_BITS'(center.x);
    difference_twin[1] <= DIFF_BITS'(point.point.y) - DIFF_BITS'(center.y);
    difference_twin[2] <= DIFF_BITS'(point.point.z) - DIFF_BITS'(center.z);
    index_e3_twin <= point.index;
    for (int axis = 0; axis < 3; axis++) begin
      square_sum_twin[axis] <= u_gated.square[axis][1][SQUARE_BITS-1:0];
      square_carry_twin[axis] <= u_gated.square[axis][0][SQUARE_BITS-1:1];
    end
    in_range_twin <= &u_gated.axis_in_range;
    index_e4_twin <= u_gated.index_e3;
    index_twin <= u_gated.index_e4;
  end

  logic e3_same;
  logic e4_same;
  logic e5_same;

  assign e3_same = !u_gated.valid_e3
    || (u_gated.difference_e3 == difference_twin && u_gated.index_e3 == index_e3_twin);

  assign e4_same = !u_gated.valid_e4
    || (u_gated.square_sum_e4 == square_sum_twin
      && u_gated.square_carry_e4 == square_carry_twin
      && u_gated.in_range_e4 == in_range_twin
      && u_gated.index_e4 == index_e4_twin);

  assign e5_same = !u_gated.hit || u_gated.index == index_twin;

  // start with the marked stages matching
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      start_same: assume (e3_same && e4_same && e5_same);
    end
    e3_equal: assert (e3_same);
    e4_equal: assert (e4_same);
    e5_equal: assert (e5_same);
  end

endmodule

// Gate wiring of the whole block
// Every register group gate must pass the edges of a core reset and open on
// exactly the enable that the gating table gives, so that an enable tied high
// fails as well. Every gate in the block, the lanes' and the SRAM wrappers'
// included, takes scan_en as its test enable. The configuration copies in the
// sequencer must read the configuration and the flag that the configuration
// proof covers.
module bq_gate_wiring
  import bq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pt_valid,
  input  logic [47:0] pt_data,
  input  logic qry_valid,
  input  logic [55:0] qry_data,
  input  logic grp_ready,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic scan_en,
  input  logic [7:0] scan_in
);

  captiva_bq u_block (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_ready    (),
    .pt_data     (pt_data),
    .qry_valid   (qry_valid),
    .qry_ready   (),
    .qry_data    (qry_data),
    .grp_valid   (),
    .grp_ready   (grp_ready),
    .grp_data    (),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  logic core_reset;

  assign core_reset = u_block.core_reset;

  // register group gates
  always_comb begin
    if (core_reset) begin
      binning_open: assert (u_block.u_binning.u_clock_gate.u_icg.ENA);
      config_open: assert (u_block.u_config.u_config_clock_gate.u_icg.ENA);
      counter_open: assert (u_block.u_config.u_counter_clock_gate.u_icg.ENA);
      sequencer_open: assert (u_block.u_sequencer.u_config_clock_gate.u_icg.ENA);
      result_open: assert (u_block.u_result.u_clock_gate.u_icg.ENA);
      scoreboard_open: assert (u_block.u_admission.u_scoreboard.u_clock_gate.u_icg.ENA);
    end
  end

  // enables as the gating table gives them
  logic binning_enable;
  logic config_enable;
  logic counter_enable;
  logic sequencer_enable;
  logic result_enable;
  logic scoreboard_enable;

  assign binning_enable = core_reset
    | (u_block.u_binning.phase != PHASE_CLEAR && u_block.u_binning.phase != PHASE_GROUPING);
  // The take terms are read by name, because the take states are local to bq_config_sync.
  assign config_enable = core_reset | u_block.u_config.cfg_take
    | u_block.u_config.take_load | u_block.u_config.take_square
    | (!u_block.u_config.sreq && !u_block.u_config.sack_sync && u_block.u_config.status_ready);
  assign counter_enable = core_reset | u_block.u_config.cfg_take | u_block.u_config.ev_tile_done
    | u_block.u_config.ev_group_sent | u_block.u_config.ev_replay | u_block.u_config.ev_point_dropped
    | u_block.u_config.ev_parity_drop;
  assign sequencer_enable = core_reset | u_block.u_sequencer.cfg_updated;
  assign result_enable = core_reset | u_block.u_result.queue_push;
  assign scoreboard_enable = core_reset | u_block.u_admission.u_scoreboard.insert;

  always_comb begin
    binning_table: assert (u_block.u_binning.u_clock_gate.u_icg.ENA == binning_enable);
    config_table: assert (u_block.u_config.u_config_clock_gate.u_icg.ENA == config_enable);
    counter_table: assert (u_block.u_config.u_counter_clock_gate.u_icg.ENA == counter_enable);
    sequencer_table: assert (u_block.u_sequencer.u_config_clock_gate.u_icg.ENA == sequencer_enable);
    result_table: assert (u_block.u_result.u_clock_gate.u_icg.ENA == result_enable);
    scoreboard_table: assert (u_block.u_admission.u_scoreboard.u_clock_gate.u_icg.ENA == scoreboard_enable);
  end

  // test enables
  always_comb begin
    binning_test: assert (u_block.u_binning.u_clock_gate.u_icg.SE == scan_en);
    config_test: assert (u_block.u_config.u_config_clock_gate.u_icg.SE == scan_en);
    counter_test: assert (u_block.u_config.u_counter_clock_gate.u_icg.SE == scan_en);
    sequencer_test: assert (u_block.u_sequencer.u_config_clock_gate.u_icg.SE == scan_en);
    result_test: assert (u_block.u_result.u_clock_gate.u_icg.SE == scan_en);
    scoreboard_test: assert (u_block.u_admission.u_scoreboard.u_clock_gate.u_icg.SE == scan_en);
    table0_test: assert (u_block.u_table0.u_clock_gate.u_icg.SE == scan_en);
    table1_test: assert (u_block.u_table1.u_clock_gate.u_icg.SE == scan_en);
    table2_test: assert (u_block.u_table2.u_clock_gate.u_icg.SE == scan_en);
    table3_test: assert (u_block.u_table3.u_clock_gate.u_icg.SE == scan_en);
    bank0_test: assert (u_block.u_bank0.u_clock_gate.u_icg.SE == scan_en);
    bank1_test: assert (u_block.u_bank1.u_clock_gate.u_icg.SE == scan_en);
    bank2_test: assert (u_block.u_bank2.u_clock_gate.u_icg.SE == scan_en);
    bank3_test: assert (u_block.u_bank3.u_clock_gate.u_icg.SE == scan_en);
    result0_test: assert (u_block.u_result0.u_clock_gate.u_icg.SE == scan_en);
    result1_test: assert (u_block.u_result1.u_clock_gate.u_icg.SE == scan_en);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      lane_test: assert (u_block.g_lane[lane].u_lane.u_clock_gate.u_icg.SE == scan_en);
    end
  end

  // sequencer copies read what the configuration proof covers
  always_comb begin
    sequencer_config: assert (u_block.u_sequencer.cfg == u_block.u_config.cfg);
    sequencer_flag: assert (u_block.u_sequencer.cfg_updated == u_block.u_config.cfg_updated);
  end

endmodule
