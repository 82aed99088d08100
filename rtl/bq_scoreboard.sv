// Centroid scoreboard

module bq_scoreboard
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [POINT_BITS-1:0] lookup_key,
  output logic lookup_hit,
  output logic [SLOT_BITS-1:0] lookup_slot,

  input  logic insert,
  input  logic [POINT_BITS-1:0] insert_key,
  input  logic [SLOT_BITS-1:0] insert_slot,

  input  logic flush,
  output logic [SLOTS-1:0] pinned
);

  localparam int ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);

  logic [SCOREBOARD_ENTRIES-1:0] valid;
  logic [SCOREBOARD_ENTRIES-1:0][POINT_BITS-1:0] key;
  logic [SCOREBOARD_ENTRIES-1:0][SLOT_BITS-1:0] slot;
  logic [ENTRY_BITS-1:0] oldest;

  // replace the oldest entry
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      oldest <= '0;
    end else if (flush) begin
      valid <= '0;
    end else if (insert) begin
      valid[oldest] <= 1'b1;
      oldest <= oldest + 1'b1;
    end
  end

  // clock the keys and slots only on an insert
  logic entry_clk;

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reset | insert),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (insert) begin
      key[oldest] <= insert_key;
      slot[oldest] <= insert_slot;
    end
  end

  // look up the key
  // Admission never inserts a key that is already present, so at most one
  // entry matches and the slot can be merged with a plain OR.
  logic [SCOREBOARD_ENTRIES-1:0] match;

  always_comb begin
    lookup_slot = '0;
    for (int entry = 0; entry < SCOREBOARD_ENTRIES; entry++) begin
      match[entry] = valid[entry] & (key[entry] == lookup_key);
      lookup_slot = lookup_slot | (slot[entry] & {SLOT_BITS{match[entry]}});
    end
  end

  assign lookup_hit = |match;

  // pin the slot of every valid entry
  always_comb begin
    pinned = '0;
    for (int entry = 0; entry < SCOREBOARD_ENTRIES; entry++) begin
      if (valid[entry]) begin
        pinned[slot[entry]] = 1'b1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      single_match: assert ((match & (match - 1'b1)) == '0);
    end
  end

endmodule
