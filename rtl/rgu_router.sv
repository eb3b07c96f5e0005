// Router: each producer port's head beat is first looked up in the node table
// and loaded into that port's route register, with its target slice as a
// one-hot mask, its size, and whether it is the other half of the beat just
// routed. Each slice column then decides on its own, from these
// registers and its own registered room, which port it takes from, and each
// port works out the same grant for its pop. Records of both ports move in the
// same cycle unless they meet on one slice, where a round-robin picks one per
// record and the winner keeps the slice for the other half of the same record
// when that half is already waiting. A packet is taken alone and only once the
// other port holds no record, and a flush packet then holds both ports until
// its flush beat has entered the column of its slice, or of every enabled one.
// A mask packet that repeats the applied mask reads as a zero mask, which
// changes nothing.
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
  output logic [1:0]            packet_held,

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
  output logic                  route_busy,
  output logic                  write_transfer
);

  logic [1:0]            route_valid;
  producer_beat_t        route_beat [2];
  logic [SIZE_BITS-1:0]  route_lanes [2];
  logic [DWORD_BITS-1:0] route_dwords [2];
  logic [SLICES-1:0]     route_target [2];
  logic [1:0]            route_match;
  logic [1:0]            route_load;
  logic [1:0]            head_match;

  logic [1:0]            is_record;
  logic [1:0]            is_packet;
  logic [1:0]            keep;
  logic [1:0]            keep_armed;
  write_beat_t           formed [2];
  logic [SLICES-1:0]     room;
  logic                  packet_port;
  logic                  packet_turn;
  logic [1:0]            packet_pop;
  logic [1:0]            record_pop;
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
  logic                  column_held;
  write_beat_t           column_beat [SLICES];
  logic [1:0]            take_flush;
  logic [1:0]            take_every;
  logic [1:0]            mask_repeat;
  logic [7:0]            packet_field [2];

  // node lookup of the heads
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_node[port] = head_beat[port].node;
      head_match[port]  = (head_beat[port].node == route_beat[port].node) & (head_beat[port].group == route_beat[port].group) & (head_beat[port].lane == route_beat[port].lane) & (head_beat[port].half != route_beat[port].half);
    end
  end

  // Route registers. A register loads while it is empty or its record moves
  // on, but not in the cycle its packet is taken and not during a mask change,
  // so that no lookup it holds is older than the last change of the table.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      route_load[port] = (~route_valid[port] | record_pop[port]) & ~hold;
      pop[port]        = route_load[port] & head_valid[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        route_valid[port] <= 1'b0;
      end else if (route_load[port]) begin
        route_valid[port] <= head_valid[port];
      end else if (packet_pop[port]) begin
        route_valid[port] <= 1'b0;
      end
    end
  end

  // The match flag compares with the beat that moves on as this one loads.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (pop[port]) begin
        route_beat[port]   <= head_beat[port];
        route_lanes[port]  <= lookup_lanes[port];
        route_dwords[port] <= lookup_dwords[port];
        route_target[port] <= SLICES'(1) << lookup_slice[port];
        route_match[port]  <= route_valid[port] & head_match[port];
      end
    end
  end

  // route register decode
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      is_record[port] = route_valid[port] & ~route_beat[port].kind;
      is_packet[port] = route_valid[port] & route_beat[port].kind;
      keep[port]      = keep_armed[port] & route_match[port];

      formed[port].flush     = 1'b0;
      formed[port].flush_all = 1'b0;
      formed[port].node      = route_beat[port].node;
      formed[port].group     = route_beat[port].group;
      formed[port].lane      = route_beat[port].lane;
      formed[port].half      = route_beat[port].half;
      formed[port].lanes     = route_lanes[port];
      formed[port].dwords    = route_dwords[port];
      formed[port].data      = route_beat[port].data;

      mask_repeat[port]  = (route_beat[port].data[7:0] == OP_SLICE_MASK) & (route_beat[port].data[15:8] == mask);
      packet_field[port] = route_beat[port].data[15:8] & {8{~mask_repeat[port]}};

      take_every[port] = (route_beat[port].data[7:0] == OP_FLUSH_ALL) | ((route_beat[port].data[7:0] == OP_SLICE_MASK) & (packet_field[port] != '0));
      take_flush[port] = (route_beat[port].data[7:0] == OP_FLUSH_NODE) | take_every[port];
    end
  end

  // Packets. The other port's ready is low while a packet waits, so that port
  // only drains, and every record it holds was transferred no later than the
  // packet. Two packets in the route registers came in at one edge, and port 0
  // goes first.
  assign packet_port = ~is_packet[0];
  assign packet_turn = ~hold & ~flush_pending & (is_packet[0] | is_packet[1]) & ~(record_held[~packet_port] | is_record[~packet_port]);
  assign packet_take = packet_turn;
  assign packet_pop  = {packet_turn & packet_port, packet_turn & ~packet_port};

  // packet still held after this edge
  assign packet_held = is_packet & ~packet_pop;

  // The compare with the applied mask is timed over two cycles, so no packet is taken in the
  // cycle after the mask changes (the change's settle wait holds the router longer).
  assert property (@(posedge clk) disable iff (!rst_n) packet_turn |-> $stable(mask));

  assign packet_opcode = packet_port ? route_beat[1].data[7:0] : route_beat[0].data[7:0];
  assign packet_node   = packet_port ? packet_field[1][5:0] : packet_field[0][5:0];
  assign packet_mask   = packet_port ? packet_field[1] : packet_field[0];
  assign packet_lanes  = packet_port ? route_beat[1].data[21:16] : route_beat[0].data[21:16];
  assign packet_dwords = packet_port ? route_beat[1].data[28:24] : route_beat[0].data[28:24];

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

  // Records. Every term of a grant is a register, so a column and a port
  // reach the same decision without asking each other.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      live[port]    = is_record[port] & ~hold & ~flush_pending & ~packet_turn;
      request[port] = {SLICES{live[port]}} & route_target[port];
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

  assign record_pop[0] = grant[0] != '0;
  assign record_pop[1] = grant[1] != '0;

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
        if (record_pop[port]) begin
          keep_armed[port] <= ~keep[port];
        end else if (packet_pop[port] | ~route_valid[port]) begin
          keep_armed[port] <= 1'b0;
        end
      end
    end
  end

  // Slice columns. Each holds two beats behind a registered room flag, so
  // that no grant waits for the slice's ready. Every record beat goes to its
  // slice with the node's size, and the slice drops what falls outside it. A
  // column that is not granted sees zero on its data input, so that a routed
  // beat toggles only the column that takes it. A flush beat therefore carries
  // only its node and flush flags.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_column
    always_comb begin
      column_beat[slice] = write_beat_t'(({$bits(write_beat_t){grant[0][slice]}} & formed[0]) | ({$bits(write_beat_t){grant[1][slice]}} & formed[1]));
      if (flush_pending) begin
        column_beat[slice].flush     = 1'b1;
        column_beat[slice].flush_all = flush_every;
        column_beat[slice].node      = flush_node;
      end
    end

    assign push[slice] = flush_push[slice] | grant[0][slice] | grant[1][slice];

    rgu_skid_buffer #(
      .WIDTH ($bits(write_beat_t))
    ) u_column (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[slice]),
      .push_data (column_beat[slice]),
      .room      (room[slice]),
      .room_next (),
      .out_valid (wr_valid[slice]),
      .out_data  (wr_beat[slice]),
      .pop       (wr_valid[slice] & wr_ready[slice])
    );
  end

  // A column held a beat at the last edge, and it may have entered its slice
  // there. The flag is one register, so the unit gate's enable takes no OR
  // across the strip for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_held <= 1'b0;
    end else begin
      column_held <= wr_valid != '0;
    end
  end

  assign buffers_busy   = (wr_valid != '0) | flush_pending;
  assign route_busy     = route_valid != '0;
  assign write_transfer = column_held;

endmodule
