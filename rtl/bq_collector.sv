// Group collector

module bq_collector
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  config_t cfg,
  input  logic [LANES-1:0] lane_hit,
  input  logic [LANES-1:0][INDEX_BITS-1:0] lane_index,
  input  seq_to_collector_t from_seq,
  output collector_to_seq_t to_seq,
  output logic group_valid,
  output logic [SLOT_BITS-1:0] group_slot,
  output logic [GROUP_BITS-1:0] group_data,
  input  logic group_ready,
  output logic idle
);

  localparam int LANES_PER_BANK = LANES / BANKS;
  localparam int ALIGN_STAGES = 3;
  // A release leaves the sequencer up to four beats before the query's last
  // beat, so its marker waits that much longer than the beats. The sequencer
  // holds the same figure.
  localparam int RELEASE_LEAD = 4;
  localparam int MARKER_STAGES = ALIGN_STAGES + RELEASE_LEAD;
  localparam int WAYS = 8;
  localparam int WAY_DEPTH = MAX_GROUP / WAYS;
  localparam int SOURCES = 6;
  localparam int BUFFER_DEPTH = 2;

  typedef struct packed {
    logic valid;
    logic [CONTEXT_BITS-1:0] context_id;
    logic newer;
    logic last;
  } beat_t;

  typedef struct packed {
    logic valid;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [SLOT_BITS-1:0] slot;
  } marker_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [GROUP_BITS-1:0] data;
  } finished_t;

  // align beats with the lane outputs (E3 to E5)
  beat_t [ALIGN_STAGES-1:0][BANKS-1:0] beat_stage;
  beat_t [BANKS-1:0] beat_in;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_in[bank].valid = from_seq.beat_valid[bank];
      beat_in[bank].context_id = from_seq.beat_context[bank];
      beat_in[bank].newer = from_seq.beat_newer[bank];
      beat_in[bank].last = from_seq.beat_last[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_stage <= '0;
    end else begin
      beat_stage <= {beat_stage[ALIGN_STAGES-2:0], beat_in};
    end
  end

  // delay release markers past the query's last beat
  marker_t [MARKER_STAGES-1:0] marker_stage;
  marker_t marker_in;
  marker_t marker;

  assign marker_in.valid = from_seq.release_valid;
  assign marker_in.context_id = from_seq.release_context;
  assign marker_in.slot = from_seq.release_slot;
  assign marker = marker_stage[MARKER_STAGES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_stage <= '0;
    end else begin
      marker_stage <= {marker_stage[MARKER_STAGES-2:0], marker_in};
    end
  end

  // hits of each bank's beat
  beat_t [BANKS-1:0] beat;
  logic [BANKS-1:0][1:0] bank_hit;
  logic [BANKS-1:0][1:0][INDEX_BITS-1:0] bank_index;

  assign beat = beat_stage[ALIGN_STAGES-1];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_hit[bank] = '0;
      bank_index[bank] = '0;
      for (int half = 0; half < LANES_PER_BANK; half++) begin
        bank_hit[bank][half] = lane_hit[bank * LANES_PER_BANK + half] & beat[bank].valid;
        bank_index[bank][half] = lane_index[bank * LANES_PER_BANK + half];
      end
    end
  end

  // per-context state
  logic [CONTEXTS-1:0][WAYS-1:0][WAY_DEPTH-1:0][INDEX_BITS-1:0] packed_index;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0] count;
  logic [CONTEXTS-1:0][1:0] held_valid;
  logic [CONTEXTS-1:0][1:0][INDEX_BITS-1:0] held_index;
  logic [CONTEXTS-1:0][1:0] generation;

  // gather each context's older and newer beat
  logic [CONTEXTS-1:0][1:0] older_hit;
  logic [CONTEXTS-1:0][1:0][INDEX_BITS-1:0] older_index;
  logic [CONTEXTS-1:0] older_last;
  logic [CONTEXTS-1:0] newer_present;
  logic [CONTEXTS-1:0][1:0] newer_hit;
  logic [CONTEXTS-1:0][1:0][INDEX_BITS-1:0] newer_index;
  logic [CONTEXTS-1:0][BANKS-1:0] older_beats;
  logic [CONTEXTS-1:0][BANKS-1:0] newer_beats;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        older_beats[ctx][bank] = beat[bank].valid && beat[bank].context_id == CONTEXT_BITS'(ctx) && !beat[bank].newer;
        newer_beats[ctx][bank] = beat[bank].valid && beat[bank].context_id == CONTEXT_BITS'(ctx) && beat[bank].newer;
      end
    end
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      older_hit[ctx] = '0;
      older_index[ctx] = '0;
      older_last[ctx] = 1'b0;
      newer_present[ctx] = 1'b0;
      newer_hit[ctx] = '0;
      newer_index[ctx] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (beat[bank].valid && beat[bank].context_id == CONTEXT_BITS'(ctx)) begin
          if (beat[bank].newer) begin
            newer_present[ctx] = 1'b1;
            newer_hit[ctx] = newer_hit[ctx] | bank_hit[bank];
            newer_index[ctx] = newer_index[ctx] | bank_index[bank];
          end else begin
            older_last[ctx] = older_last[ctx] | beat[bank].last;
            older_hit[ctx] = older_hit[ctx] | bank_hit[bank];
            older_index[ctx] = older_index[ctx] | bank_index[bank];
          end
        end
      end
    end
  end

  // append hits in walk order
  // The held and newer hits follow the older beat once the older cell ends.
  logic [CONTEXTS-1:0][SOURCES-1:0] source_valid;
  logic [CONTEXTS-1:0][SOURCES-1:0][INDEX_BITS-1:0] source_index;
  logic [CONTEXTS-1:0][SOURCES-1:0][2:0] source_offset;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0] appended;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0] count_next;
  logic [CONTEXTS-1:0][WAYS-1:0][2:0] way_offset;
  logic [CONTEXTS-1:0][WAYS-1:0] way_write;
  logic [CONTEXTS-1:0][WAYS-1:0][INDEX_BITS-1:0] way_index;
  logic [CONTEXTS-1:0][WAYS-1:0][COUNT_BITS-1:0] way_position;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      source_valid[ctx] = {newer_hit[ctx] & {2{older_last[ctx]}}, held_valid[ctx] & {2{older_last[ctx]}}, older_hit[ctx]};
      source_index[ctx] = {newer_index[ctx], held_index[ctx], older_index[ctx]};

      appended[ctx] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        source_offset[ctx][source] = appended[ctx][2:0];
        appended[ctx] = appended[ctx] + COUNT_BITS'(source_valid[ctx][source]);
      end

      if (count[ctx] + appended[ctx] > cfg.group_size) begin
        count_next[ctx] = cfg.group_size;
      end else begin
        count_next[ctx] = count[ctx] + appended[ctx];
      end

      // Hits land at consecutive positions, so each of the eight ways takes at most one.
      for (int way = 0; way < WAYS; way++) begin
        way_offset[ctx][way] = 3'(way) - count[ctx][2:0];
        way_write[ctx][way] = 1'b0;
        way_index[ctx][way] = '0;
        way_position[ctx][way] = count[ctx] + COUNT_BITS'(way_offset[ctx][way]);
        for (int source = 0; source < SOURCES; source++) begin
          if (source_valid[ctx][source] && source_offset[ctx][source] == way_offset[ctx][way]) begin
            way_write[ctx][way] = 1'b1;
            way_index[ctx][way] = way_index[ctx][way] | source_index[ctx][source];
          end
        end
        way_write[ctx][way] = way_write[ctx][way] & (way_position[ctx][way] < cfg.group_size);
      end
    end
  end

  // packed indices
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int entry = 0; entry < WAY_DEPTH; entry++) begin
          if (way_write[ctx][way] && way_position[ctx][way][COUNT_BITS-2:3] == 2'(entry)) begin
            packed_index[ctx][way][entry] <= way_index[ctx][way];
          end
        end
      end
    end
  end

  // held hits of the newer cell
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (newer_present[ctx] && !older_last[ctx]) begin
        held_index[ctx] <= newer_index[ctx];
      end
    end
  end

  // counts, held bits and generations
  logic [CONTEXTS-1:0] finishing;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      finishing[ctx] = marker.valid && marker.context_id == CONTEXT_BITS'(ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      held_valid <= '0;
      generation <= '0;
    end else begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (finishing[ctx]) begin
          count[ctx] <= '0;
          held_valid[ctx] <= '0;
          generation[ctx] <= generation[ctx] + 2'd1;
        end else begin
          count[ctx] <= count_next[ctx];
          if (older_last[ctx]) begin
            held_valid[ctx] <= '0;
          end else if (newer_present[ctx]) begin
            held_valid[ctx] <= newer_hit[ctx];
          end
        end
      end
    end
  end

  // finish a query one cycle after its marker, once its last hits are packed
  logic finish_valid;
  logic [CONTEXT_BITS-1:0] finish_context;
  logic [COUNT_BITS-1:0] finish_count;
  logic [SLOT_BITS-1:0] finish_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= marker.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (marker.valid) begin
      finish_context <= marker.context_id;
      finish_count <= count_next[marker.context_id];
      finish_slot <= marker.slot;
    end
  end

  // fill positions at and above the count with the first index
  finished_t finished;

  always_comb begin
    finished.slot = finish_slot;
    finished.data = '0;
    finished.data[GROUP_BITS-1 -: COUNT_BITS] = finish_count;
    for (int position = 0; position < MAX_GROUP; position++) begin
      if (COUNT_BITS'(position) < finish_count) begin
        finished.data[position * INDEX_BITS +: INDEX_BITS] = packed_index[finish_context][position % WAYS][position / WAYS];
      end else if (finish_count != '0) begin
        finished.data[position * INDEX_BITS +: INDEX_BITS] = packed_index[finish_context][0][0];
      end
    end
  end

  // finished groups for the result buffer
  // The sequencer releases a context only with a credit for this buffer, so
  // a push always finds room.
  finished_t [BUFFER_DEPTH-1:0] buffer;
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic buffer_head;
  logic buffer_tail;
  logic pop;

  assign group_valid = buffer_valid[buffer_head];
  assign group_slot = buffer[buffer_head].slot;
  assign group_data = buffer[buffer_head].data;
  assign pop = group_valid & group_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      if (finish_valid) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail <= ~buffer_tail;
      end
      if (pop) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head <= ~buffer_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      buffer[buffer_tail] <= finished;
    end
  end

  // stop, generation and credit for the sequencer
  logic credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      to_seq.stop[ctx] = count[ctx] >= cfg.group_size;
    end
  end

  assign to_seq.generation = generation;
  assign to_seq.credit = credit;

  // nothing held or unwritten
  logic markers_pending;

  always_comb begin
    markers_pending = marker_in.valid;
    for (int stage = 0; stage < MARKER_STAGES; stage++) begin
      markers_pending = markers_pending | marker_stage[stage].valid;
    end
  end

  assign idle = ~markers_pending & ~finish_valid & ~(|buffer_valid);

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(finish_valid && buffer_valid[buffer_tail]))
        else $error("collector buffer overflow");
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        assert ((older_beats[ctx] & (older_beats[ctx] - 1'b1)) == '0 && (newer_beats[ctx] & (newer_beats[ctx] - 1'b1)) == '0)
          else $error("context %0d has two older or two newer beats", ctx);
        assert (!(newer_present[ctx] && !older_last[ctx] && held_valid[ctx] != '0))
          else $error("held hits of context %0d overwritten", ctx);
      end
    end
  end

endmodule
