// Coordinate bank SRAM

module bq_sram_bank
  import bq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic clock_enable,
  input  logic ce,
  input  logic we,
  input  logic [BANK_ADDR_BITS-1:0] addr,
  input  logic [BANK_DATA_BITS-1:0] wdata,
  output logic [BANK_DATA_BITS-1:0] rdata
);

  // Clock the macro only where an access may come. The gate takes its clock
  // ahead of the registers, so clock_enable is formed from registers a few
  // gates back, and ce must never be set while it is low.
  logic macro_clk;

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
