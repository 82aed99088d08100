// Centroid admission

module bq_admission
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic qry_valid,
  output logic qry_ready,
  input  logic [TAG_BITS+POINT_BITS-1:0] qry_data,

  input  logic grouping_open,
  input  logic [9:0] tile_queries,
  input  logic tile_start,
  input  logic cfg_take,
  output logic queries_done,

  input  logic [CONTEXTS-1:0] context_free,
  output logic start_valid,
  output logic [CONTEXT_BITS-1:0] start_context,
  output logic [POINT_BITS-1:0] start_centroid,
  output logic [SLOT_BITS-1:0] start_slot,

  output logic queue_push,
  output logic [TAG_BITS-1:0] queue_tag,
  output logic [SLOT_BITS-1:0] queue_slot,
  input  logic queue_full,

  input  logic free_slot_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic slot_alloc,
  output logic [SLOTS-1:0] pinned,

  output logic ev_replay
);

  logic flush;
  logic ready_q;
  logic accept;

  // Mask the port with the reset, so no centroid is taken at the edge at
  // which the reset already clears the input register.
  assign flush = tile_start | cfg_take;
  assign qry_ready = ready_q & ~reset;
  assign accept = qry_valid & qry_ready;

  // input register
  logic in_valid;
  logic [TAG_BITS-1:0] in_tag;
  logic [POINT_BITS-1:0] in_centroid;

  // waiting register, holding a looked-up centroid
  logic wait_valid;
  logic wait_hit;
  logic [SLOT_BITS-1:0] wait_slot;
  logic [TAG_BITS-1:0] wait_tag;
  logic [POINT_BITS-1:0] wait_centroid;

  // dispatch from the waiting register
  logic dispatch;
  logic miss_start;
  logic advance;

  assign dispatch = wait_valid & ~queue_full & (wait_hit | ((|context_free) & free_slot_valid));
  assign miss_start = dispatch & ~wait_hit;
  assign advance = in_valid & (~wait_valid | dispatch);

  // pick the lowest free context
  always_comb begin
    start_context = '0;
    for (int context_index = CONTEXTS - 1; context_index >= 0; context_index--) begin
      if (context_free[context_index]) begin
        start_context = CONTEXT_BITS'(context_index);
      end
    end
  end

  assign start_valid = miss_start;
  assign start_centroid = wait_centroid;
  assign start_slot = free_slot;
  assign slot_alloc = miss_start;

  assign queue_push = dispatch;
  assign queue_tag = wait_tag;
  assign queue_slot = wait_hit ? wait_slot : free_slot;

  // scoreboard
  logic table_hit;
  logic [SLOT_BITS-1:0] table_slot;
  logic [SLOTS-1:0] table_pinned;

  bq_scoreboard u_scoreboard (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_key  (in_centroid),
    .lookup_hit  (table_hit),
    .lookup_slot (table_slot),
    .insert      (miss_start),
    .insert_key  (wait_centroid),
    .insert_slot (free_slot),
    .flush       (flush),
    .pinned      (table_pinned)
  );

  // A centroid equal to the miss dispatched in this cycle has not found the
  // new entry yet. Take it as a hit on the new slot, so that no key is ever
  // held twice.
  logic bypass;

  assign bypass = miss_start & (in_centroid == wait_centroid);

  // The waiting register pins the slot of its hit, because the entry that
  // the lookup found can be replaced before the replay is queued.
  logic [SLOTS-1:0] wait_pin;

  always_comb begin
    wait_pin = '0;
    wait_pin[wait_slot] = wait_valid & wait_hit;
  end

  assign pinned = table_pinned | wait_pin;

  // input and waiting registers
  logic in_valid_next;
  logic wait_valid_next;

  assign in_valid_next = accept | (in_valid & ~advance);
  assign wait_valid_next = advance | (wait_valid & ~dispatch);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      wait_valid <= wait_valid_next;
    end
  end

  // The input register is free whenever the ready register is set, so the
  // data flops load on it alone and qry_valid drives only control logic.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_tag <= qry_data[TAG_BITS+POINT_BITS-1:POINT_BITS];
      in_centroid <= qry_data[POINT_BITS-1:0];
    end
    if (advance) begin
      wait_tag <= in_tag;
      wait_centroid <= in_centroid;
      wait_hit <= table_hit | bypass;
      wait_slot <= bypass ? free_slot : table_slot;
    end
  end

  // tile query counter
  logic [9:0] count;
  logic count_at_limit;
  logic count_next_at_limit;

  assign count_at_limit = count == tile_queries;
  assign count_next_at_limit = accept ? (count + 10'd1 == tile_queries) : count_at_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (!grouping_open) begin
      count <= '0;
    end else if (accept) begin
      count <= count + 10'd1;
    end
  end

  // ready and status for the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      queries_done <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      ready_q <= grouping_open & ~flush & ~count_next_at_limit & ~(in_valid_next & wait_valid_next);
      queries_done <= grouping_open & ~flush & count_at_limit & ~in_valid & ~wait_valid;
      ev_replay <= dispatch & wait_hit;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      flush_when_empty: assert (!(flush && (in_valid || wait_valid)));
      accept_into_free: assert (!(accept && in_valid && !advance));
    end
  end

endmodule
