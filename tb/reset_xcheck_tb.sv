// Reset check in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int POWER_UP_APB_CYCLES = 5;
  localparam real SETTLE_NS = 300.0;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [47:0] pt_data = 'x;
  logic qry_valid = 1'b0;
  logic qry_ready;
  logic [55:0] qry_data = 'x;
  logic grp_valid;
  logic grp_ready = 1'b0;
  logic [365:0] grp_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  captiva_bq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .qry_valid   (qry_valid),
    .qry_ready   (qry_ready),
    .qry_data    (qry_data),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_data    (grp_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks, each from a random phase
  initial begin
    #(CORE_PERIOD * $urandom_range(999) / 1000.0);
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PERIOD * $urandom_range(999) / 1000.0);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Change the ready input at random, since the output may hang on it.
  always @(negedge clk) grp_ready <= $urandom_range(1);

  // Judge the control outputs at every clock edge once their reset has been released.
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;
  int unknowns = 0;
  int samples = 0;
  string phase = "power-up";

  int unknown_edges [string];
  real first_unknown [string];

  task automatic note_unknown(string port, string value, string edge_name);
    unknowns++;
    if (!unknown_edges.exists(port)) begin
      unknown_edges[port] = 0;
      first_unknown[port] = $realtime;
    end
    unknown_edges[port]++;
    if (unknowns <= REPORT_LIMIT)
      $display("reset_xcheck: %s is %s at the %s at %0.3f ns (%s)", port, value, edge_name, $realtime, phase);
  endtask

  // Leave scan_out unchecked: outside shift mode it shows the state of the
  // last flop of each chain, which may be a datapath flop with no reset.
  task automatic look(string edge_name);
    if (core_checked || apb_checked) samples++;
    if (core_checked) begin
      if ($isunknown(pt_ready)) note_unknown("pt_ready", $sformatf("%b", pt_ready), edge_name);
      if ($isunknown(qry_ready)) note_unknown("qry_ready", $sformatf("%b", qry_ready), edge_name);
      if ($isunknown(grp_valid)) note_unknown("grp_valid", $sformatf("%b", grp_valid), edge_name);
    end
    if (apb_checked) begin
      if ($isunknown(apb_pready)) note_unknown("apb_pready", $sformatf("%b", apb_pready), edge_name);
      if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr", $sformatf("%b", apb_pslverr), edge_name);
    end
  endtask

  always @(posedge clk) look("clk rise");
  always @(negedge clk) look("clk fall");
  always @(posedge apb_pclk) look("apb_pclk rise");
  always @(negedge apb_pclk) look("apb_pclk fall");

  // hold each reset for exactly its minimum length
  task automatic core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_n = 1'b1;
    core_checked = 1'b1;
  endtask

  task automatic apb_reset();
    apb_presetn = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD);
    apb_presetn = 1'b1;
    apb_checked = 1'b1;
  endtask

  // release rst_n at power-up only once the APB reset has cleared the request
  task automatic power_up_core_reset();
    rst_n = 1'b0;
    #(POWER_UP_APB_CYCLES * APB_PERIOD);
    rst_n = 1'b1;
    core_checked = 1'b1;
  endtask

  initial begin
    $display("reset_xcheck: both resets from power-up, apb_presetn for %0d apb_pclk cycles, rst_n until %0d apb_pclk cycles after it fell",
             APB_RESET_CYCLES, POWER_UP_APB_CYCLES);
    fork
      power_up_core_reset();
      apb_reset();
    join
    #(SETTLE_NS);

    phase = "rst_n alone";
    $display("reset_xcheck: rst_n alone at %0.3f ns", $realtime);
    #(CORE_PERIOD * $urandom_range(999) / 1000.0);
    core_reset();
    #(SETTLE_NS);

    phase = "apb_presetn alone";
    $display("reset_xcheck: apb_presetn alone at %0.3f ns", $realtime);
    #(APB_PERIOD * $urandom_range(999) / 1000.0);
    apb_reset();
    #(SETTLE_NS);

    if (unknowns == 0) begin
      $display("reset_xcheck: no control output was unknown at %0d clock edges after release", samples);
      $display("reset_xcheck: PASS");
    end else begin
      foreach (unknown_edges[port])
        $display("reset_xcheck: %s unknown at %0d edges, first at %0.3f ns", port, unknown_edges[port], first_unknown[port]);
      $display("reset_xcheck: FAIL, %0d unknown values of control outputs at %0d clock edges", unknowns, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
