// The top of the record gather unit: producer port stages, the router and
// configuration decoder in the south strip, eight slices, and the launch
// arbiter with its port stages in the north strip. Only the port stages,
// the west reset registers and slice relays, the unit gate's enable and the
// scan I/O flops run on the free clock. Everything else, the slices
// included, runs behind the unit gate. The reset pin reaches only the west
// reset registers.
module rgu
  import rgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out,

  // producer port 0
  input  logic                  prd0_valid,
  output logic                  prd0_ready,
  input  logic                  prd0_kind,
  input  logic [NODE_BITS-1:0]  prd0_node,
  input  logic [GROUP_BITS-1:0] prd0_group,
  input  logic [LANE_BITS-1:0]  prd0_lane,
  input  logic                  prd0_half,
  input  logic [BEAT_BITS-1:0]  prd0_data,

  // producer port 1
  input  logic                  prd1_valid,
  output logic                  prd1_ready,
  input  logic                  prd1_kind,
  input  logic [NODE_BITS-1:0]  prd1_node,
  input  logic [GROUP_BITS-1:0] prd1_group,
  input  logic [LANE_BITS-1:0]  prd1_lane,
  input  logic                  prd1_half,
  input  logic [BEAT_BITS-1:0]  prd1_data,

  // launch port 0
  output logic                  lch0_valid,
  input  logic                  lch0_ready,
  output logic                  lch0_first,
  output logic                  lch0_last,
  output logic [BEAT_BITS-1:0]  lch0_data,
  output logic [NODE_BITS-1:0]  lch0_node,
  output logic [GROUP_BITS-1:0] lch0_group,
  output logic [SIZE_BITS-1:0]  lch0_lanes,
  output logic [DWORD_BITS-1:0] lch0_dwords,
  output logic [LANES-1:0]      lch0_lane_mask,
  output logic                  lch0_partial,

  // launch port 1
  output logic                  lch1_valid,
  input  logic                  lch1_ready,
  output logic                  lch1_first,
  output logic                  lch1_last,
  output logic [BEAT_BITS-1:0]  lch1_data,
  output logic [NODE_BITS-1:0]  lch1_node,
  output logic [GROUP_BITS-1:0] lch1_group,
  output logic [SIZE_BITS-1:0]  lch1_lanes,
  output logic [DWORD_BITS-1:0] lch1_dwords,
  output logic [LANES-1:0]      lch1_lane_mask,
  output logic                  lch1_partial
);

  import rgu_top_pkg::*;

  logic                  unit_clock;
  logic                  port_enable;
  logic [1:0]            port_rst_n;
  logic                  ports_open;
  logic                  south_rst_n;
  logic                  north_rst_n;
  logic [SLICES-1:0]     slice_rst_n;
  logic                  activity;

  logic                  port_open;
  producer_beat_t        port_in_beat [2];
  logic                  port_head_valid [2];
  producer_beat_t        port_head_beat [2];
  logic                  router_pop [2];
  logic                  port_pop [2];
  logic [1:0]            port_occupied;
  logic [1:0]            port_record_held;
  logic [1:0]            port_packet_kept;
  logic [1:0]            router_packet_held;
  logic [1:0]            port_packet_stall;
  logic [1:0]            port_turn;
  logic [1:0]            port_claim;
  logic [1:0]            port_turn_hold;

  logic [NODE_BITS-1:0]  lookup_node [2];
  logic [SIZE_BITS-1:0]  lookup_lanes [2];
  logic [DWORD_BITS-1:0] lookup_dwords [2];
  logic [SLICE_BITS-1:0] lookup_slice [2];
  logic [SLICES-1:0]     mask;
  logic                  hold;
  logic                  packet_take;
  logic [NODE_BITS-1:0]  packet_node;
  logic [NODE_BITS-1:0]  flush_node;
  logic [SLICE_BITS-1:0] flush_slice;
  logic [7:0]            packet_opcode;
  logic [SLICES-1:0]     packet_mask;
  logic [SIZE_BITS-1:0]  packet_lanes;
  logic [DWORD_BITS-1:0] packet_dwords;
  logic                  buffers_busy;
  logic                  route_busy;
  logic                  write_transfer;
  logic                  slices_busy;
  logic                  launch_occupied;
  logic                  drain_busy;

  logic [SLICES-1:0]     slice_en;
  logic [SLICES-1:0]     slice_busy;
  logic [SLICES-1:0]     busy_stage;
  logic [4*SLICES-1:0]   slice_scan_in;
  logic [4*SLICES-1:0]   slice_scan_out;
  logic [SLICES-1:0]     wr_valid;
  logic [SLICES-1:0]     wr_ready;
  write_beat_t           wr_beat [SLICES];
  logic [SLICES-1:0]     rd_valid;
  logic [SLICES-1:0]     rd_ready;
  launch_beat_t          rd_beat [SLICES];
  logic                  lch_valid [2];
  logic                  lch_ready [2];
  launch_beat_t          lch_beat [2];

  // reset pipeline and unit clock
  rgu_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .activity         (activity),
    .write_transfer   (write_transfer),
    .unit_clock       (unit_clock),
    .port_enable      (port_enable),
    .port_rst_n       (port_rst_n),
    .ports_open       (ports_open),
    .south_rst_n      (south_rst_n),
    .north_rst_n      (north_rst_n),
    .slice_rst_n      (slice_rst_n)
  );

  assign activity = (port_occupied != '0) | route_busy | buffers_busy | slices_busy | launch_occupied | hold;

  // A mask change also waits for the launch path, so that a node moved to
  // another slice cannot launch a new group ahead of an older one.
  assign drain_busy = buffers_busy | launch_occupied;

  // producer port stages
  assign port_open = ports_open & ~hold;

  assign port_in_beat[0].kind  = prd0_kind;
  assign port_in_beat[0].node  = prd0_node;
  assign port_in_beat[0].group = prd0_group;
  assign port_in_beat[0].lane  = prd0_lane;
  assign port_in_beat[0].half  = prd0_half;
  assign port_in_beat[0].data  = prd0_data;

  assign port_in_beat[1].kind  = prd1_kind;
  assign port_in_beat[1].node  = prd1_node;
  assign port_in_beat[1].group = prd1_group;
  assign port_in_beat[1].lane  = prd1_lane;
  assign port_in_beat[1].half  = prd1_half;
  assign port_in_beat[1].data  = prd1_data;

  // A pop is only allowed at an edge that also clocks the router.
  assign port_pop[0] = router_pop[0] & port_enable;
  assign port_pop[1] = router_pop[1] & port_enable;

  // a packet of the other port in its stage or route register
  assign port_packet_stall[0] = port_packet_kept[1] | router_packet_held[1];
  assign port_packet_stall[1] = port_packet_kept[0] | router_packet_held[0];

  rgu_producer_port #(
    .YIELD (1'b0)
  ) u_producer_0 (
    .clk          (clk),
    .west_rst_n   (port_rst_n[0]),
    .scan_en      (scan_en),
    .open         (port_open),
    .packet_stall (port_packet_stall[0]),
    .other_turn   (port_turn[1]),
    .other_claim  (port_claim[1]),
    .other_hold   (port_turn_hold[1]),
    .turn         (port_turn[0]),
    .claim        (port_claim[0]),
    .turn_hold    (port_turn_hold[0]),
    .in_valid     (prd0_valid),
    .in_ready     (prd0_ready),
    .in_beat      (port_in_beat[0]),
    .head_valid   (port_head_valid[0]),
    .head_beat    (port_head_beat[0]),
    .pop          (port_pop[0]),
    .occupied     (port_occupied[0]),
    .record_held  (port_record_held[0]),
    .packet_kept  (port_packet_kept[0])
  );

  rgu_producer_port #(
    .YIELD (1'b1)
  ) u_producer_1 (
    .clk          (clk),
    .west_rst_n   (port_rst_n[1]),
    .scan_en      (scan_en),
    .open         (port_open),
    .packet_stall (port_packet_stall[1]),
    .other_turn   (port_turn[0]),
    .other_claim  (port_claim[0]),
    .other_hold   (port_turn_hold[0]),
    .turn         (port_turn[1]),
    .claim        (port_claim[1]),
    .turn_hold    (port_turn_hold[1]),
    .in_valid     (prd1_valid),
    .in_ready     (prd1_ready),
    .in_beat      (port_in_beat[1]),
    .head_valid   (port_head_valid[1]),
    .head_beat    (port_head_beat[1]),
    .pop          (port_pop[1]),
    .occupied     (port_occupied[1]),
    .record_held  (port_record_held[1]),
    .packet_kept  (port_packet_kept[1])
  );

  // configuration decoder
  rgu_config u_config (
    .clk           (unit_clock),
    .rst_n         (south_rst_n),
    .lookup_node   (lookup_node),
    .lookup_lanes  (lookup_lanes),
    .lookup_dwords (lookup_dwords),
    .lookup_slice  (lookup_slice),
    .flush_node    (flush_node),
    .flush_slice   (flush_slice),
    .packet_take   (packet_take),
    .packet_node   (packet_node),
    .packet_opcode (packet_opcode),
    .packet_mask   (packet_mask),
    .packet_lanes  (packet_lanes),
    .packet_dwords (packet_dwords),
    .buffers_busy  (drain_busy),
    .slice_busy    (busy_stage),
    .slices_busy   (slices_busy),
    .mask          (mask),
    .slice_en      (slice_en),
    .hold          (hold)
  );

  // router
  rgu_router u_router (
    .clk            (unit_clock),
    .rst_n          (south_rst_n),
    .head_valid     (port_head_valid),
    .record_held    (port_record_held),
    .head_beat      (port_head_beat),
    .pop            (router_pop),
    .packet_held    (router_packet_held),
    .lookup_node    (lookup_node),
    .lookup_lanes   (lookup_lanes),
    .lookup_dwords  (lookup_dwords),
    .lookup_slice   (lookup_slice),
    .mask           (mask),
    .hold           (hold),
    .flush_node     (flush_node),
    .flush_slice    (flush_slice),
    .packet_take    (packet_take),
    .packet_node    (packet_node),
    .packet_opcode  (packet_opcode),
    .packet_mask    (packet_mask),
    .packet_lanes   (packet_lanes),
    .packet_dwords  (packet_dwords),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_beat        (wr_beat),
    .buffers_busy   (buffers_busy),
    .route_busy     (route_busy),
    .write_transfer (write_transfer)
  );

  // Busy registers beside the slices. The decoder allows for this edge in its
  // drain wait, and the unit gate's write tail in its length.
  always_ff @(posedge unit_clock) begin
    busy_stage <= slice_busy;
  end

  // slices
  rgu_slice u_slice_0 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3:0]),
    .scan_out     (slice_scan_out[3:0]),
    .slice_en     (slice_en[0]),
    .busy         (slice_busy[0]),
    .wr_valid     (wr_valid[0]),
    .wr_ready     (wr_ready[0]),
    .wr_flush     (wr_beat[0].flush),
    .wr_flush_all (wr_beat[0].flush_all),
    .wr_node      (wr_beat[0].node),
    .wr_group     (wr_beat[0].group),
    .wr_lane      (wr_beat[0].lane),
    .wr_half      (wr_beat[0].half),
    .wr_lanes     (wr_beat[0].lanes),
    .wr_dwords    (wr_beat[0].dwords),
    .wr_data      (wr_beat[0].data),
    .rd_valid     (rd_valid[0]),
    .rd_ready     (rd_ready[0]),
    .rd_first     (rd_beat[0].first),
    .rd_last      (rd_beat[0].last),
    .rd_data      (rd_beat[0].data),
    .rd_node      (rd_beat[0].node),
    .rd_group     (rd_beat[0].group),
    .rd_lanes     (rd_beat[0].lanes),
    .rd_dwords    (rd_beat[0].dwords),
    .rd_lane_mask (rd_beat[0].lane_mask),
    .rd_partial   (rd_beat[0].partial)
  );

  rgu_slice u_slice_1 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7:4]),
    .scan_out     (slice_scan_out[7:4]),
    .slice_en     (slice_en[1]),
    .busy         (slice_busy[1]),
    .wr_valid     (wr_valid[1]),
    .wr_ready     (wr_ready[1]),
    .wr_flush     (wr_beat[1].flush),
    .wr_flush_all (wr_beat[1].flush_all),
    .wr_node      (wr_beat[1].node),
    .wr_group     (wr_beat[1].group),
    .wr_lane      (wr_beat[1].lane),
    .wr_half      (wr_beat[1].half),
    .wr_lanes     (wr_beat[1].lanes),
    .wr_dwords    (wr_beat[1].dwords),
    .wr_data      (wr_beat[1].data),
    .rd_valid     (rd_valid[1]),
    .rd_ready     (rd_ready[1]),
    .rd_first     (rd_beat[1].first),
    .rd_last      (rd_beat[1].last),
    .rd_data      (rd_beat[1].data),
    .rd_node      (rd_beat[1].node),
    .rd_group     (rd_beat[1].group),
    .rd_lanes     (rd_beat[1].lanes),
    .rd_dwords    (rd_beat[1].dwords),
    .rd_lane_mask (rd_beat[1].lane_mask),
    .rd_partial   (rd_beat[1].partial)
  );

  rgu_slice u_slice_2 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[11:8]),
    .scan_out     (slice_scan_out[11:8]),
    .slice_en     (slice_en[2]),
    .busy         (slice_busy[2]),
    .wr_valid     (wr_valid[2]),
    .wr_ready     (wr_ready[2]),
    .wr_flush     (wr_beat[2].flush),
    .wr_flush_all (wr_beat[2].flush_all),
    .wr_node      (wr_beat[2].node),
    .wr_group     (wr_beat[2].group),
    .wr_lane      (wr_beat[2].lane),
    .wr_half      (wr_beat[2].half),
    .wr_lanes     (wr_beat[2].lanes),
    .wr_dwords    (wr_beat[2].dwords),
    .wr_data      (wr_beat[2].data),
    .rd_valid     (rd_valid[2]),
    .rd_ready     (rd_ready[2]),
    .rd_first     (rd_beat[2].first),
    .rd_last      (rd_beat[2].last),
    .rd_data      (rd_beat[2].data),
    .rd_node      (rd_beat[2].node),
    .rd_group     (rd_beat[2].group),
    .rd_lanes     (rd_beat[2].lanes),
    .rd_dwords    (rd_beat[2].dwords),
    .rd_lane_mask (rd_beat[2].lane_mask),
    .rd_partial   (rd_beat[2].partial)
  );

  rgu_slice u_slice_3 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[15:12]),
    .scan_out     (slice_scan_out[15:12]),
    .slice_en     (slice_en[3]),
    .busy         (slice_busy[3]),
    .wr_valid     (wr_valid[3]),
    .wr_ready     (wr_ready[3]),
    .wr_flush     (wr_beat[3].flush),
    .wr_flush_all (wr_beat[3].flush_all),
    .wr_node      (wr_beat[3].node),
    .wr_group     (wr_beat[3].group),
    .wr_lane      (wr_beat[3].lane),
    .wr_half      (wr_beat[3].half),
    .wr_lanes     (wr_beat[3].lanes),
    .wr_dwords    (wr_beat[3].dwords),
    .wr_data      (wr_beat[3].data),
    .rd_valid     (rd_valid[3]),
    .rd_ready     (rd_ready[3]),
    .rd_first     (rd_beat[3].first),
    .rd_last      (rd_beat[3].last),
    .rd_data      (rd_beat[3].data),
    .rd_node      (rd_beat[3].node),
    .rd_group     (rd_beat[3].group),
    .rd_lanes     (rd_beat[3].lanes),
    .rd_dwords    (rd_beat[3].dwords),
    .rd_lane_mask (rd_beat[3].lane_mask),
    .rd_partial   (rd_beat[3].partial)
  );

  rgu_slice u_slice_4 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[19:16]),
    .scan_out     (slice_scan_out[19:16]),
    .slice_en     (slice_en[4]),
    .busy         (slice_busy[4]),
    .wr_valid     (wr_valid[4]),
    .wr_ready     (wr_ready[4]),
    .wr_flush     (wr_beat[4].flush),
    .wr_flush_all (wr_beat[4].flush_all),
    .wr_node      (wr_beat[4].node),
    .wr_group     (wr_beat[4].group),
    .wr_lane      (wr_beat[4].lane),
    .wr_half      (wr_beat[4].half),
    .wr_lanes     (wr_beat[4].lanes),
    .wr_dwords    (wr_beat[4].dwords),
    .wr_data      (wr_beat[4].data),
    .rd_valid     (rd_valid[4]),
    .rd_ready     (rd_ready[4]),
    .rd_first     (rd_beat[4].first),
    .rd_last      (rd_beat[4].last),
    .rd_data      (rd_beat[4].data),
    .rd_node      (rd_beat[4].node),
    .rd_group     (rd_beat[4].group),
    .rd_lanes     (rd_beat[4].lanes),
    .rd_dwords    (rd_beat[4].dwords),
    .rd_lane_mask (rd_beat[4].lane_mask),
    .rd_partial   (rd_beat[4].partial)
  );

  rgu_slice u_slice_5 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[23:20]),
    .scan_out     (slice_scan_out[23:20]),
    .slice_en     (slice_en[5]),
    .busy         (slice_busy[5]),
    .wr_valid     (wr_valid[5]),
    .wr_ready     (wr_ready[5]),
    .wr_flush     (wr_beat[5].flush),
    .wr_flush_all (wr_beat[5].flush_all),
    .wr_node      (wr_beat[5].node),
    .wr_group     (wr_beat[5].group),
    .wr_lane      (wr_beat[5].lane),
    .wr_half      (wr_beat[5].half),
    .wr_lanes     (wr_beat[5].lanes),
    .wr_dwords    (wr_beat[5].dwords),
    .wr_data      (wr_beat[5].data),
    .rd_valid     (rd_valid[5]),
    .rd_ready     (rd_ready[5]),
    .rd_first     (rd_beat[5].first),
    .rd_last      (rd_beat[5].last),
    .rd_data      (rd_beat[5].data),
    .rd_node      (rd_beat[5].node),
    .rd_group     (rd_beat[5].group),
    .rd_lanes     (rd_beat[5].lanes),
    .rd_dwords    (rd_beat[5].dwords),
    .rd_lane_mask (rd_beat[5].lane_mask),
    .rd_partial   (rd_beat[5].partial)
  );

  rgu_slice u_slice_6 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[27:24]),
    .scan_out     (slice_scan_out[27:24]),
    .slice_en     (slice_en[6]),
    .busy         (slice_busy[6]),
    .wr_valid     (wr_valid[6]),
    .wr_ready     (wr_ready[6]),
    .wr_flush     (wr_beat[6].flush),
    .wr_flush_all (wr_beat[6].flush_all),
    .wr_node      (wr_beat[6].node),
    .wr_group     (wr_beat[6].group),
    .wr_lane      (wr_beat[6].lane),
    .wr_half      (wr_beat[6].half),
    .wr_lanes     (wr_beat[6].lanes),
    .wr_dwords    (wr_beat[6].dwords),
    .wr_data      (wr_beat[6].data),
    .rd_valid     (rd_valid[6]),
    .rd_ready     (rd_ready[6]),
    .rd_first     (rd_beat[6].first),
    .rd_last      (rd_beat[6].last),
    .rd_data      (rd_beat[6].data),
    .rd_node      (rd_beat[6].node),
    .rd_group     (rd_beat[6].group),
    .rd_lanes     (rd_beat[6].lanes),
    .rd_dwords    (rd_beat[6].dwords),
    .rd_lane_mask (rd_beat[6].lane_mask),
    .rd_partial   (rd_beat[6].partial)
  );

  rgu_slice u_slice_7 (
    .clk          (unit_clock),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[31:28]),
    .scan_out     (slice_scan_out[31:28]),
    .slice_en     (slice_en[7]),
    .busy         (slice_busy[7]),
    .wr_valid     (wr_valid[7]),
    .wr_ready     (wr_ready[7]),
    .wr_flush     (wr_beat[7].flush),
    .wr_flush_all (wr_beat[7].flush_all),
    .wr_node      (wr_beat[7].node),
    .wr_group     (wr_beat[7].group),
    .wr_lane      (wr_beat[7].lane),
    .wr_half      (wr_beat[7].half),
    .wr_lanes     (wr_beat[7].lanes),
    .wr_dwords    (wr_beat[7].dwords),
    .wr_data      (wr_beat[7].data),
    .rd_valid     (rd_valid[7]),
    .rd_ready     (rd_ready[7]),
    .rd_first     (rd_beat[7].first),
    .rd_last      (rd_beat[7].last),
    .rd_data      (rd_beat[7].data),
    .rd_node      (rd_beat[7].node),
    .rd_group     (rd_beat[7].group),
    .rd_lanes     (rd_beat[7].lanes),
    .rd_dwords    (rd_beat[7].dwords),
    .rd_lane_mask (rd_beat[7].lane_mask),
    .rd_partial   (rd_beat[7].partial)
  );

  // launch arbiter and launch port stages
  rgu_launch_arbiter u_launch (
    .clk        (unit_clock),
    .rst_n      (north_rst_n),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_beat    (rd_beat),
    .lch_valid  (lch_valid),
    .lch_ready  (lch_ready),
    .lch_beat   (lch_beat),
    .occupied   (launch_occupied)
  );

  assign lch_ready[0] = lch0_ready;
  assign lch_ready[1] = lch1_ready;

  // First and last are qualified by valid, so that they are known from
  // reset on although the launch registers' data carry no reset.
  assign lch0_valid     = lch_valid[0];
  assign lch0_first     = lch_valid[0] & lch_beat[0].first;
  assign lch0_last      = lch_valid[0] & lch_beat[0].last;
  assign lch0_data      = lch_beat[0].data;
  assign lch0_node      = lch_beat[0].node;
  assign lch0_group     = lch_beat[0].group;
  assign lch0_lanes     = lch_beat[0].lanes;
  assign lch0_dwords    = lch_beat[0].dwords;
  assign lch0_lane_mask = lch_beat[0].lane_mask;
  assign lch0_partial   = lch_beat[0].partial;

  assign lch1_valid     = lch_valid[1];
  assign lch1_first     = lch_valid[1] & lch_beat[1].first;
  assign lch1_last      = lch_valid[1] & lch_beat[1].last;
  assign lch1_data      = lch_beat[1].data;
  assign lch1_node      = lch_beat[1].node;
  assign lch1_group     = lch_beat[1].group;
  assign lch1_lanes     = lch_beat[1].lanes;
  assign lch1_dwords    = lch_beat[1].dwords;
  assign lch1_lane_mask = lch_beat[1].lane_mask;
  assign lch1_partial   = lch_beat[1].partial;

  // slice chains through the scan I/O flops; the flow stitches the top's own chains
  rgu_scan_io u_scan_io (
    .clk            (clk),
    .scan_in        (scan_in[31:0]),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out),
    .scan_out       (scan_out[31:0])
  );

  assign scan_out[35:32] = '0;

endmodule
