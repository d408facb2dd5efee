// Holdenite-SCU shared sizes and bus field positions
package scu_pkg;

  // sizing
  localparam int ROWS = 3;
  localparam int COLS = 4;
  localparam int SLOTS = 32;
  localparam int CONTEXTS = (ROWS == 4) ? 8 : 11;
  localparam int SLOT_W = 4;

  // link widths
  localparam int REQ_W = 256;
  localparam int FILL_W = 128;
  localparam int RES_W = 64;
  localparam int HIT_W = 128 * COLS;
  localparam int SCAN_W = 2 * ROWS + 2;

  // operand bus, shared by job and context beats
  localparam int OP_W = 248;
  localparam int OP_VALID = 0;
  localparam int OP_KIND = 1;
  localparam int OP_SLOT = 2;
  localparam int OP_LEVEL = 6;
  localparam int OP_PATH = 8;
  localparam int OP_CHILD = 14;
  localparam int OP_HEIGHTS = 16;
  localparam int OP_HALF = 6;
  localparam int OP_CONTEXT = 7;

  // context: 20 values of 24 bits and two unbounded flags
  localparam int VAL_W = 24;
  localparam int CTX_W = 482;
  localparam int CTX_HALF_W = 241;

  // heights
  localparam int H_W = 11;

  // verdict bus: valid and one survivor bit per child
  localparam int VERDICT_W = 5;

  // interval slack of a prism corner, in sixteenths of a code unit
  localparam int CORNER_SLACK = 145;

  // cycles from a job in the operand register to its bit in the verdict register
  localparam int TILE_LATENCY = 9;

  // pairs the front end tracks for the fill guard: queue entries and shear records
  localparam int QUEUE_ENTRIES = 2;
  localparam int SHEAR_RECORDS = 5;
  localparam int PEND = QUEUE_ENTRIES + SHEAR_RECORDS;

  // top: job path, stack and result banks
  localparam int JOB_LATENCY = TILE_LATENCY + 2 * COLS;
  localparam int ENTRY_W = 12;
  localparam int STACK_ENTRIES = 24;
  localparam int STACK_LANE_W = 21;
  localparam int RESULT_BANK_DEPTH = (JOB_LATENCY + 5) / 2 + 2;
  localparam int BANK_W = 1 + SLOT_W + 12;

endpackage
