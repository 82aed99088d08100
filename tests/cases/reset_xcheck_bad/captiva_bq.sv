// Top whose grp_valid register has no reset

module captiva_bq (
  input  logic clk,
  input  logic rst_n,
  input  logic pt_valid,
  output logic pt_ready,
  input  logic [47:0] pt_data,
  input  logic qry_valid,
  output logic qry_ready,
  input  logic [55:0] qry_data,
  output logic grp_valid,
  input  logic grp_ready,
  output logic [365:0] grp_data,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // reset synchronisers
  logic [1:0] core_sync;
  logic [1:0] apb_sync;

  always_ff @(posedge clk) core_sync <= {core_sync[0], rst_n};
  always_ff @(posedge apb_pclk) apb_sync <= {apb_sync[0], apb_presetn};

  // core outputs
  always_ff @(posedge clk) begin
    if (!core_sync[1]) begin
      pt_ready <= 1'b0;
      qry_ready <= 1'b0;
    end else begin
      pt_ready <= 1'b1;
      qry_ready <= 1'b1;
    end
  end

  // The fault: grp_valid keeps its unknown start value, because nothing resets it.
  always_ff @(posedge clk) grp_valid <= grp_valid | (qry_valid & qry_ready);

  // APB outputs
  always_ff @(posedge apb_pclk) begin
    if (!apb_sync[1]) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= apb_psel & apb_penable;
      apb_pslverr <= 1'b0;
    end
  end

  assign grp_data = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;

endmodule
