// Group output skid buffer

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

  // grp_ready acts at the edge where it is sampled. It reaches the load
  // enable of the head, the spare valid bit, in_ready and the sent event,
  // and nothing else.
  logic head_load;
  logic in_fire;
  logic spare_valid;
  logic spare_valid_next;
  logic [OUTPUT_BITS-1:0] spare_data;

  assign head_load = ~grp_valid | grp_ready;
  assign in_fire = in_valid & in_ready;
  assign spare_valid_next = ~head_load & (spare_valid | in_fire);

  // head register
  always_ff @(posedge clk) begin
    if (reset) begin
      grp_valid <= 1'b0;
    end else if (head_load) begin
      grp_valid <= spare_valid | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      grp_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Load the spare entry on every transfer, so that its data enable does not
  // depend on grp_ready. Its gate opens in reset as well, where the entry
  // takes data that spare_valid does not mark.
  logic spare_clk;

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reset | in_fire),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      ev_group_sent <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
      ev_group_sent <= grp_valid & grp_ready;
    end
  end

endmodule
