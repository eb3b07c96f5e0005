package rgu_pkg;

  // sizes of the unit
  localparam int SLICES     = 8;
  localparam int NODES      = 64;
  localparam int SLOTS      = 8;
  localparam int BANKS      = 8;
  localparam int LANES      = 32;
  localparam int BEAT_BITS  = 256;
  localparam int WORD_BITS  = 64;

  // field widths
  localparam int NODE_BITS  = 6;
  localparam int GROUP_BITS = 10;
  localparam int LANE_BITS  = 5;
  localparam int SIZE_BITS  = 6;
  localparam int DWORD_BITS = 5;

  // configuration packet opcodes, in data[7:0]
  localparam logic [7:0] OP_NODE_SIZE  = 8'h01;
  localparam logic [7:0] OP_SLICE_MASK = 8'h02;
  localparam logic [7:0] OP_FLUSH_NODE = 8'h03;
  localparam logic [7:0] OP_FLUSH_ALL  = 8'h04;

endpackage
