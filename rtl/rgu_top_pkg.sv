// Beat formats inside the top
package rgu_top_pkg;

  import rgu_pkg::*;

  // beat as taken at a producer port
  typedef struct packed {
    logic                  kind;
    logic [NODE_BITS-1:0]  node;
    logic [GROUP_BITS-1:0] group;
    logic [LANE_BITS-1:0]  lane;
    logic                  half;
    logic [BEAT_BITS-1:0]  data;
  } producer_beat_t;

  // beat on a slice write port
  typedef struct packed {
    logic                  flush;
    logic                  flush_all;
    logic [NODE_BITS-1:0]  node;
    logic [GROUP_BITS-1:0] group;
    logic [LANE_BITS-1:0]  lane;
    logic                  half;
    logic [SIZE_BITS-1:0]  lanes;
    logic [DWORD_BITS-1:0] dwords;
    logic [BEAT_BITS-1:0]  data;
  } write_beat_t;

  // launch beat with its descriptor
  typedef struct packed {
    logic                  first;
    logic                  last;
    logic [BEAT_BITS-1:0]  data;
    logic [NODE_BITS-1:0]  node;
    logic [GROUP_BITS-1:0] group;
    logic [SIZE_BITS-1:0]  lanes;
    logic [DWORD_BITS-1:0] dwords;
    logic [LANES-1:0]      lane_mask;
    logic                  partial;
  } launch_beat_t;

  localparam int SLICE_BITS = 3;

endpackage
