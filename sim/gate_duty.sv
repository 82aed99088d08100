// Clock gate duty probe

`timescale 1ns/1ps

module bq_gate_duty;

  import bq_pkg::*;

  localparam int GROUPS = 6;
  localparam int SRAMS = 10;
  localparam int GATES = GROUPS + SRAMS;

  captiva_bq_tb u_bench ();

  // gated clocks, in the order of the names below
  logic [GATES-1:0] gated;

  assign gated[0] = u_bench.dut.u_binning.u_clock_gate.gated_clk;
  assign gated[1] = u_bench.dut.u_config.u_counter_clock_gate.gated_clk;
  assign gated[2] = u_bench.dut.u_config.u_config_clock_gate.gated_clk;
  assign gated[3] = u_bench.dut.u_sequencer.u_config_clock_gate.gated_clk;
  assign gated[4] = u_bench.dut.u_result.u_clock_gate.gated_clk;
  assign gated[5] = u_bench.dut.u_admission.u_scoreboard.u_clock_gate.gated_clk;
  assign gated[6] = u_bench.dut.u_table0.u_clock_gate.gated_clk;
  assign gated[7] = u_bench.dut.u_table1.u_clock_gate.gated_clk;
  assign gated[8] = u_bench.dut.u_table2.u_clock_gate.gated_clk;
  assign gated[9] = u_bench.dut.u_table3.u_clock_gate.gated_clk;
  assign gated[10] = u_bench.dut.u_bank0.u_clock_gate.gated_clk;
  assign gated[11] = u_bench.dut.u_bank1.u_clock_gate.gated_clk;
  assign gated[12] = u_bench.dut.u_bank2.u_clock_gate.gated_clk;
  assign gated[13] = u_bench.dut.u_bank3.u_clock_gate.gated_clk;
  assign gated[14] = u_bench.dut.u_result0.u_clock_gate.gated_clk;
  assign gated[15] = u_bench.dut.u_result1.u_clock_gate.gated_clk;

  string names [GATES] = '{
    "u_binning.u_clock_gate",
    "u_config.u_counter_clock_gate",
    "u_config.u_config_clock_gate",
    "u_sequencer.u_config_clock_gate",
    "u_result.u_clock_gate",
    "u_admission.u_scoreboard.u_clock_gate",
    "u_table0.u_clock_gate",
    "u_table1.u_clock_gate",
    "u_table2.u_clock_gate",
    "u_table3.u_clock_gate",
    "u_bank0.u_clock_gate",
    "u_bank1.u_clock_gate",
    "u_bank2.u_clock_gate",
    "u_bank3.u_clock_gate",
    "u_result0.u_clock_gate",
    "u_result1.u_clock_gate"
  };

  // each macro's access enable, in the order of the SRAM gates
  logic [SRAMS-1:0] access;

  assign access[0] = u_bench.dut.u_table0.ce;
  assign access[1] = u_bench.dut.u_table1.ce;
  assign access[2] = u_bench.dut.u_table2.ce;
  assign access[3] = u_bench.dut.u_table3.ce;
  assign access[4] = u_bench.dut.u_bank0.ce;
  assign access[5] = u_bench.dut.u_bank1.ce;
  assign access[6] = u_bench.dut.u_bank2.ce;
  assign access[7] = u_bench.dut.u_bank3.ce;
  assign access[8] = u_bench.dut.u_result0.ce;
  assign access[9] = u_bench.dut.u_result1.ce;

  // count the edges that pass each gate
  longint edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    initial edges[gate] = 0;

    always @(posedge gated[gate]) begin
      edges[gate]++;
    end
  end

  // Cycles in which each SRAM gate may open. A table opens in binning in every
  // CLEAR and PREFIX cycle, and in the count and scatter passes in the cycle
  // after a point of its parity was in S2 or S3. In grouping it opens while a
  // context that may still read holds a candidate cell on it. A bank opens in
  // binning only where it is accessed, and in grouping while a cell at E1 or a
  // stream is on it. A result macro opens only where it is accessed.
  logic [BANKS-1:0] parity_near;
  logic [BANKS-1:0] parity_near_before;

  function automatic logic [SRAMS-1:0] sram_rule();
    phase_t phase;
    logic [BANKS-1:0] candidate_on;
    phase = u_bench.dut.u_binning.phase;
    for (int t = 0; t < BANKS; t++) begin
      candidate_on[t] = 1'b0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        for (int k = 0; k < 2; k++) begin
          candidate_on[t] = candidate_on[t] | (u_bench.dut.u_sequencer.busy[ctx] & ~u_bench.dut.u_sequencer.stopped[ctx]
                          & u_bench.dut.u_sequencer.candidate_valid[ctx][k]
                          & u_bench.dut.u_sequencer.candidate[ctx][k].on_bank[t]);
        end
      end
      if (phase == PHASE_GROUPING) begin
        sram_rule[t] = candidate_on[t];
        sram_rule[BANKS + t] = u_bench.dut.u_sequencer.e1_valid[t] | u_bench.dut.u_sequencer.stream_active[t];
      end else begin
        sram_rule[t] = (phase == PHASE_CLEAR) | (phase == PHASE_PREFIX)
                     | (((phase == PHASE_COUNT) | (phase == PHASE_SCATTER)) & parity_near_before[t]);
        sram_rule[BANKS + t] = access[BANKS + t];
      end
    end
    sram_rule[2 * BANKS] = access[2 * BANKS];
    sram_rule[2 * BANKS + 1] = access[2 * BANKS + 1];
  endfunction

  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      parity_near[t] = (u_bench.dut.u_binning.s2_valid & (u_bench.dut.u_binning.s2_parity == 2'(t)))
                     | (u_bench.dut.u_binning.s3_valid & (u_bench.dut.u_binning.s3_parity == 2'(t)));
    end
  end

  // Record the counts at each falling edge of clk, once every gated edge of
  // the rising edge before it has been counted, with the time of that edge.
  // The rule and access of each SRAM are taken there too, for the next edge.
  realtime edge_time;
  realtime times [$];
  longint totals [$][GATES];
  longint access_totals [$][SRAMS];
  longint accesses [SRAMS];
  longint outside [SRAMS];
  longint missed [SRAMS];
  realtime first_outside [SRAMS];
  realtime first_missed [SRAMS];
  longint last_edges [GATES];
  logic [SRAMS-1:0] rule_before;
  logic [SRAMS-1:0] access_before;
  bit judged = 0;

  initial begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      accesses[sram] = 0;
      outside[sram] = 0;
      missed[sram] = 0;
    end
  end

  always @(posedge u_bench.clk) begin
    edge_time = $realtime;
  end

  always @(negedge u_bench.clk) begin
    longint counts [GATES];
    longint access_counts [SRAMS];
    bit passed;
    for (int gate = 0; gate < GATES; gate++) begin
      counts[gate] = edges[gate];
    end

    // judge the edge just passed against the cycle before it
    if (judged) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        passed = edges[GROUPS + sram] != last_edges[GROUPS + sram];
        if (passed && !rule_before[sram]) begin
          if (outside[sram] == 0) first_outside[sram] = edge_time;
          outside[sram]++;
        end
        if (access_before[sram] && !passed) begin
          if (missed[sram] == 0) first_missed[sram] = edge_time;
          missed[sram]++;
        end
      end
    end

    // take this cycle's rule, outside a core reset
    judged = u_bench.dut.core_reset === 1'b0;
    rule_before = sram_rule();
    access_before = access;
    parity_near_before = parity_near;
    for (int sram = 0; sram < SRAMS; sram++) begin
      accesses[sram] += (access[sram] === 1'b1);
      access_counts[sram] = accesses[sram];
    end
    last_edges = counts;
    times.push_back(edge_time);
    totals.push_back(counts);
    access_totals.push_back(access_counts);
  end

  // Print each gate's share of the edges in the bench's window, from the
  // first centroid taken to the last group sent, and each SRAM's share of
  // cycles with an access beside it.
  function automatic int find_edge(realtime when);
    foreach (times[index]) begin
      if (times[index] == when) begin
        return index;
      end
    end
    return -1;
  endfunction

  final begin
    int first;
    int last;
    int sram;
    longint cycles;
    longint open;
    longint run_open;
    longint used;
    first = find_edge(u_bench.first_query_ns);
    last = find_edge(u_bench.last_group_ns);
    if (u_bench.first_query_cycle < 0 || first < 0 || last <= first) begin
      $display("gate_duty: FAIL, no window from a first centroid to a last group in this run");
    end else begin
      cycles = last - first;
      $display("gate_duty: window %0.3f to %0.3f ns, %0d cycles, whole run %0d cycles",
               times[first], times[last], cycles, times.size());
      for (int gate = 0; gate < GATES; gate++) begin
        open = totals[last][gate] - totals[first][gate];
        run_open = totals[times.size() - 1][gate];
        if (gate < GROUPS) begin
          $display("gate_duty: %s %0.1f%% of the window (%0d edges), %0.1f%% of the run", names[gate],
                   100.0 * real'(open) / real'(cycles), open, 100.0 * real'(run_open) / real'(times.size()));
        end else begin
          sram = gate - GROUPS;
          used = access_totals[last - 1][sram] - access_totals[first - 1][sram];
          $display("gate_duty: %s %0.1f%% of the window (%0d edges), access %0.1f%% (%0d), %0.1f%% of the run, %0d edges outside its rule",
                   names[gate], 100.0 * real'(open) / real'(cycles), open, 100.0 * real'(used) / real'(cycles), used,
                   100.0 * real'(run_open) / real'(times.size()), outside[sram]);
        end
      end
    end

    // report every SRAM gate that broke its rule
    for (int index = 0; index < SRAMS; index++) begin
      if (outside[index] != 0) begin
        $display("gate_duty: FAIL %s passed %0d edges outside its rule, the first at %0.3f ns",
                 names[GROUPS + index], outside[index], first_outside[index]);
      end
      if (missed[index] != 0) begin
        $display("gate_duty: FAIL %s held back %0d edges of an access, the first at %0.3f ns",
                 names[GROUPS + index], missed[index], first_missed[index]);
      end
    end
  end

endmodule
