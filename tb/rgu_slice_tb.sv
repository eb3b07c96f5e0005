// Testbench of the slice at its own ports, around its resets
module rgu_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rgu_pkg::*;
  import rgu_tb_pkg::*;

  // slice under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        slice_en = 1'b1;
  logic        busy;

  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic        wr_flush = 1'b0;
  logic        wr_flush_all = 1'b0;
  logic [5:0]  wr_node = '0;
  logic [9:0]  wr_group = '0;
  logic [4:0]  wr_lane = '0;
  logic        wr_half = 1'b0;
  logic [5:0]  wr_lanes = 6'd32;
  logic [4:0]  wr_dwords = 5'd16;
  logic [255:0] wr_data = '0;

  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic        rd_first;
  logic        rd_last;
  logic [255:0] rd_data;
  logic [5:0]  rd_node;
  logic [9:0]  rd_group;
  logic [5:0]  rd_lanes;
  logic [4:0]  rd_dwords;
  logic [31:0] rd_lane_mask;
  logic        rd_partial;

  rgu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .slice_en     (slice_en),
    .busy         (busy),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_flush     (wr_flush),
    .wr_flush_all (wr_flush_all),
    .wr_node      (wr_node),
    .wr_group     (wr_group),
    .wr_lane      (wr_lane),
    .wr_half      (wr_half),
    .wr_lanes     (wr_lanes),
    .wr_dwords    (wr_dwords),
    .wr_data      (wr_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_node      (rd_node),
    .rd_group     (rd_group),
    .rd_lanes     (rd_lanes),
    .rd_dwords    (rd_dwords),
    .rd_lane_mask (rd_lane_mask),
    .rd_partial   (rd_partial)
  );

  // one write beat as the router sends it
  typedef struct {
    bit         flush;
    bit         flush_all;
    bit [5:0]   node;
    bit [9:0]   tag;
    bit [4:0]   lane;
    bit         half;
    int         lanes;
    int         dwords;
    bit [255:0] data;
  } beat_t;

  string    test = "reset";
  int       seed = 1;
  real      period_ns = 0.909;
  longint   max_cycles = 60000;
  rgu_rng   rng;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------- failures

  int       errors = 0;

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void check(bit ok, string message);
    if (!ok && errors == 0) begin
      errors++;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    end
  endfunction

  // ---------------------------------------------------------------- model

  // open groups in opening order, closed groups in closing order
  rgu_group open_groups [$];
  rgu_group closed_groups [$];
  int       next_id = 0;
  longint   taken = 0;
  int       launched = 0;

  function automatic void close_group(int index, bit partial);
    rgu_group g = open_groups[index];
    g.partial = partial;
    open_groups.delete(index);
    closed_groups.push_back(g);
  endfunction

  function automatic void model_take(beat_t b);
    int index = -1;
    rgu_group g;
    taken++;
    if (b.flush) begin
      int i = 0;
      while (i < open_groups.size())
        if (b.flush_all || open_groups[i].node == b.node) close_group(i, 1);
        else i++;
      return;
    end
    foreach (open_groups[i])
      if (index < 0 && open_groups[i].node == b.node && open_groups[i].tag == b.tag) index = i;
    // a beat that would open a group is tested against the size it carries,
    // one that joins a group against the group's own size
    if (index < 0) begin
      if (b.lane >= b.lanes || (b.half && b.dwords <= 8)) return;
      g = new(next_id++, 0, b.node, b.tag, b.lanes, b.dwords, 0);
      open_groups.push_back(g);
      index = open_groups.size() - 1;
    end
    g = open_groups[index];
    if (b.lane >= g.lanes || (b.half && g.dwords <= 8)) return;
    g.write(b.lane, b.half, b.data);
    if (g.full()) close_group(index, 0);
  endfunction

  function automatic void model_reset();
    open_groups.delete();
    closed_groups.delete();
  endfunction

  // ---------------------------------------------------------------- write driver

  beat_t    queue [$];
  beat_t    current;
  bit       holding = 0;
  int       write_gap_pct = 0;
  int       read_ready_pct = 100;

  function automatic void drive_write();
    wr_valid = holding;
    wr_flush = holding & current.flush;
    wr_flush_all = holding & current.flush_all;
    wr_node = current.node;
    wr_group = current.tag;
    wr_lane = current.lane;
    wr_half = current.half;
    wr_lanes = 6'(current.lanes);
    wr_dwords = 5'(current.dwords);
    wr_data = current.data;
  endfunction

  // drivers act after the falling edge, so that the steps of a run come first
  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (!holding && queue.size() != 0 && !rng.chance(write_gap_pct)) begin
      current = queue.pop_front();
      holding = 1;
    end
    drive_write();
    rd_ready = rng.chance(read_ready_pct);
  end

  function automatic beat_t record_beat(bit [5:0] node, bit [9:0] tag, int lane, bit half, int lanes, int dwords);
    beat_t b;
    b.flush = 0;
    b.flush_all = 0;
    b.node = node;
    b.tag = tag;
    b.lane = lane[4:0];
    b.half = half;
    b.lanes = lanes;
    b.dwords = dwords;
    b.data = rng.data();
    return b;
  endfunction

  function automatic beat_t flush_beat(bit [5:0] node, bit all);
    beat_t b = record_beat(node, 10'd0, 0, 1'b0, 32, 16);
    b.flush = 1;
    b.flush_all = all;
    return b;
  endfunction

  // whole records of a group, in a random order; `skip` lanes are left out
  task automatic queue_group(bit [5:0] node, bit [9:0] tag, int lanes, int dwords, int skip = 0);
    int order [$];
    for (int l = 0; l < lanes - skip; l++) begin
      order.push_back(2 * l);
      if (dwords > 8) order.push_back(2 * l + 1);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    foreach (order[i]) queue.push_back(record_beat(node, tag, order[i] / 2, order[i][0], lanes, dwords));
  endtask

  // ---------------------------------------------------------------- monitors

  longint   cycle = 0;
  int       low_edges = 0;
  int       high_edges = 0;
  bit       judged = 0;
  bit       enabled_before = 1'b1;
  int       quiet_edges = 0;
  bit       rd_active = 0;
  int       rd_index = 0;
  int       rd_beats = 0;
  bit       rd_stalled = 0;
  bit [317:0] rd_held;
  rgu_group rd_ref;

  function automatic bit [317:0] launch_outputs();
    return {rd_first, rd_last, rd_data, rd_node, rd_group, rd_lanes, rd_dwords, rd_lane_mask, rd_partial};
  endfunction

  function automatic void launch_monitor();
    if (rd_valid !== 1'b1) begin
      check(rd_valid === 1'b0, "rd_valid is unknown");
      check(!rd_stalled, "rd_valid fell while the port was stalled");
      rd_stalled = 0;
      return;
    end
    check(!$isunknown(launch_outputs()), "unknown value on a launch output with rd_valid");
    if (rd_stalled) check(launch_outputs() == rd_held, "launch outputs changed while the port was stalled");
    if (!rd_active) begin
      check(rd_first === 1'b1, $sformatf("launch beat outside a group (node %0d tag %0d)", rd_node, rd_group));
      if (closed_groups.size() == 0) begin
        check(0, $sformatf("unexpected group node %0d tag %0d (%0dx%0d, partial %0d)", rd_node, rd_group, rd_lanes,
                           rd_dwords, rd_partial));
        return;
      end
      rd_ref = closed_groups.pop_front();
      check(rd_node == rd_ref.node && rd_group == rd_ref.tag,
            $sformatf("launch of node %0d tag %0d, expected %s next", rd_node, rd_group, rd_ref.name()));
      check(rd_lanes == rd_ref.lanes && rd_dwords == rd_ref.dwords && rd_lane_mask == rd_ref.lane_mask() &&
            rd_partial == rd_ref.partial,
            $sformatf("%s launched as %0dx%0d, mask %h, partial %0d", rd_ref.name(), rd_lanes, rd_dwords,
                      rd_lane_mask, rd_partial));
      rd_active = 1;
      rd_index = 0;
      rd_beats = ((rd_ref.dwords + 1) / 2) * ((rd_ref.lanes + 3) / 4);
    end else
      check(rd_first === (rd_index == 0), $sformatf("first flag %0d on beat %0d of %s", rd_first, rd_index, rd_ref.name()));
    if (rd_ready) begin
      bit [255:0] expected = rd_ref.beat(rd_index, rd_ref.lanes, rd_ref.dwords);
      check(rd_data == expected, $sformatf("%s beat %0d data %h, expected %h", rd_ref.name(), rd_index, rd_data,
                                           expected));
      check(rd_last == (rd_index == rd_beats - 1),
            $sformatf("last flag %0d on beat %0d of %0d of %s", rd_last, rd_index, rd_beats, rd_ref.name()));
      rd_index++;
      if (rd_index == rd_beats) begin
        rd_active = 0;
        launched++;
      end
      rd_stalled = 0;
    end else begin
      rd_stalled = 1;
      rd_held = launch_outputs();
    end
  endfunction

  // The outputs are sampled as the previous edge left them. wr_ready must be low
  // after every edge that samples rst_n low and rd_valid after the second, and
  // both must still be low at the first edge that samples rst_n high.
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) finish_fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    if (rst_n !== 1'b1) begin
      if (low_edges >= 1) check(wr_ready === 1'b0, $sformatf("wr_ready high after low edge %0d of a reset", low_edges));
      if (low_edges >= 2) check(rd_valid === 1'b0, $sformatf("rd_valid high after low edge %0d of a reset", low_edges));
      low_edges++;
      high_edges = 0;
      judged = 1;
      rd_active = 0;
      rd_stalled = 0;
    end else begin
      if (low_edges > 0) begin
        check(wr_ready === 1'b0, $sformatf("wr_ready high at the first edge after a reset of %0d edges", low_edges));
        if (low_edges >= 2) check(rd_valid === 1'b0, "rd_valid high at the first edge after a reset");
      end
      // A reset empties the slice, so busy stays low from the edge after the
      // reset until the edge after the first transfer.
      if (quiet_edges > 0) begin
        check(busy === 1'b0, $sformatf("busy high %0d edges after a reset, before a beat was taken", high_edges));
        quiet_edges--;
      end
      if (low_edges > 0) quiet_edges = 1000;
      low_edges = 0;
      high_edges++;
      if (judged) begin
        check(!$isunknown(wr_ready), "wr_ready is unknown");
        if (!enabled_before) check(wr_ready === 1'b0, "wr_ready high after an edge with slice_en low");
        if (holding && wr_ready === 1'b1) begin
          model_take(current);
          holding = 0;
          if (quiet_edges > 1) quiet_edges = 1;
        end
        launch_monitor();
      end
    end
    enabled_before = slice_en;
    if (errors != 0) finish_fail("see above");
  end

  // ---------------------------------------------------------------- steps

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic case_start(string name);
    $display("CASE %s at cycle %0d", name, cycle);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (holding || queue.size() != 0) begin
      @(negedge clk);
      if (++waited > limit) finish_fail($sformatf("time-out: %0d write beats not taken", queue.size() + holding));
    end
  endtask

  task automatic wait_launched(int limit = 20000);
    int waited = 0;
    while (closed_groups.size() != 0 || rd_active) begin
      @(negedge clk);
      if (++waited > limit) finish_fail($sformatf("time-out: %0d groups not launched", closed_groups.size()));
    end
  endtask

  // The slice is idle once busy has been low for a while with nothing to send.
  task automatic wait_idle(int limit = 2000);
    int quiet_cycles = 0;
    int waited = 0;
    while (quiet_cycles < 4) begin
      @(negedge clk);
      quiet_cycles = busy === 1'b0 && !holding && queue.size() == 0 ? quiet_cycles + 1 : 0;
      if (++waited > limit) finish_fail("time-out: busy stays high");
    end
  endtask

  // rst_n low for exactly `edges` rising edges; `fresh` beats are valid in the
  // first cycle after it
  task automatic apply_reset(int edges, beat_t fresh [$]);
    int waited = 0;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    queue.delete();
    holding = 0;
    model_reset();
    foreach (fresh[i]) queue.push_back(fresh[i]);
    if (queue.size() != 0) begin
      current = queue.pop_front();
      holding = 1;
    end
    drive_write();
    rst_n = 1'b1;
    // wr_ready must rise within 8 cycles of the first edge that samples rst_n high
    while (wr_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 8) finish_fail($sformatf("wr_ready not high within 8 cycles after a reset of %0d edges", edges));
    end
  endtask

  task automatic all_sent_and_launched();
    wait_sent();
    wait_launched();
  endtask

  // ---------------------------------------------------------------- runs

  // groups of several sizes, some closed by flushes, under random backpressure
  task automatic traffic(int groups, bit [9:0] tag_base);
    int sizes [6][2] = '{'{8, 1}, '{8, 16}, '{12, 5}, '{32, 16}, '{20, 9}, '{32, 2}};
    for (int i = 0; i < groups; i++) begin
      int s = rng.below(6);
      bit [5:0] node = 6'(rng.below(64));
      int skip = rng.chance(25) ? rng.range(1, 4) : 0;
      queue_group(node, 10'(tag_base + i), sizes[s][0], sizes[s][1], skip);
      if (skip != 0) queue.push_back(flush_beat(node, rng.chance(30)));
    end
  endtask

  task automatic run_reset();
    beat_t fresh [$];

    // From a random start the slice's pin comes from the top's reset register,
    // which may hold high for the first edges until the unit's reset reaches it.
    case_start("reset_random_start");
    repeat (2) @(posedge clk);
    apply_reset(1, fresh);
    check(busy === 1'b0, "busy high after the first reset");
    queue_group(6'd3, 10'd1, 8, 1);
    all_sent_and_launched();

    // resets in the middle of writes, reads and queued words, of one edge (all
    // that the slice needs) and of the unit's 8
    for (int r = 0; r < 8; r++) begin
      int edges = r % 2 == 0 ? 1 : 8;
      case_start($sformatf("reset_mid_traffic %0d, %0d edges", r, edges));
      read_ready_pct = r < 4 ? 100 : 40;
      write_gap_pct = 0;
      traffic(6, 10'(16 * r));
      cycles(rng.range(40, 400));
      fresh.delete();
      fresh.push_back(record_beat(6'(r), 10'(500 + r), 0, 1'b0, 8, 2));
      for (int l = 1; l < 8; l++) fresh.push_back(record_beat(6'(r), 10'(500 + r), l, 1'b0, 8, 2));
      apply_reset(edges, fresh);
      case_start("beat_after_reset");
      read_ready_pct = 100;
      all_sent_and_launched();
      wait_idle();
    end

    // A group is read while records of four open groups all start at bank 0,
    // so every write collides with every other read and the deferral queue
    // fills. A reset of one edge then must leave no queued word behind.
    for (int r = 0; r < 4; r++) begin
      case_start($sformatf("reset_full_queue %0d", r));
      read_ready_pct = 100;
      queue_group(6'd5, 10'(600 + r), 32, 16);
      wait_sent();
      for (int g = 0; g < 4; g++)
        for (int l = 0; l < 32; l += 4)
          queue.push_back(record_beat(6'(8 + g), 10'(700 + r), l, l % 8 == 4, 32, 16));
      cycles(24 + 4 * r);
      fresh.delete();
      apply_reset(1, fresh);
      wait_idle();
    end

    // a reset while the slice is disabled, and ready after it comes back
    case_start("reset_while_disabled");
    wait_idle();
    slice_en = 1'b0;
    cycles(4);
    fresh.delete();
    apply_reset_disabled();
    slice_en = 1'b1;
    queue_group(6'd40, 10'd9, 8, 16);
    all_sent_and_launched();
  endtask

  // reset with slice_en low: wr_ready stays low until the slice is enabled
  task automatic apply_reset_disabled();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    model_reset();
    rst_n = 1'b1;
    cycles(10);
    check(wr_ready === 1'b0, "wr_ready high while slice_en is low");
  endtask

  task automatic run_traffic();
    beat_t fresh [$];
    apply_reset(8, fresh);
    run_group_size();
    case_start("traffic");
    for (int round = 0; round < 6; round++) begin
      read_ready_pct = round % 2 == 0 ? 100 : 50;
      write_gap_pct = round < 3 ? 0 : 30;
      traffic(10, 10'(64 * round));
      all_sent_and_launched();
    end
  endtask

  // ---------------------------------------------------------------- group sizes

  // Beats come with their node's size whether or not they fit it. A beat that
  // joins an open group is kept when it fits the group, whatever it carries.
  task automatic case_joining_beats();
    int sizes [2][2] = '{'{8, 16}, '{32, 4}};
    for (int i = 0; i < 2; i++) begin
      bit [9:0] tag = 10'(1 + i);
      case_start($sformatf("joining_beats node size %0dx%0d", sizes[i][0], sizes[i][1]));
      for (int l = 0; l < 8; l++)
        for (int h = 0; h < 2; h++) queue.push_back(record_beat(6'd20, tag, l, h[0], 32, 16));
      for (int l = 8; l < 32; l++)
        for (int h = 0; h < 2; h++) queue.push_back(record_beat(6'd20, tag, l, h[0], sizes[i][0], sizes[i][1]));
      all_sent_and_launched();
    end

    // an 8 by 4 group drops a beat outside it that carries 32 by 16
    case_start("joining_beats outside a smaller group");
    queue.push_back(record_beat(6'd20, 10'd3, 0, 1'b0, 8, 4));
    queue.push_back(record_beat(6'd20, 10'd3, 20, 1'b1, 32, 16));
    queue.push_back(record_beat(6'd20, 10'd3, 3, 1'b1, 32, 16));
    for (int l = 1; l < 8; l++) queue.push_back(record_beat(6'd20, 10'd3, l, 1'b0, 32, 16));
    all_sent_and_launched();
  endtask

  // A beat that would open a group outside its size opens nothing, so the flush
  // after it launches nothing.
  task automatic case_dropped_openers();
    case_start("dropped_openers");
    queue.push_back(record_beat(6'd20, 10'd10, 12, 1'b0, 8, 16));
    queue.push_back(record_beat(6'd20, 10'd11, 5, 1'b1, 32, 4));
    queue.push_back(record_beat(6'd20, 10'd12, 31, 1'b1, 24, 8));
    queue.push_back(flush_beat(6'd20, 1'b0));
    wait_sent();
    cycles(30);
    queue_group(6'd20, 10'd10, 8, 16);
    all_sent_and_launched();
  endtask

  // A dropped beat needs no slot. It evicts none of eight open groups and does
  // not wait behind eight closed ones.
  task automatic case_dropped_in_full_slice();
    case_start("dropped_in_full_slice open groups");
    for (int t = 0; t < 8; t++) queue.push_back(record_beat(6'd28, 10'(t), 0, 1'b0, 8, 1));
    queue.push_back(record_beat(6'd20, 10'd30, 9, 1'b0, 8, 1));
    queue.push_back(record_beat(6'd20, 10'd31, 2, 1'b1, 32, 8));
    wait_sent();
    cycles(30);

    case_start("dropped_in_full_slice closed groups");
    read_ready_pct = 0;
    for (int t = 0; t < 8; t++)
      for (int l = 1; l < 8; l++) queue.push_back(record_beat(6'd28, 10'(t), l, 1'b0, 8, 1));
    wait_sent();
    cycles(20);
    // more beats than the slice's input holds, so a beat that waits stops wr_ready
    for (int t = 0; t < 8; t++)
      queue.push_back(t % 2 == 0 ? record_beat(6'd20, 10'(32 + t), 8 + 3 * t, 1'b0, 8, 16)
                                 : record_beat(6'd20, 10'(32 + t), t, 1'b1, 16, 8));
    wait_sent(16);
    read_ready_pct = 100;
    wait_launched();
  endtask

  task automatic run_group_size();
    read_ready_pct = 100;
    write_gap_pct = 0;
    case_joining_beats();
    case_dropped_openers();
    case_dropped_in_full_slice();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    beat_t fresh [$];
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    $display("rgu_slice_tb: test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);
    case (test)
      "reset":   run_reset();
      "traffic": run_traffic();
      "group_size": begin
        apply_reset(8, fresh);
        run_group_size();
      end
      default:   finish_fail($sformatf("unknown test %s", test));
    endcase
    queue.push_back(flush_beat(6'd0, 1'b1));
    all_sent_and_launched();
    if (errors != 0) finish_fail("see above");
    $display("%0d beats taken, %0d groups launched, %0d cycles", taken, launched, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
