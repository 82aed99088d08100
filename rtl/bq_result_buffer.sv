// Result slots and output queue

module bq_result_buffer
  import bq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic queue_push,
  input  logic [TAG_BITS-1:0] queue_tag,
  input  logic [SLOT_BITS-1:0] queue_slot,
  output logic queue_full,

  output logic free_slot_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  input  logic slot_alloc,
  input  logic [SLOTS-1:0] pinned,

  input  logic group_valid,
  input  logic [SLOT_BITS-1:0] group_slot,
  input  logic [GROUP_BITS-1:0] group_data,
  output logic group_ready,

  output logic mem_ce,
  output logic mem_we,
  output logic [RESULT_ADDR_BITS-1:0] mem_addr,
  output logic [2*RESULT_DATA_BITS-1:0] mem_wdata,
  input  logic [2*RESULT_DATA_BITS-1:0] mem_rdata,

  output logic out_valid,
  output logic [OUTPUT_BITS-1:0] out_data,
  input  logic out_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int REF_BITS = $clog2(QUEUE_DEPTH + 2);

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [SLOT_BITS-1:0] slot;
  } queue_entry_t;

  // lowest set bit, as a balanced tree
  function automatic logic [SLOT_BITS:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] found;
    logic [SLOTS-1:0][SLOT_BITS-1:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int node = 0; node < (SLOTS >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | SLOT_BITS'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // output queue in arrival order, with its head in a register
  queue_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] occupancy;
  logic queue_empty;
  logic head_valid;
  logic head_done;
  queue_entry_t head;
  logic head_open;
  logic issue;

  // read in flight
  logic read_pending;
  queue_entry_t pending;

  // per-slot references, complete bits and the slot taken in this cycle
  logic [SLOTS-1:0][REF_BITS-1:0] refs;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] taken;

  assign queue_full = occupancy[POINTER_BITS];
  assign queue_empty = write_pointer == read_pointer;

  // Group writes go first. A read issues only while the output has room and
  // no read is in flight, so the output takes the data in the next cycle and
  // the memory output needs no holding register.
  assign group_ready = 1'b1;
  assign issue = head_valid & head_done & ~read_pending & out_ready & ~group_valid;
  assign head_open = ~head_valid | issue;

  // clock the queue entries only on a push
  logic queue_clk;

  bq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reset | queue_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue[write_pointer[POINTER_BITS-1:0]] <= {queue_tag, queue_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && !queue_empty) begin
      head <= queue[read_pointer[POINTER_BITS-1:0]];
    end
    if (issue) begin
      pending <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      head_valid <= 1'b0;
      head_done <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_open && !queue_empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(queue_push) - (POINTER_BITS+1)'(issue);
      if (head_open) begin
        head_valid <= ~queue_empty;
        head_done <= 1'b0;
      end else begin
        head_done <= complete[head.slot];
      end
      read_pending <= issue;
    end
  end

  // result memory port
  assign mem_ce = group_valid | issue;
  assign mem_we = group_valid;
  assign mem_addr = group_valid ? group_slot : head.slot;
  assign mem_wdata = {{(2 * RESULT_DATA_BITS - GROUP_BITS){1'b0}}, group_data};

  assign out_valid = read_pending;
  assign out_data = {pending.tag, mem_rdata[GROUP_BITS-1:0]};

  // slot state
  // A slot keeps its reference until its data has left the memory.
  always_comb begin
    taken = '0;
    taken[free_slot] = slot_alloc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refs <= '0;
      complete <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (queue_push && queue_slot == SLOT_BITS'(slot) && !(read_pending && pending.slot == SLOT_BITS'(slot))) begin
          refs[slot] <= refs[slot] + 1'b1;
        end else if (read_pending && pending.slot == SLOT_BITS'(slot) && !(queue_push && queue_slot == SLOT_BITS'(slot))) begin
          refs[slot] <= refs[slot] - 1'b1;
        end
        if (taken[slot]) begin
          complete[slot] <= 1'b0;
        end else if (group_valid && group_slot == SLOT_BITS'(slot)) begin
          complete[slot] <= 1'b1;
        end
      end
    end
  end

  // free slot pipeline
  // Both stages drop the slot allocated in this cycle, since the state they
  // are computed from does not show the allocation yet.
  logic [SLOTS-1:0] free_vector;
  logic [SLOTS-1:0] unreferenced;
  logic [SLOT_BITS:0] lowest_all;
  logic [SLOT_BITS:0] lowest_others;
  logic [SLOTS-1:0] offered;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      unreferenced[slot] = refs[slot] == '0;
    end
    offered = '0;
    offered[free_slot] = 1'b1;
  end

  assign lowest_all = lowest_set(free_vector);
  assign lowest_others = lowest_set(free_vector & ~offered);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_vector <= '0;
      free_slot_valid <= 1'b0;
    end else begin
      free_vector <= unreferenced & ~pinned & ~taken;
      free_slot_valid <= slot_alloc ? lowest_others[SLOT_BITS] : lowest_all[SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= slot_alloc ? lowest_others[SLOT_BITS-1:0] : lowest_all[SLOT_BITS-1:0];
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      output_takes_read: assert (!(out_valid && !out_ready));
      push_with_room: assert (!(queue_push && queue_full));
      allocate_offered: assert (!(slot_alloc && !free_slot_valid));
    end
  end

endmodule
