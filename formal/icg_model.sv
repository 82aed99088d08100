// Clock gate model for the proofs

// The kit's integrated clock gate: a latch open while the clock is low, then an AND.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
