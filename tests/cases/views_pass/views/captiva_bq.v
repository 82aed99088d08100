module captiva_bq (apb_pclk,
    apb_psel,
    clk,
    grp_valid,
    pt_ready,
    pt_valid,
    rst_n,
    scan_en,
    apb_prdata,
    pt_data);
 input apb_pclk;
 input apb_psel;
 input clk;
 output grp_valid;
 output pt_ready;
 input pt_valid;
 input rst_n;
 input scan_en;
 output [1:0] apb_prdata;
 input [1:0] pt_data;

 wire core_d;
 wire apb_d;

 AO32x1_ASAP7_75t_R _000_ (.A1(pt_valid),
    .A2(pt_data[0]),
    .A3(pt_data[1]),
    .B1(rst_n),
    .B2(scan_en),
    .Y(core_d));
 SDFHx1_ASAP7_75t_R u_core_q (.CLK(clk),
    .D(core_d),
    .SE(scan_en),
    .SI(apb_prdata[1]),
    .QN(pt_ready));
 BUFx2_ASAP7_75t_R _001_ (.A(pt_ready),
    .Y(grp_valid));
 BUFx2_ASAP7_75t_R _002_ (.A(apb_psel),
    .Y(apb_d));
 SDFHx1_ASAP7_75t_R u_apb_q (.CLK(apb_pclk),
    .D(apb_d),
    .SE(scan_en),
    .SI(pt_ready),
    .QN(apb_prdata[0]));
 BUFx2_ASAP7_75t_R _003_ (.A(apb_prdata[0]),
    .Y(apb_prdata[1]));
endmodule
