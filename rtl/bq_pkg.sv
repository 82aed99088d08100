// Captiva-BQ package

package bq_pkg;

  // sizing
  parameter int LANES = 4;
  parameter int CONTEXTS = 4;
  parameter int BANKS = 4;
  parameter int SLOTS = 64;
  parameter int QUEUE_DEPTH = 64;
  parameter int SCOREBOARD_ENTRIES = 16;
  parameter int MAX_GROUP = 32;

  // field widths
  parameter int COORD_BITS = 16;
  parameter int POINT_BITS = 3 * COORD_BITS;
  parameter int TAG_BITS = 8;
  parameter int INDEX_BITS = 11;
  parameter int COUNT_BITS = 6;
  parameter int SLOT_BITS = 6;
  parameter int CONTEXT_BITS = 2;
  parameter int RADIUS_BITS = 13;
  parameter int RADIUS_SQ_BITS = 26;
  parameter int GROUP_BITS = COUNT_BITS + MAX_GROUP * INDEX_BITS;
  parameter int OUTPUT_BITS = TAG_BITS + GROUP_BITS;

  // memories
  parameter int BANK_WORDS = 256;
  parameter int BANK_ADDR_BITS = 8;
  parameter int BANK_DATA_BITS = 128;
  parameter int BANK_SLOT_BITS = INDEX_BITS + POINT_BITS;
  parameter int TABLE_ADDR_BITS = 8;
  parameter int TABLE_DATA_BITS = 32;
  parameter int RESULT_ADDR_BITS = 6;
  parameter int RESULT_DATA_BITS = 256;

  // grid
  parameter int GRID_X = 16;
  parameter int GRID_Y = 16;
  parameter int GRID_Z = 4;
  parameter int MAX_CELL_SHIFT = 12;
  parameter int PARITY_POINTS = 512;

  // cell table entry
  typedef struct packed {
    logic [2:0] unused;
    logic [9:0] write_pointer;
    logic [9:0] count;
    logic [8:0] start;
  } table_entry_t;

  // point as it arrives, {z, y, x}
  typedef struct packed {
    logic signed [COORD_BITS-1:0] z;
    logic signed [COORD_BITS-1:0] y;
    logic signed [COORD_BITS-1:0] x;
  } point_t;

  // bank slot, {index, z, y, x}
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    point_t point;
  } bank_slot_t;

  // configuration as applied over APB
  typedef struct packed {
    logic enable;
    logic signed [COORD_BITS-1:0] origin_x;
    logic signed [COORD_BITS-1:0] origin_y;
    logic signed [COORD_BITS-1:0] origin_z;
    logic [3:0] cell_shift;
    logic [RADIUS_BITS-1:0] radius;
    logic [RADIUS_SQ_BITS-1:0] radius_sq;
    logic [COUNT_BITS-1:0] group_size;
    logic [11:0] tile_points;
    logic [9:0] tile_queries;
  } config_t;

  // binning phase, as STATUS shows it
  typedef enum logic [2:0] {
    PHASE_CLEAR = 3'd0,
    PHASE_IDLE = 3'd1,
    PHASE_COUNT = 3'd2,
    PHASE_PREFIX = 3'd3,
    PHASE_SCATTER = 3'd4,
    PHASE_GROUPING = 3'd5
  } phase_t;

  // core status carried to the APB side
  typedef struct packed {
    logic parity_error;
    logic enable;
    phase_t phase;
    logic [15:0] tiles_done;
    logic [15:0] points_dropped;
    logic [15:0] parity_drops;
    logic [15:0] groups_sent;
    logic [15:0] replays;
  } status_t;

  // sequencer to collector, registered with the bank read (E2)
  typedef struct packed {
    logic [BANKS-1:0] beat_valid;
    logic [BANKS-1:0][CONTEXT_BITS-1:0] beat_context;
    logic [BANKS-1:0] beat_newer;
    logic [BANKS-1:0] beat_last;
    logic release_valid;
    logic [CONTEXT_BITS-1:0] release_context;
    logic [SLOT_BITS-1:0] release_slot;
  } seq_to_collector_t;

  // collector to sequencer
  typedef struct packed {
    logic [CONTEXTS-1:0] stop;
    logic [CONTEXTS-1:0][1:0] generation;
    logic credit;
  } collector_to_seq_t;

endpackage
