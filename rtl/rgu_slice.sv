// One slice of the record gather unit: it sorts write beats into eight group
// slots held in eight SRAM banks and launches each closed group in lane order.
// The clock passes a slice gate, open while slice_en is high and the slice has
// work, and inside it a gate per SRAM bank and per tracker slot. The reset
// register, the slice gate's enable and the input register run on the clock
// as it enters the slice, so that a beat is taken while the slice gate is
// closed and the gate opens at the edge that takes it.
module rgu_slice
  import rgu_pkg::*;
#(
  parameter int DEFER_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // control
  input  logic                  slice_en,
  output logic                  busy,

  // write beats from the router
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic                  wr_flush,
  input  logic                  wr_flush_all,
  input  logic [NODE_BITS-1:0]  wr_node,
  input  logic [GROUP_BITS-1:0] wr_group,
  input  logic [LANE_BITS-1:0]  wr_lane,
  input  logic                  wr_half,
  input  logic [SIZE_BITS-1:0]  wr_lanes,
  input  logic [DWORD_BITS-1:0] wr_dwords,
  input  logic [BEAT_BITS-1:0]  wr_data,

  // launch beats to the launch arbiter
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_first,
  output logic                  rd_last,
  output logic [BEAT_BITS-1:0]  rd_data,
  output logic [NODE_BITS-1:0]  rd_node,
  output logic [GROUP_BITS-1:0] rd_group,
  output logic [SIZE_BITS-1:0]  rd_lanes,
  output logic [DWORD_BITS-1:0] rd_dwords,
  output logic [LANES-1:0]      rd_lane_mask,
  output logic                  rd_partial
);

  localparam int BUFFER_DEPTH = 4;
  localparam int KEY_BITS     = NODE_BITS + GROUP_BITS;
  localparam int WRITE_BITS   = 2 + NODE_BITS + GROUP_BITS + LANE_BITS + 1 + SIZE_BITS + DWORD_BITS + BEAT_BITS;

  logic       rst_q;
  logic       slice_gate_q;
  logic       slice_clk;
  logic       busy_q;
  logic       active;
  logic [1:0] active_tail_q;

  // reset and slice gate, on the slice's input clock
  // The gate is open in every cycle after one in which the slice has work (a beat
  // taken or held by the input register, a beat or word in the scheduler, a group
  // waiting to launch, a read in flight or a beat in the output buffer) and for
  // two cycles more, so that the registers that follow the last change (busy, the
  // launch head and the slot gate enables) settle before the clock stops.
  always_ff @(posedge clk) begin
    rst_q        <= ~rst_n;
    slice_gate_q <= ~rst_n | (slice_en & (active | (|active_tail_q)));
    if (rst_q)
      active_tail_q <= '0;
    else
      active_tail_q <= {active_tail_q[0], active};
  end

  rgu_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_gate_q),
    .test_enable (scan_en),
    .gclk        (slice_clk)
  );

  // input register, on the slice's input clock; wr_ready and rd_valid also look
  // at the rst_n pin, so they drop at the first edge of a reset, one edge before
  // the reset register acts
  logic                  head_valid;
  logic                  head_take;
  logic [WRITE_BITS-1:0] head_beat;
  logic                  head_flush;
  logic                  head_flush_all;
  logic [NODE_BITS-1:0]  head_node;
  logic [GROUP_BITS-1:0] head_group;
  logic [LANE_BITS-1:0]  head_lane;
  logic                  head_half;
  logic [SIZE_BITS-1:0]  head_lanes;
  logic [DWORD_BITS-1:0] head_dwords;
  logic [BEAT_BITS-1:0]  head_data;
  logic [KEY_BITS-1:0]   entry_key [2];
  logic                  head_select;
  logic [NODE_BITS-1:0]  entry_node  [2];
  logic [GROUP_BITS-1:0] entry_group [2];

  rgu_slice_input #(
    .WIDTH    (WRITE_BITS),
    .KEY_BITS (KEY_BITS)
  ) u_input (
    .clk         (clk),
    .rst         (rst_q),
    .open        (slice_en & rst_n),
    .in_valid    (wr_valid),
    .in_ready    (wr_ready),
    .in_beat     ({wr_node, wr_group, wr_flush, wr_flush_all, wr_lane, wr_half, wr_lanes, wr_dwords, wr_data}),
    .head_valid  (head_valid),
    .head_take   (head_take),
    .head_beat   (head_beat),
    .entry_key   (entry_key),
    .head_select (head_select)
  );

  assign {head_node, head_group, head_flush, head_flush_all, head_lane, head_half, head_lanes, head_dwords, head_data} = head_beat;

  for (genvar e = 0; e < 2; e++) begin : gen_entry_tag
    assign {entry_node[e], entry_group[e]} = entry_key[e];
  end

  // tracker
  logic                  beat_valid;
  logic                  beat_accept;
  logic [2:0]            beat_slot;
  logic [LANE_BITS-1:0]  beat_lane;
  logic                  beat_half;
  logic [BANKS-1:0]      beat_banks;
  logic [BEAT_BITS-1:0]  beat_words;
  logic [SLOTS-1:0]      slot_pending_next;
  logic                  launch_ready;
  logic [2:0]            launch_slot;
  logic [NODE_BITS-1:0]  launch_node;
  logic [GROUP_BITS-1:0] launch_group;
  logic [SIZE_BITS-1:0]  launch_lanes;
  logic [DWORD_BITS-1:0] launch_dwords;
  logic                  launch_partial;
  logic [2*LANES-1:0]    launch_received;
  logic                  launch_start;
  logic                  release_valid;
  logic [2:0]            release_slot;
  logic                  slots_used;
  logic                  slots_queued;

  rgu_slice_tracker u_tracker (
    .clk               (slice_clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_flush        (head_flush),
    .head_flush_all    (head_flush_all),
    .head_node         (head_node),
    .head_group        (head_group),
    .head_lane         (head_lane),
    .head_half         (head_half),
    .head_lanes        (head_lanes),
    .head_dwords       (head_dwords),
    .head_data         (head_data),
    .head_take         (head_take),
    .entry_node        (entry_node),
    .entry_group       (entry_group),
    .head_select       (head_select),
    .beat_valid        (beat_valid),
    .beat_accept       (beat_accept),
    .beat_slot         (beat_slot),
    .beat_lane         (beat_lane),
    .beat_half         (beat_half),
    .beat_banks        (beat_banks),
    .beat_words        (beat_words),
    .slot_pending_next (slot_pending_next),
    .launch_ready      (launch_ready),
    .launch_slot       (launch_slot),
    .launch_node       (launch_node),
    .launch_group      (launch_group),
    .launch_lanes      (launch_lanes),
    .launch_dwords     (launch_dwords),
    .launch_partial    (launch_partial),
    .launch_received   (launch_received),
    .launch_start      (launch_start),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .slots_used        (slots_used),
    .slots_queued      (slots_queued)
  );

  // bank scheduler
  logic                 read_valid;
  logic [BANKS-1:0]     read_banks;
  logic [BANKS-1:0]     read_used;
  logic [2:0]           read_slot;
  logic [2:0]           read_quad;
  logic [2:0]           read_rotate;
  logic [BANKS-1:0]     bank_gate;
  logic [BANKS-1:0]     bank_enable;
  logic [BANKS-1:0]     bank_write;
  logic [7:0]           bank_address    [BANKS];
  logic [WORD_BITS-1:0] bank_write_data [BANKS];
  logic [WORD_BITS-1:0] bank_read_data  [BANKS];
  logic                 scheduler_pending;

  rgu_slice_scheduler #(
    .DEFER_DEPTH (DEFER_DEPTH)
  ) u_scheduler (
    .clk               (slice_clk),
    .rst               (rst_q),
    .beat_valid        (beat_valid),
    .beat_accept       (beat_accept),
    .beat_slot         (beat_slot),
    .beat_lane         (beat_lane),
    .beat_half         (beat_half),
    .beat_banks        (beat_banks),
    .beat_words        (beat_words),
    .slot_pending_next (slot_pending_next),
    .read_valid        (read_valid),
    .read_banks        (read_banks),
    .read_used         (read_used),
    .read_slot         (read_slot),
    .read_quad         (read_quad),
    .read_rotate       (read_rotate),
    .bank_gate         (bank_gate),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .pending           (scheduler_pending)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_clk;

    rgu_clock_gate u_bank_gate (
      .clk         (slice_clk),
      .enable      (bank_gate[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    rgu_sram u_bank (
      .clk        (bank_clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // read sequencer and read path
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic [BEAT_BITS-1:0]  out_data;
  logic [NODE_BITS-1:0]  out_node;
  logic [GROUP_BITS-1:0] out_group;
  logic [SIZE_BITS-1:0]  out_lanes;
  logic [DWORD_BITS-1:0] out_dwords;
  logic [LANES-1:0]      out_lane_mask;
  logic                  out_partial;
  logic [2:0]            buffer_count;
  logic                  reader_pending;

  rgu_slice_reader #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_reader (
    .clk             (slice_clk),
    .rst             (rst_q),
    .launch_ready    (launch_ready),
    .launch_slot     (launch_slot),
    .launch_node     (launch_node),
    .launch_group    (launch_group),
    .launch_lanes    (launch_lanes),
    .launch_dwords   (launch_dwords),
    .launch_partial  (launch_partial),
    .launch_received (launch_received),
    .launch_start    (launch_start),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .read_valid      (read_valid),
    .read_banks      (read_banks),
    .read_used       (read_used),
    .read_slot       (read_slot),
    .read_quad       (read_quad),
    .read_rotate     (read_rotate),
    .bank_read_data  (bank_read_data),
    .buffer_count    (buffer_count),
    .beat_valid      (out_valid),
    .beat_first      (out_first),
    .beat_last       (out_last),
    .beat_data       (out_data),
    .beat_node       (out_node),
    .beat_group      (out_group),
    .beat_lanes      (out_lanes),
    .beat_dwords     (out_dwords),
    .beat_lane_mask  (out_lane_mask),
    .beat_partial    (out_partial),
    .pending         (reader_pending)
  );

  // output buffer
  rgu_slice_output #(
    .DEPTH (BUFFER_DEPTH)
  ) u_output (
    .clk            (slice_clk),
    .rst            (rst_q),
    .rst_n          (rst_n),
    .beat_valid     (out_valid),
    .beat_first     (out_first),
    .beat_last      (out_last),
    .beat_data      (out_data),
    .beat_node      (out_node),
    .beat_group     (out_group),
    .beat_lanes     (out_lanes),
    .beat_dwords    (out_dwords),
    .beat_lane_mask (out_lane_mask),
    .beat_partial   (out_partial),
    .count          (buffer_count),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_data        (rd_data),
    .rd_node        (rd_node),
    .rd_group       (rd_group),
    .rd_lanes       (rd_lanes),
    .rd_dwords      (rd_dwords),
    .rd_lane_mask   (rd_lane_mask),
    .rd_partial     (rd_partial)
  );

  // busy
  always_ff @(posedge slice_clk) begin
    if (rst_q)
      busy_q <= 1'b0;
    else
      busy_q <= head_valid | slots_used | scheduler_pending | reader_pending | (buffer_count != 3'd0);
  end

  assign busy = busy_q;

  // work for the slice clock; the input register's push counts, since the slice
  // clock must run at the next edge to take the new head
  assign active = (wr_valid & wr_ready) | head_valid | slots_queued | scheduler_pending | reader_pending
                | (buffer_count != 3'd0);

  // the flow inserts and stitches the scan chains
  assign scan_out = '0;

  // scan_in is left for the flow's chains
  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
