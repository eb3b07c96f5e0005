// Self-checking testbench of the record gather unit
module rgu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rgu_pkg::*;
  import rgu_tb_pkg::*;

  // unit under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  logic        prd_valid [2];
  logic        prd_ready [2];
  logic        prd_kind [2];
  logic [5:0]  prd_node [2];
  logic [9:0]  prd_group [2];
  logic [4:0]  prd_lane [2];
  logic        prd_half [2];
  logic [255:0] prd_data [2];

  logic        lch_valid [2];
  logic        lch_ready [2];
  logic        lch_first [2];
  logic        lch_last [2];
  logic [255:0] lch_data [2];
  logic [5:0]  lch_node [2];
  logic [9:0]  lch_group [2];
  logic [5:0]  lch_lanes [2];
  logic [4:0]  lch_dwords [2];
  logic [31:0] lch_lane_mask [2];
  logic        lch_partial [2];

  rgu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prd0_valid     (prd_valid[0]),
    .prd0_ready     (prd_ready[0]),
    .prd0_kind      (prd_kind[0]),
    .prd0_node      (prd_node[0]),
    .prd0_group     (prd_group[0]),
    .prd0_lane      (prd_lane[0]),
    .prd0_half      (prd_half[0]),
    .prd0_data      (prd_data[0]),
    .prd1_valid     (prd_valid[1]),
    .prd1_ready     (prd_ready[1]),
    .prd1_kind      (prd_kind[1]),
    .prd1_node      (prd_node[1]),
    .prd1_group     (prd_group[1]),
    .prd1_lane      (prd_lane[1]),
    .prd1_half      (prd_half[1]),
    .prd1_data      (prd_data[1]),
    .lch0_valid     (lch_valid[0]),
    .lch0_ready     (lch_ready[0]),
    .lch0_first     (lch_first[0]),
    .lch0_last      (lch_last[0]),
    .lch0_data      (lch_data[0]),
    .lch0_node      (lch_node[0]),
    .lch0_group     (lch_group[0]),
    .lch0_lanes     (lch_lanes[0]),
    .lch0_dwords    (lch_dwords[0]),
    .lch0_lane_mask (lch_lane_mask[0]),
    .lch0_partial   (lch_partial[0]),
    .lch1_valid     (lch_valid[1]),
    .lch1_ready     (lch_ready[1]),
    .lch1_first     (lch_first[1]),
    .lch1_last      (lch_last[1]),
    .lch1_data      (lch_data[1]),
    .lch1_node      (lch_node[1]),
    .lch1_group     (lch_group[1]),
    .lch1_lanes     (lch_lanes[1]),
    .lch1_dwords    (lch_dwords[1]),
    .lch1_lane_mask (lch_lane_mask[1]),
    .lch1_partial   (lch_partial[1])
  );

  // run settings
  string    test = "random";
  int       seed = 1;
  real      period_ns = 0.909;
  longint   max_cycles = 250000;
  int       max_errors = 1;
  int       reset_edges_min = 8;
  int       packet_hold_limit = 4;

  // The longest a port may hold valid high without a transfer while the unit
  // runs, both launch ports are ready and no slice waits for a slot, and the
  // most items the other port may transfer in that time.
  localparam int PORT_WAIT_LIMIT = 16;
  localparam int PORT_TURN_ITEMS = 3;

  rgu_rng   rng;
  rgu_model model;
  rgu_source source [2];

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // producer drivers
  item_t    queue [2][$];
  item_t    current [2];
  item_t    upcoming [2];
  bit       holding [2] = '{0, 0};
  bit       have_upcoming [2] = '{0, 0};
  int       gap_left [2] = '{0, 0};
  int       feed [2] = '{0, 0};

  // launch ready: 0 always, 1 random with lch_percent, 2 stalled, 3 stall bursts
  int       lch_mode [2] = '{0, 0};
  int       lch_percent [2] = '{100, 100};
  int       burst_left [2] = '{0, 0};
  bit       burst_stall [2] = '{0, 0};

  // bench state seen by the monitor
  longint   cycle = 0;
  bit       checking = 0;
  int       low_edges = 0;
  int       ready_run [2] = '{0, 0};
  longint   transfers [2] = '{0, 0};
  longint   launch_beats [2] = '{0, 0};
  longint   last_transfer [2] = '{0, 0};
  longint   ready_low_waits [2] = '{0, 0};
  int       latency_max = -1;
  bit       measure_latency = 0;
  bit       measure_waits = 0;
  bit       transferred [2];
  int       wait_run [2] = '{0, 0};
  int       wait_items [2] = '{0, 0};
  int       wait_longest [2] = '{0, 0};
  int       wait_items_most [2] = '{0, 0};

  // launch monitors
  rgu_group lch_group_ref [2];
  bit       lch_active [2] = '{0, 0};
  int       lch_index [2] = '{0, 0};
  int       lch_beats [2] = '{0, 0};
  int       lch_slice [2] = '{-1, -1};
  bit       lch_stalled [2] = '{0, 0};
  bit [317:0] lch_held [2] = '{'0, '0};
  bit [5:0] desc_node [2] = '{0, 0};
  bit [9:0] desc_group [2] = '{0, 0};
  int       desc_lanes [2] = '{0, 0};
  int       desc_dwords [2] = '{0, 0};
  bit [31:0] desc_mask [2] = '{0, 0};
  bit       desc_partial [2] = '{0, 0};
  int       slice_last_port [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  longint   slice_first_done [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // node sizes as the bench has set them
  int       tb_lanes [64];
  int       tb_dwords [64];
  bit [7:0] tb_mask = 8'hFF;

  // beats valid in the first cycle after the next reset, in place of the usual records
  item_t    reset_beat [2];
  bit       reset_beat_set [2] = '{0, 0};

  // stream traffic for the rate runs
  int       stream_nodes [2][$];
  int       stream_style [2] = '{2, 2};
  int       stream_gap [2] = '{0, 0};
  int       stream_next [2] = '{0, 0};
  int       stream_tag [64];

  // ---------------------------------------------------------------- failures

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void check(bit ok, string message);
    if (!ok) model.fail(message);
  endfunction

  // ---------------------------------------------------------------- drivers

  function automatic void drive_port(int p);
    prd_valid[p] = holding[p];
    if (holding[p]) begin
      prd_kind[p] = current[p].kind;
      prd_node[p] = current[p].node;
      prd_group[p] = current[p].group;
      prd_lane[p] = current[p].lane;
      prd_half[p] = current[p].half;
      prd_data[p] = current[p].data;
    end
  endfunction

  function automatic void stream_group(int p);
    int n = stream_nodes[p][stream_next[p] % stream_nodes[p].size()];
    item_t items[$] = group_items(rng, 6'(n), 10'(stream_tag[n]), tb_lanes[n], tb_dwords[n], stream_style[p],
                                  stream_gap[p]);
    stream_next[p]++;
    foreach (items[i]) queue[p].push_back(items[i]);
    stream_tag[n] = (stream_tag[n] + 1) % 1024;
  endfunction

  // the drivers act a little after the falling edge, so that the steps of a run,
  // which wake on that edge, always come first
  always @(negedge clk) begin
    #(period_ns / 8.0);
    for (int p = 0; p < 2; p++) begin
      if (feed[p] == 1) while (queue[p].size() < 16) stream_group(p);
      if (feed[p] == 2) while (queue[p].size() < 4) queue[p].push_back(source[p].next_item());
      if (!holding[p]) begin
        if (!have_upcoming[p] && queue[p].size() != 0) begin
          upcoming[p] = queue[p].pop_front();
          have_upcoming[p] = 1;
          gap_left[p] = upcoming[p].gap;
        end
        if (have_upcoming[p]) begin
          if (gap_left[p] > 0) gap_left[p]--;
          else begin
            current[p] = upcoming[p];
            holding[p] = 1;
            have_upcoming[p] = 0;
          end
        end
      end
      drive_port(p);
    end
    for (int o = 0; o < 2; o++)
      case (lch_mode[o])
        0: lch_ready[o] = 1'b1;
        1: lch_ready[o] = rng.chance(lch_percent[o]);
        2: lch_ready[o] = 1'b0;
        default: begin
          if (burst_left[o] == 0) begin
            burst_stall[o] = !burst_stall[o];
            burst_left[o] = burst_stall[o] ? rng.range(5, 120) : rng.range(5, 200);
          end
          burst_left[o]--;
          lch_ready[o] = !burst_stall[o];
        end
      endcase
  end

  // ---------------------------------------------------------------- monitors

  function automatic bit [317:0] launch_outputs(int o);
    return {lch_first[o], lch_last[o], lch_data[o], lch_node[o], lch_group[o], lch_lanes[o],
            lch_dwords[o], lch_lane_mask[o], lch_partial[o]};
  endfunction

  function automatic void launch_start(int o);
    rgu_group g;
    int s;
    desc_node[o] = lch_node[o];
    desc_group[o] = lch_group[o];
    desc_lanes[o] = lch_lanes[o];
    desc_dwords[o] = lch_dwords[o];
    desc_mask[o] = lch_lane_mask[o];
    desc_partial[o] = lch_partial[o];
    g = model.match(o, lch_node[o], lch_group[o], lch_lanes[o], lch_dwords[o], lch_lane_mask[o], lch_partial[o]);
    lch_group_ref[o] = g;
    lch_active[o] = 1;
    lch_index[o] = 0;
    lch_beats[o] = ((desc_dwords[o] + 1) / 2) * ((desc_lanes[o] + 3) / 4);
    if (lch_beats[o] == 0) lch_beats[o] = 1;
    s = -1;
    if (g != null && !g.floating) s = g.slice;
    lch_slice[o] = s;
    if (s >= 0) begin
      if (slice_last_port[s] >= 0 && slice_last_port[s] != o &&
          !(slice_first_done[s] > 0 && slice_first_done[s] < cycle))
        model.fail($sformatf("launch %0d: %s started before the first beat of the previous group of slice %0d left launch %0d",
                             o, g.name(), s, slice_last_port[s]));
      slice_last_port[s] = o;
      slice_first_done[s] = 0;
    end
    if (g != null && measure_latency && g.full_close) begin
      int latency = int'(cycle - 1 - g.close_cycle);
      $display("latency %0d cycles: %s", latency, g.name());
      if (latency > latency_max) latency_max = latency;
    end
  endfunction

  function automatic void launch_monitor(int o);
    if (lch_valid[o] !== 1'b1) begin
      check(lch_valid[o] === 1'b0, $sformatf("launch %0d: valid is unknown", o));
      check(!lch_stalled[o], $sformatf("launch %0d: valid fell while the port was stalled", o));
      lch_stalled[o] = 0;
      return;
    end
    check(!$isunknown(launch_outputs(o)), $sformatf("launch %0d: unknown value on a launch output with valid", o));
    if (lch_stalled[o])
      check(launch_outputs(o) == lch_held[o], $sformatf("launch %0d: outputs changed while the port was stalled", o));
    if (!lch_active[o]) begin
      if (!lch_first[o]) begin
        model.fail($sformatf("launch %0d: beat outside a group (node %0d tag %0d)", o, lch_node[o], lch_group[o]));
        return;
      end
      launch_start(o);
    end else begin
      check(lch_first[o] == (lch_index[o] == 0), $sformatf("launch %0d: first flag wrong on beat %0d", o, lch_index[o]));
      check(lch_node[o] == desc_node[o] && lch_group[o] == desc_group[o] && lch_lanes[o] == desc_lanes[o] &&
            lch_dwords[o] == desc_dwords[o] && lch_lane_mask[o] == desc_mask[o] && lch_partial[o] == desc_partial[o],
            $sformatf("launch %0d: descriptor changed within the group (node %0d tag %0d)", o, desc_node[o], desc_group[o]));
    end
    if (lch_ready[o]) begin
      rgu_group g = lch_group_ref[o];
      if (g != null) begin
        bit [255:0] expected = g.beat(lch_index[o], desc_lanes[o], desc_dwords[o]);
        if (lch_data[o] != expected)
          model.fail($sformatf("launch %0d: %s beat %0d data %h, expected %h", o, g.name(), lch_index[o],
                               lch_data[o], expected));
      end
      check(lch_last[o] == (lch_index[o] == lch_beats[o] - 1),
            $sformatf("launch %0d: last flag %0d on beat %0d of %0d (node %0d tag %0d)", o, lch_last[o],
                      lch_index[o], lch_beats[o], desc_node[o], desc_group[o]));
      if (lch_index[o] == 0 && lch_slice[o] >= 0) slice_first_done[lch_slice[o]] = cycle;
      lch_index[o]++;
      launch_beats[o]++;
      if (lch_last[o] || lch_index[o] >= lch_beats[o]) lch_active[o] = 0;
      lch_stalled[o] = 0;
    end else begin
      lch_stalled[o] = 1;
      lch_held[o] = launch_outputs(o);
    end
  endfunction

  function automatic void clear_launch_monitors();
    for (int o = 0; o < 2; o++) begin
      lch_active[o] = 0;
      lch_stalled[o] = 0;
      lch_group_ref[o] = null;
    end
    for (int s = 0; s < 8; s++) begin
      slice_last_port[s] = -1;
      slice_first_done[s] = 0;
    end
  endfunction

  // outputs left by the previous edge, the given number of low edges into a reset
  function automatic void reset_outputs_low(int edges_done);
    for (int p = 0; p < 2; p++) begin
      if (edges_done >= 2)
        check(prd_ready[p] === 1'b0,
              $sformatf("producer %0d: ready not low after low edge %0d of a reset", p, edges_done));
      if (edges_done >= 3)
        check(lch_valid[p] === 1'b0,
              $sformatf("launch %0d: valid not low after low edge %0d of a reset", p, edges_done));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (cycle > max_cycles) finish_fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    // Outputs are sampled as the previous edge left them, so ready must be low
    // from the third low edge on and valid from the fourth. This holds from any
    // start state, the first reset included.
    if (rst_n !== 1'b1) begin
      low_edges++;
      reset_outputs_low(low_edges - 1);
      for (int p = 0; p < 2; p++) begin
        ready_run[p] = 0;
        wait_run[p] = 0;
        wait_items[p] = 0;
      end
      lch_stalled[0] = 0;
      lch_stalled[1] = 0;
    end else begin
      if (low_edges > 0) reset_outputs_low(low_edges);
      low_edges = 0;
      if (checking) begin
        for (int p = 0; p < 2; p++) transferred[p] = holding[p] && prd_ready[p] === 1'b1;
        for (int p = 0; p < 2; p++) begin
          check(!$isunknown(prd_ready[p]), $sformatf("producer %0d: ready is unknown", p));
          if (transferred[p]) begin
            model.take(p, current[p]);
            holding[p] = 0;
            transfers[p]++;
            last_transfer[p] = cycle;
            wait_run[p] = 0;
            wait_items[p] = 0;
          end else if (holding[p]) begin
            ready_low_waits[p]++;
            wait_run[p]++;
            if (transferred[1 - p]) wait_items[p]++;
          end else begin
            wait_run[p] = 0;
            wait_items[p] = 0;
          end
          ready_run[p] = prd_ready[p] === 1'b1 ? ready_run[p] + 1 : 0;
          if (measure_waits) begin
            if (wait_run[p] > wait_longest[p]) wait_longest[p] = wait_run[p];
            if (wait_items[p] > wait_items_most[p]) wait_items_most[p] = wait_items[p];
            check(wait_run[p] != PORT_WAIT_LIMIT + 1,
                  $sformatf("producer %0d: valid high for %0d cycles without a transfer, above the bound of %0d",
                            p, wait_run[p], PORT_WAIT_LIMIT));
            check(!(transferred[1 - p] && wait_items[p] == PORT_TURN_ITEMS + 1),
                  $sformatf("producer %0d: the other port transferred %0d items while it waited, above %0d",
                            p, wait_items[p], PORT_TURN_ITEMS));
          end
        end
        launch_monitor(0);
        launch_monitor(1);
      end
    end
    if (model.errors >= max_errors) finish_fail(model.first_error);
  end

  // ---------------------------------------------------------------- steps

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic send(int p, item_t it);
    queue[p].push_back(it);
  endtask

  // put a beat on an idle port in this very cycle
  task automatic present(int p, item_t it);
    current[p] = it;
    holding[p] = 1;
    drive_port(p);
  endtask

  task automatic send_packet(int p, bit [255:0] data, int gap = 0);
    send(p, packet_item(rng, data, gap));
    if (data[7:0] == 8'h01 && data[21:16] >= 8 && data[21:16] <= 32 && data[28:24] >= 1 && data[28:24] <= 16) begin
      tb_lanes[data[13:8]] = data[21:16];
      tb_dwords[data[13:8]] = data[28:24];
    end
    if (data[7:0] == 8'h02 && data[15:8] != 0) tb_mask = data[15:8];
  endtask

  task automatic send_group(int p, int node, int tag, int style = 2, int gap = 0);
    item_t items[$] = group_items(rng, 6'(node), 10'(tag), tb_lanes[node], tb_dwords[node], style, gap);
    foreach (items[i]) queue[p].push_back(items[i]);
  endtask

  function automatic bit port_idle(int p);
    return queue[p].size() == 0 && !have_upcoming[p] && !holding[p];
  endfunction

  task automatic wait_sent(int p, int limit = 20000);
    int waited = 0;
    while (!port_idle(p)) begin
      cycles(1);
      if (++waited > limit) finish_fail($sformatf("producer %0d: beats not taken for %0d cycles", p, limit));
    end
  endtask

  task automatic wait_both_sent(int limit = 20000);
    wait_sent(0, limit);
    wait_sent(1, limit);
  endtask

  // both ports idle with ready high for a while, so nothing of theirs waits inside
  task automatic quiet(int length = 12, int limit = 20000);
    int waited = 0;
    wait_both_sent(limit);
    while (ready_run[0] < length || ready_run[1] < length ||
           cycle - last_transfer[0] < length || cycle - last_transfer[1] < length) begin
      cycles(1);
      if (++waited > limit) finish_fail($sformatf("ports not ready again after %0d cycles", limit));
    end
  endtask

  // a mask packet orders the beats of both ports around it, when neither port has a
  // beat valid at the same time
  task automatic barrier(int p, bit [255:0] data);
    quiet();
    send_packet(p, data);
    wait_sent(p);
    quiet();
  endtask

  // An unchanged mask closes nothing, so a flush of all nodes sent the same way
  // takes its place. The model orders both ports around it as around a mask change.
  task automatic flush_barrier(int p);
    quiet();
    model.quiet_flush = 1;
    send_packet(p, flush_all_packet());
    wait_sent(p);
    quiet();
  endtask

  task automatic wait_launched(int limit = 20000);
    int waited = 0;
    while (model.pending_count() != 0 || lch_active[0] || lch_active[1]) begin
      cycles(1);
      if (++waited > limit) begin
        $display("%0d groups never launched:", model.pending_count());
        model.list_pending();
        finish_fail($sformatf("%0d expected groups not launched within %0d cycles", model.pending_count(), limit));
      end
    end
  endtask

  task automatic all_ready();
    lch_mode[0] = 0;
    lch_mode[1] = 0;
  endtask

  // close everything, then every expected group must come out
  task automatic drain(int limit = 20000);
    feed[0] = 0;
    feed[1] = 0;
    all_ready();
    wait_both_sent(limit);
    flush_barrier(rng.below(2));
    wait_launched(limit);
    cycles(20);
  endtask

  task automatic set_size(int p, int node, int lanes, int dwords);
    send_packet(p, size_packet(node, lanes, dwords));
  endtask

  task automatic set_mask(int p, bit [7:0] enables);
    if (enables == tb_mask) flush_barrier(p);
    else barrier(p, mask_packet(enables));
  endtask

  task automatic case_start(string name);
    $display("CASE %s at cycle %0d", name, cycle);
  endtask

  // reset held low for exactly `edges` rising edges; fresh beats are valid in the
  // first cycle after it
  task automatic apply_reset(int edges, bit fresh_beats);
    int waited;
    bit seen [2];
    rst_n = 1'b0;
    feed[0] = 0;
    feed[1] = 0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    model.reset();
    clear_launch_monitors();
    for (int p = 0; p < 2; p++) begin
      queue[p].delete();
      have_upcoming[p] = 0;
      holding[p] = 0;
      source[p].restart();
    end
    for (int n = 0; n < 64; n++) begin
      tb_lanes[n] = 32;
      tb_dwords[n] = 16;
    end
    tb_mask = 8'hFF;
    if (fresh_beats)
      for (int p = 0; p < 2; p++) begin
        current[p] = record_item(6'(8 * p + 1), 10'(p), 3 + p, p[0], rng.data(), 0);
        holding[p] = 1;
      end
    for (int p = 0; p < 2; p++)
      if (reset_beat_set[p]) begin
        current[p] = reset_beat[p];
        holding[p] = 1;
        reset_beat_set[p] = 0;
      end
    for (int p = 0; p < 2; p++) drive_port(p);
    rst_n = 1'b1;
    checking = 1;
    // ready must rise at one of the 8 edges after the first that samples rst_n high
    waited = 0;
    seen[0] = 0;
    seen[1] = 0;
    while (!(seen[0] && seen[1])) begin
      @(negedge clk);
      waited++;
      for (int p = 0; p < 2; p++) if (ready_run[p] != 0) seen[p] = 1;
      if (waited > 10 && !(seen[0] && seen[1]))
        finish_fail($sformatf("producer ready not high within 8 cycles after reset (port 0 %0d, port 1 %0d)",
                              seen[0], seen[1]));
    end
  endtask

  // ---------------------------------------------------------------- measurement

  longint mark_cycle;
  longint mark_writes;
  longint mark_reads;

  task automatic window_start();
    mark_cycle = cycle;
    mark_writes = transfers[0] + transfers[1];
    mark_reads = launch_beats[0] + launch_beats[1];
  endtask

  task automatic window_end(output real writes, output real reads);
    real span = real'(cycle - mark_cycle);
    writes = real'(transfers[0] + transfers[1] - mark_writes) / span;
    reads = real'(launch_beats[0] + launch_beats[1] - mark_reads) / span;
  endtask

  // ---------------------------------------------------------------- runs

  // port 0 keeps slice 0 at its full rate, port 1 spreads over the other seven
  task automatic run_workload();
    real writes, reads;
    case_start("workload");
    stream_nodes[0].delete();
    stream_nodes[1].delete();
    for (int n = 0; n < 64; n++)
      if (n % 8 == 0) stream_nodes[0].push_back(n);
      else stream_nodes[1].push_back(n);
    stream_style[0] = 2;
    stream_style[1] = 2;
    all_ready();
    feed[0] = 1;
    feed[1] = 1;
    cycles(1500);
    window_start();
    cycles(4000);
    window_end(writes, reads);
    $display("FIGURE unit_write_beats_per_cycle %0.3f", writes);
    $display("FIGURE unit_read_beats_per_cycle %0.3f", reads);
    check(writes >= 1.8 && reads >= 1.8,
          $sformatf("unit rate %0.3f write, %0.3f read beats per cycle, below 1.8", writes, reads));
    drain();
  endtask

  // both ports on the nodes of one slice, over several record orders and sizes
  task automatic slice_load(int slice, output real min_writes, output real min_reads);
    real writes, reads;
    int styles [4] = '{0, 1, 2, 2};
    min_writes = 2.0;
    min_reads = 2.0;
    stream_nodes[0] = '{slice, 16 + slice, 32 + slice, 48 + slice};
    stream_nodes[1] = '{8 + slice, 24 + slice, 40 + slice, 56 + slice};
    for (int n = 0; n < 64; n += 8) set_size(n % 16 == 0 ? 0 : 1, n + slice, 32, 16);
    wait_both_sent();
    all_ready();
    for (int phase = 0; phase < 4; phase++) begin
      case_start($sformatf("slice_rate slice %0d order %0d%s", slice, styles[phase], phase == 3 ? " 32x8" : " 32x16"));
      if (phase == 3) begin
        feed[0] = 0;
        feed[1] = 0;
        quiet();
        for (int n = 0; n < 64; n += 8) set_size(n % 16 == 0 ? 0 : 1, n + slice, 32, 8);
        wait_both_sent();
      end
      stream_style[0] = styles[phase];
      stream_style[1] = styles[phase];
      feed[0] = 1;
      feed[1] = 1;
      cycles(600);
      window_start();
      cycles(2000);
      window_end(writes, reads);
      $display("slice %0d rate, order %0d: %0.3f write, %0.3f read beats per cycle", slice, styles[phase], writes, reads);
      if (writes < min_writes) min_writes = writes;
      if (reads < min_reads) min_reads = reads;
    end
  endtask

  // The figures come from slice 0. Every slice takes the same load, so that each
  // slice's deferral queue is exercised at full depth.
  task automatic run_slice_rate();
    real writes, reads;
    for (int slice = 0; slice < 8; slice++) begin
      slice_load(slice, writes, reads);
      if (slice == 0) begin
        $display("FIGURE slice_write_beats_per_cycle %0.3f", writes);
        $display("FIGURE slice_read_beats_per_cycle %0.3f", reads);
      end
      check(writes >= 0.9 && reads >= 0.9,
            $sformatf("slice %0d rate %0.3f write, %0.3f read beats per cycle, below 0.9", slice, writes, reads));
      drain();
    end
  endtask

  // single groups on an empty unit
  task automatic run_latency();
    int sizes [12][2] = '{'{8, 1}, '{8, 2}, '{9, 16}, '{12, 16}, '{16, 9}, '{20, 8}, '{28, 3}, '{32, 16},
                         '{32, 8}, '{13, 5}, '{31, 15}, '{24, 12}};
    case_start("latency");
    all_ready();
    for (int i = 0; i < 12; i++) begin
      int node = 1 + 9 * i;
      set_size(i % 2, node % 64, sizes[i][0], sizes[i][1]);
    end
    wait_both_sent();
    cycles(20);
    measure_latency = 1;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 12; i++) begin
        int node = (1 + 9 * i) % 64;
        send_group((i + round) % 2, node, 100 + round, round == 0 ? 2 : 3);
        wait_both_sent();
        wait_launched();
        cycles(30);
      end
    measure_latency = 0;
    $display("FIGURE launch_latency_cycles %0d", latency_max);
    check(latency_max >= 0 && latency_max <= 11, $sformatf("launch latency %0d cycles, above 11", latency_max));
    drain();
  endtask

  // a long idle, then single records on a sleeping unit
  // Three beats back to back on a sleeping unit. The router takes the first one
  // a cycle late, so both entries of the port stage are full after the second
  // transfer and ready is low at the next edge.
  task automatic wake_pair(int p, item_t first, item_t second, item_t third);
    longint at [3] = '{0, 0, 0};
    longint start = transfers[p];
    int waited = 0;
    send(p, first);
    send(p, second);
    send(p, third);
    while (transfers[p] - start < 3) begin
      @(posedge clk);
      #(period_ns / 16.0);
      if (transfers[p] - start > 0 && at[transfers[p] - start - 1] == 0) at[transfers[p] - start - 1] = cycle;
      if (++waited > 100) finish_fail($sformatf("producer %0d: beats not taken on a sleeping unit", p));
    end
    check(at[1] == at[0] + 1 && at[2] == at[1] + 2,
          $sformatf("producer %0d: beats taken at cycles %0d, %0d and %0d after a long idle, %s", p, at[0], at[1], at[2],
                    "expected the third two cycles after the second (the unit did not sleep)"));
  endtask

  task automatic run_idle();
    case_start("idle");
    all_ready();
    cycles(3000);
    check(model.pending_count() == 0, "idle: launch expected from nothing");
    case_start("wake_after_idle");
    wake_pair(0, record_item(6'd2, 10'd7, 5, 1'b1, rng.data(), 0), record_item(6'd2, 10'd7, 6, 1'b1, rng.data(), 0),
              record_item(6'd2, 10'd7, 7, 1'b1, rng.data(), 0));
    cycles(600);
    send(1, record_item(6'd13, 10'd9, 0, 1'b0, rng.data(), 0));
    cycles(600);
    for (int l = 0; l < 32; l++)
      for (int h = 0; h < 2; h++)
        if (!(l >= 5 && l <= 7 && h == 1)) send(0, record_item(6'd2, 10'd7, l, h[0], rng.data(), 0));
    for (int l = 1; l < 32; l++)
      for (int h = 0; h < 2; h++) send(1, record_item(6'd13, 10'd9, l, h[0], rng.data(), 0));
    send(1, record_item(6'd13, 10'd9, 0, 1'b1, rng.data(), 0));
    wait_both_sent();
    wait_launched();
    cycles(800);
    send(0, record_item(6'd30, 10'd1, 17, 1'b0, rng.data(), 0));
    cycles(400);
    drain();
  endtask

  // one producer port at half rate
  task automatic run_partial();
    case_start("partial");
    stream_nodes[0].delete();
    for (int n = 0; n < 16; n++) stream_nodes[0].push_back(n);
    stream_gap[0] = 1;
    stream_style[0] = 2;
    all_ready();
    feed[0] = 1;
    cycles(5500);
    feed[0] = 0;
    stream_gap[0] = 0;
    drain();
  endtask

  // ---------------------------------------------------------------- random traffic

  task automatic epoch_setup(int epoch, bit allow_mask);
    int owner [64];
    int active;
    bit [7:0] enables;
    bit uses [2][8];
    if (epoch > 0) begin
      enables = tb_mask;
      if (allow_mask && rng.chance(40)) enables = rng.chance(40) ? 8'hFF : 8'(rng.range(1, 255));
      set_mask(rng.below(2), enables);
    end
    for (int n = 0; n < 64; n++) owner[n] = rng.chance(15) ? 0 : (rng.chance(15) ? 1 : rng.below(2));
    for (int p = 0; p < 2; p++) begin
      source[p].restart();
      source[p].nodes.delete();
      source[p].mask = tb_mask;
    end
    for (int p = 0; p < 2; p++) begin
      active = rng.range(1, 8);
      for (int tries = 0; tries < 64 && source[p].nodes.size() < active; tries++) begin
        int n = rng.below(64);
        bit seen = 0;
        foreach (source[p].nodes[i]) if (source[p].nodes[i] == n) seen = 1;
        if (owner[n] == p && !seen) source[p].nodes.push_back(n);
      end
    end
    // new sizes only on nodes without open groups, which the mask change above ensures
    for (int p = 0; p < 2; p++)
      foreach (source[p].nodes[i])
        if (rng.chance(50)) begin
          int lanes = rng.chance(30) ? 32 : rng.range(8, 32);
          int dwords = rng.chance(30) ? 16 : rng.range(1, 16);
          set_size(p, source[p].nodes[i], lanes, dwords);
        end
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 8; s++) uses[p][s] = 0;
    for (int p = 0; p < 2; p++)
      foreach (source[p].nodes[i]) uses[p][rgu_model::map(6'(source[p].nodes[i]), tb_mask)] = 1;
    for (int p = 0; p < 2; p++) begin
      source[p].lanes = tb_lanes;
      source[p].dwords = tb_dwords;
      for (int s = 0; s < 8; s++) source[p].cap[s] = uses[1 - p][s] ? 3 : 11;
      source[p].max_plans = rng.range(1, 12);
      source[p].gap_pct = rng.chance(50) ? 0 : rng.range(5, 60);
      source[p].gap_max = rng.range(1, 6);
      source[p].repeat_pct = rng.chance(50) ? 0 : rng.range(1, 10);
      source[p].drop_pct = rng.chance(50) ? 0 : rng.range(1, 8);
      source[p].abandon_pct = rng.chance(50) ? 0 : rng.range(5, 40);
      source[p].flush_pct = rng.chance(60) ? 0 : rng.range(1, 3);
      source[p].bad_pct = rng.chance(70) ? 0 : 1;
      source[p].new_pct = rng.range(5, 60);
      source[p].tag_pool = rng.range(1, 6);
      source[p].style = rng.chance(50) ? -1 : rng.below(4);
    end
    for (int o = 0; o < 2; o++) begin
      lch_mode[o] = rng.below(4);
      lch_percent[o] = rng.range(10, 95);
    end
    $display("epoch %0d at cycle %0d: mask %h, nodes %p / %p, launch modes %0d %0d", epoch, cycle, tb_mask,
             source[0].nodes, source[1].nodes, lch_mode[0], lch_mode[1]);
  endtask

  task automatic random_traffic(int epochs, int length_min, int length_max, bit allow_mask);
    for (int e = 0; e < epochs; e++) begin
      epoch_setup(e, allow_mask);
      feed[0] = 2;
      feed[1] = 2;
      if (source[0].nodes.size() == 0) feed[0] = 0;
      if (source[1].nodes.size() == 0) feed[1] = 0;
      cycles(rng.range(length_min, length_max));
      feed[0] = 0;
      feed[1] = 0;
      all_ready();
      wait_both_sent();
    end
  endtask

  task automatic run_random();
    case_start($sformatf("random seed %0d", seed));
    random_traffic(12, 500, 1500, 1);
    drain();
  endtask

  // ---------------------------------------------------------------- reset

  task automatic run_reset();
    case_start("reset_random_start");
    send_group(0, 1, 1, 2);
    send_group(1, 9, 1, 2);
    wait_both_sent();
    wait_launched();
    for (int r = 0; r < 6; r++) begin
      int waited;
      case_start($sformatf("reset_mid_traffic %0d", r));
      // settings that the reset must return to their defaults
      set_size(0, 1, 12, 3);
      set_size(1, 9, 8, 5);
      if (r == 4) set_mask(0, 8'h5A);
      wait_both_sent();
      if (r == 2) begin
        // a reset in the middle of a mask change that waits on stalled launch ports
        lch_mode[0] = 2;
        lch_mode[1] = 2;
        for (int n = 2; n < 8; n++) send_group(n % 2, n, 5, 2);
        quiet();
        send_packet(0, mask_packet(8'h3C));
        cycles(rng.range(300, 400));
      end else if (r == 5) begin
        // both ports write slice 0 half-major against its reads, which keeps the
        // deferral queue full
        stream_nodes[0] = '{0, 16};
        stream_nodes[1] = '{8, 24};
        stream_style[0] = 1;
        stream_style[1] = 1;
        all_ready();
        feed[0] = 1;
        feed[1] = 1;
        cycles(rng.range(300, 400));
      end else begin
        random_traffic(1, 10, 10, 0);
        for (int p = 0; p < 2; p++) source[p].gap_pct = 0;
        lch_mode[0] = r == 3 ? 2 : 3;
        lch_mode[1] = r == 3 ? 2 : 1;
        lch_percent[1] = 30;
        feed[0] = source[0].nodes.size() != 0 ? 2 : 0;
        feed[1] = source[1].nodes.size() != 0 ? 2 : 0;
        cycles(rng.range(200, 900));
        // land the reset on a producer transfer when there is one
        waited = 0;
        while (!(holding[0] && prd_ready[0] === 1'b1) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
      end
      apply_reset(reset_edges_min, 1);
      case_start("beat_after_reset");
      all_ready();
      // the beats valid right after the reset open groups of the default size
      for (int p = 0; p < 2; p++) begin
        int node = 8 * p + 1;
        for (int l = 0; l < 32; l++)
          for (int h = 0; h < 2; h++)
            if (!(l == 3 + p && h == p)) send(p, record_item(6'(node), 10'(p), l, h[0], rng.data(), 0));
      end
      wait_both_sent();
      wait_launched();
      send_group(0, 9, 1, 3);
      send_group(1, 1, 1, 3);
      send_group(0, 17, 1, 3);
      wait_both_sent();
      wait_launched();
    end
    drain();
  endtask

  // ---------------------------------------------------------------- configuration

  task automatic case_node_sizes();
    int sizes [14][2] = '{'{8, 1}, '{8, 16}, '{9, 7}, '{12, 2}, '{13, 16}, '{16, 8}, '{17, 9}, '{20, 3},
                         '{24, 12}, '{28, 5}, '{31, 15}, '{32, 1}, '{32, 8}, '{32, 16}};
    case_start("node_sizes");
    for (int i = 0; i < 14; i++) set_size(i % 2, i, sizes[i][0], sizes[i][1]);
    for (int i = 0; i < 14; i++) send_group(i % 2, i, 1, i % 4);
    wait_both_sent();
    for (int i = 0; i < 14; i++) begin
      int p = i % 2;
      for (int l = 0; l < sizes[i][0]; l += 2) send(p, record_item(6'(i), 10'd2, l, 1'b0, rng.data(), 0));
    end
    wait_both_sent();
    drain();
  endtask

  task automatic case_bad_packets();
    case_start("bad_packets");
    set_size(0, 20, 16, 4);
    set_size(1, 21, 8, 2);
    wait_both_sent();
    for (int l = 0; l < 5; l++) send(1, record_item(6'd21, 10'd3, l, 1'b0, rng.data(), 0));
    wait_sent(1);
    quiet();
    for (int i = 0; i < 24; i++) begin
      bit [255:0] data = bad_packet(rng);
      send_packet(0, data, rng.below(3));
    end
    send_packet(0, size_packet(20, 7, 4));
    send_packet(0, size_packet(20, 33, 4));
    send_packet(0, size_packet(20, 16, 0));
    send_packet(0, size_packet(20, 16, 17));
    send_packet(0, mask_packet(8'h00));
    wait_sent(0);
    quiet();
    for (int l = 5; l < 8; l++) send(1, record_item(6'd21, 10'd3, l, 1'b0, rng.data(), 0));
    send_group(0, 20, 1, 3);
    wait_both_sent();
    drain();
  endtask

  task automatic case_slice_masks();
    bit [7:0] masks [12] = '{8'h01, 8'h80, 8'h81, 8'h0F, 8'hF0, 8'h55, 8'hAA, 8'h13, 8'h1F, 8'h3F, 8'hEF, 8'hFF};
    for (int m = 0; m < 12; m++) begin
      case_start($sformatf("slice_mask %h", masks[m]));
      set_mask(m % 2, masks[m]);
      for (int n = 0; n < 20; n++) set_size(n % 2, n, 8 + 4 * (n % 3), 1 + (n % 5));
      for (int round = 0; round < 2; round++)
        for (int n = 0; n < 20; n++) send_group(n % 2, n, round, 2);
      wait_both_sent();
      for (int n = 0; n < 20; n += 3) send(n % 2, record_item(6'(n), 10'd9, 1, 1'b0, rng.data(), 0));
      wait_both_sent();
      drain();
    end
  endtask

  // a record to an idle slice right before a mask packet that disables it
  task automatic case_mask_after_record();
    for (int round = 0; round < 4; round++) begin
      int victim = (2 + 3 * round) % 8;
      int rp = round % 2;
      int pp = round < 2 ? rp : 1 - rp;
      case_start($sformatf("mask_after_record slice %0d, record on %0d, packet on %0d", victim, rp, pp));
      set_mask(0, 8'hFF);
      for (int n = 0; n < 64; n += 8) set_size(0, n + victim, 32, 16);
      wait_sent(0);
      quiet();
      if (rp == pp) begin
        send(rp, record_item(6'(victim), 10'd40, 3, 1'b1, rng.data(), 0));
        send_packet(pp, mask_packet(8'hFF & ~(8'd1 << victim)));
      end else begin
        // the packet becomes valid in the cycle after the record is taken
        send(rp, record_item(6'(victim), 10'd40, 3, 1'b1, rng.data(), 0));
        while (!port_idle(rp)) cycles(1);
        present(pp, packet_item(rng, mask_packet(8'hFF & ~(8'd1 << victim)), 0));
        tb_mask = 8'hFF & ~(8'd1 << victim);
      end
      wait_both_sent();
      wait_launched(600);
      quiet();
    end
    set_mask(1, 8'hFF);
    drain();
  endtask

  // packets on one port against single records on the other, at every offset
  task automatic case_packet_race();
    for (int kind = 0; kind < 5; kind++)
      for (int pp = 0; pp < 2; pp++)
        for (int offset = -3; offset <= 3; offset++) begin
          int rp = 1 - pp;
          int node = 4 + 8 * (offset + 3) % 64;
          item_t r;
          bit [255:0] data;
          case_start($sformatf("packet_race kind %0d packet on %0d offset %0d", kind, pp, offset));
          set_size(rp, node, 32, 16);
          wait_both_sent();
          quiet();
          case (kind)
            0: data = size_packet(node, 16, 8);
            1: data = mask_packet(tb_mask == 8'hFF ? 8'h0F : 8'hFF);
            2: data = mask_packet(tb_mask);
            3: data = flush_packet(node);
            default: data = flush_all_packet();
          endcase
          r = record_item(6'(node), 10'(200 + kind), 0, 1'b0, rng.data(), 3 + offset);
          r.floating = 1;
          r.alt_lanes = 32;
          r.alt_dwords = 16;
          r.alt2_lanes = kind == 0 ? 16 : 32;
          r.alt2_dwords = kind == 0 ? 8 : 16;
          send_packet(pp, data, 3);
          send(rp, r);
          wait_both_sent();
          flush_barrier(pp);
          wait_launched(600);
        end
    set_mask(0, 8'hFF);
    drain();
  endtask

  task automatic case_flush();
    case_start("flush_node");
    set_size(0, 30, 16, 9);
    set_size(0, 38, 16, 9);
    wait_sent(0);
    for (int l = 0; l < 5; l++) send(0, record_item(6'd30, 10'd1, l, l[0], rng.data(), 0));
    for (int l = 0; l < 3; l++) send(0, record_item(6'd30, 10'd2, l, 1'b0, rng.data(), 0));
    for (int l = 0; l < 4; l++) send(0, record_item(6'd38, 10'd1, l, 1'b1, rng.data(), 0));
    send_packet(0, flush_packet(30));
    send_packet(0, flush_packet(30));
    send_packet(0, flush_packet(46));
    for (int l = 0; l < 16; l++)
      for (int h = 0; h < 2; h++)
        if (!(l < 4 && h == 1)) send(0, record_item(6'd38, 10'd1, l, h[0], rng.data(), 0));
    wait_sent(0);
    wait_launched();

    case_start("flush_between_halves");
    send(0, record_item(6'd30, 10'd3, 7, 1'b0, rng.data(), 0));
    send_packet(0, flush_packet(30));
    send(0, record_item(6'd30, 10'd3, 7, 1'b1, rng.data(), 0));
    wait_sent(0);

    case_start("flush_after_completion");
    send_group(0, 38, 4, 3);
    send_packet(0, flush_packet(38));
    wait_sent(0);

    case_start("flush_all_same_port");
    drain();
    for (int n = 30; n < 34; n++)
      for (int l = 0; l < 6; l++) send(0, record_item(6'(n), 10'd5, 2 * l, l[0], rng.data(), 0));
    send_packet(0, flush_all_packet());
    for (int l = 0; l < 3; l++) send(0, record_item(6'd31, 10'd5, l, 1'b1, rng.data(), 0));
    wait_sent(0);
    drain();

    // the order of a flush against the other port's records is free, so the group
    // is a single record that is the same on either side of it
    case_start("flush_from_other_port");
    for (int round = 0; round < 2; round++) begin
      item_t r = record_item(6'd30, 10'(5 + round), 9, 1'b1, rng.data(), 0);
      r.floating = 1;
      send(0, r);
      wait_sent(0);
      cycles(20);
      send_packet(1, round == 0 ? flush_packet(30) : flush_all_packet());
      wait_sent(1);
      drain();
    end

    case_start("size_change_keeps_open_group");
    set_size(0, 40, 32, 16);
    wait_sent(0);
    for (int l = 0; l < 4; l++)
      for (int h = 0; h < 2; h++) send(0, record_item(6'd40, 10'd6, l, h[0], rng.data(), 0));
    set_size(0, 40, 8, 4);
    for (int l = 4; l < 7; l++) send(0, record_item(6'd40, 10'd6, l, 1'b0, {128'd0, 128'(rng.data())}, 0));
    send_packet(0, flush_packet(40));
    send_group(0, 40, 6, 2);
    wait_sent(0);
    drain();
  endtask

  // every value of every field once, on every node
  task automatic case_bus_walk();
    case_start("bus_walk");
    for (int n = 0; n < 64; n++) set_size(n % 2, n, 8 + n % 25, 1 + n % 16);
    wait_both_sent();
    for (int n = 0; n < 64; n++) begin
      int p = n % 2;
      int bit_index = (n / 2) % 10;
      bit [9:0] tag = n % 4 < 2 ? 10'(1 << bit_index) : ~10'(1 << bit_index);
      item_t items[$] = group_items(rng, 6'(n), tag, tb_lanes[n], tb_dwords[n], n % 4, 0);
      foreach (items[i])
        if (!(p == 1 && items[i].lane == n % tb_lanes[n])) send(p, items[i]);
      if (p == 1) send_packet(p, flush_packet(n));
    end
    wait_both_sent();
    drain();
  endtask

  // a mask change on one port while the other port's beats wait for a slot in a full
  // slice; they were taken before the packet, so they launch under the old mask
  task automatic case_mask_after_held_record();
    for (int round = 0; round < 4; round++) begin
      int p = round % 2;
      int node = 2 + 8 * round + p;
      case_start($sformatf("mask_after_held_record round %0d", round));
      set_size(p, node, 32, 3);
      wait_sent(p);
      lch_mode[0] = 2;
      lch_mode[1] = 2;
      for (int t = 0; t < 8; t++) send_group(p, node, t, 2);
      for (int l = 0; l < 2 + round; l++) send(p, record_item(6'(node), 10'd300, l, 1'b0, rng.data(), 0));
      cycles(400);
      // slow launches keep the slot wait going, yet let a port that holds ready low
      // for a waiting beat become quiet in the end
      lch_mode[0] = 1;
      lch_mode[1] = 1;
      lch_percent[0] = 2;
      lch_percent[1] = 2;
      quiet(12, 60000);
      send_packet(1 - p, mask_packet(tb_mask == 8'hFF ? 8'h7F : 8'hFF));
      wait_sent(1 - p, 60000);
      all_ready();
      wait_launched();
    end
  endtask

  task automatic run_config();
    case_node_sizes();
    case_bad_packets();
    case_flush();
    case_slice_masks();
    case_mask_after_record();
    case_mask_after_held_record();
    case_packet_race();
    case_bus_walk();
    run_port_turn();
    run_group_size();
  endtask

  // ---------------------------------------------------------------- errors

  task automatic case_repeats();
    case_start("repeated_beats");
    set_size(0, 10, 12, 16);
    wait_sent(0);
    for (int l = 0; l < 12; l++)
      for (int h = 0; h < 2; h++) begin
        item_t repeat_beat;
        if (l == 11 && h == 1) continue;
        repeat_beat = record_item(6'd10, 10'd1, l, h[0], rng.data(), 0);
        repeat_beat.gap = rng.below(2);
        send(0, record_item(6'd10, 10'd1, l, h[0], {256{1'b1}}, 0));
        send(0, repeat_beat);
      end
    for (int l = 0; l < 11; l += 3) send(0, record_item(6'd10, 10'd1, l, 1'b1, rng.data(), 0));
    send(0, record_item(6'd10, 10'd1, 11, 1'b1, rng.data(), 0));
    wait_sent(0);
    wait_launched();
  endtask

  task automatic case_dropped();
    case_start("dropped_beats");
    set_size(1, 11, 8, 8);
    set_size(1, 19, 20, 16);
    wait_sent(1);
    for (int l = 8; l < 32; l++) send(1, record_item(6'd11, 10'd1, l, 1'b0, rng.data(), 0));
    for (int l = 0; l < 8; l++) send(1, record_item(6'd11, 10'd1, l, 1'b1, rng.data(), 0));
    send(1, record_item(6'd11, 10'd77, 20, 1'b0, rng.data(), 0));
    send(1, record_item(6'd11, 10'd78, 2, 1'b1, rng.data(), 0));
    send(1, record_item(6'd19, 10'd79, 25, 1'b1, rng.data(), 0));
    for (int l = 0; l < 8; l++) send(1, record_item(6'd11, 10'd1, l, 1'b0, rng.data(), 0));
    send_group(1, 19, 1, 3);
    wait_sent(1);
    drain();
  endtask

  // slots filled with old data first, so that missing halves must read as zero
  task automatic case_ninth_group();
    case_start("stale_fill");
    set_size(0, 2, 32, 16);
    set_size(0, 10, 16, 12);
    wait_sent(0);
    lch_mode[0] = 2;
    lch_mode[1] = 2;
    for (int t = 0; t < 8; t++)
      for (int l = 0; l < 32; l++)
        for (int h = 0; h < 2; h++) send(0, record_item(6'd2, 10'(500 + t), l, h[0], {256{1'b1}}, 0));
    wait_sent(0);
    all_ready();
    wait_launched();
    case_start("ninth_group_eviction");
    for (int t = 0; t < 8; t++) begin
      int node = t % 2 == 0 ? 2 : 10;
      for (int l = 0; l < 3 + t; l++) send(0, record_item(6'(node), 10'(t), l, (l + t) % 3 == 0, rng.data(), 0));
    end
    send(0, record_item(6'd2, 10'd8, 0, 1'b0, rng.data(), 0));
    send(0, record_item(6'd2, 10'd0, 9, 1'b1, rng.data(), 0));
    for (int l = 0; l < 16; l++) send(0, record_item(6'd10, 10'd1, l, 1'b0, rng.data(), 0));
    for (int l = 0; l < 16; l++) send(0, record_item(6'd10, 10'd1, l, 1'b1, rng.data(), 0));
    send(0, record_item(6'd10, 10'd9, 4, 1'b1, rng.data(), 0));
    send(0, record_item(6'd2, 10'd10, 4, 1'b1, rng.data(), 0));
    wait_sent(0);
    case_start("stale_zeroing");
    send_packet(0, flush_packet(2));
    send_packet(0, flush_packet(10));
    wait_sent(0);
    wait_launched();
    drain();
  endtask

  // full groups wait behind a stalled launch side; none may be evicted
  task automatic case_backlog();
    longint waits;
    case_start("backlog_no_evict");
    set_size(0, 12, 9, 16);
    set_size(0, 20, 9, 16);
    wait_sent(0);
    lch_mode[0] = 2;
    lch_mode[1] = 2;
    waits = ready_low_waits[0];
    for (int g = 0; g < 12; g++) send_group(0, g % 2 == 0 ? 12 : 20, g, 2);
    cycles(1500);
    check(ready_low_waits[0] > waits, "backlog: producer ready never fell with every slot full");
    check(model.pending_count() + lch_active[0] + lch_active[1] >= 8, "backlog: fewer than eight groups closed");
    lch_mode[0] = 1;
    lch_mode[1] = 3;
    lch_percent[0] = 30;
    wait_sent(0);
    wait_launched();
    case_start("backlog_two_ports");
    set_size(1, 28, 9, 16);
    for (int g = 0; g < 10; g++) send_group(0, 12, 20 + g, 3);
    for (int g = 0; g < 10; g++) send_group(1, 28, 20 + g, 3);
    wait_both_sent();
    drain();
  endtask

  task automatic case_backpressure();
    case_start("launch_backpressure");
    random_traffic(3, 500, 800, 0);
    drain();
  endtask

  task automatic case_tag_reuse();
    case_start("tag_reuse_after_close");
    set_size(1, 13, 8, 1);
    wait_sent(1);
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 8; l++) send(1, record_item(6'd13, 10'd3, l, 1'b0, rng.data(), 0));
      send(1, record_item(6'd13, 10'd3, 5, 1'b0, rng.data(), 0));
      for (int l = 0; l < 8; l++) if (l != 5) send(1, record_item(6'd13, 10'd3, l, 1'b0, rng.data(), 0));
    end
    for (int l = 0; l < 4; l++) send(1, record_item(6'd13, 10'd3, l, 1'b0, rng.data(), 0));
    send_packet(1, flush_packet(13));
    for (int l = 0; l < 8; l++) send(1, record_item(6'd13, 10'd3, l, 1'b0, rng.data(), 0));
    wait_sent(1);
    wait_launched();
  endtask

  // the last beat of a group is taken while reads load the banks, and is followed at
  // once by a flush or by a beat that needs a ninth slot
  task automatic case_tracker_ordering();
    case_start("tracker_ordering");
    set_size(0, 5, 32, 16);
    set_size(0, 13, 32, 16);
    set_size(0, 21, 32, 16);
    set_size(1, 29, 32, 16);
    wait_both_sent();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) begin
        // the last beat of node 21 is written while the group before it is read
        send_group(0, 5, 300 + round, 2);
        send_group(0, 21, round, round % 4);
        send_packet(0, flush_packet(21));
      end else begin
        // seven open groups, an eighth completes, and a new tag follows at once
        for (int t = 0; t < 7; t++) send(0, record_item(6'd13, 10'(t + 10 * round), 0, 1'b0, rng.data(), 0));
        send_group(0, 21, round, round % 4);
        send(0, record_item(6'd13, 10'(7 + 10 * round), 0, 1'b0, rng.data(), 0));
        send(0, record_item(6'd13, 10'(8 + 10 * round), 0, 1'b0, rng.data(), 0));
        send_packet(0, flush_packet(13));
        send_packet(0, flush_packet(21));
      end
      wait_sent(0);
    end
    wait_launched();
    case_start("late_last_beat");
    stream_nodes[0] = '{5, 13, 21};
    stream_nodes[1] = '{29};
    stream_style[0] = 3;
    stream_style[1] = 1;
    for (int n = 0; n < 64; n++) stream_tag[n] = 600;
    feed[0] = 1;
    feed[1] = 1;
    cycles(2500);
    drain();
  endtask

  // one port sends single halves; the other must keep moving on the same slice
  task automatic case_one_half();
    for (int half = 0; half < 2; half++) begin
      case_start($sformatf("one_half_arbitration half %0d", half));
      set_size(0, 3, 32, 16);
      set_size(1, 11, 32, 16);
      wait_both_sent();
      for (int t = 0; t < 3; t++)
        for (int l = 0; l < 32; l++) send(0, record_item(6'd3, 10'(t), l, half[0], rng.data(), 0));
      for (int t = 0; t < 4; t++) send_group(1, 11, t, 0);
      wait_both_sent(3000);
      send_packet(0, flush_packet(3));
      wait_sent(0);
      wait_launched(3000);
    end
  endtask

  // tiny groups of one node with one launch port stalled
  task automatic case_launch_order();
    for (int round = 0; round < 3; round++) begin
      case_start($sformatf("launch_order_two_ports round %0d", round));
      set_size(0, 14, 8, 2);
      wait_sent(0);
      lch_mode[0] = round == 0 ? 2 : (round == 1 ? 0 : 1);
      lch_mode[1] = round == 1 ? 2 : (round == 0 ? 0 : 1);
      lch_percent[0] = 50;
      lch_percent[1] = 50;
      for (int g = 0; g < 12; g++) send_group(0, 14, 40 + g, 2);
      cycles(300);
      all_ready();
      wait_sent(0);
      wait_launched();
    end
  endtask

  // Two slices on one stalled launch port. The first group of slice b waits whole in
  // port 0's stage, port 0 is then reserved for slice a, and slice b closes its next
  // group while port 1 is ready and free. That group must wait until the first beat
  // of b's first group has transferred on port 0 (Launch order).
  task automatic case_launch_order_slices();
    for (int round = 0; round < 2; round++) begin
      int b = round == 0 ? 18 : 21;
      int a = round == 0 ? 21 : 18;
      case_start($sformatf("launch_order_two_slices round %0d", round));
      if (model.slice_of(6'(a)) == model.slice_of(6'(b)))
        finish_fail($sformatf("bench: nodes %0d and %0d share a slice under mask %h", a, b, tb_mask));
      set_size(0, b, 8, 2);
      set_size(0, a, 8, 2);
      wait_sent(0);
      lch_mode[0] = 2;
      lch_mode[1] = 0;
      send_group(0, b, 60 + round, 2);
      wait_sent(0);
      cycles(40);
      send_group(0, a, 62 + round, 2);
      wait_sent(0);
      cycles(40);
      send_group(0, b, 64 + round, 2);
      wait_sent(0);
      cycles(100);
      all_ready();
      wait_launched();
    end
    // The same on port 1. With both ports stalled, slice c fills port 0's stage and
    // then holds port 0, so that b's first group takes port 1 and a then holds port 1.
    // Port 0 is released first: b's next group must wait for port 1.
    case_start("launch_order_two_slices round 2");
    set_size(0, 16, 8, 2);
    set_size(0, 18, 8, 2);
    set_size(0, 21, 8, 2);
    wait_sent(0);
    if (model.slice_of(6'd16) == model.slice_of(6'd18) || model.slice_of(6'd16) == model.slice_of(6'd21))
      finish_fail($sformatf("bench: node 16 shares a slice with node 18 or 21 under mask %h", tb_mask));
    lch_mode[0] = 2;
    lch_mode[1] = 2;
    for (int g = 0; g < 5; g++) begin
      // c, c, b, a, b
      int node = g < 2 ? 16 : (g == 3 ? 21 : 18);
      send_group(0, node, 70 + g, 2);
      wait_sent(0);
      cycles(40);
    end
    lch_mode[0] = 0;
    cycles(100);
    all_ready();
    wait_launched();
  endtask

  task automatic run_errors();
    case_repeats();
    case_dropped();
    case_tag_reuse();
    case_ninth_group();
    case_backlog();
    case_one_half();
    case_launch_order();
    case_launch_order_slices();
    case_tracker_ordering();
    case_backpressure();
  endtask

  // ---------------------------------------------------------------- slots

  // Each case works on one slice with mask 0xFF, so node n + 8k belongs to
  // slice n. The traffic assumes that a slice takes its lowest free slot, which
  // places groups in chosen slots and lets freed slots take younger groups below
  // older ones. No check depends on it.

  // a one-beat group opens, and the slice has taken it before the next beat comes
  task automatic open_alone(int p, item_t it);
    send(p, it);
    wait_sent(p);
    cycles(6);
  endtask

  // for every pair of slots a younger group sits below an older one, and a flush
  // of both must launch the older first
  task automatic case_flush_order(int slice);
    bit [5:0] pair_node = 6'(32 + slice);
    bit [5:0] filler = 6'(40 + slice);
    case_start($sformatf("flush_opening_order slice %0d", slice));
    set_size(0, pair_node, 8, 1);
    set_size(0, filler, 8, 1);
    wait_sent(0);
    all_ready();
    for (int high = 1; high < 8; high++)
      for (int low = 0; low < high; low++) begin
        for (int t = 0; t < high; t++) send(0, record_item(filler, 10'(t), 0, 1'b0, rng.data(), 0));
        send(0, record_item(pair_node, 10'd1, 0, 1'b0, rng.data(), 0));
        for (int l = 1; l < 8; l++) send(0, record_item(filler, 10'(low), l, 1'b0, rng.data(), 0));
        wait_sent(0);
        wait_launched();
        cycles(4);
        send(0, record_item(pair_node, 10'd2, 1, 1'b0, rng.data(), 0));
        send_packet(0, flush_packet(pair_node));
        send_packet(0, flush_packet(filler));
        wait_sent(0);
        wait_launched();
      end
  endtask

  // For every ordered pair of slots the oldest of eight open groups sits in one
  // and the second oldest in the other. Flushes of filler nodes free the other
  // slots between the steps. Two new tags, sent apart, must then evict exactly
  // these two, in age order.
  task automatic case_eviction_order(int slice);
    bit [5:0] oldest_node = 6'(32 + slice);
    bit [5:0] second_node = 6'(40 + slice);
    bit [5:0] filler [3] = '{6'(48 + slice), 6'(56 + slice), 6'(24 + slice)};
    case_start($sformatf("eviction_order slice %0d", slice));
    set_size(0, oldest_node, 8, 1);
    set_size(0, second_node, 8, 1);
    foreach (filler[f]) set_size(0, filler[f], 8, 1);
    wait_sent(0);
    all_ready();
    for (int oldest = 0; oldest < 8; oldest++)
      for (int second = 0; second < 8; second++) begin
        if (second == oldest) continue;
        for (int k = 0; k < 8; k++)
          send(0, record_item(k == oldest ? oldest_node : filler[0], 10'(k), 0, 1'b0, rng.data(), 0));
        send_packet(0, flush_packet(filler[0]));
        wait_sent(0);
        wait_launched();
        cycles(4);
        for (int k = 0; k < 8; k++)
          if (k != oldest) send(0, record_item(k == second ? second_node : filler[1], 10'(k), 0, 1'b0, rng.data(), 0));
        send_packet(0, flush_packet(filler[1]));
        wait_sent(0);
        wait_launched();
        cycles(4);
        // an eviction of more than one group must show before the next tag
        for (int k = 0; k < 10; k++)
          if (k != oldest && k != second) begin
            send(0, record_item(filler[2], 10'(k), 0, 1'b0, rng.data(), 0));
            if (k >= 8) begin
              wait_sent(0);
              wait_launched();
              cycles(12);
            end
          end
        send_packet(0, flush_packet(filler[2]));
        wait_sent(0);
        wait_launched();
      end
  endtask

  // a group in each slot completes with a beat of its first launch beat, while
  // the slice has nothing else to read
  task automatic case_last_beat_slots(int slice);
    bit [5:0] node = 6'(48 + slice);
    bit [5:0] filler = 6'(40 + slice);
    case_start($sformatf("last_beat_every_slot slice %0d", slice));
    set_size(0, filler, 8, 1);
    set_size(0, node, 8, 2);
    wait_sent(0);
    all_ready();
    for (int slot = 0; slot < 8; slot++) begin
      int last = slot % 4;
      for (int t = 0; t < slot; t++) send(0, record_item(filler, 10'(t), 0, 1'b0, rng.data(), 0));
      for (int l = 7; l >= 0; l--)
        if (l != last) send(0, record_item(node, 10'(slot), l, 1'b0, rng.data(), 0));
      send(0, record_item(node, 10'(slot), last, 1'b0, rng.data(), 0));
      wait_sent(0);
      wait_launched();
      send_packet(0, flush_packet(filler));
      wait_sent(0);
      wait_launched();
    end
  endtask

  // A group in each slot completes while the slice reads a 32 by 16 group and
  // port 1 repeats beats of another group of the slice. Every late beat here
  // writes banks 0 to 3, which the read takes every other cycle, so the deferral
  // queue fills and the completing beat waits in the scheduler. Node n is read,
  // node n + 8 completes, node n + 56 never completes and node n + 40 fills the
  // slots below.
  task automatic case_held_last_beat(int slice);
    // beats as 2 lane + half, all on banks 0 to 3
    int colliding [8] = '{16, 9, 32, 25, 48, 41, 57, 0};
    bit [5:0] read_node = 6'(slice);
    bit [5:0] node = 6'(8 + slice);
    bit [5:0] other = 6'(56 + slice);
    bit [5:0] filler = 6'(40 + slice);
    set_size(0, read_node, 32, 16);
    set_size(0, node, 32, 16);
    set_size(0, filler, 8, 1);
    set_size(1, other, 32, 16);
    wait_both_sent();
    all_ready();
    for (int slot = 0; slot < 8; slot++) begin
      int delay = 12 + 12 * (slot % 2);
      bit [9:0] tag = 10'(100 + slot);
      bit placed_read = 0;
      bit placed_other = 0;
      int fillers = 0;
      item_t read_items[$];
      case_start($sformatf("held_last_beat slice %0d slot %0d", slice, slot));

      // openers, in slot order
      for (int k = 0; k < 8; k++) begin
        if (k == slot) open_alone(0, record_item(node, tag, 31, 1'b1, rng.data(), 0));
        else if (!placed_read) begin
          open_alone(0, record_item(read_node, tag, 31, 1'b1, rng.data(), 0));
          placed_read = 1;
        end else if (!placed_other) begin
          open_alone(1, record_item(other, tag, 31, 1'b1, rng.data(), 0));
          placed_other = 1;
        end else if (k < slot) begin
          open_alone(0, record_item(filler, 10'(fillers), 0, 1'b0, rng.data(), 0));
          fillers++;
        end
      end

      // the completing group short of its colliding beats, then the group to read
      for (int b = 0; b < 63; b++) begin
        bit is_late = 0;
        foreach (colliding[i]) if (colliding[i] == b) is_late = 1;
        if (!is_late) send(0, record_item(node, tag, b / 2, b[0], rng.data(), 0));
      end
      read_items = group_items(rng, read_node, tag, 32, 16, 2, 0);
      foreach (read_items[i])
        if (!(read_items[i].lane == 31 && read_items[i].half)) send(0, read_items[i]);
      wait_sent(0);

      // the colliding beats, lane 0 half 0 last, against repeated colliding beats
      for (int round = 0; round < 5; round++)
        foreach (colliding[i])
          send(1, record_item(other, tag, colliding[i] / 2, colliding[i][0], rng.data(), 0));
      foreach (colliding[i])
        send(0, record_item(node, tag, colliding[i] / 2, colliding[i][0], rng.data(), i == 0 ? delay : 0));
      wait_both_sent();
      send_packet(1, flush_packet(other));
      send_packet(0, flush_packet(filler));
      wait_both_sent();
      wait_launched();
    end
  endtask

  // Both ports stream whole 32 by 16 groups to the slice in runs of beats on the
  // same banks, while it reads the groups that complete. No beat is repeated, so
  // a queued word that is lost or written out of order shows in the launch data.
  task automatic case_deep_queue(int slice);
    case_start($sformatf("deep_queue slice %0d", slice));
    for (int k = 0; k < 4; k++) set_size(k % 2, 8 * k + slice, 32, 16);
    wait_both_sent();
    all_ready();
    stream_nodes[0] = '{slice, 16 + slice};
    stream_nodes[1] = '{8 + slice, 24 + slice};
    stream_style[0] = 4;
    stream_style[1] = 4;
    feed[0] = 1;
    feed[1] = 1;
    cycles(600);
    feed[0] = 0;
    feed[1] = 0;
    wait_both_sent();
    wait_launched();
  endtask

  // The slice reads a 32 by 16 group while both ports write 32 by 8 groups whose
  // records step through the lanes with a stride of 1, 3, 5 or 7 from four
  // offsets. Each write meets the read on a different number of banks, so queue
  // entries drain out of their age order and are reused, and the oldest two words
  // of a bank sit in entries of either order, up to the queue's full depth. No
  // beat is repeated, so a word that the wrong entry writes shows in the data.
  task automatic case_queue_age(int slice);
    bit [5:0] read_node = 6'(slice);
    bit [5:0] write_node [2] = '{6'(16 + slice), 6'(24 + slice)};
    case_start($sformatf("queue_age slice %0d", slice));
    set_size(0, read_node, 32, 16);
    set_size(0, write_node[0], 32, 8);
    set_size(1, write_node[1], 32, 8);
    wait_both_sent();
    all_ready();
    for (int stride = 1; stride < 8; stride += 2)
      for (int offset = 0; offset < 4; offset++) begin
        bit [9:0] tag = 10'(200 + 4 * stride + offset);
        send_group(0, read_node, tag, 0);
        wait_sent(0);
        for (int k = 0; k < 32; k++)
          for (int p = 0; p < 2; p++)
            send(p, record_item(write_node[p], tag, (offset + 8 * p + k * stride) % 32, 1'b0, rng.data(), 0));
        wait_both_sent();
        wait_launched();
      end
  endtask

  task automatic run_slots();
    for (int slice = 0; slice < 8; slice++) begin
      case_flush_order(slice);
      case_eviction_order(slice);
      case_last_beat_slots(slice);
      case_held_last_beat(slice);
      case_deep_queue(slice);
      case_queue_age(slice);
    end
  endtask

  // ---------------------------------------------------------------- mask repeats

  int ready_low_count [2];
  int ready_low_longest [2];

  // ready of both ports from the cycle after a transfer on, as the edges will sample it
  task automatic watch_ready(int span);
    int run [2] = '{0, 0};
    for (int p = 0; p < 2; p++) begin
      ready_low_count[p] = 0;
      ready_low_longest[p] = 0;
    end
    repeat (span) begin
      for (int p = 0; p < 2; p++)
        if (prd_ready[p] !== 1'b1) begin
          ready_low_count[p]++;
          run[p]++;
          if (run[p] > ready_low_longest[p]) ready_low_longest[p] = run[p];
        end else run[p] = 0;
      cycles(1);
    end
  endtask

  // An unchanged mask may hold only the other port, and only until the router has
  // taken it. The limit is one cycle above what a sleeping unit needs.
  function automatic void check_ready(int p, bit change, string name);
    if (change)
      check(ready_low_count[p] != 0 && ready_low_count[1 - p] != 0,
            $sformatf("%s: mask change on port %0d left ready high (port 0 low %0d, port 1 low %0d cycles)", name, p,
                      ready_low_count[0], ready_low_count[1]));
    else begin
      check(ready_low_count[p] == 0,
            $sformatf("%s: ready of port %0d low for %0d cycles after its unchanged mask packet", name, p,
                      ready_low_count[p]));
      check(ready_low_count[1 - p] != 0 && ready_low_longest[1 - p] <= packet_hold_limit,
            $sformatf("%s: ready of port %0d low for %0d cycles after an unchanged mask packet on port %0d", name,
                      1 - p, ready_low_longest[1 - p], p));
    end
  endfunction

  // One mask packet on a quiet unit, nothing behind it. A change of 2 accepts
  // either outcome and checks the one that ready shows.
  task automatic send_watched(int p, bit [7:0] enables, int change, string name);
    quiet();
    present(p, packet_item(rng, mask_packet(enables), 0));
    tb_mask = enables;
    wait_sent(p);
    watch_ready(40);
    $display("%s: mask %h on port %0d, ready low %0d / %0d cycles, longest %0d / %0d", name, enables, p,
             ready_low_count[0], ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
    check_ready(p, change == 2 ? ready_low_count[p] != 0 : change[0], name);
  endtask

  task automatic send_lanes(int p, int node, int tag, int first, int last, bit half);
    for (int l = first; l <= last; l++) send(p, record_item(6'(node), 10'(tag), l, half, rng.data(), 0));
  endtask

  task automatic case_repeat_mid_group();
    case_start("mask_repeat_mid_group");
    set_mask(0, 8'hFF);
    set_size(0, 3, 16, 12);
    set_size(1, 12, 8, 4);
    wait_both_sent();
    send_lanes(0, 3, 50, 0, 7, 1'b0);
    send_lanes(1, 12, 51, 0, 3, 1'b0);
    send_watched(0, tb_mask, 0, "mask_repeat_mid_group");
    send_watched(1, tb_mask, 0, "mask_repeat_mid_group");
    send_lanes(0, 3, 50, 8, 15, 1'b0);
    send_packet(0, mask_packet(tb_mask));
    send_lanes(0, 3, 50, 0, 15, 1'b1);
    send_lanes(1, 12, 51, 4, 7, 1'b0);
    wait_both_sent();
    wait_launched(2000);
    drain();
  endtask

  // The router takes a beat one cycle late on a sleeping unit, which shows as one
  // more cycle of low ready on the other port. An open group keeps the unit awake.
  task automatic case_repeat_idle();
    int asleep [2];
    int awake;
    case_start("mask_repeat_idle");
    set_size(0, 2, 8, 1);
    set_size(1, 13, 8, 1);
    drain();
    cycles(100);
    send_watched(0, tb_mask, 0, "mask_repeat_idle asleep");
    asleep[1] = ready_low_longest[1];
    cycles(100);
    send_watched(1, tb_mask, 0, "mask_repeat_idle asleep");
    asleep[0] = ready_low_longest[0];
    check(model.pending_count() == 0 && !lch_active[0] && !lch_active[1], "mask_repeat_idle: launch from an idle unit");
    send(0, record_item(6'd2, 10'd60, 0, 1'b0, rng.data(), 0));
    wait_sent(0);
    cycles(20);
    send_watched(1, tb_mask, 0, "mask_repeat_idle awake");
    awake = ready_low_longest[0];
    check(asleep[0] == awake + 1 && asleep[1] == awake + 1,
          $sformatf("mask_repeat_idle: other port low %0d and %0d cycles asleep, %0d awake, expected one more asleep",
                    asleep[0], asleep[1], awake));
    send_lanes(0, 2, 60, 1, 7, 1'b0);
    wait_sent(0);
    wait_launched(2000);
    cycles(100);
    wake_pair(1, packet_item(rng, mask_packet(tb_mask), 0), record_item(6'd13, 10'd61, 0, 1'b0, rng.data(), 0),
              record_item(6'd13, 10'd61, 1, 1'b0, rng.data(), 0));
    send_lanes(1, 13, 61, 2, 7, 1'b0);
    wait_sent(1);
    wait_launched(2000);
    drain();
  endtask

  // The mask is 0xFF after reset, so 0xFF valid in the first cycle after it
  // changes nothing and 0x3C runs a change.
  task automatic case_repeat_after_reset();
    item_t r;
    case_start("mask_repeat_after_reset");
    drain();
    reset_beat[0] = packet_item(rng, mask_packet(8'hFF), 0);
    reset_beat[1] = record_item(6'd9, 10'd70, 0, 1'b0, rng.data(), 0);
    reset_beat_set = '{1, 1};
    apply_reset(reset_edges_min, 0);
    watch_ready(40);
    $display("mask_repeat_after_reset: ready low %0d / %0d cycles, longest %0d / %0d", ready_low_count[0],
             ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
    check_ready(0, 0, "mask_repeat_after_reset");
    for (int l = 0; l < 32; l++)
      for (int h = 0; h < 2; h++)
        if (l != 0 || h != 0) send(1, record_item(6'd9, 10'd70, l, h[0], rng.data(), 0));
    wait_sent(1);
    wait_launched(2000);

    case_start("mask_change_after_reset");
    reset_beat[0] = packet_item(rng, mask_packet(8'h3C), 0);
    r = record_item(6'd17, 10'd71, 5, 1'b1, rng.data(), 0);
    r.floating = 1;
    reset_beat[1] = r;
    reset_beat_set = '{1, 1};
    apply_reset(reset_edges_min, 0);
    tb_mask = 8'h3C;
    watch_ready(40);
    check_ready(0, 1, "mask_change_after_reset");
    send_group(1, 17, 72, 3);
    wait_sent(1);
    wait_launched(2000);
    set_mask(1, 8'hFF);
    drain();
  endtask

  // Packets of both ports at one edge are taken in either order. With 0x0F
  // applied, 0xF0 against 0x0F ends either with 0x0F after two changes or with
  // 0xF0 after one. Masks with the same number of bits map nodes alike, so a
  // lone 0x0F afterwards tells the two apart: it changes nothing only after the
  // first. Either way 0x0F is applied after it, which the model also reaches.
  task automatic case_repeat_both_ports();
    bit [7:0] pairs [4][2] = '{'{8'hF0, 8'h0F}, '{8'h0F, 8'hF0}, '{8'h0F, 8'h0F}, '{8'hF0, 8'hF0}};
    for (int round = 0; round < 4; round++) begin
      case_start($sformatf("mask_repeat_both_ports %h on 0, %h on 1", pairs[round][0], pairs[round][1]));
      set_mask(round % 2, 8'h0F);
      set_size(0, 1, 8, 2);
      set_size(1, 2, 8, 2);
      wait_both_sent();
      send_lanes(0, 1, 80 + round, 0, 3, 1'b0);
      send_lanes(1, 2, 80 + round, 0, 4, 1'b0);
      quiet();
      present(0, packet_item(rng, mask_packet(pairs[round][0]), 0));
      present(1, packet_item(rng, mask_packet(pairs[round][1]), 0));
      wait_both_sent();
      if (pairs[round][0] == 8'h0F && pairs[round][1] == 8'h0F) begin
        // nothing changed, so both groups are still open
        send_lanes(0, 1, 80 + round, 4, 7, 1'b0);
        send_lanes(1, 2, 80 + round, 5, 7, 1'b0);
        wait_both_sent();
        wait_launched(2000);
        tb_mask = 8'h0F;
      end else if (pairs[round][0] == 8'hF0 && pairs[round][1] == 8'hF0) begin
        // one change, and the second packet matches what it applied
        wait_launched(2000);
        send_watched(round % 2, 8'hF0, 0, "mask_repeat_both_ports");
      end else begin
        wait_launched(2000);
        send_watched(round % 2, 8'h0F, 2, "mask_repeat_both_ports");
        if (ready_low_count[round % 2] == 0) $display("mask_repeat_both_ports: 0x0F after two changes");
        else $display("mask_repeat_both_ports: 0xF0 after one change");
      end
      drain();
    end
  endtask

  // A packet that follows a change on the other port is taken after that change
  // and compares with the mask it applied. It is sent once the change has
  // stopped the ports, so that it transfers after the change and its own ready
  // shows whether it runs another.
  task automatic case_repeat_after_change();
    bit [7:0] second [2] = '{8'hF0, 8'h0F};
    for (int round = 0; round < 2; round++) begin
      int waited = 0;
      case_start($sformatf("mask_repeat_after_change 0x0F, 0xF0 on 0, %h on 1", second[round]));
      set_mask(0, 8'h0F);
      set_size(0, 1, 8, 2);
      set_size(1, 3, 8, 2);
      wait_both_sent();
      send_lanes(0, 1, 90 + round, 0, 2, 1'b0);
      send_lanes(1, 3, 90 + round, 0, 5, 1'b0);
      quiet();
      present(0, packet_item(rng, mask_packet(8'hF0), 0));
      wait_sent(0);
      while (prd_ready[0] === 1'b1) begin
        cycles(1);
        if (++waited > 20) finish_fail("mask_repeat_after_change: the mask change did not stop port 0");
      end
      present(1, packet_item(rng, mask_packet(second[round]), 0));
      tb_mask = second[round];
      wait_sent(1);
      watch_ready(40);
      $display("mask_repeat_after_change: ready low %0d / %0d cycles, longest %0d / %0d", ready_low_count[0],
               ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
      check_ready(1, second[round] != 8'hF0, "mask_repeat_after_change");
      wait_launched(2000);
      // the mask now applied changes nothing in the middle of a group
      send_lanes(0, 1, 95 + round, 0, 3, 1'b0);
      send_packet(0, mask_packet(tb_mask));
      send_lanes(0, 1, 95 + round, 4, 7, 1'b0);
      wait_sent(0);
      wait_launched(2000);
      drain();
    end
  endtask

  // an unchanged mask behind a flush of the same port, and beside one of the other
  task automatic case_repeat_behind_flush();
    case_start("mask_repeat_behind_flush same port");
    set_mask(0, 8'hFF);
    for (int n = 20; n < 24; n++) set_size(n % 2, n, 8, 2);
    wait_both_sent();
    send_lanes(0, 20, 100, 0, 3, 1'b0);
    send_lanes(0, 22, 101, 0, 2, 1'b0);
    send_lanes(1, 21, 102, 0, 4, 1'b0);
    quiet();
    send_packet(0, flush_packet(20));
    send_packet(0, mask_packet(tb_mask));
    send_lanes(0, 22, 101, 3, 7, 1'b0);
    wait_sent(0);
    send_lanes(1, 21, 102, 5, 7, 1'b0);
    wait_both_sent();
    wait_launched(2000);

    case_start("mask_repeat_behind_flush other port");
    send_lanes(0, 22, 103, 0, 5, 1'b0);
    send_lanes(1, 21, 104, 0, 3, 1'b0);
    send_lanes(1, 23, 105, 0, 1, 1'b0);
    quiet();
    present(0, packet_item(rng, mask_packet(tb_mask), 0));
    present(1, packet_item(rng, flush_packet(21), 0));
    wait_both_sent();
    send_lanes(0, 22, 103, 6, 7, 1'b0);
    send_lanes(1, 23, 105, 2, 7, 1'b0);
    wait_both_sent();
    wait_launched(2000);
    drain();
  endtask

  // A changed mask still drains, and afterwards nodes 1 and 5 share slice 1, so a
  // ninth group there evicts the oldest.
  task automatic case_change_drains();
    int evictions = model.evictions;
    case_start("mask_change_drains");
    set_mask(0, 8'hFF);
    set_size(0, 1, 8, 2);
    set_size(0, 5, 8, 1);
    set_size(1, 6, 8, 2);
    wait_both_sent();
    send_lanes(0, 1, 110, 0, 3, 1'b0);
    send_lanes(1, 6, 111, 0, 2, 1'b0);
    send_watched(0, 8'h0F, 1, "mask_change_drains");
    wait_launched(2000);
    for (int t = 0; t < 8; t++) send(0, record_item(6'd1, 10'(120 + t), 0, 1'b0, rng.data(), 0));
    send(0, record_item(6'd5, 10'd128, 0, 1'b0, rng.data(), 0));
    wait_sent(0);
    wait_launched(2000);
    check(model.evictions == evictions + 1, "mask_change_drains: bench expects one eviction under the new node map");
    set_mask(1, 8'hFF);
    drain();
  endtask

  task automatic run_mask_repeat();
    case_repeat_mid_group();
    case_repeat_idle();
    case_repeat_after_reset();
    case_repeat_both_ports();
    case_repeat_after_change();
    case_repeat_behind_flush();
    case_change_drains();
  endtask

  // ---------------------------------------------------------------- port turns

  task automatic watch_waits();
    for (int p = 0; p < 2; p++) begin
      wait_longest[p] = 0;
      wait_items_most[p] = 0;
    end
    measure_waits = 1;
  endtask

  task automatic report_waits(string name, longint first [2]);
    measure_waits = 0;
    $display("%s: longest wait %0d / %0d cycles (bound %0d), %0d / %0d transfers", name, wait_longest[0],
             wait_longest[1], PORT_WAIT_LIMIT, transfers[0] - first[0], transfers[1] - first[1]);
    $display("%s: at most %0d / %0d items of the other port in one wait (bound %0d)", name, wait_items_most[0],
             wait_items_most[1], PORT_TURN_ITEMS);
  endtask

  // Flush packets back to back on one port, and from the next cycle a single
  // record on the other. The record must get its turn while the stream goes on.
  task automatic case_packet_stream(int p);
    int r = 1 - p;
    longint first [2];
    longint ahead;
    case_start($sformatf("packet_stream packets on %0d, record on %0d", p, r));
    all_ready();
    quiet();
    first = transfers;
    watch_waits();
    for (int k = 0; k < 150; k++) send_packet(p, flush_packet(40 + k % 8));
    cycles(1);
    send(r, record_item(6'd1, 10'd1, 1, 1'b0, rng.data(), 0));
    wait_sent(r, 1000);
    ahead = transfers[p] - first[p];
    wait_sent(p, 1000);
    report_waits("packet_stream", first);
    $display("packet_stream: the record was taken after %0d of 150 packets", ahead);
    drain();
  endtask

  // size and flush packets back to back on both ports
  task automatic case_packets_both_ports();
    longint first [2];
    case_start("packets_both_ports");
    all_ready();
    quiet();
    first = transfers;
    watch_waits();
    for (int k = 0; k < 200; k++)
      for (int p = 0; p < 2; p++)
        if (k % 2 == 0) send_packet(p, size_packet(48 + 8 * p + k / 2 % 8, 8 + k % 25, 1 + k % 16));
        else send_packet(p, flush_packet(40 + k % 8));
    wait_both_sent(2000);
    report_waits("packets_both_ports", first);
    drain();
  endtask

  // one port alternates a record and a flush packet, the other sends records
  task automatic case_records_against_packets();
    longint first [2];
    case_start("records_against_packets");
    set_size(0, 2, 8, 1);
    set_size(1, 9, 8, 1);
    wait_both_sent();
    all_ready();
    quiet();
    first = transfers;
    watch_waits();
    for (int k = 0; k < 128; k++) begin
      send(0, record_item(6'd2, 10'(k / 8), k % 8, 1'b0, rng.data(), 0));
      send_packet(0, flush_packet(40 + k % 8));
      send(1, record_item(6'd9, 10'(k / 8), k % 8, 1'b0, rng.data(), 0));
    end
    wait_both_sent(2000);
    report_waits("records_against_packets", first);
    drain();
  endtask

  task automatic run_port_turn();
    case_packet_stream(0);
    case_packet_stream(1);
    case_packets_both_ports();
    case_records_against_packets();
  endtask

  // ---------------------------------------------------------------- group sizes

  // Group {20, 1} opens at 32 by 16 and node 20 then shrinks. The group's later
  // beats are tested against its own size, so all 64 of them count and the last
  // completes it. Beats of a new tag are tested against the new node size.
  task automatic case_group_keeps_size(int lanes, int dwords);
    item_t items[$];
    case_start($sformatf("group_keeps_size node shrinks to %0dx%0d", lanes, dwords));
    all_ready();
    set_size(0, 20, 32, 16);
    for (int l = 0; l < 8; l++)
      for (int h = 0; h < 2; h++) send(0, record_item(6'd20, 10'd1, l, h[0], rng.data(), 0));
    set_size(0, 20, lanes, dwords);
    for (int l = 8; l < 20; l++)
      for (int h = 0; h < 2; h++) send(0, record_item(6'd20, 10'd1, l, h[0], rng.data(), 0));
    send(0, record_item(6'd20, 10'd2, 31, 1'b1, rng.data(), 0));
    send(0, record_item(6'd20, 10'd2, lanes == 8 ? 12 : 5, dwords <= 8, rng.data(), 0));
    for (int l = 20; l < 32; l++)
      for (int h = 0; h < 2; h++) send(0, record_item(6'd20, 10'd1, l, h[0], rng.data(), 0));
    wait_sent(0);
    wait_launched(200);

    // A group opened by the dropped beats would launch at the flush. The tag then
    // opens at the new size, and a beat outside that size is dropped from it.
    case_start("new_tag_after_shrink");
    send_packet(0, flush_packet(20));
    wait_sent(0);
    cycles(40);
    items = group_items(rng, 6'd20, 10'd2, lanes, dwords, 3, 0);
    items.insert(3, record_item(6'd20, 10'd2, lanes == 8 ? 8 : 0, dwords <= 8, rng.data(), 0));
    foreach (items[i]) send(0, items[i]);
    wait_sent(0);
    wait_launched(300);
  endtask

  // A dropped beat of a new tag needs no slot. It evicts none of eight open
  // groups and does not wait behind eight closed ones.
  task automatic case_drop_in_full_slice();
    case_start("drop_in_full_slice open groups");
    set_size(0, 28, 8, 1);
    set_size(0, 20, 8, 4);
    wait_sent(0);
    all_ready();
    for (int t = 0; t < 8; t++) send(0, record_item(6'd28, 10'(t), 0, 1'b0, rng.data(), 0));
    send(0, record_item(6'd20, 10'd30, 9, 1'b0, rng.data(), 0));
    send(0, record_item(6'd20, 10'd31, 3, 1'b1, rng.data(), 0));
    wait_sent(0);
    cycles(40);

    case_start("drop_in_full_slice closed groups");
    lch_mode[0] = 2;
    lch_mode[1] = 2;
    for (int t = 0; t < 8; t++)
      for (int l = 1; l < 8; l++) send(0, record_item(6'd28, 10'(t), l, 1'b0, rng.data(), 0));
    wait_sent(0);
    cycles(20);
    // more dropped beats than may wait behind one beat, then records of slice 1
    for (int t = 0; t < 10; t++) send(0, record_item(6'd20, 10'(32 + t), 8 + 2 * t, t[0], rng.data(), 0));
    for (int l = 0; l < 4; l++) send(0, record_item(6'd1, 10'd5, l, 1'b0, rng.data(), 0));
    wait_sent(0, 40);
    all_ready();
    wait_launched();
  endtask

  // nodes 20 and 28 share slice 4 under the full mask
  task automatic run_group_size();
    set_mask(0, 8'hFF);
    case_group_keeps_size(8, 16);
    case_group_keeps_size(32, 4);
    case_drop_in_full_slice();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("reset_edges=%d", reset_edges_min));
    if ($value$plusargs("max_cycles=%d", limit)) max_cycles = limit;
    rng = new(seed);
    model = new();
    model.trace = $test$plusargs("trace");
    source[0] = new(0, rng);
    source[1] = new(1, rng);
    for (int n = 0; n < 64; n++) begin
      tb_lanes[n] = 32;
      tb_dwords[n] = 16;
      stream_tag[n] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      prd_valid[p] = 1'b0;
      prd_kind[p] = 1'b0;
      prd_node[p] = '0;
      prd_group[p] = '0;
      prd_lane[p] = '0;
      prd_half[p] = 1'b0;
      prd_data[p] = '0;
      lch_ready[p] = 1'b0;
    end
    $display("rgu_tb: test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);
    apply_reset(reset_edges_min, 0);
    case (test)
      "workload":   run_workload();
      "slice_rate": run_slice_rate();
      "latency":    run_latency();
      "idle":       run_idle();
      "partial":    run_partial();
      "reset":      run_reset();
      "config":     run_config();
      "errors":     run_errors();
      "slots":      run_slots();
      "random":     run_random();
      "mask_repeat": run_mask_repeat();
      "port_turn":  run_port_turn();
      "group_size": run_group_size();
      default:      finish_fail($sformatf("unknown test %s", test));
    endcase
    drain();
    if (model.errors != 0) finish_fail(model.first_error);
    $display("%0d beats taken, %0d dropped, %0d groups launched (%0d partial, %0d evictions), %0d cycles",
             model.taken[0] + model.taken[1], model.dropped, model.launched, model.partials, model.evictions, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
