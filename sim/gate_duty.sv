// Clock gate duty probe

`timescale 1ns/1ps

module bq_gate_duty;

  localparam int GATES = 6;

  captiva_bq_tb u_bench ();

  // gated clocks, in the order of the names below
  logic [GATES-1:0] gated;

  assign gated[0] = u_bench.dut.u_binning.u_clock_gate.gated_clk;
  assign gated[1] = u_bench.dut.u_config.u_counter_clock_gate.gated_clk;
  assign gated[2] = u_bench.dut.u_config.u_config_clock_gate.gated_clk;
  assign gated[3] = u_bench.dut.u_sequencer.u_config_clock_gate.gated_clk;
  assign gated[4] = u_bench.dut.u_result.u_clock_gate.gated_clk;
  assign gated[5] = u_bench.dut.u_admission.u_scoreboard.u_clock_gate.gated_clk;

  string names [GATES] = '{
    "u_binning.u_clock_gate",
    "u_config.u_counter_clock_gate",
    "u_config.u_config_clock_gate",
    "u_sequencer.u_config_clock_gate",
    "u_result.u_clock_gate",
    "u_admission.u_scoreboard.u_clock_gate"
  };

  // count the edges that pass each gate
  longint edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    initial edges[gate] = 0;

    always @(posedge gated[gate]) begin
      edges[gate]++;
    end
  end

  // Record the counts at each falling edge of clk, once every gated edge of
  // the rising edge before it has been counted, with the time of that edge.
  realtime edge_time;
  realtime times [$];
  longint totals [$][GATES];

  always @(posedge u_bench.clk) begin
    edge_time = $realtime;
  end

  always @(negedge u_bench.clk) begin
    longint counts [GATES];
    for (int gate = 0; gate < GATES; gate++) begin
      counts[gate] = edges[gate];
    end
    times.push_back(edge_time);
    totals.push_back(counts);
  end

  // Print each gate's share of the edges in the bench's window, from the
  // first centroid taken to the last group sent.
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
    longint cycles;
    longint open;
    longint run_open;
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
        $display("gate_duty: %s %0.1f%% of the window (%0d edges), %0.1f%% of the run", names[gate],
                 100.0 * real'(open) / real'(cycles), open, 100.0 * real'(run_open) / real'(times.size()));
      end
    end
  end

endmodule
