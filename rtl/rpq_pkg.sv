package rpq_pkg;

  // issue and record
  localparam int SLOTS = 6;
  localparam int RECORD_BITS = 64;
  localparam int TAG_BITS = 9;
  localparam int ROB_BITS = 9;

  // record fields
  localparam int SRC_A_LSB = 27;
  localparam int SRC_B_LSB = 18;
  localparam int DST_LSB = 9;
  localparam int ROB_LSB = 0;

  // load shadow
  localparam int STAGES = 5;
  localparam int LEFT_ROWS = 4;
  localparam int LINK_DISTANCE = STAGES + LEFT_ROWS;
  localparam int SHADOW_OPS = STAGES * SLOTS;

  // entry compares run while the op sits in stage 1, one cycle after it entered,
  // so one more left row of tags is kept than the queue needs
  localparam int LEFT_TAG_ROWS = LEFT_ROWS + 1;

  // load results and miss slots
  localparam int LOAD_PIPES = 3;
  localparam int MISS_SLOTS = 8;
  localparam int MISS_SLOT_BITS = 3;
  localparam int CANCEL_LANES = LOAD_PIPES + SHADOW_OPS;

  // queue
  localparam int BANKS = 2;
  localparam int SRAM_ROWS = 64;
  localparam int SRAM_ADDR_BITS = 6;
  localparam int FIFO_ROWS = 3;
  localparam int STAMP_BITS = 8;

  // axi4-lite
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;
  localparam int LIMIT_BITS = 8;
  localparam int COUNTER_BITS = 32;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
