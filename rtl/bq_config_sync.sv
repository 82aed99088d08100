// Configuration and status crossings

module bq_config_sync
  import bq_pkg::*;
(
  input  logic apb_pclk,
  input  logic apb_reset,
  input  logic apply,
  input  config_t staging,
  output logic apply_busy,
  output status_t apb_status,

  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  output config_t cfg,
  output logic cfg_pending,
  output logic cfg_updated,
  input  logic cfg_take,
  input  phase_t phase,
  input  logic ev_point_dropped,
  input  logic ev_parity_drop,
  input  logic ev_tile_done,
  input  logic ev_group_sent,
  input  logic ev_replay
);

  // configuration as it crosses, without the squared radius
  typedef struct packed {
    logic enable;
    logic signed [COORD_BITS-1:0] origin_x;
    logic signed [COORD_BITS-1:0] origin_y;
    logic signed [COORD_BITS-1:0] origin_z;
    logic [3:0] cell_shift;
    logic [RADIUS_BITS-1:0] radius;
    logic [COUNT_BITS-1:0] group_size;
    logic [11:0] tile_points;
    logic [9:0] tile_queries;
  } shadow_t;

  // the acknowledge is the upper state bit, so that it leaves a flop
  typedef enum logic [1:0] {
    TAKE_IDLE = 2'b00,
    TAKE_SQUARE = 2'b01,
    TAKE_ACK = 2'b10
  } take_state_t;

  // handshake flops
  logic req;
  logic ack;
  logic need_config;
  logic sreq;
  logic sack;

  // APB side synchronizers
  logic ack_sync;
  logic need_config_sync;
  logic sreq_sync;

  bq_synchronizer u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  bq_synchronizer u_need_config_sync (
    .clk (apb_pclk),
    .d   (need_config),
    .q   (need_config_sync)
  );

  bq_synchronizer u_sreq_sync (
    .clk (apb_pclk),
    .d   (sreq),
    .q   (sreq_sync)
  );

  // load the shadow on an accepted apply
  shadow_t shadow;

  always_ff @(posedge apb_pclk) begin
    if (apply) begin
      shadow.enable <= staging.enable;
      shadow.origin_x <= staging.origin_x;
      shadow.origin_y <= staging.origin_y;
      shadow.origin_z <= staging.origin_z;
      shadow.cell_shift <= staging.cell_shift;
      shadow.radius <= staging.radius;
      shadow.group_size <= staging.group_size;
      shadow.tile_points <= staging.tile_points;
      shadow.tile_queries <= staging.tile_queries;
    end
  end

  // The request rises one cycle after the shadow load, so the shadow has
  // settled a full APB cycle before the core can see the request. A core that
  // has lost its configuration gets the shadow again, and the pending resend
  // counts as busy so that an apply cannot reload the shadow under it.
  logic apply_delayed;
  logic applied;
  logic resend;

  assign resend = need_config_sync & applied & ~req & ~ack_sync & ~apply & ~apply_delayed;
  assign apply_busy = req | ack_sync | (need_config_sync & applied);

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apply_delayed <= 1'b0;
      applied <= 1'b0;
      req <= 1'b0;
    end else begin
      apply_delayed <= apply;
      if (apply) begin
        applied <= 1'b1;
      end
      if (apply_delayed || resend) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // copy the status snapshot
  status_t snapshot;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      sack <= 1'b0;
      apb_status <= '0;
    end else if (sreq_sync && !sack) begin
      sack <= 1'b1;
      apb_status <= snapshot;
    end else if (!sreq_sync && sack) begin
      sack <= 1'b0;
    end
  end

  // core side synchronizers
  logic req_sync;
  logic sack_sync;

  bq_synchronizer u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  bq_synchronizer u_sack_sync (
    .clk (clk),
    .d   (sack),
    .q   (sack_sync)
  );

  // take the shadow and square the radius, most significant bit first
  take_state_t take_state;
  logic [3:0] square_bit;
  config_t pending;
  logic [RADIUS_SQ_BITS-1:0] square_addend;
  logic [15:0] radius_bits;

  assign ack = take_state[1];

  // widen the radius so that every value of square_bit indexes a real bit
  assign radius_bits = 16'(pending.radius);
  assign square_addend = radius_bits[square_bit] ? RADIUS_SQ_BITS'(pending.radius) : '0;

  // gate the configuration and snapshot registers between their loads
  logic take_load;
  logic take_square;
  logic snapshot_load;
  logic config_clk;

  assign take_load = (take_state == TAKE_IDLE) & req_sync;
  assign take_square = take_state == TAKE_SQUARE;

  bq_clock_gate u_config_clock_gate (
    .clk       (clk),
    .enable    (core_reset | cfg_take | take_load | take_square | snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (take_load) begin
      pending.enable <= shadow.enable;
      pending.origin_x <= shadow.origin_x;
      pending.origin_y <= shadow.origin_y;
      pending.origin_z <= shadow.origin_z;
      pending.cell_shift <= shadow.cell_shift;
      pending.radius <= shadow.radius;
      pending.radius_sq <= '0;
      pending.group_size <= shadow.group_size;
      pending.tile_points <= shadow.tile_points;
      pending.tile_queries <= shadow.tile_queries;
    end else if (take_square) begin
      pending.radius_sq <= {pending.radius_sq[RADIUS_SQ_BITS-2:0], 1'b0} + square_addend;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_state <= TAKE_IDLE;
      square_bit <= '0;
      need_config <= 1'b1;
    end else begin
      case (take_state)
        TAKE_IDLE: begin
          if (req_sync) begin
            take_state <= TAKE_SQUARE;
            square_bit <= 4'(RADIUS_BITS - 1);
            need_config <= 1'b0;
          end
        end
        TAKE_SQUARE: begin
          square_bit <= square_bit - 4'd1;
          if (square_bit == '0) begin
            take_state <= TAKE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            take_state <= TAKE_IDLE;
          end
        end
      endcase
    end
  end

  // pending copy and configuration in force
  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      cfg_pending <= 1'b0;
      cfg.enable <= 1'b0;
      cfg.origin_x <= '0;
      cfg.origin_y <= '0;
      cfg.origin_z <= '0;
      cfg.cell_shift <= 4'd4;
      cfg.radius <= 13'd16;
      cfg.radius_sq <= 26'd256;
      cfg.group_size <= 6'd32;
      cfg.tile_points <= 12'd2048;
      cfg.tile_queries <= 10'd512;
    end else begin
      if (cfg_take) begin
        cfg <= pending;
        cfg_pending <= 1'b0;
      end
      if (take_load) begin
        cfg_pending <= 1'b0;
      end else if (take_square && square_bit == '0) begin
        cfg_pending <= 1'b1;
      end
    end
  end

  // Flag the cycle after the configuration in force may have changed, which
  // is when the sequencer's copies of it load.
  always_ff @(posedge clk) begin
    cfg_updated <= core_reset | cfg_take;
  end

  // event counters and the parity error flag
  logic [15:0] tiles_done;
  logic [15:0] points_dropped;
  logic [15:0] parity_drops;
  logic [15:0] groups_sent;
  logic [15:0] replays;
  logic parity_error;
  logic counter_clk;

  // gate the counters between events
  bq_clock_gate u_counter_clock_gate (
    .clk       (clk),
    .enable    (core_reset | cfg_take | ev_tile_done | ev_group_sent | ev_replay | ev_point_dropped | ev_parity_drop),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (core_reset) begin
      tiles_done <= '0;
      points_dropped <= '0;
      parity_drops <= '0;
      groups_sent <= '0;
      replays <= '0;
      parity_error <= 1'b0;
    end else begin
      tiles_done <= tiles_done + 16'(ev_tile_done);
      groups_sent <= groups_sent + 16'(ev_group_sent);
      replays <= replays + 16'(ev_replay);

      // The drop counters cover the configuration in force, so taking effect
      // clears them ahead of a drop in the same cycle. They stop at all ones.
      if (cfg_take) begin
        points_dropped <= '0;
        parity_drops <= '0;
      end else begin
        if (ev_point_dropped && points_dropped != 16'hffff) begin
          points_dropped <= points_dropped + 16'd1;
        end
        if (ev_parity_drop && parity_drops != 16'hffff) begin
          parity_drops <= parity_drops + 16'd1;
        end
      end
      if (cfg_take) begin
        parity_error <= 1'b0;
      end else if (ev_parity_drop) begin
        parity_error <= 1'b1;
      end
    end
  end

  // After a core reset the APB side may still be copying the last snapshot,
  // so the first new one waits until that copy and its acknowledge are over.
  logic [5:0] status_holdoff;
  logic status_ready;

  assign status_ready = &status_holdoff;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_holdoff <= '0;
    end else if (!status_ready) begin
      status_holdoff <= status_holdoff + 6'd1;
    end
  end

  // load the snapshot and offer it
  // The snapshot keeps its own load condition behind the gate, because the APB
  // side may still be copying it while the core is in reset.
  assign snapshot_load = ~sreq & ~sack_sync & status_ready;

  always_ff @(posedge config_clk) begin
    if (snapshot_load) begin
      snapshot.parity_error <= parity_error;
      snapshot.enable <= cfg.enable;
      snapshot.phase <= phase;
      snapshot.tiles_done <= tiles_done;
      snapshot.points_dropped <= points_dropped;
      snapshot.parity_drops <= parity_drops;
      snapshot.groups_sent <= groups_sent;
      snapshot.replays <= replays;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sreq <= 1'b0;
    end else if (snapshot_load) begin
      sreq <= 1'b1;
    end else if (sreq && sack_sync) begin
      sreq <= 1'b0;
    end
  end

endmodule
