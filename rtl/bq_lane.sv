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
  localparam int SQUARE_BITS = 2 * MAGNITUDE_BITS;
  localparam int SUM_BITS = SQUARE_BITS + 3;
  localparam int PRODUCT_ROWS = MAGNITUDE_BITS + 1;
  localparam int TREE_ROWS = PRODUCT_ROWS + 2 * (PRODUCT_ROWS - 2);

  // Add three rows into a sum row and a carry row
  function automatic logic [1:0][SUM_BITS-1:0] add_three(input logic [SUM_BITS-1:0] first, second, third);
    logic [SUM_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {first ^ second ^ third, majority << 1};
  endfunction

  // Lay out the partial products of one square
  // A negative difference is taken as its ones' complement, and the last row
  // adds the missing 2 * magnitude + 1, so that no carry chain comes first.
  function automatic logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] partial_products(input logic [MAGNITUDE_BITS:0] difference);
    logic sign;
    logic [MAGNITUDE_BITS-1:0] magnitude;
    sign = difference[MAGNITUDE_BITS];
    magnitude = difference[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{sign}};
    for (int row = 0; row < MAGNITUDE_BITS; row++) begin
      partial_products[row] = {SUM_BITS{magnitude[row]}}
                            & ((SUM_BITS'(magnitude >> (row + 1)) << (2 * row + 2)) | (SUM_BITS'(1) << (2 * row)));
    end
    partial_products[MAGNITUDE_BITS] = {SUM_BITS{sign}} & SUM_BITS'({magnitude, 1'b1});
  endfunction

  // Reduce the partial products to a sum row and a carry row
  // Each adder takes the next three rows in turn and appends its own two,
  // which gives the six levels of a Wallace tree.
  function automatic logic [1:0][SUM_BITS-1:0] reduce_products(input logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] products);
    logic [TREE_ROWS-1:0][SUM_BITS-1:0] rows;
    rows[PRODUCT_ROWS-1:0] = products;
    for (int adder = 0; adder < PRODUCT_ROWS - 2; adder++) begin
      rows[PRODUCT_ROWS+2*adder +: 2] = add_three(rows[3*adder], rows[3*adder+1], rows[3*adder+2]);
    end
    return rows[TREE_ROWS-1 -: 2];
  endfunction

  bank_slot_t point;
  point_t center;

  assign point = slot;
  assign center = centroid;

  // valid bits on the free clock
  logic valid_e3;
  logic valid_e4;
  logic in_range_e4;
  logic in_radius;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      hit <= 1'b0;
    end else begin
      valid_e3 <= issue & slot_valid;
      valid_e4 <= valid_e3;
      hit <= valid_e4 & in_range_e4 & in_radius;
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

  // E4: squares of the differences in carry-save form
  // An axis 8192 or more apart can never hit, since its square alone passes
  // the largest radius_sq, and each square is taken of a 13-bit magnitude.
  // In range, a square and every row of its tree stay below 2^26, which the
  // registers keep. Bit 0 of a carry row is always zero.
  logic [2:0] axis_in_range;
  logic [2:0][1:0][SUM_BITS-1:0] square;
  logic [2:0][SQUARE_BITS-1:0] square_sum_e4;
  logic [2:0][SQUARE_BITS-1:1] square_carry_e4;
  logic [INDEX_BITS-1:0] index_e4;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_in_range[axis] = difference_e3[axis][DIFF_BITS-1:MAGNITUDE_BITS] == {(DIFF_BITS - MAGNITUDE_BITS){difference_e3[axis][MAGNITUDE_BITS]}}
                          && difference_e3[axis][MAGNITUDE_BITS:0] != {1'b1, MAGNITUDE_BITS'(0)};
      square[axis] = reduce_products(partial_products(difference_e3[axis][MAGNITUDE_BITS:0]));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      square_sum_e4[axis] <= square[axis][1][SQUARE_BITS-1:0];
      square_carry_e4[axis] <= square[axis][0][SQUARE_BITS-1:1];
    end
    in_range_e4 <= &axis_in_range;
    index_e4 <= index_e3;
  end

  // E5: sum of the squares against the radius
  // The six rows and ~radius_sq add up, in 29 bits, to the squared distance
  // less radius_sq + 1, which is negative when the point lies within the
  // radius. The radius joins at the last level because it arrives later.
  logic [5:0][SUM_BITS-1:0] square_rows;
  logic [4:0][1:0][SUM_BITS-1:0] reduced;
  logic [SUM_BITS-1:0] radius_margin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      square_rows[2*axis+1] = SUM_BITS'(square_sum_e4[axis]);
      square_rows[2*axis] = SUM_BITS'({square_carry_e4[axis], 1'b0});
    end
    reduced[0] = add_three(square_rows[0], square_rows[1], square_rows[2]);
    reduced[1] = add_three(square_rows[3], square_rows[4], square_rows[5]);
    reduced[2] = add_three(reduced[0][1], reduced[0][0], reduced[1][1]);
    reduced[3] = add_three(reduced[2][1], reduced[2][0], reduced[1][0]);
    reduced[4] = add_three(reduced[3][1], reduced[3][0], ~SUM_BITS'(radius_sq));
    radius_margin = reduced[4][1] + reduced[4][0];
    in_radius = radius_margin[SUM_BITS-1];
  end

  // E5: index beside the hit bit
  always_ff @(posedge gated_clk) begin
    index <= index_e4;
  end

endmodule
