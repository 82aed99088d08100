// Table contest probe

`timescale 1ns/1ps

module bq_table_contest;

  import bq_pkg::*;

  captiva_bq_tb u_bench ();

  // The contest on each table, from the sequencer's requests. The youngest
  // query asking for its first cell wins the table. A second cell contests
  // only a table that no first cell asks for, and only while its context's
  // first cell wins its own table with the bank slot free, and again the
  // youngest wins. The winner reads unless the table word read last cycle or
  // a known cell holds the bank slot two edges ahead, its context stops or
  // is cancelled, or, for a second cell, its first cell is not read.
  typedef struct {
    logic [CONTEXTS-1:0] first;
    logic [CONTEXTS-1:0] second;
    logic [BANKS-1:0] read;
  } outcome_t;

  // the youngest of the contexts asking, or -1; -2 if two have no age order
  function automatic int youngest(input logic [CONTEXTS-1:0] asking);
    int winner;
    bit beaten;
    winner = -1;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      beaten = 1'b0;
      for (int other = 0; other < CONTEXTS; other++) begin
        if (other != ctx && asking[other] && u_bench.dut.u_sequencer.younger[other][ctx]) begin
          beaten = 1'b1;
        end
      end
      if (asking[ctx] && !beaten) begin
        winner = (winner == -1) ? ctx : -2;
      end
    end
    return winner;
  endfunction

  int ties;

  function automatic outcome_t expected();
    logic [BANKS-1:0][CONTEXTS-1:0] asking;
    logic [BANKS-1:0] early_busy;
    logic [BANKS-1:0] late_busy;
    logic [CONTEXTS-1:0] first_won;
    logic [CONTEXTS-1:0] barred;
    int first_winner [BANKS];
    int second_winner [BANKS];
    early_busy = u_bench.dut.u_sequencer.early_busy;
    late_busy = u_bench.dut.u_sequencer.late_busy;
    barred = u_bench.dut.u_sequencer.cancel_context | u_bench.dut.u_sequencer.stop_now;
    expected.first = '0;
    expected.second = '0;
    expected.read = '0;

    // first cells
    first_won = '0;
    for (int t = 0; t < BANKS; t++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        asking[t][ctx] = u_bench.dut.u_sequencer.ask_first[ctx] & u_bench.dut.u_sequencer.candidate[ctx][0].on_bank[t];
      end
      first_winner[t] = youngest(asking[t]);
      if (first_winner[t] >= 0 && !early_busy[t]) begin
        first_won[first_winner[t]] = 1'b1;
        if (!late_busy[t] && !barred[first_winner[t]]) begin
          expected.first[first_winner[t]] = 1'b1;
          expected.read[t] = 1'b1;
        end
      end
    end

    // second cells on tables without a first request
    for (int t = 0; t < BANKS; t++) begin
      second_winner[t] = -1;
      if (asking[t] == '0) begin
        for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
          asking[t][ctx] = u_bench.dut.u_sequencer.ask_second[ctx] & first_won[ctx]
                         & u_bench.dut.u_sequencer.candidate[ctx][1].on_bank[t];
        end
        second_winner[t] = youngest(asking[t]);
        if (second_winner[t] >= 0 && !early_busy[t] && !late_busy[t] && expected.first[second_winner[t]]) begin
          expected.second[second_winner[t]] = 1'b1;
          expected.read[t] = 1'b1;
        end
      end
      if (first_winner[t] == -2 || second_winner[t] == -2) begin
        ties++;
      end
    end
  endfunction

  // Judge every cycle outside a core reset at the falling edge of clk, where
  // the requests and grants of the cycle have settled.
  longint cycles = 0;
  longint judged = 0;
  longint wrong = 0;
  longint first_reads = 0;
  longint second_reads = 0;
  longint second_by_context [CONTEXTS];
  longint second_by_table [BANKS];

  initial begin
    ties = 0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) second_by_context[ctx] = 0;
    for (int t = 0; t < BANKS; t++) second_by_table[t] = 0;
  end

  always @(negedge u_bench.clk) begin
    outcome_t want;
    logic [CONTEXTS-1:0] grant_first;
    logic [CONTEXTS-1:0] grant_second;
    logic [BANKS-1:0] table_ce;
    cycles++;
    if (u_bench.dut.core_reset === 1'b0) begin
      judged++;
      want = expected();
      grant_first = u_bench.dut.u_sequencer.grant_first;
      grant_second = u_bench.dut.u_sequencer.grant_second;
      table_ce = u_bench.dut.u_sequencer.table_ce;
      if (grant_first !== want.first || grant_second !== want.second || table_ce !== want.read) begin
        wrong++;
        if (wrong <= 5) begin
          $display("table_contest: FAIL at %0.3f ns: first cells granted %b, expected %b; second cells %b, expected %b; tables read %b, expected %b",
                   $realtime, grant_first, want.first, grant_second, want.second, table_ce, want.read);
        end
      end
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        first_reads += grant_first[ctx] === 1'b1;
        if (grant_second[ctx] === 1'b1) begin
          second_reads++;
          second_by_context[ctx]++;
          for (int t = 0; t < BANKS; t++) begin
            second_by_table[t] += u_bench.dut.u_sequencer.candidate[ctx][1].on_bank[t] === 1'b1;
          end
        end
      end
    end
  end

  final begin
    $display("table_contest: %0d cycles judged of %0d, %0d first and %0d second cells granted",
             judged, cycles, first_reads, second_reads);
    $display("table_contest: second cells by context %0d %0d %0d %0d, by table %0d %0d %0d %0d",
             second_by_context[0], second_by_context[1], second_by_context[2], second_by_context[3],
             second_by_table[0], second_by_table[1], second_by_table[2], second_by_table[3]);
    if (judged == 0) begin
      $display("table_contest: FAIL, no cycle judged");
    end
    if (ties != 0) begin
      $display("table_contest: FAIL, %0d contests between contexts without an age order", ties);
    end
    if (wrong != 0) begin
      $display("table_contest: FAIL, %0d cycles against the contest rules", wrong);
    end
  end

endmodule
