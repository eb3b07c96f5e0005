// Group tracker of the slice. It works on the head of the input register: it
// matches {node, group} against the open slots, opens a group in the lowest
// free slot, marks the beat's lane and half received and closes a group at its
// completing beat, at a flush or at an eviction, in beat order. A beat outside
// its size is dropped here: the open group's size for a beat that joins one,
// the node's size carried with the beat for one that would open a group.
// Closed slots wait in closing order, and the head of that order is offered to
// the read sequencer once no beat or queued word of it is left in the scheduler.
module rgu_slice_tracker
  import rgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // head of the input register
  input  logic                  head_valid,
  input  logic                  head_flush,
  input  logic                  head_flush_all,
  input  logic [NODE_BITS-1:0]  head_node,
  input  logic [GROUP_BITS-1:0] head_group,
  input  logic [LANE_BITS-1:0]  head_lane,
  input  logic                  head_half,
  input  logic [SIZE_BITS-1:0]  head_lanes,
  input  logic [DWORD_BITS-1:0] head_dwords,
  input  logic [BEAT_BITS-1:0]  head_data,
  output logic                  head_take,

  // tags of both input entries; head_select names the head
  input  logic [NODE_BITS-1:0]  entry_node  [2],
  input  logic [GROUP_BITS-1:0] entry_group [2],
  input  logic                  head_select,

  // beat to the scheduler stage
  output logic                  beat_valid,
  input  logic                  beat_accept,
  output logic [2:0]            beat_slot,
  output logic [LANE_BITS-1:0]  beat_lane,
  output logic                  beat_half,
  output logic [BANKS-1:0]      beat_banks,
  output logic [BEAT_BITS-1:0]  beat_words,
  input  logic [SLOTS-1:0]      slot_pending_next,

  // oldest closed group to the read sequencer
  output logic                  launch_ready,
  output logic [2:0]            launch_slot,
  output logic [NODE_BITS-1:0]  launch_node,
  output logic [GROUP_BITS-1:0] launch_group,
  output logic [SIZE_BITS-1:0]  launch_lanes,
  output logic [DWORD_BITS-1:0] launch_dwords,
  output logic                  launch_partial,
  output logic [2*LANES-1:0]    launch_received,
  input  logic                  launch_start,
  input  logic                  release_valid,
  input  logic [2:0]            release_slot,

  output logic                  slots_used,
  output logic                  slots_queued
);

  localparam int MASK_BITS = 2 * LANES;
  localparam int PAIRS     = SLOTS * (SLOTS - 1) / 2;

  // position of slot pair (i, j), i < j, in the order vectors
  function automatic int pair_index(int i, int j);
    return i * (2 * SLOTS - i - 1) / 2 + j - i - 1;
  endfunction

  // received bits that a full group needs, bit 32 half + lane
  function automatic logic [MASK_BITS-1:0] needed(logic [SIZE_BITS-1:0] lanes, logic [DWORD_BITS-1:0] dwords);
    logic [MASK_BITS-1:0] mask;
    for (int l = 0; l < LANES; l++) begin
      mask[l]         = SIZE_BITS'(l) < lanes;
      mask[LANES + l] = (SIZE_BITS'(l) < lanes) & (dwords > DWORD_BITS'(8));
    end
    return mask;
  endfunction

  // the member that comes before every other member in an order vector
  function automatic logic [SLOTS-1:0] first_of(logic [SLOTS-1:0] members, logic [PAIRS-1:0] order);
    logic [SLOTS-1:0] leader;
    for (int s = 0; s < SLOTS; s++) begin
      leader[s] = members[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t < s)
          leader[s] &= ~members[t] | ~order[pair_index(t, s)];
        if (t > s)
          leader[s] &= ~members[t] | order[pair_index(s, t)];
      end
    end
    return leader;
  endfunction

  function automatic logic [2:0] encode(logic [SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++)
      index |= onehot[s] ? 3'(s) : 3'd0;
    return index;
  endfunction

  // slot state
  logic [SLOTS-1:0] used_q;
  logic [SLOTS-1:0] open_q;
  logic [SLOTS-1:0] queued_q;
  logic [SLOTS-1:0] partial_q;
  logic [SLOTS-1:0] launchable_q;
  logic [SLOTS-1:0] gate_q;
  logic [PAIRS-1:0] opened_before_q;
  logic [PAIRS-1:0] closed_before_q;

  // slot fields, read side
  logic [NODE_BITS-1:0]  slot_node     [SLOTS];
  logic [GROUP_BITS-1:0] slot_group    [SLOTS];
  logic [SIZE_BITS-1:0]  slot_lanes    [SLOTS];
  logic [DWORD_BITS-1:0] slot_dwords   [SLOTS];
  logic [MASK_BITS-1:0]  slot_received [SLOTS];

  logic                 record;
  logic                 step;
  logic                 hit;
  logic                 free_any;
  logic                 all_open;
  logic                 full_at_open;
  logic                 full_now;
  logic                 evict;
  logic                 outside;
  logic                 outside_node;
  logic                 opens;
  logic [SLOTS-1:0]     node_match;
  logic [SLOTS-1:0]     match;
  logic [SLOTS-1:0]     alloc;
  logic [SLOTS-1:0]     oldest;
  logic [SLOTS-1:0]     target;
  logic [SLOTS-1:0]     full_if_hit;
  logic [SLOTS-1:0]     outside_if_hit;
  logic [SLOTS-1:0]     opened;
  logic [SLOTS-1:0]     closed;
  logic [SLOTS-1:0]     closed_full;
  logic [SLOTS-1:0]     started;
  logic [SLOTS-1:0]     released;
  logic [SLOTS-1:0]     head_q;
  logic [SLOTS-1:0]     head_second;
  logic [SLOTS-1:0]     head_closed;
  logic [SLOTS-1:0]     head_next;
  logic [SLOTS-1:0]     used_next;
  logic [SLOTS-1:0]     open_next;
  logic [SLOTS-1:0]     queued_next;
  logic [SLOTS-1:0]     alloc_second;
  logic [MASK_BITS-1:0] beat_bit;
  logic [DWORD_BITS-1:0] target_dwords;

  // match and allocation
  assign record = head_valid & ~head_flush;
  assign step   = head_valid & beat_accept;

  // both entries are compared, so the head pointer only picks the result
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] node_equal;
      logic [1:0] tag_equal;
      for (int e = 0; e < 2; e++) begin
        node_equal[e] = slot_node[s] == entry_node[e];
        tag_equal[e]  = node_equal[e] & (slot_group[s] == entry_group[e]);
      end
      node_match[s] = node_equal[head_select];
      match[s]      = open_q[s] & tag_equal[head_select];
    end
  end

  assign hit      = |match;
  assign free_any = ~&used_q;
  assign all_open = &open_q;

  always_comb begin
    alloc = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!used_q[s])
        alloc = SLOTS'(1) << s;
  end

  always_comb begin
    alloc_second = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!used_q[s] && !alloc[s])
        alloc_second = SLOTS'(1) << s;
  end

  // oldest open group, for eviction
  assign oldest = first_of(open_q, opened_before_q);

  // completion test
  assign beat_bit = MASK_BITS'(1) << {head_half, head_lane};

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      full_if_hit[s] = ~|(needed(slot_lanes[s], slot_dwords[s]) & ~(slot_received[s] | beat_bit));
  end

  // size tests
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      outside_if_hit[s] = (SIZE_BITS'(head_lane) >= slot_lanes[s]) | (head_half & (slot_dwords[s] <= DWORD_BITS'(8)));
  end

  assign outside_node = (SIZE_BITS'(head_lane) >= head_lanes) | (head_half & (head_dwords <= DWORD_BITS'(8)));
  assign outside      = hit ? |(match & outside_if_hit) : outside_node;
  assign opens        = record & ~hit & ~outside_node;

  assign full_at_open = ~|(needed(head_lanes, head_dwords) & ~beat_bit);
  assign full_now     = hit ? |(match & full_if_hit) : full_at_open;
  assign target       = hit ? match : alloc;

  // Head actions. A beat dropped against the node's size is taken at once: it
  // opens no slot, evicts nothing and waits for none.
  assign head_take  = step & (head_flush | hit | free_any | (record & outside_node));
  assign beat_valid = record & ~outside & (hit | free_any);
  assign evict      = step & opens & ~free_any & all_open;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      opened[s]      = step & opens & alloc[s];
      closed_full[s] = step & record & ~outside & target[s] & full_now;
      closed[s]      = (step & head_flush & open_q[s] & (head_flush_all | node_match[s]))
                     | closed_full[s]
                     | (evict & oldest[s]);
    end
  end

  // oldest closed group, kept in a register: after a start it is the next in
  // closing order, and with none left it is the first of this cycle's closes
  assign head_second = first_of(queued_q & ~head_q, closed_before_q);
  assign head_closed = first_of(closed, opened_before_q);

  always_comb begin
    if (|queued_q && !launch_start)
      head_next = head_q;
    else if (launch_start && |(queued_q & ~head_q))
      head_next = head_second;
    else
      head_next = head_closed;
  end

  assign started  = launch_start ? head_q : '0;
  assign released = release_valid ? SLOTS'(1) << release_slot : '0;

  // next state
  assign used_next   = (used_q & ~released) | opened;
  assign open_next   = (open_q | opened) & ~closed;
  assign queued_next = (queued_q & ~started) | closed;

  // A slot gate opens for every slot that can be written in the next cycle: an
  // open slot, or the lowest free one after an open or a release. This keeps
  // the late accept out of the gate enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      used_q       <= '0;
      open_q       <= '0;
      queued_q     <= '0;
      partial_q    <= '0;
      launchable_q <= '0;
      head_q       <= '0;
      gate_q       <= '1;
    end else begin
      used_q       <= used_next;
      open_q       <= open_next;
      queued_q     <= queued_next;
      partial_q    <= (partial_q & ~closed) | (closed & ~closed_full);
      launchable_q <= queued_next & ~slot_pending_next;
      head_q       <= head_next;
      gate_q       <= open_q | alloc | alloc_second | released;
    end
  end

  // opening and closing order
  for (genvar i = 0; i < SLOTS; i++) begin : gen_order_row
    for (genvar j = i + 1; j < SLOTS; j++) begin : gen_order_column
      localparam int P = pair_index(i, j);

      always_ff @(posedge clk) begin
        if (opened[j])
          opened_before_q[P] <= 1'b1;
        else if (opened[i])
          opened_before_q[P] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (closed[i] & closed[j])
          closed_before_q[P] <= opened_before_q[P];
        else if (closed[j])
          closed_before_q[P] <= 1'b1;
        else if (closed[i])
          closed_before_q[P] <= 1'b0;
      end
    end
  end

  // slot fields, each slot on its own gated clock
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                  slot_clk;
    logic [NODE_BITS-1:0]  node_q;
    logic [GROUP_BITS-1:0] group_q;
    logic [SIZE_BITS-1:0]  lanes_q;
    logic [DWORD_BITS-1:0] dwords_q;
    logic [MASK_BITS-1:0]  received_q;

    rgu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (gate_q[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (opened[s]) begin
        node_q   <= head_node;
        group_q  <= head_group;
        lanes_q  <= head_lanes;
        dwords_q <= head_dwords;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (opened[s])
        received_q <= beat_bit;
      else if (step & record & ~outside & match[s])
        received_q <= received_q | beat_bit;
    end

    assign slot_node[s]     = node_q;
    assign slot_group[s]    = group_q;
    assign slot_lanes[s]    = lanes_q;
    assign slot_dwords[s]   = dwords_q;
    assign slot_received[s] = received_q;
  end

  // write path
  always_comb begin
    target_dwords = head_dwords;
    for (int s = 0; s < SLOTS; s++)
      if (match[s])
        target_dwords = slot_dwords[s];
  end

  rgu_slice_write u_write (
    .lane   (head_lane[2:0]),
    .half   (head_half),
    .dwords (target_dwords),
    .data   (head_data),
    .banks  (beat_banks),
    .words  (beat_words)
  );

  assign beat_slot = encode(target);
  assign beat_lane = head_lane;
  assign beat_half = head_half;

  // head of the closing order
  always_comb begin
    launch_node     = '0;
    launch_group    = '0;
    launch_lanes    = '0;
    launch_dwords   = '0;
    launch_received = '0;
    for (int s = 0; s < SLOTS; s++) begin
      launch_node     |= head_q[s] ? slot_node[s] : '0;
      launch_group    |= head_q[s] ? slot_group[s] : '0;
      launch_lanes    |= head_q[s] ? slot_lanes[s] : '0;
      launch_dwords   |= head_q[s] ? slot_dwords[s] : '0;
      launch_received |= head_q[s] ? slot_received[s] : '0;
    end
  end

  assign launch_ready   = |(head_q & launchable_q);
  assign launch_slot    = encode(head_q);
  assign launch_partial = |(head_q & partial_q);

  assign slots_used   = |used_q;
  assign slots_queued = |queued_q;

endmodule
