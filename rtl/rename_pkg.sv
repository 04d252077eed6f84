package rename_pkg;

  // group shape
  localparam int WIDTH = 10;
  localparam int ARCH_REGS = 32;
  localparam int REG_BITS = 5;
  localparam int SLOT_BITS = 4;

  // physical tags, sized after the first synthesis
  localparam int NUM_PREGS = 160;
  localparam int TAG_BITS = 8;
  localparam int COUNT_BITS = 2;
  localparam int SEGMENT_TAGS = 16;
  localparam int NUM_SEGMENTS = NUM_PREGS / SEGMENT_TAGS;
  localparam int LIST_ENTRIES = 2 * WIDTH;

  // branch checkpoints and recovery lanes
  localparam int NUM_CHECKPOINTS = 4;
  localparam int CHECKPOINT_BITS = 2;
  localparam int RECOVERY_LANES = 2;

  // spine bus
  localparam int BUS_DATA_BITS = 512;
  localparam int BUS_CTRL_BITS = 16;

  // scan
  localparam int SCAN_CHAINS = 12;

endpackage
