// Group output head

module bq_output
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [OUTPUT_BITS-1:0] in_data,
  output logic in_ready,

  output logic grp_valid,
  output logic [OUTPUT_BITS-1:0] grp_data,
  input  logic grp_ready,

  output logic ev_group_sent
);

  localparam int PINS_PER_SELECT = 8;
  localparam int SELECTS = (OUTPUT_BITS + PINS_PER_SELECT - 1) / PINS_PER_SELECT;

  // The grp_data bits in the order of their pins along the east edge, south to
  // north, as the floorplan places them. Each row of eight shares one read
  // select copy. Keep the rows in step with the pin table when a pin moves.
  localparam int PIN_ORDER [OUTPUT_BITS] = '{
    134, 110, 132, 112, 180, 102, 113, 156,
    140, 104, 122, 120, 115,   0, 105, 108,
    109, 106,  11, 111, 150, 127, 126, 159,
    114,  27, 141, 149, 133, 103, 228, 101,
    145, 154, 129, 153, 138, 130,  31, 118,
    176,  17, 171,  14,  35, 188,  18,   2,
    162, 168, 139, 163, 146, 211, 164,   4,
    157, 142, 173, 223,  21, 170,   1, 224,
     38, 121, 226, 199, 196,  37, 151, 158,
     15, 189, 213,  25, 242, 172, 202, 212,
     34, 210, 250, 147,   5, 227, 125, 229,
     32,  22, 203, 214, 128, 136, 192, 116,
    221, 155, 100,  28, 225, 160, 119,  46,
    215, 222,  10, 182, 254, 243,  20,  26,
    194,  39, 161, 186, 244, 208, 234, 166,
    135, 205,  47, 240, 231, 219, 249, 230,
    253,  33, 184,  40, 187, 207, 117,  49,
    209,  50, 239, 201, 181,  83, 251,  51,
    107,   3, 167, 123,  16, 183, 241, 220,
    175, 185,  52, 233, 143,   7,  70, 148,
     12, 252, 217,  92,  29,  48, 137,  36,
    247,  30,  75,  62,  41, 237, 177,  67,
    178, 144, 124,  43,  95,  54,  69,  53,
    200,  59,  99,   9, 169,  82, 255,  88,
    131,  74,  57,  89,  60, 165, 190, 179,
     93, 152, 204,  66,  94,  61,  91,  98,
     71, 191,  79, 248,  85, 206,  58, 197,
    245, 246,  81,  44, 193, 218,  19,  87,
    174,  13, 232, 236, 195,  55,  42,  24,
      8,  86,  68,  77,   6, 235,  63,  65,
    216,  97,  96,  72, 198,  73,  76,  84,
     64,  80,  56,  23,  45,  78,  90, 238,
    365, 359, 360, 358, 361, 362, 363, 364,
    268, 285, 260, 328, 315, 269, 345, 319,
    277, 347, 257, 262, 281, 266, 259, 256,
    280, 267, 263, 264, 275, 258, 274, 284,
    265, 282, 286, 270, 271, 261, 279, 278,
    295, 292, 283, 298, 291, 301, 288, 272,
    289, 299, 276, 304, 293, 296, 302, 308,
    309, 356, 318, 287, 290, 307, 294, 312,
    303, 322, 300, 316, 310, 306, 297, 273,
    320, 323, 313, 331, 321, 340, 305, 314,
    327, 311, 336, 344, 324, 326, 342, 325,
    329, 317, 335, 330, 349, 348, 338, 346,
    352, 350, 341, 353, 332, 333, 334, 357,
    351, 355, 343, 339, 354, 337
  };

  // Groups alternate between the even and the odd entry. grp_ready reaches the
  // handshake flops and the read select copies, and nothing else.
  logic head_load;
  logic in_fire;
  logic pop;
  logic spare_valid;
  logic spare_valid_next;
  logic head_valid;
  logic write_odd;
  logic [OUTPUT_BITS-1:0] even_entry;
  logic [OUTPUT_BITS-1:0] odd_entry;
  logic [SELECTS-1:0] read_odd;

  assign head_load = ~grp_valid | grp_ready;
  assign in_fire = in_valid & in_ready;
  assign pop = grp_valid & grp_ready;
  assign spare_valid_next = ~head_load & (spare_valid | in_fire);

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      grp_valid <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      ev_group_sent <= 1'b0;
    end else begin
      if (head_load) begin
        grp_valid <= spare_valid | in_fire;
        head_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
      ev_group_sent <= pop;
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (reset) begin
      write_odd <= 1'b0;
    end else if (in_fire) begin
      write_odd <= ~write_odd;
    end
  end

  // Load each entry on the free clock, so that it launches with the other port
  // registers. A gated entry launched about 35 ps late, which the output budget
  // cannot spare. No entry's load depends on grp_ready.
  always_ff @(posedge clk) begin
    if (in_fire & ~write_odd) begin
      even_entry <= in_data;
    end
    if (in_fire & write_odd) begin
      odd_entry <= in_data;
    end
  end

  // Keep a copy of the read select for the muxes of each row of pins. Each
  // copy takes grp_ready at the select of one mux, between the copy's next
  // values with and without a group taken, which are computed from registers
  // alone. head_valid copies grp_valid for them, so that the port flop drives
  // little beside its pin. The two values are kept wires because synthesis
  // otherwise folds the mux into an XOR behind grp_ready, three gates deep.
  (* keep *) logic [SELECTS-1:0] read_taken;
  (* keep *) logic [SELECTS-1:0] read_kept;

  assign read_taken = {SELECTS{~reset}} & (read_odd ^ {SELECTS{head_valid}});
  assign read_kept = {SELECTS{~reset}} & read_odd;

  always_ff @(posedge clk) begin
    read_odd <= grp_ready ? read_taken : read_kept;
  end

  // output muxes
  for (genvar position = 0; position < OUTPUT_BITS; position++) begin : g_pin
    localparam int BIT = PIN_ORDER[position];
    localparam int SELECT = position / PINS_PER_SELECT;

    assign grp_data[BIT] = read_odd[SELECT] ? odd_entry[BIT] : even_entry[BIT];
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      read_copies_equal: assert (read_odd == {SELECTS{read_odd[0]}});
      head_valid_equal: assert (head_valid == grp_valid);
    end
  end

endmodule
