// ----------------------------------------------------------------------------
// galago_pkg.sv : shared sizes and field positions
// ----------------------------------------------------------------------------
package galago_pkg;

  // Tile buffers and credits
  localparam int LANE_DEPTH    = 8;
  localparam int WEIGHT_DEPTH  = 16;

  // Bank queues and drain slot queues
  localparam int BANK_QUEUE_DEPTH = 6;
  localparam int SLOT_QUEUE_DEPTH = 8;

  // Array geometry
  localparam int KERNELS       = 4;
  localparam int VALUES        = 4;
  localparam int BANKS         = 32;
  localparam int BANK_ENTRIES  = 4;
  localparam int SLOTS         = 8;
  localparam int SUM_BITS      = 24;
  localparam int PRODUCT_BITS  = 16;
  localparam int TAG_BITS      = 3;

  // Activation beat fields
  localparam int ACT_POS_LSB   = 32;
  localparam int ACT_RUN_LSB   = 37;
  localparam int ACT_COUNT_LSB = 49;
  localparam int ACT_LAST_BIT  = 51;
  localparam int ACT_EMPTY_BIT = 52;

  // Unpacked activation group in the lane buffer
  localparam int BASE_BITS     = 6;
  localparam int GROUP_BITS    = VALUES * 8 + VALUES * BASE_BITS + VALUES + 1;

  // Weight beat fields
  localparam int WGT_MASK_LSB  = 48;

  // Drain burst bookkeeping
  localparam int DRAIN_COUNT_BITS = 6;
  localparam int FLUSH_BEATS      = 16;

endpackage
