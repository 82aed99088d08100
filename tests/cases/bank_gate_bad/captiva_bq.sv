// Captiva-BQ top

module captiva_bq
  import bq_pkg::*;
(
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
  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset;
  logic apb_reset;

  bq_synchronizer u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  bq_synchronizer u_apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;

  // chains are stitched after the floorplan
  assign scan_out = '0;

  // APB register file
  config_t staging;
  status_t apb_status;
  logic apply;
  logic apply_busy;

  bq_apb_registers u_apb (
    .apb_pclk    (apb_pclk),
    .reset       (apb_reset),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .staging     (staging),
    .apply       (apply),
    .apply_busy  (apply_busy),
    .status      (apb_status)
  );

  // configuration and status crossings
  config_t cfg;
  logic cfg_pending;
  logic cfg_updated;
  logic cfg_take;
  status_t core_status;
  phase_t phase;
  logic ev_point_dropped;
  logic ev_parity_drop;
  logic ev_tile_done;
  logic ev_group_sent;
  logic ev_replay;

  bq_config_sync u_config (
    .apb_pclk         (apb_pclk),
    .apb_reset        (apb_reset),
    .apply            (apply),
    .staging          (staging),
    .apply_busy       (apply_busy),
    .apb_status       (apb_status),
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .cfg_pending      (cfg_pending),
    .cfg_updated      (cfg_updated),
    .cfg_take         (cfg_take),
    .phase            (phase),
    .ev_point_dropped (ev_point_dropped),
    .ev_parity_drop   (ev_parity_drop),
    .ev_tile_done     (ev_tile_done),
    .ev_group_sent    (ev_group_sent),
    .ev_replay        (ev_replay)
  );

  // memory ports of binning and sequencer
  logic mem_owner;
  logic [BANKS-1:0] bin_table_ce;
  logic [BANKS-1:0] bin_table_clock;
  logic [BANKS-1:0] bin_table_we;
  logic [BANKS-1:0][TABLE_ADDR_BITS-1:0] bin_table_addr;
  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] bin_table_wdata;
  logic [BANKS-1:0] bin_bank_ce;
  logic [BANKS-1:0] bin_bank_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bin_bank_addr;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bin_bank_wdata;
  logic [BANKS-1:0] seq_table_ce;
  logic [BANKS-1:0] seq_table_clock;
  logic [BANKS-1:0][TABLE_ADDR_BITS-1:0] seq_table_addr;
  logic [BANKS-1:0] seq_bank_ce;
  logic [BANKS-1:0] seq_bank_clock;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] seq_bank_addr;
  logic [BANKS-1:0][TABLE_DATA_BITS-1:0] table_rdata;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata;

  // tile control
  logic grouping_open;
  logic tile_start;
  logic queries_done;
  logic reads_done;
  logic grouping_idle;
  logic collector_idle;
  logic [CONTEXTS-1:0] context_free;

  assign grouping_idle = (&context_free) & collector_idle;

  bq_binning u_binning (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .pt_valid         (pt_valid),
    .pt_ready         (pt_ready),
    .pt_data          (pt_data),
    .cfg              (cfg),
    .cfg_pending      (cfg_pending),
    .cfg_take         (cfg_take),
    .grouping_idle    (grouping_idle),
    .reads_done       (reads_done),
    .queries_done     (queries_done),
    .grouping_open    (grouping_open),
    .tile_start       (tile_start),
    .mem_owner        (mem_owner),
    .table_ce         (bin_table_ce),
    .table_clock      (bin_table_clock),
    .table_we         (bin_table_we),
    .table_addr       (bin_table_addr),
    .table_wdata      (bin_table_wdata),
    .table_rdata      (table_rdata),
    .bank_ce          (bin_bank_ce),
    .bank_we          (bin_bank_we),
    .bank_addr        (bin_bank_addr),
    .bank_wdata       (bin_bank_wdata),
    .bank_rdata       (bank_rdata),
    .phase            (phase),
    .ev_point_dropped (ev_point_dropped),
    .ev_parity_drop   (ev_parity_drop),
    .ev_tile_done     (ev_tile_done)
  );

  // admission and scoreboard
  logic start_valid;
  logic [CONTEXT_BITS-1:0] start_context;
  logic [POINT_BITS-1:0] start_centroid;
  logic [SLOT_BITS-1:0] start_slot;
  logic queue_push;
  logic [TAG_BITS-1:0] queue_tag;
  logic [SLOT_BITS-1:0] queue_slot;
  logic queue_full;
  logic free_slot_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic slot_alloc;
  logic [SLOTS-1:0] pinned;

  bq_admission u_admission (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .qry_valid       (qry_valid),
    .qry_ready       (qry_ready),
    .qry_data        (qry_data),
    .grouping_open   (grouping_open),
    .tile_queries    (cfg.tile_queries),
    .tile_start      (tile_start),
    .cfg_take        (cfg_take),
    .queries_done    (queries_done),
    .context_free    (context_free),
    .start_valid     (start_valid),
    .start_context   (start_context),
    .start_centroid  (start_centroid),
    .start_slot      (start_slot),
    .queue_push      (queue_push),
    .queue_tag       (queue_tag),
    .queue_slot      (queue_slot),
    .queue_full      (queue_full),
    .free_slot_valid (free_slot_valid),
    .free_slot       (free_slot),
    .slot_alloc      (slot_alloc),
    .pinned          (pinned),
    .ev_replay       (ev_replay)
  );

  // sequencer
  logic [BANKS-1:0] lane_issue;
  logic [BANKS-1:0][1:0] lane_mask;
  logic [BANKS-1:0][POINT_BITS-1:0] lane_centroid;
  seq_to_collector_t seq_to_collector;
  collector_to_seq_t collector_to_seq;

  bq_sequencer u_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .cfg_updated      (cfg_updated),
    .start_valid      (start_valid),
    .start_context    (start_context),
    .start_centroid   (start_centroid),
    .start_slot       (start_slot),
    .context_free     (context_free),
    .reads_done       (reads_done),
    .table_ce         (seq_table_ce),
    .table_clock      (seq_table_clock),
    .table_addr       (seq_table_addr),
    .table_rdata      (table_rdata),
    .bank_ce          (seq_bank_ce),
    .bank_clock       (seq_bank_clock),
    .bank_addr        (seq_bank_addr),
    .lane_issue       (lane_issue),
    .lane_mask        (lane_mask),
    .lane_centroid    (lane_centroid),
    .to_collector     (seq_to_collector),
    .from_collector   (collector_to_seq)
  );

  // distance lanes, two on each bank, or one taking the halves in turn
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LANES_PER_BANK = LANES / BANKS;
    localparam int BANK = lane / LANES_PER_BANK;
    localparam int HALF = lane % LANES_PER_BANK;

    logic slot_valid;
    logic [BANK_SLOT_BITS-1:0] slot;

    if (LANES_PER_BANK == 2) begin : g_pair
      assign slot_valid = lane_mask[BANK][HALF];
      assign slot = bank_rdata[BANK][HALF*64 +: BANK_SLOT_BITS];
    end else begin : g_single
      assign slot_valid = |lane_mask[BANK];
      assign slot = lane_mask[BANK][1] ? bank_rdata[BANK][64 +: BANK_SLOT_BITS] : bank_rdata[BANK][0 +: BANK_SLOT_BITS];
    end

    bq_lane u_lane (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .issue      (lane_issue[BANK]),
      .slot_valid (slot_valid),
      .centroid   (lane_centroid[BANK]),
      .radius_sq  (cfg.radius_sq),
      .slot       (slot),
      .hit        (lane_hit[lane]),
      .index      (lane_index[lane])
    );
  end

  // collector
  logic group_valid;
  logic [SLOT_BITS-1:0] group_slot;
  logic [GROUP_BITS-1:0] group_data;
  logic group_ready;

  bq_collector u_collector (
    .clk          (clk),
    .reset        (core_reset),
    .cfg          (cfg),
    .lane_hit     (lane_hit),
    .lane_index   (lane_index),
    .from_seq     (seq_to_collector),
    .to_seq       (collector_to_seq),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_data   (group_data),
    .group_ready  (group_ready),
    .idle         (collector_idle)
  );

  // result buffer and output queue
  logic result_ce;
  logic result_we;
  logic [RESULT_ADDR_BITS-1:0] result_addr;
  logic [2*RESULT_DATA_BITS-1:0] result_wdata;
  logic [2*RESULT_DATA_BITS-1:0] result_rdata;
  logic out_valid;
  logic [OUTPUT_BITS-1:0] out_data;
  logic out_ready;

  bq_result_buffer u_result (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .queue_push      (queue_push),
    .queue_tag       (queue_tag),
    .queue_slot      (queue_slot),
    .queue_full      (queue_full),
    .free_slot_valid (free_slot_valid),
    .free_slot       (free_slot),
    .slot_alloc      (slot_alloc),
    .pinned          (pinned),
    .group_valid     (group_valid),
    .group_slot      (group_slot),
    .group_data      (group_data),
    .group_ready     (group_ready),
    .mem_ce          (result_ce),
    .mem_we          (result_we),
    .mem_addr        (result_addr),
    .mem_wdata       (result_wdata),
    .mem_rdata       (result_rdata),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

  bq_output u_output (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_ready      (out_ready),
    .grp_valid     (grp_valid),
    .grp_data      (grp_data),
    .grp_ready     (grp_ready),
    .ev_group_sent (ev_group_sent)
  );

  // memories, shared by binning and the sequencer by phase
  // Each owner opens a memory's clock gate for every access that may come and
  // gives the exact enable to the macro alone. Binning's bank enables come from
  // registers through a few gates, so they open the bank gates themselves.
  logic [BANKS-1:0] table_clock;
  logic [BANKS-1:0] table_ce;
  logic [BANKS-1:0] table_we;
  logic [BANKS-1:0][TABLE_ADDR_BITS-1:0] table_addr;
  logic [BANKS-1:0] bank_clock;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      table_clock[bank] = mem_owner ? bin_table_clock[bank] : seq_table_clock[bank];
      table_ce[bank] = mem_owner ? bin_table_ce[bank] : seq_table_ce[bank];
      table_we[bank] = mem_owner & bin_table_we[bank];
      table_addr[bank] = mem_owner ? bin_table_addr[bank] : seq_table_addr[bank];
      bank_clock[bank] = mem_owner ? bin_bank_ce[bank] : (seq_bank_clock[bank] | (bank == 2));
      bank_ce[bank] = mem_owner ? bin_bank_ce[bank] : seq_bank_ce[bank];
      bank_we[bank] = mem_owner & bin_bank_we[bank];
      bank_addr[bank] = mem_owner ? bin_bank_addr[bank] : seq_bank_addr[bank];
    end
  end

  bq_sram_table u_table0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (table_clock[0]),
    .ce           (table_ce[0]),
    .we           (table_we[0]),
    .addr         (table_addr[0]),
    .wdata        (bin_table_wdata[0]),
    .rdata        (table_rdata[0])
  );

  bq_sram_table u_table1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (table_clock[1]),
    .ce           (table_ce[1]),
    .we           (table_we[1]),
    .addr         (table_addr[1]),
    .wdata        (bin_table_wdata[1]),
    .rdata        (table_rdata[1])
  );

  bq_sram_table u_table2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (table_clock[2]),
    .ce           (table_ce[2]),
    .we           (table_we[2]),
    .addr         (table_addr[2]),
    .wdata        (bin_table_wdata[2]),
    .rdata        (table_rdata[2])
  );

  bq_sram_table u_table3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (table_clock[3]),
    .ce           (table_ce[3]),
    .we           (table_we[3]),
    .addr         (table_addr[3]),
    .wdata        (bin_table_wdata[3]),
    .rdata        (table_rdata[3])
  );

  bq_sram_bank u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock[0]),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bin_bank_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  bq_sram_bank u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock[1]),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bin_bank_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  bq_sram_bank u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock[2]),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_addr[2]),
    .wdata        (bin_bank_wdata[2]),
    .rdata        (bank_rdata[2])
  );

  bq_sram_bank u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock[3]),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_addr[3]),
    .wdata        (bin_bank_wdata[3]),
    .rdata        (bank_rdata[3])
  );

  bq_sram_result u_result0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (result_ce),
    .we      (result_we),
    .addr    (result_addr),
    .wdata   (result_wdata[RESULT_DATA_BITS-1:0]),
    .rdata   (result_rdata[RESULT_DATA_BITS-1:0])
  );

  bq_sram_result u_result1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (result_ce),
    .we      (result_we),
    .addr    (result_addr),
    .wdata   (result_wdata[2*RESULT_DATA_BITS-1:RESULT_DATA_BITS]),
    .rdata   (result_rdata[2*RESULT_DATA_BITS-1:RESULT_DATA_BITS])
  );

endmodule
