// Point binning

module bq_binning
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic pt_valid,
  output logic pt_ready,
  input  logic [POINT_BITS-1:0] pt_data,

  input  config_t cfg,
  input  logic cfg_pending,
  output logic cfg_take,

  input  logic grouping_idle,
  input  logic reads_done,
  input  logic queries_done,
  output logic grouping_open,
  output logic tile_start,
  output logic mem_owner,

  output logic [BANKS-1:0] table_ce,
  output logic [BANKS-1:0] table_clock,
  output logic [BANKS-1:0] table_we,
  output logic [BANKS-1:0][TABLE_ADDR_BITS-1:0] table_addr,
  output logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_wdata,
  input  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_rdata,

  output logic [BANKS-1:0] bank_ce,
  output logic [BANKS-1:0] bank_we,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr,
  output logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_wdata,
  input  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata,

  output phase_t phase,
  output logic ev_point_dropped,
  output logic ev_parity_drop,
  output logic ev_tile_done
);

  localparam int CELL_BITS = COORD_BITS + 1;
  localparam int PASS_BITS = 12;
  localparam int PARITY_COUNT_BITS = 10;

  // phase state
  logic [8:0] sweep;
  logic [PASS_BITS-1:0] remaining;
  logic remaining_zero;
  logic remaining_one;
  logic scattering;
  logic pipeline_empty;

  assign scattering = phase == PHASE_SCATTER;

  // Gate the pipeline, its counters and its data in CLEAR and GROUPING, where
  // no point is in flight and every gated register holds or reloads a value
  // that no valid bit marks.
  logic pipeline_on;
  logic pipeline_clk;

  assign pipeline_on = (phase != PHASE_CLEAR) & (phase != PHASE_GROUPING);

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipeline_on),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Hold the input in a register and a skid entry, so that pt_ready can come
  // from a register. The data enables use that register rather than pt_valid,
  // which keeps the late valid input off their fanout, and the valid bits mark
  // what came. The reset masks the port, so no point is taken at the edge at
  // which the reset already clears the pipeline.
  point_t head_point;
  point_t skid_point;
  logic head_valid;
  logic skid_valid;
  logic ready_q;
  logic accept;
  logic pop;

  assign pt_ready = ready_q & ~reset;
  assign accept = pt_valid & pt_ready;

  always_ff @(posedge pipeline_clk) begin
    if (pop) begin
      head_point <= skid_valid ? skid_point : pt_data;
    end else if (!head_valid) begin
      head_point <= pt_data;
    end
    if (ready_q && head_valid && (skid_valid || !pop)) begin
      skid_point <= pt_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid | accept;
      skid_valid <= skid_valid & accept;
    end else begin
      head_valid <= head_valid | accept;
      skid_valid <= skid_valid | (head_valid & accept);
    end
  end

  // pipeline registers
  logic advance;
  logic [INDEX_BITS-1:0] next_index;

  logic s1_valid;
  point_t s1_point;
  logic [INDEX_BITS-1:0] s1_index;
  logic signed [CELL_BITS-1:0] s1_diff_x;
  logic signed [CELL_BITS-1:0] s1_diff_y;
  logic signed [CELL_BITS-1:0] s1_diff_z;

  logic s2_valid;
  point_t s2_point;
  logic [INDEX_BITS-1:0] s2_index;
  logic s2_outside;
  logic [1:0] s2_parity;
  logic [TABLE_ADDR_BITS-1:0] s2_addr;

  logic s3_valid;
  point_t s3_point;
  logic [INDEX_BITS-1:0] s3_index;
  logic s3_outside;
  logic [1:0] s3_parity;
  logic [TABLE_ADDR_BITS-1:0] s3_addr;

  assign pop = advance & head_valid;

  // subtract the origin, on 17 bits
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s1_point <= head_point;
      s1_index <= next_index;
      s1_diff_x <= CELL_BITS'(head_point.x) - CELL_BITS'(cfg.origin_x);
      s1_diff_y <= CELL_BITS'(head_point.y) - CELL_BITS'(cfg.origin_y);
      s1_diff_z <= CELL_BITS'(head_point.z) - CELL_BITS'(cfg.origin_z);
    end
  end

  // shift to cell coordinates and test the grid
  logic signed [CELL_BITS-1:0] cell_x;
  logic signed [CELL_BITS-1:0] cell_y;
  logic signed [CELL_BITS-1:0] cell_z;
  logic cell_outside;

  assign cell_x = s1_diff_x >>> cfg.cell_shift;
  assign cell_y = s1_diff_y >>> cfg.cell_shift;
  assign cell_z = s1_diff_z >>> cfg.cell_shift;
  assign cell_outside = (|cell_x[CELL_BITS-1:4]) | (|cell_y[CELL_BITS-1:4]) | (|cell_z[CELL_BITS-1:2]);

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s2_point <= s1_point;
      s2_index <= s1_index;
      s2_outside <= cell_outside;
      s2_parity <= {cell_y[0], cell_x[0]};
      s2_addr <= {cell_z[1:0], cell_y[3:1], cell_x[3:1]};
      s3_point <= s2_point;
      s3_index <= s2_index;
      s3_outside <= s2_outside;
      s3_parity <= s2_parity;
      s3_addr <= s2_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= head_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // number the points of each pass
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      next_index <= '0;
    end else if (phase == PHASE_IDLE || phase == PHASE_PREFIX) begin
      next_index <= '0;
    end else if (pop) begin
      next_index <= next_index + 1'b1;
    end
  end

  // count points per parity and drop the overflow
  logic [3:0][PARITY_COUNT_BITS-1:0] parity_count;
  logic s3_parity_full;
  logic s3_kept;

  assign s3_parity_full = parity_count[s3_parity][PARITY_COUNT_BITS-1];
  assign s3_kept = s3_valid & ~s3_outside & ~s3_parity_full;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      parity_count <= '0;
    end else if (phase == PHASE_IDLE || phase == PHASE_PREFIX) begin
      parity_count <= '0;
    end else if (advance && s3_kept) begin
      parity_count[s3_parity] <= parity_count[s3_parity] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_point_dropped <= 1'b0;
      ev_parity_drop <= 1'b0;
    end else begin
      ev_point_dropped <= scattering & advance & s3_valid & s3_outside;
      ev_parity_drop <= scattering & advance & s3_valid & ~s3_outside & s3_parity_full;
    end
  end

  // table and bank read-modify-write stages
  logic m_valid;
  logic m_first;
  logic m_forward;
  logic [1:0] m_table;
  logic [TABLE_ADDR_BITS-1:0] m_addr;
  bank_slot_t m_slot_data;
  logic [9:0] m_slot_hold;
  table_entry_t [BANKS-1:0] last_entry;

  logic b1_valid;
  logic [1:0] b1_table;
  logic [BANK_ADDR_BITS-1:0] b1_word;
  logic [BANKS-1:0] b1_slot_low;
  logic [BANKS-1:0] b1_last_low;
  logic [BANKS-1:0] b1_slot_high;
  bank_slot_t [BANKS-1:0] b1_slot_data;
  bank_slot_t [BANKS-1:0] last_slot_data;

  logic same_table;
  logic same_addr;
  logic s3_forward;
  logic s3_conflict;
  logic m_hold;
  logic bank_forward;

  // A point of the same cell as the one being written takes its entry from
  // last_entry instead of reading the table. Any other point of that table
  // waits one cycle, since the table port is busy with the write. Each table
  // keeps its own last entry, so that neither its read data nor the forwarded
  // entry passes a choice between tables.
  assign s3_forward = same_table & same_addr;
  assign s3_conflict = s3_kept & same_table & ~same_addr;
  assign advance = ~m_hold & ~s3_conflict;

  // Compare the points that will sit in S3 and M one cycle ahead, to keep
  // the comparators out of the stall path.
  always_ff @(posedge clk) begin
    if (reset) begin
      same_table <= 1'b0;
    end else if (advance) begin
      same_table <= s3_kept & s2_valid & (s2_parity == s3_parity);
    end else if (!m_hold) begin
      same_table <= 1'b0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      same_addr <= s2_addr == s3_addr;
    end
  end

  // update the entry of each table as the point in M sees it
  table_entry_t [BANKS-1:0] table_read;
  table_entry_t [BANKS-1:0] table_base;
  table_entry_t [BANKS-1:0] table_next;
  table_entry_t [BANKS-1:0] forward_count;
  table_entry_t [BANKS-1:0] forward_pointer;
  logic [BANKS-1:0][9:0] slot_now;

  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      forward_count[t] = last_entry[t];
      forward_count[t].count = last_entry[t].count + 1'b1;
      forward_pointer[t] = last_entry[t];
      forward_pointer[t].write_pointer = last_entry[t].write_pointer + 1'b1;
      table_read[t] = table_rdata[t];
      table_base[t] = m_forward ? last_entry[t] : table_read[t];
      table_next[t] = table_read[t];
      if (scattering) begin
        table_next[t].write_pointer = table_read[t].write_pointer + 1'b1;
      end else begin
        table_next[t].count = table_read[t].count + 1'b1;
      end
      if (m_forward) begin
        table_next[t] = scattering ? forward_pointer[t] : forward_count[t];
      end
      slot_now[t] = m_first ? table_base[t].write_pointer : m_slot_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
    end else if (!m_hold) begin
      m_valid <= advance & s3_kept;
      m_first <= advance & s3_kept;
    end else begin
      m_first <= 1'b0;
    end
  end

  // The bank port is busy with the previous point's write when a point of the
  // same cell moves on to the next bank word, so that point holds one cycle in
  // M. Both this and the forwarding of the shared word follow from the slot of
  // the point ahead, so they are registered as the forwarded point enters M.
  always_ff @(posedge clk) begin
    if (reset) begin
      m_hold <= 1'b0;
      bank_forward <= 1'b0;
    end else begin
      m_hold <= scattering & advance & s3_kept & s3_forward & slot_now[m_table][0];
      bank_forward <= scattering & advance & s3_kept & s3_forward & ~slot_now[m_table][0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      m_forward <= s3_forward;
      m_table <= s3_parity;
      m_addr <= s3_addr;
      m_slot_data.index <= s3_index;
      m_slot_data.point <= s3_point;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (m_valid && m_first) begin
      m_slot_hold <= slot_now[m_table];
    end
    for (int t = 0; t < BANKS; t++) begin
      if (m_valid && m_first && m_table == 2'(t)) begin
        last_entry[t] <= table_next[t];
      end
    end
  end

  // Merge the slot into its bank word. A forwarded word always has the
  // previous point's slot in its lower half and this one in its upper half.
  // Each bank has merge selects of its own, set only for the bank written, and
  // a copy of the slot registers, so that no merge gate or slot wire is shared
  // between banks and each merge stands at its bank's pins.
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_merged;

  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      bank_merged[t][63:0] = (bank_rdata[t][63:0] & {64{~b1_slot_low[t] & ~b1_last_low[t]}})
                           | (64'(b1_slot_data[t]) & {64{b1_slot_low[t]}})
                           | (64'(last_slot_data[t]) & {64{b1_last_low[t]}});
      bank_merged[t][127:64] = (bank_rdata[t][127:64] & {64{~b1_slot_high[t]}})
                             | (64'(b1_slot_data[t]) & {64{b1_slot_high[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= scattering & m_valid & ~m_hold;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!m_hold) begin
      b1_table <= m_table;
      b1_word <= slot_now[m_table][8:1];
      for (int t = 0; t < BANKS; t++) begin
        b1_slot_low[t] <= (m_table == 2'(t)) & ~bank_forward & ~slot_now[t][0];
        b1_last_low[t] <= (m_table == 2'(t)) & bank_forward;
        b1_slot_high[t] <= (m_table == 2'(t)) & slot_now[t][0];
        b1_slot_data[t] <= m_slot_data;
      end
    end
    if (b1_valid) begin
      last_slot_data <= b1_slot_data;
    end
  end

  assign pipeline_empty = ~head_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~m_valid & ~b1_valid;

  // sum the counts of all four tables side by side
  logic [BANKS-1:0][9:0] prefix_sum;

  always_ff @(posedge pipeline_clk) begin
    if (reset || phase != PHASE_PREFIX) begin
      prefix_sum <= '0;
    end else if (sweep[0]) begin
      for (int t = 0; t < BANKS; t++) begin
        prefix_sum[t] <= prefix_sum[t] + table_read[t].count;
      end
    end
  end

  // table ports
  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      table_ce[t] = 1'b0;
      table_we[t] = 1'b0;
      table_addr[t] = s3_addr;
      case (phase)
        PHASE_CLEAR: begin
          table_ce[t] = 1'b1;
          table_we[t] = 1'b1;
          table_addr[t] = sweep[7:0];
        end
        PHASE_PREFIX: begin
          table_ce[t] = 1'b1;
          table_we[t] = sweep[0];
          table_addr[t] = sweep[8:1];
        end
        PHASE_COUNT, PHASE_SCATTER: begin
          if (m_valid && m_first && m_table == 2'(t)) begin
            table_ce[t] = 1'b1;
            table_we[t] = 1'b1;
            table_addr[t] = m_addr;
          end else if (advance && s3_kept && !s3_forward && s3_parity == 2'(t)) begin
            table_ce[t] = 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // bank ports
  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      bank_ce[t] = 1'b0;
      bank_we[t] = 1'b0;
      bank_addr[t] = slot_now[t][8:1];
      bank_wdata[t] = bank_merged[t];
      if (b1_valid && b1_table == 2'(t)) begin
        bank_ce[t] = 1'b1;
        bank_we[t] = 1'b1;
        bank_addr[t] = b1_word;
      end else if (scattering && m_valid && !m_hold && !bank_forward && m_table == 2'(t)) begin
        bank_ce[t] = 1'b1;
      end
    end
  end

  // phase sequence
  logic tile_end;
  phase_t phase_next;

  assign tile_end = (phase == PHASE_GROUPING) & queries_done & reads_done;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (sweep[7:0] == 8'hFF) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (accept) begin
          phase_next = PHASE_COUNT;
        end
      end
      PHASE_COUNT: begin
        if (remaining_zero && pipeline_empty) begin
          phase_next = PHASE_PREFIX;
        end
      end
      PHASE_PREFIX: begin
        if (sweep == 9'h1FF) begin
          phase_next = PHASE_SCATTER;
        end
      end
      PHASE_SCATTER: begin
        if (remaining_zero && pipeline_empty) begin
          phase_next = PHASE_GROUPING;
        end
      end
      PHASE_GROUPING: begin
        if (tile_end) begin
          phase_next = PHASE_CLEAR;
        end
      end
      default: phase_next = PHASE_CLEAR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_CLEAR;
      sweep <= '0;
      grouping_open <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase == PHASE_CLEAR && sweep[7:0] != 8'hFF) begin
        sweep <= sweep + 1'b1;
      end else if (phase == PHASE_PREFIX && sweep != 9'h1FF) begin
        sweep <= sweep + 1'b1;
      end else begin
        sweep <= '0;
      end
      grouping_open <= phase_next == PHASE_GROUPING;
      tile_start <= tile_end;
    end
  end

  assign mem_owner = ~grouping_open;
  assign ev_tile_done = tile_start;

  // Select the write data of each table one cycle ahead, from the phase and
  // the forwarding that the next cycle will have, so that the selects are
  // registers beside each table's pins rather than decoders of the phase.
  // Forwarding counts only for a valid point, which alone can write.
  logic next_forwarded;
  logic [BANKS-1:0] write_prefix;
  logic [BANKS-1:0] write_count;
  logic [BANKS-1:0] write_pointer;
  logic [BANKS-1:0] write_forward_count;
  logic [BANKS-1:0] write_forward_pointer;

  assign next_forwarded = m_hold ? (m_valid & m_forward) : (advance & s3_kept & s3_forward);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_prefix <= '0;
      write_count <= '0;
      write_pointer <= '0;
      write_forward_count <= '0;
      write_forward_pointer <= '0;
    end else begin
      for (int t = 0; t < BANKS; t++) begin
        write_prefix[t] <= phase_next == PHASE_PREFIX;
        write_count[t] <= (phase_next == PHASE_COUNT) & ~next_forwarded;
        write_pointer[t] <= (phase_next == PHASE_SCATTER) & ~next_forwarded;
        write_forward_count[t] <= (phase_next == PHASE_COUNT) & next_forwarded;
        write_forward_pointer[t] <= (phase_next == PHASE_SCATTER) & next_forwarded;
      end
    end
  end

  // Open each table's clock gate for every cycle in which it may be read or
  // written. The gate takes its clock ahead of the registers, so its enable is
  // a register, set a cycle ahead for a point of the table's parity in S2 or
  // S3, either of which may reach the table in the next cycle. A reset opens
  // every gate, since CLEAR follows.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_clock <= '1;
    end else begin
      for (int t = 0; t < BANKS; t++) begin
        table_clock[t] <= (phase_next == PHASE_CLEAR) | (phase_next == PHASE_PREFIX)
                        | (((phase_next == PHASE_COUNT) | (phase_next == PHASE_SCATTER))
                           & ((s2_valid & (s2_parity == 2'(t))) | (s3_valid & (s3_parity == 2'(t)))));
      end
    end
  end

  table_entry_t [BANKS-1:0] count_up;
  table_entry_t [BANKS-1:0] pointer_up;
  table_entry_t [BANKS-1:0] prefix_entry;

  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      count_up[t] = table_read[t];
      count_up[t].count = table_read[t].count + 1'b1;
      pointer_up[t] = table_read[t];
      pointer_up[t].write_pointer = table_read[t].write_pointer + 1'b1;
      prefix_entry[t] = {3'b000, prefix_sum[t], table_read[t].count, prefix_sum[t][8:0]};
      table_wdata[t] = (prefix_entry[t] & {TABLE_DATA_BITS{write_prefix[t]}})
                     | (count_up[t] & {TABLE_DATA_BITS{write_count[t]}})
                     | (pointer_up[t] & {TABLE_DATA_BITS{write_pointer[t]}})
                     | (forward_count[t] & {TABLE_DATA_BITS{write_forward_count[t]}})
                     | (forward_pointer[t] & {TABLE_DATA_BITS{write_forward_pointer[t]}});
    end
  end

  // Count the points left in the pass. The count takes each accepted point
  // one cycle late, so that pt_valid only reaches pt_ready and the valid bits.
  logic accept_late;
  logic pass_load;

  assign remaining_zero = accept_late ? remaining == PASS_BITS'(1) : remaining == '0;
  assign remaining_one = accept_late ? remaining == PASS_BITS'(2) : remaining == PASS_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_late <= 1'b0;
      pass_load <= 1'b0;
    end else begin
      accept_late <= accept;
      pass_load <= phase_next == PHASE_IDLE || phase_next == PHASE_PREFIX;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (pass_load) begin
      remaining <= cfg.tile_points;
    end else begin
      remaining <= remaining - PASS_BITS'(accept_late);
    end
  end

  // Take a pending configuration in IDLE only while pt_ready is low, so no
  // point of the next tile can be accepted under the old one.
  assign cfg_take = (phase == PHASE_IDLE) & cfg_pending & grouping_idle & ~ready_q;

  // ready for the next cycle
  logic room_next;
  logic more_next;
  logic ready_next;

  assign room_next = ~(skid_valid & ~pop) & ~(head_valid & accept & ~pop);
  assign more_next = accept ? ~remaining_one & ~remaining_zero : ~remaining_zero;

  always_comb begin
    ready_next = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (accept) begin
          ready_next = cfg.tile_points != PASS_BITS'(1);
        end else begin
          ready_next = ~cfg_pending & grouping_idle;
        end
      end
      PHASE_COUNT, PHASE_SCATTER: begin
        ready_next = more_next & room_next;
      end
      PHASE_PREFIX: begin
        ready_next = sweep == 9'h1FF;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next & cfg.enable;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept && phase != PHASE_IDLE && phase != PHASE_COUNT && phase != PHASE_SCATTER));
      assert (!(b1_valid && scattering && m_valid && !m_hold && !bank_forward && b1_table == m_table));
      assert (pipeline_on || (pipeline_empty && !accept_late && !pass_load))
        else $error("binning registers would change while their clock is gated");
      for (int t = 0; t < BANKS; t++) begin
        assert (!(table_ce[t] && !table_clock[t]))
          else $error("table %0d accessed while its clock gate is closed", t);
        if (table_we[t] && phase == PHASE_CLEAR) begin
          assert (table_wdata[t] == '0)
            else $error("table %0d: write data selected for the wrong phase", t);
        end
        if (table_we[t] && phase == PHASE_PREFIX) begin
          assert (table_wdata[t] == {3'b000, prefix_sum[t], table_read[t].count, prefix_sum[t][8:0]})
            else $error("table %0d: write data selected for the wrong phase", t);
        end
        if (table_we[t] && (phase == PHASE_COUNT || phase == PHASE_SCATTER)) begin
          assert (table_wdata[t] == table_next[t])
            else $error("table %0d: write data selected for the wrong phase or forwarding", t);
        end
      end
    end
  end

endmodule
