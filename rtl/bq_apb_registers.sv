// APB register file

module bq_apb_registers
  import bq_pkg::*;
(
  input  logic apb_pclk,
  input  logic reset,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output config_t staging,
  output logic apply,
  input  logic apply_busy,
  input  status_t status
);

  // register offsets, as word addresses
  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] ORIGIN_X = 4'h2;
  localparam logic [3:0] ORIGIN_Y = 4'h3;
  localparam logic [3:0] ORIGIN_Z = 4'h4;
  localparam logic [3:0] CELL_SHIFT = 4'h5;
  localparam logic [3:0] RADIUS = 4'h6;
  localparam logic [3:0] GROUP_SIZE = 4'h7;
  localparam logic [3:0] TILE_POINTS = 4'h8;
  localparam logic [3:0] TILE_QUERIES = 4'h9;
  localparam logic [3:0] ERROR = 4'hA;
  localparam logic [3:0] POINTS_DROPPED = 4'hB;
  localparam logic [3:0] PARITY_DROPS = 4'hC;
  localparam logic [3:0] GROUPS_SENT = 4'hD;
  localparam logic [3:0] REPLAYS = 4'hE;
  localparam logic [3:0] TILES_DONE = 4'hF;

  // decode
  logic ready_q;
  logic access;
  logic [3:0] offset;
  logic outside;
  logic write;
  logic apply_request;

  assign access = apb_psel & apb_penable & ~ready_q;
  assign offset = apb_paddr[5:2];
  assign outside = apb_paddr > 12'h03C;
  assign write = access & apb_pwrite & ~outside;
  assign apply_request = write & (offset == CTRL) & apb_pwdata[1];

  // apply checks on the staged values
  logic [13:0] cell_size;
  logic staging_invalid;
  logic apply_refused;

  assign cell_size = 14'd1 << staging.cell_shift;

  always_comb begin
    staging_invalid = 1'b0;
    if (staging.cell_shift > 4'(MAX_CELL_SHIFT)) begin
      staging_invalid = 1'b1;
    end
    if ({1'b0, staging.radius} > cell_size) begin
      staging_invalid = 1'b1;
    end
    if (staging.group_size == '0 || staging.group_size > 6'(MAX_GROUP)) begin
      staging_invalid = 1'b1;
    end
    if (staging.tile_points == '0 || staging.tile_points > 12'd2048) begin
      staging_invalid = 1'b1;
    end
    if (staging.tile_queries == '0 || staging.tile_queries > 10'd512) begin
      staging_invalid = 1'b1;
    end
  end

  assign apply_refused = apply_busy | apply | staging_invalid;

  // read data, every field in the low half word
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    case (offset)
      CTRL: read_data[0] = staging.enable;
      STATUS: read_data[4:0] = {status.phase, status.enable, apply_busy};
      ORIGIN_X: read_data = staging.origin_x;
      ORIGIN_Y: read_data = staging.origin_y;
      ORIGIN_Z: read_data = staging.origin_z;
      CELL_SHIFT: read_data[3:0] = staging.cell_shift;
      RADIUS: read_data[RADIUS_BITS-1:0] = staging.radius;
      GROUP_SIZE: read_data[COUNT_BITS-1:0] = staging.group_size;
      TILE_POINTS: read_data[11:0] = staging.tile_points;
      TILE_QUERIES: read_data[9:0] = staging.tile_queries;
      ERROR: read_data[0] = status.parity_error;
      POINTS_DROPPED: read_data = status.points_dropped;
      PARITY_DROPS: read_data = status.parity_drops;
      GROUPS_SENT: read_data = status.groups_sent;
      REPLAYS: read_data = status.replays;
      TILES_DONE: read_data = status.tiles_done;
      default: read_data = '0;
    endcase
    if (apb_pwrite || outside) begin
      read_data = '0;
    end
  end

  // Complete a transfer one cycle into the access phase. The reset masks
  // PREADY, so a transfer caught by it waits until the release.
  assign apb_pready = ready_q & ~reset;

  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apply <= 1'b0;
    end else begin
      ready_q <= access;
      apb_pslverr <= access & (outside | (apply_request & apply_refused));
      apply <= apply_request & ~apply_refused;
    end
  end

  logic [15:0] read_half;

  always_ff @(posedge apb_pclk) begin
    if (access) begin
      read_half <= read_data;
    end
  end

  assign apb_prdata = {16'h0000, read_half};

  // staging registers
  always_ff @(posedge apb_pclk) begin
    if (reset) begin
      staging.enable <= 1'b0;
      staging.origin_x <= '0;
      staging.origin_y <= '0;
      staging.origin_z <= '0;
      staging.cell_shift <= 4'd4;
      staging.radius <= 13'd16;
      staging.group_size <= 6'd32;
      staging.tile_points <= 12'd2048;
      staging.tile_queries <= 10'd512;
    end else if (write) begin
      case (offset)
        CTRL: staging.enable <= apb_pwdata[0];
        ORIGIN_X: staging.origin_x <= apb_pwdata[15:0];
        ORIGIN_Y: staging.origin_y <= apb_pwdata[15:0];
        ORIGIN_Z: staging.origin_z <= apb_pwdata[15:0];
        CELL_SHIFT: staging.cell_shift <= apb_pwdata[3:0];
        RADIUS: staging.radius <= apb_pwdata[RADIUS_BITS-1:0];
        GROUP_SIZE: staging.group_size <= apb_pwdata[COUNT_BITS-1:0];
        TILE_POINTS: staging.tile_points <= apb_pwdata[11:0];
        TILE_QUERIES: staging.tile_queries <= apb_pwdata[9:0];
        default: ;
      endcase
    end
  end

  // squared radius is formed in the core
  assign staging.radius_sq = '0;

endmodule
