// Read sequencer and read pipeline of the slice. It starts the oldest closed
// group once the tracker offers it, and issues its beats pair-major (p, then
// q) to the bank scheduler, one a cycle, while the output buffer has room for
// every beat already in flight. The slot is released with its last read. Two
// stages follow each read (bank registers, then the SRAM access), after which
// the bank outputs are turned, masked and handed to the output buffer.
module rgu_slice_reader
  import rgu_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // oldest closed group
  input  logic                  launch_ready,
  input  logic [2:0]            launch_slot,
  input  logic [NODE_BITS-1:0]  launch_node,
  input  logic [GROUP_BITS-1:0] launch_group,
  input  logic [SIZE_BITS-1:0]  launch_lanes,
  input  logic [DWORD_BITS-1:0] launch_dwords,
  input  logic                  launch_partial,
  input  logic [2*LANES-1:0]    launch_received,
  output logic                  launch_start,
  output logic                  release_valid,
  output logic [2:0]            release_slot,

  // read beat to the bank scheduler
  output logic                  read_valid,
  output logic [BANKS-1:0]      read_banks,
  output logic [BANKS-1:0]      read_used,
  output logic [2:0]            read_slot,
  output logic [2:0]            read_quad,
  output logic [2:0]            read_rotate,

  input  logic [WORD_BITS-1:0]  bank_read_data [BANKS],

  // launch beat to the output buffer
  input  logic [2:0]            buffer_count,
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [NODE_BITS-1:0]  beat_node,
  output logic [GROUP_BITS-1:0] beat_group,
  output logic [SIZE_BITS-1:0]  beat_lanes,
  output logic [DWORD_BITS-1:0] beat_dwords,
  output logic [LANES-1:0]      beat_lane_mask,
  output logic                  beat_partial,

  output logic                  pending
);

  // sequencer
  logic                  active_q;
  logic [2:0]            slot_q;
  logic [2:0]            pair_q;
  logic [2:0]            quad_q;

  // group being read
  logic [NODE_BITS-1:0]  node_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [SIZE_BITS-1:0]  lanes_q;
  logic [DWORD_BITS-1:0] dwords_q;
  logic                  partial_q;
  logic [2*LANES-1:0]    received_q;
  logic [LANES-1:0]      lane_mask_q;

  // bank register stage
  logic                  issued_valid_q;
  logic                  issued_first_q;
  logic                  issued_last_q;
  logic [2:0]            issued_rotate_q;
  logic [7:0]            issued_keep_q;

  // SRAM stage
  logic                  access_valid_q;
  logic                  access_first_q;
  logic                  access_last_q;
  logic [2:0]            access_rotate_q;
  logic [7:0]            access_keep_q;

  logic                  room;
  logic                  issue;
  logic                  start;
  logic                  last;
  logic [2:0]            slot;
  logic [2:0]            pair;
  logic [2:0]            quad;
  logic [2:0]            pair_last;
  logic [2:0]            quad_last;
  logic [2:0]            rotate;
  logic [SIZE_BITS-1:0]  lanes;
  logic [DWORD_BITS-1:0] dwords;
  logic [2*LANES-1:0]    received;
  logic [3:0]            lane_live;
  logic [7:0]            keep;
  logic [3:0]            lane_used;
  logic [2*BANKS-1:0]    spread;
  logic [2*BANKS-1:0]    spread_used;
  logic [LANES-1:0]      start_lane_mask;

  // room for every beat in flight
  assign room = (buffer_count + 3'(issued_valid_q) + 3'(access_valid_q)) < 3'(BUFFER_DEPTH);

  assign issue = room & (active_q | launch_ready);
  assign start = issue & ~active_q;

  // current beat
  assign slot     = active_q ? slot_q : launch_slot;
  assign pair     = active_q ? pair_q : 3'd0;
  assign quad     = active_q ? quad_q : 3'd0;
  assign lanes    = active_q ? lanes_q : launch_lanes;
  assign dwords   = active_q ? dwords_q : launch_dwords;
  assign received = active_q ? received_q : launch_received;

  assign pair_last   = 3'((dwords - DWORD_BITS'(1)) >> 1);
  assign quad_last   = 3'((lanes - SIZE_BITS'(1)) >> 2);
  assign last        = (pair == pair_last) & (quad == quad_last);
  assign rotate      = pair + {quad[0], 2'b00};

  // lanes below the group size, and dwords that read as data; a group has at
  // least 8 lanes, so a first beat reads all four and its banks are known early
  for (genvar j = 0; j < 4; j++) begin : gen_lane
    assign lane_live[j]    = ~active_q | ({1'b0, quad_q, 2'(j)} < lanes_q);
    assign keep[2*j]       = lane_live[j] & ({1'b0, pair, 1'b0} < dwords) & received[{pair[2], quad, 2'(j)}];
    assign keep[2*j + 1]   = lane_live[j] & ({1'b0, pair, 1'b1} < dwords) & received[{pair[2], quad, 2'(j)}];
  end

  // A lane whose two dwords both read as zero is not read. Its bank still
  // counts as taken by the read, so the bank decision does not wait for keep.
  for (genvar j = 0; j < 4; j++) begin : gen_lane_used
    assign lane_used[j] = keep[2*j] | keep[2*j + 1];
  end

  assign spread      = {12'b0, lane_live} << rotate;
  assign spread_used = {12'b0, lane_used} << rotate;

  assign read_valid  = issue;
  assign read_banks  = spread[BANKS-1:0] | spread[2*BANKS-1:BANKS];
  assign read_used   = spread_used[BANKS-1:0] | spread_used[2*BANKS-1:BANKS];
  assign read_slot   = slot;
  assign read_quad   = quad;
  assign read_rotate = rotate;

  assign launch_start  = start;
  assign release_valid = issue & last;
  assign release_slot  = slot;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else if (issue)
      active_q <= ~last;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_q <= slot;
      if (quad == quad_last) begin
        quad_q <= '0;
        pair_q <= pair + 3'd1;
      end else begin
        quad_q <= quad + 3'd1;
        pair_q <= pair;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_mask
    assign start_lane_mask[l] = launch_received[l] | launch_received[LANES + l];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      node_q      <= launch_node;
      group_q     <= launch_group;
      lanes_q     <= launch_lanes;
      dwords_q    <= launch_dwords;
      partial_q   <= launch_partial;
      received_q  <= launch_received;
      lane_mask_q <= start_lane_mask;
    end
  end

  // bank register stage
  always_ff @(posedge clk) begin
    if (rst)
      issued_valid_q <= 1'b0;
    else
      issued_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_first_q  <= start;
      issued_last_q   <= last;
      issued_rotate_q <= rotate;
      issued_keep_q   <= keep;
    end
  end

  // SRAM stage
  always_ff @(posedge clk) begin
    if (rst)
      access_valid_q <= 1'b0;
    else
      access_valid_q <= issued_valid_q;
  end

  always_ff @(posedge clk) begin
    if (issued_valid_q) begin
      access_first_q  <= issued_first_q;
      access_last_q   <= issued_last_q;
      access_rotate_q <= issued_rotate_q;
      access_keep_q   <= issued_keep_q;
    end
  end

  // turned and masked bank outputs
  rgu_slice_rotate u_rotate (
    .bank_data (bank_read_data),
    .rotate    (access_rotate_q),
    .keep      (access_keep_q),
    .data      (beat_data)
  );

  assign beat_valid     = access_valid_q;
  assign beat_first     = access_first_q;
  assign beat_last      = access_last_q;
  // a group has at least two beats, so the group registers change no earlier
  // than the edge that takes its first beat into the output buffer
  assign beat_node      = node_q;
  assign beat_group     = group_q;
  assign beat_lanes     = lanes_q;
  assign beat_dwords    = dwords_q;
  assign beat_lane_mask = lane_mask_q;
  assign beat_partial   = partial_q;

  assign pending = active_q | issued_valid_q | access_valid_q;

endmodule
