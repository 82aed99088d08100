// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int FLUSH_BITS = 32;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 5;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic pt_ready;
  logic qry_ready;
  logic grp_valid;
  logic [365:0] grp_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Both clocks run at the shift period in one phase, as the tester drives them.
  captiva_bq dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .pt_valid    (1'b0),
    .pt_ready    (pt_ready),
    .pt_data     (48'd0),
    .qry_valid   (1'b0),
    .qry_ready   (qry_ready),
    .qry_data    (56'd0),
    .grp_valid   (grp_valid),
    .grp_ready   (1'b0),
    .grp_data    (grp_data),
    .apb_pclk    (clock),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  int depth [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int longest = 0;
  int failed = 0;

  // read the chain depths and inversions that the driver found
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("depth_%0d=%%d", chain), depth[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) || depth[chain] < 1) begin
        $display("scan_shift: FAIL, no depth or inversion given for chain %0d", chain);
        $error("chain description missing");
        $finish;
      end
      if (depth[chain] > longest) longest = depth[chain];
    end
  end

  // Flush each chain with pairs of zeros and ones, then random bits. Data
  // changes at the falling edge, and scan_out is read there before it changes.
  initial begin
    $display("scan_shift: shifting %0d cycles at %0.1f ns, chains of up to %0d flops", longest + FLUSH_BITS + PATTERN_BITS,
             SHIFT_PERIOD, longest);
    for (int cycle = 0; cycle < longest + FLUSH_BITS + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        logic expected;
        age = sent.size() - depth[chain];
        if (age >= 0) begin
          expected = sent[age][chain] ^ invert[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            wrong[chain]++;
            if ($isunknown(scan_out[chain])) unknown[chain]++;
            if (wrong[chain] <= REPORT_LIMIT)
              $display("scan_shift: chain %0d gave %b for %b at cycle %0d", chain, scan_out[chain], expected, cycle);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < longest + FLUSH_BITS) scan_in[chain] = cycle[1];
        else scan_in[chain] = $urandom_range(1);
      end
      sent.push_back(scan_in);
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong, %0d of them unknown", chain, depth[chain],
               invert[chain][0] ? "inverting" : "not inverting", compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || compared[chain] < PATTERN_BITS) failed++;
    end
    if (failed == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains do not shift their pattern to scan_out", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
