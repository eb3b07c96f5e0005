// Router: takes the head beat of each producer port, looks up its node and
// loads it into the register of the node's slice. Records of both ports move
// in the same cycle unless they meet on one slice, where a round-robin picks
// one per record and the winner keeps the slice for the other half of the
// same record when that half is already waiting. A packet is taken alone and
// only once the other port's stage holds no record, and a flush packet then
// holds both ports until its flush beat has entered the register of its
// slice, or of every enabled slice.
module rgu_router
  import rgu_pkg::*;
  import rgu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // producer port heads
  input  logic                  head_valid [2],
  input  logic [1:0]            record_held,
  input  producer_beat_t        head_beat [2],
  output logic                  pop [2],

  // configuration
  output logic [NODE_BITS-1:0]  lookup_node [2],
  input  logic [SIZE_BITS-1:0]  lookup_lanes [2],
  input  logic [DWORD_BITS-1:0] lookup_dwords [2],
  input  logic [SLICE_BITS-1:0] lookup_slice [2],
  output logic [NODE_BITS-1:0]  flush_node,
  input  logic [SLICE_BITS-1:0] flush_slice,
  input  logic [SLICES-1:0]     mask,
  input  logic                  hold,
  output logic                  packet_take,
  output logic [7:0]            packet_opcode,
  output logic [NODE_BITS-1:0]  packet_node,
  output logic [SLICES-1:0]     packet_mask,
  output logic [SIZE_BITS-1:0]  packet_lanes,
  output logic [DWORD_BITS-1:0] packet_dwords,

  // slice write ports
  output logic [SLICES-1:0]     wr_valid,
  input  logic [SLICES-1:0]     wr_ready,
  output write_beat_t           wr_beat [SLICES],

  output logic                  buffers_busy,
  output logic                  write_transfer
);

  logic [1:0]            is_record;
  logic [1:0]            is_packet;
  logic [1:0]            drop;
  logic [1:0]            match;
  logic [1:0]            keep;
  logic [1:0]            keep_armed;
  logic [NODE_BITS-1:0]  last_node [2];
  logic [GROUP_BITS-1:0] last_group [2];
  logic [LANE_BITS-1:0]  last_lane [2];
  logic [1:0]            last_half;
  write_beat_t           formed [2];
  logic [SLICES-1:0]     room;
  logic                  packet_port;
  logic                  packet_turn;
  logic                  flush_pending;
  logic                  flush_every;
  logic [SLICES-1:0]     flush_done;
  logic [SLICES-1:0]     flush_targets;
  logic [SLICES-1:0]     flush_push;
  logic [1:0]            live;
  logic [SLICES-1:0]     request [2];
  logic [SLICES-1:0]     grant [2];
  logic                  winner;
  logic                  record_rr;
  logic                  conflict;
  logic [SLICES-1:0]     push;
  logic [SLICES-1:0]     real_beat;
  logic [1:0]            take_flush;
  logic [1:0]            take_every;

  // head decode
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      is_record[port]   = head_valid[port] & ~head_beat[port].kind;
      is_packet[port]   = head_valid[port] & head_beat[port].kind;
      lookup_node[port] = head_beat[port].node;
      drop[port]        = ({1'b0, head_beat[port].lane} >= lookup_lanes[port]) | (head_beat[port].half & (lookup_dwords[port] <= 5'd8));

      match[port] = (head_beat[port].node == last_node[port]) & (head_beat[port].group == last_group[port]) & (head_beat[port].lane == last_lane[port]) & (head_beat[port].half != last_half[port]);
      keep[port]  = keep_armed[port] & match[port];

      formed[port].flush     = 1'b0;
      formed[port].flush_all = 1'b0;
      formed[port].node      = head_beat[port].node;
      formed[port].group     = head_beat[port].group;
      formed[port].lane      = head_beat[port].lane;
      formed[port].half      = head_beat[port].half;
      formed[port].lanes     = lookup_lanes[port];
      formed[port].dwords    = lookup_dwords[port];
      formed[port].data      = head_beat[port].data;

      take_every[port] = (head_beat[port].data[7:0] == OP_FLUSH_ALL) | ((head_beat[port].data[7:0] == OP_SLICE_MASK) & (head_beat[port].data[15:8] != '0));
      take_flush[port] = (head_beat[port].data[7:0] == OP_FLUSH_NODE) | take_every[port];
    end
  end

  // Packets. The other port's ready is low while a packet waits, so its
  // stage only drains, and every record it holds was transferred no later than
  // the packet. Two packets at the heads came in at one edge, and port 0 goes first.
  assign packet_port = ~is_packet[0];
  assign packet_turn = ~hold & ~flush_pending & (is_packet[0] | is_packet[1]) & ~record_held[~packet_port];
  assign packet_take = packet_turn;

  assign packet_opcode = packet_port ? head_beat[1].data[7:0] : head_beat[0].data[7:0];
  assign packet_node   = packet_port ? head_beat[1].data[13:8] : head_beat[0].data[13:8];
  assign packet_mask   = packet_port ? head_beat[1].data[15:8] : head_beat[0].data[15:8];
  assign packet_lanes  = packet_port ? head_beat[1].data[21:16] : head_beat[0].data[21:16];
  assign packet_dwords = packet_port ? head_beat[1].data[28:24] : head_beat[0].data[28:24];

  // flush beats of the last packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_every   <= 1'b0;
      flush_node    <= '0;
      flush_done    <= '0;
    end else if (packet_turn) begin
      flush_pending <= take_flush[packet_port];
      flush_every   <= take_every[packet_port];
      flush_node    <= packet_node;
      flush_done    <= '0;
    end else if (flush_pending) begin
      flush_done <= flush_done | flush_push;
      if ((flush_targets & ~(flush_done | flush_push)) == '0) begin
        flush_pending <= 1'b0;
      end
    end
  end

  assign flush_targets = flush_every ? mask : (SLICES'(1) << flush_slice);
  assign flush_push    = {SLICES{flush_pending}} & flush_targets & ~flush_done & room;

  // records, one request line per slice
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      live[port]    = is_record[port] & ~hold & ~flush_pending & ~packet_turn;
      request[port] = {SLICES{live[port]}} & (SLICES'(1) << lookup_slice[port]);
    end
  end

  always_comb begin
    if (keep[0] & ~keep[1]) begin
      winner = 1'b0;
    end else if (keep[1] & ~keep[0]) begin
      winner = 1'b1;
    end else begin
      winner = record_rr;
    end
  end

  assign grant[0] = request[0] & room & ~(request[1] & {SLICES{winner}});
  assign grant[1] = request[1] & room & ~(request[0] & {SLICES{~winner}});
  assign conflict = (request[0] & request[1] & room) != '0;

  assign pop[0] = (grant[0] != '0) | (packet_turn & ~packet_port);
  assign pop[1] = (grant[1] != '0) | (packet_turn & packet_port);

  // arbitration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_rr  <= 1'b0;
      keep_armed <= 2'b00;
    end else begin
      if (conflict) begin
        record_rr <= ~winner;
      end
      for (int port = 0; port < 2; port++) begin
        if (grant[port] != '0) begin
          keep_armed[port] <= ~keep[port];
        end else if (pop[port] | ~head_valid[port]) begin
          keep_armed[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (grant[port] != '0) begin
        last_node[port]  <= head_beat[port].node;
        last_group[port] <= head_beat[port].group;
        last_lane[port]  <= head_beat[port].lane;
        last_half[port]  <= head_beat[port].half;
      end
    end
  end

  // Slice registers. A dropped beat is loaded like any other but marked not
  // valid, which keeps the size check out of the grant path. A register may
  // take a beat in the cycle its slice takes the old one.
  assign room = ~wr_valid | wr_ready;
  assign push = grant[0] | grant[1] | flush_push;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      real_beat[slice] = flush_push[slice] | (grant[0][slice] & ~drop[0]) | (grant[1][slice] & ~drop[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= real_beat | (wr_valid & ~wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (push[slice]) begin
        wr_beat[slice] <= grant[1][slice] ? formed[1] : formed[0];
        if (flush_push[slice]) begin
          wr_beat[slice].flush     <= 1'b1;
          wr_beat[slice].flush_all <= flush_every;
          wr_beat[slice].node      <= flush_node;
        end
      end
    end
  end

  assign buffers_busy   = (wr_valid != '0) | flush_pending;
  assign write_transfer = (wr_valid & wr_ready) != '0;

endmodule
