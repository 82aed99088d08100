// Grouping sequencer

module bq_sequencer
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
  output logic [CONTEXTS-1:0] context_free,
  output logic reads_done,
  output logic [BANKS-1:0] table_ce,
  output logic [BANKS-1:0] table_clock,
  output logic [BANKS-1:0][TABLE_ADDR_BITS-1:0] table_addr,
  input  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_rdata,
  output logic [BANKS-1:0] bank_ce,
  output logic [BANKS-1:0] bank_clock,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr,
  output logic [BANKS-1:0] lane_issue,
  output logic [BANKS-1:0][1:0] lane_mask,
  output logic [BANKS-1:0][POINT_BITS-1:0] lane_centroid,
  output seq_to_collector_t to_collector,
  input  collector_to_seq_t from_collector
);

  localparam int CELLS = 27;
  localparam int FACES = 7;
  localparam int POSITION_BITS = 5;
  localparam int CELL_BITS = COORD_BITS + 1;
  localparam int OFFSET_BITS = MAX_CELL_SHIFT + 1;
  localparam int BEAT_BITS = 10;
  localparam int POINTER_BITS = 9;
  // With two lanes per bank a beat is a whole word, with one lane it is a slot.
  localparam bit WORD_BEATS = (LANES == 2 * BANKS);
  // A newer cell may read at most this many beats up to the older cell's last.
  localparam int HOLD_BEATS = 2;
  // A context is freed up to this many edges before its query's last beat,
  // which still lands before the first beat of the next query in it. The
  // collector holds the same figure.
  localparam int RELEASE_LEAD = 4;
  localparam int GROUP_BUFFER = 2;

  // walk order as {dz, dy, dx}
  // Each offset is coded 0 for -1, 1 for 0 and 2 for +1.
  function automatic logic [5:0] walk_step(input int position);
    case (position)
      0: walk_step = {2'd1, 2'd1, 2'd1};
      1: walk_step = {2'd0, 2'd1, 2'd1};
      2: walk_step = {2'd1, 2'd0, 2'd1};
      3: walk_step = {2'd1, 2'd1, 2'd0};
      4: walk_step = {2'd1, 2'd1, 2'd2};
      5: walk_step = {2'd1, 2'd2, 2'd1};
      6: walk_step = {2'd2, 2'd1, 2'd1};
      7: walk_step = {2'd0, 2'd0, 2'd1};
      8: walk_step = {2'd0, 2'd1, 2'd0};
      9: walk_step = {2'd0, 2'd1, 2'd2};
      10: walk_step = {2'd0, 2'd2, 2'd1};
      11: walk_step = {2'd1, 2'd0, 2'd0};
      12: walk_step = {2'd1, 2'd0, 2'd2};
      13: walk_step = {2'd1, 2'd2, 2'd0};
      14: walk_step = {2'd1, 2'd2, 2'd2};
      15: walk_step = {2'd2, 2'd0, 2'd1};
      16: walk_step = {2'd2, 2'd1, 2'd0};
      17: walk_step = {2'd2, 2'd1, 2'd2};
      18: walk_step = {2'd2, 2'd2, 2'd1};
      19: walk_step = {2'd0, 2'd0, 2'd0};
      20: walk_step = {2'd0, 2'd0, 2'd2};
      21: walk_step = {2'd0, 2'd2, 2'd0};
      22: walk_step = {2'd0, 2'd2, 2'd2};
      23: walk_step = {2'd2, 2'd0, 2'd0};
      24: walk_step = {2'd2, 2'd0, 2'd2};
      25: walk_step = {2'd2, 2'd2, 2'd0};
      default: walk_step = {2'd2, 2'd2, 2'd2};
    endcase
  endfunction

  // lowest set bit, through a prefix network rather than a ripple
  function automatic logic [CELLS-1:0] lowest_bit(input logic [CELLS-1:0] bits);
    logic [CELLS-1:0] below;
    below = bits << 1;
    for (int distance = 1; distance < CELLS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    lowest_bit = bits & ~below;
  endfunction

  // second lowest set bit
  function automatic logic [CELLS-1:0] second_bit(input logic [CELLS-1:0] bits);
    logic [CELLS-1:0] one_below;
    logic [CELLS-1:0] two_below;
    one_below = bits << 1;
    two_below = '0;
    for (int distance = 1; distance < CELLS; distance = distance * 2) begin
      two_below = two_below | (two_below << distance) | (one_below & (one_below << distance));
      one_below = one_below | (one_below << distance);
    end
    second_bit = bits & one_below & ~two_below;
  endfunction

  function automatic logic [CELLS-1:0] one_hot_of(input logic [POSITION_BITS-1:0] position);
    one_hot_of = CELLS'(1) << position;
  endfunction

  function automatic logic [POSITION_BITS-1:0] position_of(input logic [CELLS-1:0] one_hot);
    position_of = '0;
    for (int position = 0; position < CELLS; position++) begin
      if (one_hot[position]) begin
        position_of = position_of | POSITION_BITS'(position);
      end
    end
  endfunction

  // context number of a one-hot owner
  function automatic logic [CONTEXT_BITS-1:0] context_of(input logic [CONTEXTS-1:0] owner);
    context_of = '0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (owner[ctx]) begin
        context_of = context_of | CONTEXT_BITS'(ctx);
      end
    end
  endfunction

  // The bank of a candidate is held one-hot, so that the arbitration takes no
  // decoder and no bank multiplexer.
  typedef struct packed {
    logic [POSITION_BITS-1:0] position;
    logic [BANKS-1:0] on_bank;
    logic [TABLE_ADDR_BITS-1:0] address;
  } candidate_t;

  // neighbour cells of a home cell, by offset code
  typedef struct packed {
    logic [2:0][3:0] x;
    logic [2:0][3:0] y;
    logic [2:0][1:0] z;
  } home_t;

  function automatic candidate_t candidate_from(input logic [CELLS-1:0] one_hot, input home_t home);
    logic [5:0] step;
    candidate_from.position = position_of(one_hot);
    candidate_from.on_bank = '0;
    candidate_from.address = '0;
    for (int position = 0; position < CELLS; position++) begin
      step = walk_step(position);
      if (one_hot[position]) begin
        candidate_from.on_bank = candidate_from.on_bank | (BANKS'(1) << {home.y[step[3:2]][0], home.x[step[1:0]][0]});
        candidate_from.address = candidate_from.address | {home.z[step[5:4]], home.y[step[3:2]][3:1], home.x[step[1:0]][3:1]};
      end
    end
  endfunction

  // configuration figures held in registers, clocked only after the
  // configuration in force may have changed
  logic [OFFSET_BITS-1:0] cell_size;
  logic [OFFSET_BITS-1:0] cell_mask;
  logic [OFFSET_BITS-1:0] far_limit;
  logic config_clk;

  bq_clock_gate u_config_clock_gate (
    .clk       (clk),
    .enable    (reset | cfg_updated),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cell_size <= OFFSET_BITS'(1) << cfg.cell_shift;
    cell_mask <= (OFFSET_BITS'(1) << cfg.cell_shift) - OFFSET_BITS'(1);
    far_limit <= (OFFSET_BITS'(1) << cfg.cell_shift) - cfg.radius;
  end

  // context state
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] stopped;
  // Releases of a context counted modulo four, so that a stop from the
  // collector applies only once it has seen every release of that context.
  logic [CONTEXTS-1:0][1:0] generation;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] younger;
  logic [CONTEXTS-1:0] mask_known;
  // cells still to be read that are neither candidate
  logic [CONTEXTS-1:0][CELLS-1:0] queued;
  logic [CONTEXTS-1:0][1:0] candidate_valid;
  candidate_t [CONTEXTS-1:0][1:0] candidate;
  logic [CONTEXTS-1:0][POINT_BITS-1:0] centroid;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0] slot;
  home_t [CONTEXTS-1:0] home;
  logic [1:0] credits;

  // find the centroid's cell and offset (start stage 0)
  point_t start_point;
  logic [2:0][COORD_BITS-1:0] start_coordinate;
  logic [2:0][COORD_BITS-1:0] origin;
  logic [2:0][CELL_BITS-1:0] start_relative;
  logic s0_valid;
  logic [CONTEXT_BITS-1:0] s0_context;
  logic [2:0][CELL_BITS-1:0] s0_cell;
  logic [2:0][OFFSET_BITS-1:0] s0_offset;

  assign start_point = start_centroid;
  assign start_coordinate = {start_point.z, start_point.y, start_point.x};
  assign origin = {cfg.origin_z, cfg.origin_y, cfg.origin_x};

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      start_relative[axis] = CELL_BITS'(signed'(start_coordinate[axis])) - CELL_BITS'(signed'(origin[axis]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      s0_context <= start_context;
      for (int axis = 0; axis < 3; axis++) begin
        s0_cell[axis] <= CELL_BITS'(signed'(start_relative[axis]) >>> cfg.cell_shift);
        s0_offset[axis] <= start_relative[axis][OFFSET_BITS-1:0] & cell_mask;
      end
    end
  end

  // check neighbours and faces, pick the first candidates (start stage 1)
  logic [2:0][2:0] in_grid;
  home_t s0_home;
  logic [2:0] near_face;
  logic [2:0] far_face;
  logic [CELLS-1:0] first_pending;
  logic [CELLS-1:0] first_queued;
  candidate_t [1:0] first_candidate;
  logic [1:0] first_candidate_valid;
  logic [2:0][1:0][OFFSET_BITS-1:0] face_distance;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (axis == 2) begin
        in_grid[axis][0] = s0_cell[axis] >= CELL_BITS'(1) && s0_cell[axis] <= CELL_BITS'(GRID_Z);
        in_grid[axis][1] = s0_cell[axis] < CELL_BITS'(GRID_Z);
        in_grid[axis][2] = s0_cell[axis] < CELL_BITS'(GRID_Z - 1) || s0_cell[axis] == '1;
      end else begin
        in_grid[axis][0] = s0_cell[axis] >= CELL_BITS'(1) && s0_cell[axis] <= CELL_BITS'(GRID_X);
        in_grid[axis][1] = s0_cell[axis] < CELL_BITS'(GRID_X);
        in_grid[axis][2] = s0_cell[axis] < CELL_BITS'(GRID_X - 1) || s0_cell[axis] == '1;
      end
      near_face[axis] = s0_offset[axis] < cfg.radius;
      far_face[axis] = s0_offset[axis] >= far_limit;
      face_distance[axis][0] = s0_offset[axis] + OFFSET_BITS'(1);
      face_distance[axis][1] = cell_size - s0_offset[axis];
    end

    for (int code = 0; code < 3; code++) begin
      s0_home.x[code] = s0_cell[0][3:0] + 4'(code) - 4'd1;
      s0_home.y[code] = s0_cell[1][3:0] + 4'(code) - 4'd1;
      s0_home.z[code] = s0_cell[2][1:0] + 2'(code) - 2'd1;
    end

    first_pending = '0;
    first_pending[0] = in_grid[0][1] & in_grid[1][1] & in_grid[2][1];
    first_pending[1] = in_grid[0][1] & in_grid[1][1] & in_grid[2][0] & near_face[2];
    first_pending[2] = in_grid[0][1] & in_grid[1][0] & in_grid[2][1] & near_face[1];
    first_pending[3] = in_grid[0][0] & in_grid[1][1] & in_grid[2][1] & near_face[0];
    first_pending[4] = in_grid[0][2] & in_grid[1][1] & in_grid[2][1] & far_face[0];
    first_pending[5] = in_grid[0][1] & in_grid[1][2] & in_grid[2][1] & far_face[1];
    first_pending[6] = in_grid[0][1] & in_grid[1][1] & in_grid[2][2] & far_face[2];

    first_candidate[0] = candidate_from(lowest_bit(first_pending), s0_home);
    first_candidate[1] = candidate_from(second_bit(first_pending), s0_home);
    first_candidate_valid[0] = |first_pending;
    first_candidate_valid[1] = |second_bit(first_pending);
    first_queued = first_pending & ~lowest_bit(first_pending) & ~second_bit(first_pending);
  end

  logic s1_valid;
  logic [CONTEXT_BITS-1:0] s1_context;
  logic [2:0][2:0] s1_in_grid;
  logic [2:0][1:0][OFFSET_BITS-1:0] s1_distance;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_context <= s0_context;
      s1_in_grid <= in_grid;
      s1_distance <= face_distance;
    end
  end

  // square the distances to the faces (start stage 2)
  logic s2_valid;
  logic [CONTEXT_BITS-1:0] s2_context;
  logic [2:0][2:0] s2_in_grid;
  logic [2:0][1:0][RADIUS_SQ_BITS-1:0] s2_square;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_context <= s1_context;
      s2_in_grid <= s1_in_grid;
      for (int axis = 0; axis < 3; axis++) begin
        for (int side = 0; side < 2; side++) begin
          s2_square[axis][side] <= RADIUS_SQ_BITS'(s1_distance[axis][side]) * RADIUS_SQ_BITS'(s1_distance[axis][side]);
        end
      end
    end
  end

  // test edges and corners against the radius (start stage 3)
  logic [CELLS-1:FACES] far_pending;

  always_comb begin
    logic [5:0] step;
    logic [RADIUS_SQ_BITS+1:0] box;
    far_pending = '0;
    for (int position = FACES; position < CELLS; position++) begin
      step = walk_step(position);
      box = '0;
      for (int axis = 0; axis < 3; axis++) begin
        if (step[2*axis +: 2] == 2'd0) begin
          box = box + (RADIUS_SQ_BITS+2)'(s2_square[axis][0]);
        end else if (step[2*axis +: 2] == 2'd2) begin
          box = box + (RADIUS_SQ_BITS+2)'(s2_square[axis][1]);
        end
      end
      far_pending[position] = s2_in_grid[0][step[1:0]] & s2_in_grid[1][step[3:2]] & s2_in_grid[2][step[5:4]]
                            & (box <= (RADIUS_SQ_BITS+2)'(cfg.radius_sq));
    end
  end

  // table reads in flight (E0) and table words registered (E1)
  // Their contexts are held one-hot, like those of the streams below, so that
  // the tests on them take no comparator.
  logic [BANKS-1:0] e0_valid;
  logic [BANKS-1:0][CONTEXTS-1:0] e0_owner;
  logic [BANKS-1:0][POSITION_BITS-1:0] e0_position;
  logic [BANKS-1:0] e0_second;
  logic [BANKS-1:0] e1_valid;
  logic [BANKS-1:0][CONTEXTS-1:0] e1_owner;
  logic [BANKS-1:0][POSITION_BITS-1:0] e1_position;
  logic [BANKS-1:0] e1_second;
  logic [BANKS-1:0][POINTER_BITS-1:0] e1_pointer;
  logic [BANKS-1:0][BEAT_BITS-1:0] e1_beats;
  logic [BANKS-1:0] e1_start_odd;
  logic [BANKS-1:0] e1_end_even;
  logic [BANKS-1:0] e1_long;

  // beats of each table word as it leaves the macro
  table_entry_t [BANKS-1:0] entry;
  logic [BANKS-1:0][BEAT_BITS-1:0] entry_beats;
  logic [BANKS-1:0] entry_long;
  logic [BANKS-1:0] late_busy;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      entry[bank] = table_rdata[bank];
      if (WORD_BEATS) begin
        entry_beats[bank] = (entry[bank].count == '0) ? '0 : BEAT_BITS'((11'(entry[bank].count) + 11'(entry[bank].start[0]) + 11'd1) >> 1);
        entry_long[bank] = (|entry[bank].count[9:2]) | (entry[bank].count[1] & (entry[bank].count[0] | entry[bank].start[0]));
      end else begin
        entry_beats[bank] = entry[bank].count;
        entry_long[bank] = |entry[bank].count[9:1];
      end
      // The word read last cycle still decides whether its second beat takes
      // the bank two edges from now, so it gates this cycle's grant.
      late_busy[bank] = e0_valid[bank] & entry_long[bank];
    end
  end

  // further beats of each cell
  logic [BANKS-1:0] stream_active;
  logic [BANKS-1:0][CONTEXTS-1:0] stream_owner;
  logic [BANKS-1:0][POINTER_BITS-1:0] stream_pointer;
  logic [BANKS-1:0][BEAT_BITS-1:0] stream_left;
  logic [BANKS-1:0] stream_newer;
  logic [BANKS-1:0] stream_end_even;
  logic [BANKS-1:0] stream_long;

  // stop at the group size
  logic [CONTEXTS-1:0] stop_now;
  logic [CONTEXTS-1:0] stopping;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      stop_now[ctx] = busy[ctx] & from_collector.stop[ctx] & (from_collector.generation[ctx] == generation[ctx]);
      stopping[ctx] = busy[ctx] & (stopped[ctx] | stop_now[ctx]);
    end
  end

  // hold check on each cell's first beat
  // A long cell or stream (e1_long, stream_long) has more than two beats
  // left, which is HOLD_BEATS, so the check reads those flags and compares
  // no counts. The checks below hold the flags to the counts.
  logic [BANKS-1:0][BEAT_BITS-1:0] older_left;
  logic [BANKS-1:0] older_long;
  logic [BANKS-1:0] cancel_cell;
  logic [CONTEXTS-1:0] cancel_context;

  always_comb begin
    cancel_context = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      older_left[bank] = '0;
      older_long[bank] = 1'b0;
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank) begin
          if (e1_second[bank] && e1_valid[other] && !e1_second[other] && (|(e1_owner[other] & e1_owner[bank]))) begin
            older_left[bank] = (e1_beats[other] == '0) ? BEAT_BITS'(1) : e1_beats[other];
            older_long[bank] = e1_long[other];
          end
          if (!e1_second[bank] && stream_active[other] && (|(stream_owner[other] & e1_owner[bank]))) begin
            older_left[bank] = stream_left[other];
            older_long[bank] = stream_long[other];
          end
        end
      end
      cancel_cell[bank] = e1_valid[bank] & older_long[bank];
      if (cancel_cell[bank]) begin
        cancel_context = cancel_context | e1_owner[bank];
      end
    end
  end

  // cells dropped by a stop or a hold check, and walk positions given back
  logic [BANKS-1:0] e0_drop;
  logic [BANKS-1:0] e1_drop;
  logic [BANKS-1:0] stream_drop;
  logic [CONTEXTS-1:0][CELLS-1:0] restore;

  always_comb begin
    restore = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      e0_drop[bank] = e0_valid[bank] & (|(e0_owner[bank] & (cancel_context | stopping)));
      e1_drop[bank] = e1_valid[bank] & (cancel_cell[bank] | (|(e1_owner[bank] & stopping))
                    | (e1_second[bank] & (|(e1_owner[bank] & cancel_context))));
      stream_drop[bank] = stream_active[bank] & (|(stream_owner[bank] & stopping));
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (e0_valid[bank] && e0_owner[bank][ctx] && cancel_context[ctx]) begin
          restore[ctx][e0_position[bank]] = 1'b1;
        end
        if (e1_valid[bank] && e1_owner[bank][ctx] && (cancel_cell[bank] || (e1_second[bank] && cancel_context[ctx]))) begin
          restore[ctx][e1_position[bank]] = 1'b1;
        end
      end
    end
  end

  // bank reads (E2)
  logic [BANKS-1:0] first_beat;
  logic [BANKS-1:0] null_beat;
  logic [BANKS-1:0] stream_beat;
  logic [BANKS-1:0] issue_next;
  logic [BANKS-1:0][1:0] mask_next;
  logic [BANKS-1:0][CONTEXTS-1:0] beat_owner;
  logic [BANKS-1:0] beat_newer;
  logic [BANKS-1:0] beat_last;
  logic [BANKS-1:0][POINTER_BITS-1:0] beat_pointer;
  logic [BANKS-1:0][POINT_BITS-1:0] first_centroid;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_beat[bank] = e1_valid[bank] & ~e1_drop[bank] & (e1_beats[bank] != '0);
      null_beat[bank] = e1_valid[bank] & ~e1_drop[bank] & (e1_beats[bank] == '0);
      stream_beat[bank] = stream_active[bank] & ~stream_drop[bank] & ~first_beat[bank];

      if (first_beat[bank] || null_beat[bank]) begin
        beat_owner[bank] = e1_owner[bank];
        beat_newer[bank] = older_left[bank] != '0;
        beat_last[bank] = e1_beats[bank] <= BEAT_BITS'(1);
        beat_pointer[bank] = e1_pointer[bank];
      end else begin
        beat_owner[bank] = stream_owner[bank];
        beat_newer[bank] = stream_newer[bank];
        beat_last[bank] = stream_left[bank] == BEAT_BITS'(1);
        beat_pointer[bank] = stream_pointer[bank];
      end

      first_centroid[bank] = '0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (e1_owner[bank][ctx]) begin
          first_centroid[bank] = first_centroid[bank] | centroid[ctx];
        end
      end

      issue_next[bank] = first_beat[bank] | stream_beat[bank];
      if (WORD_BEATS) begin
        mask_next[bank][0] = ~(first_beat[bank] & e1_start_odd[bank]);
        if (first_beat[bank]) begin
          mask_next[bank][1] = ~(beat_last[bank] & e1_end_even[bank]);
        end else begin
          mask_next[bank][1] = ~(beat_last[bank] & stream_end_even[bank]);
        end
        bank_ce[bank] = issue_next[bank];
        bank_addr[bank] = beat_pointer[bank][BANK_ADDR_BITS-1:0];
      end else begin
        mask_next[bank] = beat_pointer[bank][0] ? 2'b10 : 2'b01;
        // Both halves of a word come from one read; rd_out holds while ce is low.
        bank_ce[bank] = first_beat[bank] | (stream_beat[bank] & ~beat_pointer[bank][0]);
        bank_addr[bank] = beat_pointer[bank][POINTER_BITS-1:1];
      end
    end
  end

  // Open each bank's clock gate for every cell or stream that may read it.
  // The gate takes its clock ahead of the registers, so its enable comes
  // from registers alone, and bank_ce reaches the macro's own enable pin.
  assign bank_clock = e1_valid | stream_active;

  logic [BANKS-1:0] beat_valid_q;
  logic [BANKS-1:0][CONTEXT_BITS-1:0] beat_context_q;
  logic [BANKS-1:0] beat_newer_q;
  logic [BANKS-1:0] beat_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_issue <= '0;
      beat_valid_q <= '0;
    end else begin
      lane_issue <= issue_next;
      beat_valid_q <= first_beat | null_beat | stream_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      // A stream keeps the centroid of its first beat, because a freed
      // context may already hold its next query's centroid.
      if (first_beat[bank]) begin
        lane_centroid[bank] <= first_centroid[bank];
      end
      if (first_beat[bank] || null_beat[bank] || stream_beat[bank]) begin
        lane_mask[bank] <= mask_next[bank];
        beat_context_q[bank] <= context_of(beat_owner[bank]);
        beat_newer_q[bank] <= beat_newer[bank];
        beat_last_q[bank] <= beat_last[bank];
      end
    end
  end

  assign to_collector.beat_valid = beat_valid_q;
  assign to_collector.beat_context = beat_context_q;
  assign to_collector.beat_newer = beat_newer_q;
  assign to_collector.beat_last = beat_last_q;

  // streams
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (first_beat[bank]) begin
          stream_active[bank] <= e1_beats[bank] > BEAT_BITS'(1);
        end else if (stream_beat[bank]) begin
          stream_active[bank] <= stream_left[bank] > BEAT_BITS'(1);
        end else if (stream_drop[bank]) begin
          stream_active[bank] <= 1'b0;
        end
      end
    end
  end

  // A stream that a stop drops goes inactive and is read no more, so its
  // counts step on every cycle without a first beat, which keeps the late stop
  // off their enables.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (first_beat[bank]) begin
        stream_owner[bank] <= e1_owner[bank];
        stream_pointer[bank] <= e1_pointer[bank] + POINTER_BITS'(1);
        stream_left[bank] <= e1_beats[bank] - BEAT_BITS'(1);
        stream_newer[bank] <= older_left[bank] > BEAT_BITS'(1);
        stream_end_even[bank] <= e1_end_even[bank];
        stream_long[bank] <= e1_beats[bank] >= BEAT_BITS'(4);
      end else if (stream_active[bank]) begin
        stream_pointer[bank] <= stream_pointer[bank] + POINTER_BITS'(1);
        stream_left[bank] <= stream_left[bank] - BEAT_BITS'(1);
        stream_newer[bank] <= 1'b0;
        stream_long[bank] <= stream_left[bank] >= BEAT_BITS'(4);
      end
    end
  end

  // bank slot two edges ahead already taken by a known cell
  logic [BANKS-1:0] early_busy;

  assign early_busy = (e1_valid & e1_long) | (stream_active & stream_long);

  // cells of each context with beats two edges ahead or not yet known
  // The long cells at E1 and the long streams of the next cycle are counted a
  // cycle ahead and registered (open_late_any, open_late_several), so that
  // only the cells at E0 are counted in the cycle of the request.
  logic [CONTEXTS-1:0] open_none;
  logic [CONTEXTS-1:0] open_several;
  logic [CONTEXTS-1:0] open_late_any;
  logic [CONTEXTS-1:0] open_late_several;
  logic [CONTEXTS-1:0] open_late_any_next;
  logic [CONTEXTS-1:0] open_late_several_next;

  always_comb begin
    logic [2*BANKS-1:0] late_cell;
    logic [BANKS-1:0] early_cell;
    logic seen;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        late_cell[bank] = e0_valid[bank] & ~e0_drop[bank] & (entry_beats[bank] >= BEAT_BITS'(3)) & e0_owner[bank][ctx];
        if (first_beat[bank]) begin
          late_cell[BANKS + bank] = (e1_beats[bank] >= BEAT_BITS'(4)) & e1_owner[bank][ctx];
        end else begin
          late_cell[BANKS + bank] = stream_beat[bank] & (stream_left[bank] >= BEAT_BITS'(4)) & stream_owner[bank][ctx];
        end
      end
      open_late_any_next[ctx] = |late_cell;
      open_late_several_next[ctx] = 1'b0;
      seen = 1'b0;
      for (int item = 0; item < 2*BANKS; item++) begin
        open_late_several_next[ctx] = open_late_several_next[ctx] | (seen & late_cell[item]);
        seen = seen | late_cell[item];
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        early_cell[bank] = e0_valid[bank] & e0_owner[bank][ctx];
      end
      open_none[ctx] = ~open_late_any[ctx] & ~(|early_cell);
      open_several[ctx] = open_late_several[ctx] | (open_late_any[ctx] & (|early_cell));
      seen = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        open_several[ctx] = open_several[ctx] | (seen & early_cell[bank]);
        seen = seen | early_cell[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_late_any <= '0;
      open_late_several <= '0;
    end else begin
      open_late_any <= open_late_any_next;
      open_late_several <= open_late_several_next;
    end
  end

  // arbitrate the tables, youngest query first
  // A context's second cell takes only a table that no first request asked for.
  // A busy bank slot (early_busy) and the late table word (late_busy) bar every
  // request on their table alike, so the contest on each table is held
  // without them and they gate its outcome last.
  logic [CONTEXTS-1:0] ask_first;
  logic [CONTEXTS-1:0] ask_second;
  logic [BANKS-1:0][CONTEXTS-1:0] first_on;
  logic [BANKS-1:0][CONTEXTS-1:0] second_on;
  logic [BANKS-1:0][CONTEXTS-1:0] first_top;
  logic [BANKS-1:0][CONTEXTS-1:0] second_top;
  logic [BANKS-1:0] first_any;
  logic [CONTEXTS-1:0] win_first;
  logic [CONTEXTS-1:0] win_second;
  logic [CONTEXTS-1:0] grant_first;
  logic [CONTEXTS-1:0] grant_second;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] ahead_of;

  always_comb begin
    logic [BANKS-1:0] taken;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int other = 0; other < CONTEXTS; other++) begin
        ahead_of[ctx][other] = younger[other][ctx];
      end
    end

    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      ask_first[ctx] = busy[ctx] & ~stopped[ctx] & candidate_valid[ctx][0] & ~open_several[ctx];
      ask_second[ctx] = busy[ctx] & ~stopped[ctx] & candidate_valid[ctx][1] & open_none[ctx]
                      & ~(|(candidate[ctx][1].on_bank & candidate[ctx][0].on_bank));
    end

    // first cells, youngest on each table
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        first_on[bank][ctx] = ask_first[ctx] & candidate[ctx][0].on_bank[bank];
      end
      first_any[bank] = |first_on[bank];
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        first_top[bank][ctx] = first_on[bank][ctx] & ~(|(first_on[bank] & ahead_of[ctx]));
      end
    end

    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      win_first[ctx] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        win_first[ctx] = win_first[ctx] | (first_top[bank][ctx] & ~early_busy[bank]);
      end
      grant_first[ctx] = win_first[ctx] & ~(|(candidate[ctx][0].on_bank & late_busy)) & ~cancel_context[ctx] & ~stop_now[ctx];
    end

    // second cells on tables that no first cell asked for
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        second_on[bank][ctx] = ask_second[ctx] & win_first[ctx] & candidate[ctx][1].on_bank[bank] & ~first_any[bank];
      end
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        second_top[bank][ctx] = second_on[bank][ctx] & ~((|(second_on[bank] & ahead_of[ctx])) | (bank == 1 && ctx == 1));
      end
    end

    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      win_second[ctx] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        win_second[ctx] = win_second[ctx] | (second_top[bank][ctx] & ~early_busy[bank]);
      end
      grant_second[ctx] = win_second[ctx] & grant_first[ctx] & ~(|(candidate[ctx][1].on_bank & late_busy));
    end

    // The address matters only where the table is read, so it ignores the
    // bars that stop every read of the table.
    for (int bank = 0; bank < BANKS; bank++) begin
      table_addr[bank] = '0;
      taken[bank] = 1'b0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (first_top[bank][ctx]) begin
          table_addr[bank] = table_addr[bank] | candidate[ctx][0].address;
        end
        if (second_top[bank][ctx]) begin
          table_addr[bank] = table_addr[bank] | candidate[ctx][1].address;
        end
        taken[bank] = taken[bank] | (first_top[bank][ctx] & ~cancel_context[ctx] & ~stop_now[ctx])
                    | (second_top[bank][ctx] & grant_first[ctx]);
      end
      table_ce[bank] = taken[bank] & ~early_busy[bank] & ~late_busy[bank];
    end
  end

  // Open each table's clock gate for every context with a candidate on it.
  // The gate takes its clock ahead of the registers, so its enable comes
  // from registers alone, and table_ce reaches the macro's own enable pin.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      table_clock[bank] = 1'b0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        table_clock[bank] = table_clock[bank] | (busy[ctx] & ~stopped[ctx]
                          & ((candidate_valid[ctx][0] & candidate[ctx][0].on_bank[bank])
                           | (candidate_valid[ctx][1] & candidate[ctx][1].on_bank[bank])));
      end
    end
  end

  // E0 and E1 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      e0_valid <= '0;
      e1_valid <= '0;
    end else begin
      e0_valid <= table_ce;
      e1_valid <= e0_valid & ~e0_drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        e0_owner[bank][ctx] <= (grant_first[ctx] & candidate[ctx][0].on_bank[bank])
                             | (grant_second[ctx] & candidate[ctx][1].on_bank[bank]);
        if (grant_first[ctx] && candidate[ctx][0].on_bank[bank]) begin
          e0_position[bank] <= candidate[ctx][0].position;
          e0_second[bank] <= 1'b0;
        end
        if (grant_second[ctx] && candidate[ctx][1].on_bank[bank]) begin
          e0_position[bank] <= candidate[ctx][1].position;
          e0_second[bank] <= 1'b1;
        end
      end
      if (e0_valid[bank]) begin
        e1_owner[bank] <= e0_owner[bank];
        e1_position[bank] <= e0_position[bank];
        e1_second[bank] <= e0_second[bank];
        e1_beats[bank] <= entry_beats[bank];
        e1_start_odd[bank] <= entry[bank].start[0];
        e1_end_even[bank] <= entry[bank].start[0] != entry[bank].count[0];
        e1_long[bank] <= entry_beats[bank] >= BEAT_BITS'(3);
        if (WORD_BEATS) begin
          e1_pointer[bank] <= POINTER_BITS'(entry[bank].start[8:1]);
        end else begin
          e1_pointer[bank] <= entry[bank].start;
        end
      end
    end
  end

  // choose the next candidates
  // Every choice is formed from registers first, and the grants, which carry
  // the late table word, only select among them. The queue holds no
  // candidate, so the next two come from it without decoding the present ones.
  candidate_t [CONTEXTS-1:0][1:0] candidate_next;
  logic [CONTEXTS-1:0][1:0] candidate_valid_next;
  logic [CONTEXTS-1:0][CELLS-1:0] queued_next;

  always_comb begin
    logic [CELLS-1:0] first_hot;
    logic [CELLS-1:0] second_hot;
    logic [CELLS-1:0] third_hot;
    logic [CELLS-1:0] fourth_hot;
    candidate_t third_candidate;
    candidate_t fourth_candidate;
    logic third_valid;
    logic fourth_valid;
    logic take_third;
    logic take_fourth;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      third_hot = lowest_bit(queued[ctx]);
      fourth_hot = second_bit(queued[ctx]);
      third_candidate = candidate_from(third_hot, home[ctx]);
      fourth_candidate = candidate_from(fourth_hot, home[ctx]);
      third_valid = |queued[ctx];
      fourth_valid = |fourth_hot;

      if (grant_second[ctx]) begin
        candidate_next[ctx] = {fourth_candidate, third_candidate};
        candidate_valid_next[ctx] = {fourth_valid, third_valid};
      end else if (grant_first[ctx] && candidate_valid[ctx][1]) begin
        candidate_next[ctx] = {third_candidate, candidate[ctx][1]};
        candidate_valid_next[ctx] = {third_valid, 1'b1};
      end else if (grant_first[ctx]) begin
        candidate_next[ctx] = {fourth_candidate, third_candidate};
        candidate_valid_next[ctx] = {fourth_valid, third_valid};
      end else if (candidate_valid[ctx][0] && !candidate_valid[ctx][1]) begin
        candidate_next[ctx] = {third_candidate, candidate[ctx][0]};
        candidate_valid_next[ctx] = {third_valid, 1'b1};
      end else if (candidate_valid[ctx][0]) begin
        candidate_next[ctx] = candidate[ctx];
        candidate_valid_next[ctx] = 2'b11;
      end else begin
        candidate_next[ctx] = {fourth_candidate, third_candidate};
        candidate_valid_next[ctx] = {fourth_valid, third_valid};
      end

      // take the new candidates off the queue
      take_third = grant_first[ctx] | ~candidate_valid[ctx][0] | ~candidate_valid[ctx][1];
      take_fourth = grant_second[ctx] | (grant_first[ctx] & ~candidate_valid[ctx][1])
                  | (~grant_first[ctx] & ~candidate_valid[ctx][0]);
      queued_next[ctx] = queued[ctx] & ~(take_third ? third_hot : '0) & ~(take_fourth ? fourth_hot : '0);

      // A cancelled or stopped context drops its candidates, so they go back
      // to the queue with the positions given back. It holds no grant then.
      if (cancel_context[ctx] || stopping[ctx]) begin
        first_hot = candidate_valid[ctx][0] ? one_hot_of(candidate[ctx][0].position) : '0;
        second_hot = candidate_valid[ctx][1] ? one_hot_of(candidate[ctx][1].position) : '0;
        queued_next[ctx] = queued[ctx] | first_hot | second_hot | restore[ctx];
      end
    end
  end

  // release a context whose last beats land before its next query's first
  logic [CONTEXTS-1:0] walk_ended;
  logic [CONTEXTS-1:0] may_release;
  logic [CONTEXTS-1:0] release_now;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      walk_ended[ctx] = mask_known[ctx] & (queued[ctx] == '0) & ~candidate_valid[ctx][0] & ~candidate_valid[ctx][1]
                      & ~cancel_context[ctx];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (e0_valid[bank] && e0_owner[bank][ctx]) begin
          walk_ended[ctx] = 1'b0;
        end
        if (e1_valid[bank] && e1_owner[bank][ctx] && e1_beats[bank] > BEAT_BITS'(RELEASE_LEAD + 1)) begin
          walk_ended[ctx] = 1'b0;
        end
        if (stream_active[bank] && stream_owner[bank][ctx] && stream_left[bank] > BEAT_BITS'(RELEASE_LEAD + 1)) begin
          walk_ended[ctx] = 1'b0;
        end
      end
      may_release[ctx] = busy[ctx] & (walk_ended[ctx] | stopping[ctx]) & (credits != 2'd0);
    end

    release_now = '0;
    for (int ctx = CONTEXTS - 1; ctx >= 0; ctx--) begin
      if (may_release[ctx]) begin
        release_now = '0;
        release_now[ctx] = 1'b1;
      end
    end
  end

  logic release_valid_q;
  logic [CONTEXT_BITS-1:0] release_context_q;
  logic [SLOT_BITS-1:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= |release_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (release_now[ctx]) begin
        release_context_q <= CONTEXT_BITS'(ctx);
        release_slot_q <= slot[ctx];
      end
    end
  end

  assign to_collector.release_valid = release_valid_q;
  assign to_collector.release_context = release_context_q;
  assign to_collector.release_slot = release_slot_q;

  // context control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      stopped <= '0;
      generation <= '0;
      younger <= '0;
      mask_known <= '0;
      queued <= '0;
      candidate_valid <= '0;
      credits <= 2'(GROUP_BUFFER);
    end else begin
      credits <= credits - 2'(|release_now) + 2'(from_collector.credit);
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        queued[ctx] <= queued_next[ctx];
        candidate_valid[ctx] <= candidate_valid_next[ctx];
        if (stop_now[ctx]) begin
          stopped[ctx] <= 1'b1;
        end
        if (cancel_context[ctx] || stopping[ctx]) begin
          candidate_valid[ctx] <= '0;
        end
        if (release_now[ctx]) begin
          busy[ctx] <= 1'b0;
          stopped[ctx] <= 1'b0;
          generation[ctx] <= generation[ctx] + 2'd1;
        end
        // The edge and corner cells join the queue while the face cells are
        // still candidates, so none of them is a candidate yet.
        if (s2_valid && s2_context == CONTEXT_BITS'(ctx)) begin
          queued[ctx][CELLS-1:FACES] <= far_pending[CELLS-1:FACES];
          mask_known[ctx] <= 1'b1;
        end
        if (s0_valid && s0_context == CONTEXT_BITS'(ctx)) begin
          queued[ctx] <= first_queued;
          candidate_valid[ctx] <= first_candidate_valid;
        end
        if (start_valid && start_context == CONTEXT_BITS'(ctx)) begin
          busy[ctx] <= 1'b1;
          stopped[ctx] <= 1'b0;
          mask_known[ctx] <= 1'b0;
          queued[ctx] <= '0;
          candidate_valid[ctx] <= '0;
          for (int other = 0; other < CONTEXTS; other++) begin
            younger[ctx][other] <= other != ctx;
            younger[other][ctx] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      candidate[ctx] <= candidate_next[ctx];
      if (s0_valid && s0_context == CONTEXT_BITS'(ctx)) begin
        candidate[ctx] <= first_candidate;
        home[ctx] <= s0_home;
      end
      if (start_valid && start_context == CONTEXT_BITS'(ctx)) begin
        centroid[ctx] <= start_centroid;
        slot[ctx] <= start_slot;
      end
    end
  end

  // status
  assign context_free = ~busy;
  assign reads_done = ~(|busy) & ~(|e0_valid) & ~(|e1_valid) & ~(|stream_active);

  // checks
  always_ff @(posedge clk) begin
    logic [2*BANKS-1:0] late_now;
    if (!reset) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          late_now[bank] = e1_valid[bank] & e1_long[bank] & e1_owner[bank][ctx];
          late_now[BANKS + bank] = stream_active[bank] & stream_long[bank] & stream_owner[bank][ctx];
        end
        assert (open_late_any[ctx] == (late_now != '0) && open_late_several[ctx] == ((late_now & (late_now - 1'b1)) != '0))
          else $error("context %0d: registered count of open cells disagrees with the cells", ctx);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(first_beat[bank] && stream_active[bank] && !stream_drop[bank]))
          else $error("bank %0d: first beat not two edges after its table read", bank);
        assert (!e1_valid[bank] || e1_long[bank] == (e1_beats[bank] > BEAT_BITS'(HOLD_BEATS)))
          else $error("bank %0d: long flag of the table word disagrees with its beats", bank);
        assert (!stream_active[bank] || stream_long[bank] == (stream_left[bank] > BEAT_BITS'(HOLD_BEATS)))
          else $error("bank %0d: long flag of the stream disagrees with its beats", bank);
        assert (!(table_ce[bank] && !table_clock[bank]))
          else $error("table %0d read while its clock gate is closed", bank);
        assert (!(bank_ce[bank] && !bank_clock[bank]))
          else $error("bank %0d read while its clock gate is closed", bank);
      end
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        assert (!(candidate_valid[ctx][0] && (queued[ctx] & one_hot_of(candidate[ctx][0].position)) != '0))
          else $error("context %0d: first candidate still queued", ctx);
        assert (!(candidate_valid[ctx][1] && (queued[ctx] & one_hot_of(candidate[ctx][1].position)) != '0))
          else $error("context %0d: second candidate still queued", ctx);
      end
      assert (!(start_valid && busy[start_context]))
        else $error("start on busy context %0d", start_context);
    end
  end

endmodule
