// Configuration decoder: holds the node table, the node-to-slice map and the
// slice enable mask, and runs the mask change. A mask packet holds the router
// until its flush-all beats have entered the slices, their busy has had time
// to show here and no enabled slice is busy. Only then are the new mask and
// node map applied, and the router stays held a few cycles more so that a
// newly enabled slice has its clock before its first beat.
module rgu_config
  import rgu_pkg::*;
  import rgu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // node lookup for each producer port
  input  logic [NODE_BITS-1:0]  lookup_node [2],
  output logic [SIZE_BITS-1:0]  lookup_lanes [2],
  output logic [DWORD_BITS-1:0] lookup_dwords [2],
  output logic [SLICE_BITS-1:0] lookup_slice [2],

  input  logic [NODE_BITS-1:0]  flush_node,
  output logic [SLICE_BITS-1:0] flush_slice,

  // packet taken by the router
  input  logic                  packet_take,
  input  logic [NODE_BITS-1:0]  packet_node,
  input  logic [7:0]            packet_opcode,
  input  logic [SLICES-1:0]     packet_mask,
  input  logic [SIZE_BITS-1:0]  packet_lanes,
  input  logic [DWORD_BITS-1:0] packet_dwords,

  // activity
  input  logic                  buffers_busy,
  input  logic [SLICES-1:0]     slice_busy,
  output logic                  slices_busy,

  output logic [SLICES-1:0]     mask,
  output logic [SLICES-1:0]     slice_en,
  output logic                  hold
);

  // Busy rises at most two edges after a beat enters a slice and takes two
  // more edges, through the register beside the slice, to reach busy_q, so
  // five cycles with the buffers empty cover it.
  localparam logic [2:0] DRAIN_WAIT  = 3'd5;
  localparam logic [2:0] SETTLE_WAIT = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    APPLY,
    SETTLE
  } state_t;

  state_t                  state;
  logic [2:0]              wait_count;
  logic [SLICES-1:0]       busy_q;
  logic [SLICES-1:0]       pending_mask;
  logic [3:0]              pending_count;
  logic [SLICE_BITS-1:0]   residue_slice [SLICES];
  logic [3:0]              enabled_count;
  logic [SLICE_BITS-1:0]   rank_slice [SLICES];
  logic [SIZE_BITS-1:0]    lanes_table [NODES];
  logic [DWORD_BITS-1:0]   dwords_table [NODES];
  logic [SLICE_BITS-1:0]   slice_table [NODES];
  logic                    size_write;
  logic                    mask_start;

  // packet decode
  assign size_write = packet_take & (packet_opcode == OP_NODE_SIZE) & (packet_lanes >= 6'd8) & (packet_lanes <= 6'd32) & (packet_dwords >= 5'd1) & (packet_dwords <= 5'd16);
  assign mask_start = packet_take & (packet_opcode == OP_SLICE_MASK) & (packet_mask != '0);

  // node lookup
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_lanes[port]  = lanes_table[lookup_node[port]];
      lookup_dwords[port] = dwords_table[lookup_node[port]];
      lookup_slice[port]  = slice_table[lookup_node[port]];
    end
  end

  assign flush_slice = slice_table[flush_node];

  // node sizes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int node = 0; node < NODES; node++) begin
        lanes_table[node]  <= 6'd32;
        dwords_table[node] <= 5'd16;
      end
    end else if (size_write) begin
      lanes_table[packet_node]  <= packet_lanes;
      dwords_table[packet_node] <= packet_dwords;
    end
  end

  // rank of each enabled slice in the pending mask
  always_comb begin
    enabled_count = '0;
    for (int rank = 0; rank < SLICES; rank++) begin
      rank_slice[rank] = '0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pending_mask[slice]) begin
        rank_slice[enabled_count[2:0]] = SLICE_BITS'(slice);
        enabled_count = enabled_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      residue_slice <= rank_slice;
      pending_count <= enabled_count;
    end
  end

  // node map: node n goes to the (n mod E)-th enabled slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int node = 0; node < NODES; node++) begin
        slice_table[node] <= SLICE_BITS'(node);
      end
    end else if (state == APPLY) begin
      for (int node = 0; node < NODES; node++) begin
        case (pending_count)
          4'd2:    slice_table[node] <= residue_slice[node % 2];
          4'd3:    slice_table[node] <= residue_slice[node % 3];
          4'd4:    slice_table[node] <= residue_slice[node % 4];
          4'd5:    slice_table[node] <= residue_slice[node % 5];
          4'd6:    slice_table[node] <= residue_slice[node % 6];
          4'd7:    slice_table[node] <= residue_slice[node % 7];
          4'd8:    slice_table[node] <= residue_slice[node % 8];
          default: slice_table[node] <= residue_slice[0];
        endcase
      end
    end
  end

  // mask change sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      pending_mask <= '1;
      mask         <= '1;
    end else begin
      case (state)
        IDLE: begin
          if (mask_start) begin
            state        <= DRAIN;
            wait_count   <= DRAIN_WAIT;
            pending_mask <= packet_mask;
          end
        end
        DRAIN: begin
          if (buffers_busy) begin
            wait_count <= DRAIN_WAIT;
          end else if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else if (!slices_busy) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          state      <= SETTLE;
          wait_count <= SETTLE_WAIT;
          mask       <= pending_mask;
        end
        default: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hold = (state != IDLE);

  // slice controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_en <= '1;
      busy_q   <= '0;
    end else begin
      slice_en <= mask;
      busy_q   <= slice_busy;
    end
  end

  assign slices_busy = |(busy_q & mask);

endmodule
