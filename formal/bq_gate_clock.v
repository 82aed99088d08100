// Clock of the gate proofs

// Toggle clk at every solver step. Without it the solver may hold the clock for
// any number of steps, and k steps of induction would cover a single edge.
module bq_gate_clock (
  input clk
);

  reg past_clk;

  always @($global_clock) begin
    past_clk <= clk;
  end

  always @* begin
    assume (clk != past_clk);
  end

endmodule
