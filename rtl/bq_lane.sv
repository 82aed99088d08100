// Distance lane

module bq_lane
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic issue,
  input  logic slot_valid,
  input  logic [POINT_BITS-1:0] centroid,
  input  logic [RADIUS_SQ_BITS-1:0] radius_sq,
  input  logic [BANK_SLOT_BITS-1:0] slot,
  output logic hit,
  output logic [INDEX_BITS-1:0] index
);

  localparam int DIFF_BITS = COORD_BITS + 1;
  localparam int MAGNITUDE_BITS = 13;
  localparam int SQUARE_BITS = 2 * MAGNITUDE_BITS + 1;
  localparam int SUM_BITS = SQUARE_BITS + 2;

  bank_slot_t point;
  point_t center;

  assign point = slot;
  assign center = centroid;

  // valid bits on the free clock
  logic valid_e3;
  logic valid_e4;
  logic in_range_e4;
  logic [2:0][SQUARE_BITS-1:0] square_e4;
  logic [SUM_BITS-1:0] distance_sq;

  assign distance_sq = SUM_BITS'(square_e4[0]) + SUM_BITS'(square_e4[1]) + SUM_BITS'(square_e4[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      hit <= 1'b0;
    end else begin
      valid_e3 <= issue & slot_valid;
      valid_e4 <= valid_e3;
      hit <= valid_e4 & in_range_e4 & (distance_sq <= SUM_BITS'(radius_sq));
    end
  end

  // gate the datapath while no stage holds a point
  logic gated_clk;

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((issue & slot_valid) | valid_e3 | valid_e4),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // E3: differences beside the bank pins
  logic [2:0][DIFF_BITS-1:0] difference_e3;
  logic [INDEX_BITS-1:0] index_e3;

  always_ff @(posedge gated_clk) begin
    difference_e3[0] <= DIFF_BITS'(point.point.x) - DIFF_BITS'(center.x);
    difference_e3[1] <= DIFF_BITS'(point.point.y) - DIFF_BITS'(center.y);
    difference_e3[2] <= DIFF_BITS'(point.point.z) - DIFF_BITS'(center.z);
    index_e3 <= point.index;
  end

  // E4: squares of the differences
  // Any axis at 8192 or more can never hit, because the radius is at most
  // 4096, so each square takes the low 14 bits as a signed number.
  logic [2:0] axis_in_range;
  logic [2:0][SQUARE_BITS-1:0] square;
  logic [INDEX_BITS-1:0] index_e4;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_in_range[axis] = difference_e3[axis][DIFF_BITS-1:MAGNITUDE_BITS] == {(DIFF_BITS - MAGNITUDE_BITS){difference_e3[axis][MAGNITUDE_BITS]}};
      square[axis] = SQUARE_BITS'($signed(difference_e3[axis][MAGNITUDE_BITS:0]) * $signed(difference_e3[axis][MAGNITUDE_BITS:0]));
    end
  end

  always_ff @(posedge gated_clk) begin
    square_e4 <= square;
    in_range_e4 <= &axis_in_range;
    index_e4 <= index_e3;
  end

  // E5: index beside the hit bit
  always_ff @(posedge gated_clk) begin
    index <= index_e4;
  end

endmodule
