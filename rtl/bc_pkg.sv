// Shared sizes and types of the Rattlesnake-BC engine and cluster
package bc_pkg;

  // Window positions processed per cycle: 4 or 2
  localparam int WINDOW_LANES = 4;

  // Search sizes
  localparam int FLOWS = 512;
  localparam int WINDOW = 32;
  localparam int STATE_WORDS = 8;
  localparam int COMMIT_DEPTH = 4;
  localparam int MAX_CALL = 8;
  localparam int CHILDREN = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int BANK_SLOTS = 16;

  // Pipeline timing
  localparam int WORD_CYCLES = 4 / WINDOW_LANES;
  localparam int SWEEP_CYCLES = STATE_WORDS * WORD_CYCLES;
  localparam int METRIC_LATENCY = 10;

  // Positions below the parent's fill that the lag signal of a pop covers
  localparam int LAG_SPAN = 20;

  // Read request of parent word j to the write of child word j: even at four lanes, so reads
  // and writes of a sweep fall in different macros, and odd at two, so writes fill the cycles
  // without a read. Two lanes need 13 because a shifted child word comes from the parent word
  // read four cycles later, so there the last write follows the child's metric by 3 cycles.
  localparam int STATE_WRITE_LATENCY = (WINDOW_LANES == 4) ? 10 : 13;

  // Link packets
  localparam int WELL_BEATS = 129;
  localparam int ENGINE_WELL_BEATS = 131;
  localparam int RECORD_BEATS = 321;

  // Queue entry; tail fields are indexed by flow number modulo COMMIT_DEPTH
  typedef struct packed {
    logic [23:0] metric;
    logic [9:0]  frontier;
    logic        bank;
    logic [3:0]  slot;
    logic [4:0]  fill;
    logic [63:0] bases;
    logic [15:0] tail_call;
    logic [63:0] tail_pred;
  } path_entry_t;

  // Parameter set captured with a well
  typedef struct packed {
    logic [15:0] ext_budget;
    logic [15:0] metric_bias;
    logic [15:0] incomplete;
    logic [15:0] carry_fwd;
    logic [63:0] flow_order;
  } well_params_t;

endpackage
