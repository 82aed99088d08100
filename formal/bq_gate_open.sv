// Open clock gate for the proofs

// Passes every clock edge, so the registers behind it load as they would with no gate.
module bq_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
