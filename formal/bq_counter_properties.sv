// Event counter properties of bq_config_sync

module bq_counter_properties
  import bq_pkg::*;
(
  input logic clk,
  input logic core_reset,
  input logic cfg_take,
  input logic ev_point_dropped,
  input logic ev_parity_drop,
  input logic ev_tile_done,
  input logic ev_group_sent,
  input logic ev_replay,
  input logic [15:0] points_dropped,
  input logic [15:0] parity_drops,
  input logic [15:0] tiles_done,
  input logic [15:0] groups_sent,
  input logic [15:0] replays,
  input logic parity_error
);

  // Every property compares one cycle with the next, so none needs a reset and the
  // proof holds from any start state.
  logic past_valid = 1'b0;
  logic past_reset;
  logic past_take;
  logic past_point_dropped;
  logic past_parity_drop;
  logic past_tile_done;
  logic past_group_sent;
  logic past_replay;
  logic [15:0] past_points_dropped;
  logic [15:0] past_parity_drops;
  logic [15:0] past_tiles_done;
  logic [15:0] past_groups_sent;
  logic [15:0] past_replays;
  logic past_parity_error;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset <= core_reset;
    past_take <= cfg_take;
    past_point_dropped <= ev_point_dropped;
    past_parity_drop <= ev_parity_drop;
    past_tile_done <= ev_tile_done;
    past_group_sent <= ev_group_sent;
    past_replay <= ev_replay;
    past_points_dropped <= points_dropped;
    past_parity_drops <= parity_drops;
    past_tiles_done <= tiles_done;
    past_groups_sent <= groups_sent;
    past_replays <= replays;
    past_parity_error <= parity_error;
  end

  // POINTS_DROPPED: reset, taking effect ahead of a drop, limit, count, hold
  always_comb begin
    if (past_valid) begin
      if (past_reset)
        points_reset: assert (points_dropped == 16'd0);
      else if (past_take)
        points_take: assert (points_dropped == 16'd0);
      else if (past_point_dropped && past_points_dropped == 16'hffff)
        points_limit: assert (points_dropped == 16'hffff);
      else if (past_point_dropped)
        points_count: assert (points_dropped == past_points_dropped + 16'd1);
      else
        points_hold: assert (points_dropped == past_points_dropped);
    end
  end

  // PARITY_DROPS
  always_comb begin
    if (past_valid) begin
      if (past_reset)
        parity_reset: assert (parity_drops == 16'd0);
      else if (past_take)
        parity_take: assert (parity_drops == 16'd0);
      else if (past_parity_drop && past_parity_drops == 16'hffff)
        parity_limit: assert (parity_drops == 16'hffff);
      else if (past_parity_drop)
        parity_count: assert (parity_drops == past_parity_drops + 16'd1);
      else
        parity_hold: assert (parity_drops == past_parity_drops);
    end
  end

  // ERROR.PARITY_OVERFLOW as in release 1.2
  always_comb begin
    if (past_valid) begin
      if (past_reset)
        error_reset: assert (!parity_error);
      else if (past_take)
        error_take: assert (!parity_error);
      else if (past_parity_drop)
        error_set: assert (parity_error);
      else
        error_hold: assert (parity_error == past_parity_error);
    end
  end

  // TILES_DONE, GROUPS_SENT and REPLAYS wrap and ignore a configuration taking effect
  always_comb begin
    if (past_valid) begin
      if (past_reset) begin
        tiles_reset: assert (tiles_done == 16'd0);
        groups_reset: assert (groups_sent == 16'd0);
        replays_reset: assert (replays == 16'd0);
      end else begin
        if (past_tile_done && past_tiles_done == 16'hffff)
          tiles_wrap: assert (tiles_done == 16'd0);
        else if (past_tile_done)
          tiles_count: assert (tiles_done == past_tiles_done + 16'd1);
        else
          tiles_hold: assert (tiles_done == past_tiles_done);

        if (past_group_sent && past_groups_sent == 16'hffff)
          groups_wrap: assert (groups_sent == 16'd0);
        else if (past_group_sent)
          groups_count: assert (groups_sent == past_groups_sent + 16'd1);
        else
          groups_hold: assert (groups_sent == past_groups_sent);

        if (past_replay && past_replays == 16'hffff)
          replays_wrap: assert (replays == 16'd0);
        else if (past_replay)
          replays_count: assert (replays == past_replays + 16'd1);
        else
          replays_hold: assert (replays == past_replays);
      end
    end
  end

endmodule

bind bq_config_sync bq_counter_properties u_counter_properties (
  .clk              (clk),
  .core_reset       (core_reset),
  .cfg_take         (cfg_take),
  .ev_point_dropped (ev_point_dropped),
  .ev_parity_drop   (ev_parity_drop),
  .ev_tile_done     (ev_tile_done),
  .ev_group_sent    (ev_group_sent),
  .ev_replay        (ev_replay),
  .points_dropped   (points_dropped),
  .parity_drops     (parity_drops),
  .tiles_done       (tiles_done),
  .groups_sent      (groups_sent),
  .replays          (replays),
  .parity_error     (parity_error)
);
