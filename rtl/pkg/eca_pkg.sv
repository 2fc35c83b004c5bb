package eca_pkg;

  // sizing
  localparam int SLOTS = 128;
  localparam int SLICES = 8;
  localparam int TAGS = 64;

  // field widths
  localparam int SLOT_BITS = 7;
  localparam int TAG_BITS = 6;
  localparam int COUNT_BITS = 8;
  localparam int WAVE_BITS = 32;
  localparam int SEQ_BITS = 16;
  localparam int DATA_BITS = 256;
  localparam int PIXEL_BITS = 64;
  localparam int TARGET_BITS = 3;
  localparam int FORMAT_BITS = 3;
  localparam int QUAD_BITS = 12;
  localparam int MASK_BITS = 4;
  localparam int OUTSTANDING_BITS = 11;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // register port
  localparam int CSR_ADDR_BITS = 8;
  localparam int CSR_DATA_BITS = 32;
  localparam int CSR_HOLDOFF_CYCLES = 32;

endpackage
