// Reference model and scoreboard of the record gather unit testbench
package rgu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // one producer beat or packet as the bench sends it
  typedef struct {
    bit         kind;
    bit [5:0]   node;
    bit [9:0]   group;
    bit [4:0]   lane;
    bit         half;
    bit [255:0] data;
    int         gap;
    bit         floating;
    int         alt_lanes;
    int         alt_dwords;
    int         alt2_lanes;
    int         alt2_dwords;
  } item_t;

  typedef int    int_q [$];
  typedef item_t item_q [$];

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class rgu_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] data();
      bit [255:0] d;
      for (int i = 0; i < 4; i++) d[64 * i +: 64] = next();
      return d;
    endfunction
  endclass

  // one group as the model predicts it
  class rgu_group;
    int        id;
    int        slice;
    bit [5:0]  node;
    bit [9:0]  tag;
    int        lanes;
    int        dwords;
    int        alt_lanes;
    int        alt_dwords;
    int        alt2_lanes;
    int        alt2_dwords;
    int        port;
    int        opened;
    bit        partial;
    bit        floating;
    int        epoch;
    int        close_port;
    int        close_seq;
    longint    close_cycle;
    bit        full_close;
    bit [31:0] data [32][16];
    bit        rcv [32][2];

    function new(int id, int slice, bit [5:0] node, bit [9:0] tag, int lanes, int dwords, int port);
      this.id = id;
      this.slice = slice;
      this.node = node;
      this.tag = tag;
      this.lanes = lanes;
      this.dwords = dwords;
      this.alt_lanes = 0;
      this.alt_dwords = 0;
      this.alt2_lanes = 0;
      this.alt2_dwords = 0;
      this.port = port;
      this.opened = 0;
      this.partial = 0;
      this.floating = 0;
      this.epoch = 0;
      this.close_port = 0;
      this.close_seq = 0;
      this.close_cycle = -1;
      this.full_close = 0;
      for (int l = 0; l < 32; l++) begin
        rcv[l][0] = 0;
        rcv[l][1] = 0;
        for (int d = 0; d < 16; d++) data[l][d] = 0;
      end
    endfunction

    function void write(bit [4:0] lane, bit half, bit [255:0] beat);
      for (int i = 0; i < 8; i++) data[lane][8 * half + i] = beat[32 * i +: 32];
      rcv[lane][half] = 1;
    endfunction

    // a beat that joins the group is tested against the group's own size
    function bit drops(bit [4:0] lane, bit half);
      return lane >= lanes || (half && dwords <= 8);
    endfunction

    function bit full();
      for (int l = 0; l < lanes; l++) begin
        if (!rcv[l][0]) return 0;
        if (dwords > 8 && !rcv[l][1]) return 0;
      end
      return 1;
    endfunction

    function bit [31:0] lane_mask();
      bit [31:0] m = 0;
      for (int l = 0; l < 32; l++) m[l] = rcv[l][0] | rcv[l][1];
      return m;
    endfunction

    // launch beat k of the group seen with size n by d
    function bit [255:0] beat(int k, int n, int d);
      bit [255:0] b = 0;
      int q = (n + 3) / 4;
      int p = k / q;
      for (int j = 0; j < 4; j++) begin
        int l = 4 * (k % q) + j;
        for (int h = 0; h < 2; h++) begin
          int dw = 2 * p + h;
          if (l < n && dw < d && rcv[l][dw / 8]) b[64 * j + 32 * h +: 32] = data[l][dw];
        end
      end
      return b;
    endfunction

    function string name();
      return $sformatf("group %0d (node %0d tag %0d, %0dx%0d, slice %0d, port %0d%s)",
                       id, node, tag, lanes, dwords, slice, port, partial ? ", partial" : "");
    endfunction
  endclass

  // the unit as the specification describes it, fed in port transfer order
  class rgu_model;
    int        node_lanes [64];
    int        node_dwords [64];
    bit [7:0]  mask;
    int        epoch;
    int        seq [2];
    int        next_id;
    int        opened [8];
    rgu_group  open [8][$];
    rgu_group  pending [$];
    int        errors;
    string     first_error;
    int        taken [2];
    int        dropped;
    int        launched;
    int        partials;
    int        evictions;
    longint    cycle;
    bit        trace;
    bit        quiet_flush;

    function new();
      errors = 0;
      trace = 0;
      first_error = "";
      next_id = 0;
      reset();
    endfunction

    // everything the unit holds is lost at a reset
    function void reset();
      for (int n = 0; n < 64; n++) begin
        node_lanes[n] = 32;
        node_dwords[n] = 16;
      end
      mask = 8'hFF;
      epoch = 0;
      quiet_flush = 0;
      seq[0] = 0;
      seq[1] = 0;
      for (int s = 0; s < 8; s++) begin
        open[s].delete();
        opened[s] = 0;
      end
      pending.delete();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 10) $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    static function int map(bit [5:0] node, bit [7:0] enables);
      int count = $countones(enables);
      int index, k;
      if (count == 0) return 0;
      index = node % count;
      k = 0;
      for (int s = 0; s < 8; s++)
        if (enables[s]) begin
          if (k == index) return s;
          k++;
        end
      return 0;
    endfunction

    function int slice_of(bit [5:0] node);
      return map(node, mask);
    endfunction

    // a beat that would open a group is tested against its node's size
    function bit drops(bit [5:0] node, bit [4:0] lane, bit half);
      return lane >= node_lanes[node] || (half && node_dwords[node] <= 8);
    endfunction

    function int open_count(int s);
      return open[s].size();
    endfunction

    function void close(int s, int index, bit partial, int port, int at, int close_epoch);
      rgu_group g = open[s][index];
      open[s].delete(index);
      g.partial = partial;
      g.epoch = close_epoch;
      g.close_port = port;
      g.close_seq = at;
      g.close_cycle = cycle;
      g.full_close = !partial;
      if (partial) partials++;
      if (trace) $display("%0d: close %s by port %0d item %0d", cycle, g.name(), port, at);
      pending.push_back(g);
    endfunction

    // a flush orders only the beats of its own port, so a group of the other port in
    // its way has no defined content
    function void check_flush_port(int port, rgu_group g);
      if (g.port != port)
        fail($sformatf("bench: a flush from port %0d closes %s of the other port", port, g.name()));
    endfunction

    function void flush_everything(int port, int at);
      for (int s = 0; s < 8; s++)
        while (open[s].size() != 0) begin
          check_flush_port(port, open[s][0]);
          close(s, 0, 1, port, at, epoch);
        end
    endfunction

    // A mask change orders the beats of both ports around it, and so does a flush
    // of all nodes that the bench sends while both ports are quiet.
    function void close_ordered(int port, int at);
      for (int s = 0; s < 8; s++)
        while (open[s].size() != 0) close(s, 0, 1, port, at, epoch + 1);
      epoch += 2;
    endfunction

    function void take(int port, item_t it);
      int at;
      seq[port]++;
      at = seq[port];
      taken[port]++;
      if (trace)
        $display("%0d: port %0d item %0d %s node %0d tag %0d lane %0d half %0d data %h", cycle, port, at,
                 it.kind ? "packet" : "record", it.node, it.group, it.lane, it.half, it.data[63:0]);
      if (it.kind) packet(port, at, it.data);
      else record(port, at, it);
    endfunction

    function void packet(int port, int at, bit [255:0] data);
      bit [7:0] op = data[7:0];
      case (op)
        8'h01: begin
          int n = data[13:8];
          int l = data[21:16];
          int d = data[28:24];
          if (l >= 8 && l <= 32 && d >= 1 && d <= 16) begin
            node_lanes[n] = l;
            node_dwords[n] = d;
          end
        end
        8'h02: begin
          if (data[15:8] != 0 && data[15:8] != mask) begin
            close_ordered(port, at);
            mask = data[15:8];
          end
        end
        8'h03: begin
          bit [5:0] n = data[13:8];
          int s = slice_of(n);
          for (int i = open[s].size() - 1; i >= 0; i--)
            if (open[s][i].node == n) begin
              check_flush_port(port, open[s][i]);
              close(s, i, 1, port, at, epoch);
            end
        end
        8'h04: begin
          if (quiet_flush) close_ordered(port, at);
          else flush_everything(port, at);
          quiet_flush = 0;
        end
        default: ;
      endcase
    endfunction

    function void record(int port, int at, item_t it);
      int s, index;
      int n = node_lanes[it.node];
      int d = node_dwords[it.node];
      rgu_group g;
      s = slice_of(it.node);
      if (it.floating) begin
        if (drops(it.node, it.lane, it.half)) begin
          dropped++;
          return;
        end
        g = new(next_id++, -1, it.node, it.group, n, d, port);
        g.alt_lanes = it.alt_lanes;
        g.alt_dwords = it.alt_dwords;
        g.alt2_lanes = it.alt2_lanes;
        g.alt2_dwords = it.alt2_dwords;
        g.floating = 1;
        g.partial = 1;
        g.epoch = epoch;
        g.close_port = port;
        g.close_seq = at;
        g.close_cycle = cycle;
        g.write(it.lane, it.half, it.data);
        pending.push_back(g);
        return;
      end
      index = -1;
      for (int i = 0; i < open[s].size(); i++)
        if (open[s][i].node == it.node && open[s][i].tag == it.group) index = i;
      if (index >= 0 ? open[s][index].drops(it.lane, it.half) : drops(it.node, it.lane, it.half)) begin
        dropped++;
        return;
      end
      if (index < 0) begin
        if (open[s].size() == 8) begin
          for (int i = 1; i < 8; i++)
            if (open[s][i].port != open[s][0].port)
              fail($sformatf("bench: eviction in slice %0d with groups of both ports is ambiguous", s));
          evictions++;
          close(s, 0, 1, port, at, epoch);
        end
        g = new(next_id++, s, it.node, it.group, n, d, port);
        g.opened = opened[s]++;
        open[s].push_back(g);
        index = open[s].size() - 1;
      end
      g = open[s][index];
      if (g.port != port)
        fail($sformatf("bench: %s gets beats from both ports", g.name()));
      g.write(it.lane, it.half, it.data);
      if (g.full()) close(s, index, 0, port, at, epoch);
    endfunction

    // Groups that one flush or mask change closes launch in opening order. The
    // bench knows that order only for groups that one port opened, since beats
    // of the two ports meet at the slice in a free order.
    static function bit precedes(rgu_group a, rgu_group b);
      if (a.floating || b.floating) return 0;
      if (a.epoch != b.epoch) return a.epoch < b.epoch;
      if (a.close_port != b.close_port) return 0;
      if (a.close_seq != b.close_seq) return a.close_seq < b.close_seq;
      return a.port == b.port && a.opened < b.opened;
    endfunction

    // a group appears on a launch port: find it, check its order and descriptor
    function rgu_group match(int lport, bit [5:0] node, bit [9:0] tag, int lanes, int dwords,
                             bit [31:0] lane_mask, bit partial);
      int index = -1;
      rgu_group g;
      foreach (pending[i])
        if (index < 0 && pending[i].node == node && pending[i].tag == tag) index = i;
      if (index < 0) begin
        fail($sformatf("launch %0d: unexpected group node %0d tag %0d (%0dx%0d, mask %h, partial %0d)",
                       lport, node, tag, lanes, dwords, lane_mask, partial));
        return null;
      end
      g = pending[index];
      foreach (pending[i])
        if (i != index && pending[i].slice == g.slice && precedes(pending[i], g))
          fail($sformatf("launch %0d: %s launched before %s of the same slice", lport, g.name(), pending[i].name()));
      pending.delete(index);
      if (!((lanes == g.lanes && dwords == g.dwords) ||
            (g.alt_lanes != 0 && lanes == g.alt_lanes && dwords == g.alt_dwords) ||
            (g.alt2_lanes != 0 && lanes == g.alt2_lanes && dwords == g.alt2_dwords)))
        fail($sformatf("launch %0d: %s launched with size %0dx%0d", lport, g.name(), lanes, dwords));
      if (lane_mask != g.lane_mask())
        fail($sformatf("launch %0d: %s lane mask %h, expected %h", lport, g.name(), lane_mask, g.lane_mask()));
      if (partial != g.partial)
        fail($sformatf("launch %0d: %s partial %0d, expected %0d", lport, g.name(), partial, g.partial));
      launched++;
      return g;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    function int open_total();
      int t = 0;
      for (int s = 0; s < 8; s++) t += open[s].size();
      return t;
    endfunction

    function void list_pending();
      foreach (pending[i])
        if (i < 8) $display("  waiting: %s", pending[i].name());
    endfunction
  endclass

  function automatic item_t record_item(bit [5:0] node, bit [9:0] tag, int lane, bit half, bit [255:0] data, int gap);
    item_t it;
    it.kind = 0;
    it.node = node;
    it.group = tag;
    it.lane = lane[4:0];
    it.half = half;
    it.data = data;
    it.gap = gap;
    it.floating = 0;
    it.alt_lanes = 0;
    it.alt_dwords = 0;
    it.alt2_lanes = 0;
    it.alt2_dwords = 0;
    return it;
  endfunction

  // record fields of a packet carry noise, since the unit must ignore them
  function automatic item_t packet_item(rgu_rng rng, bit [255:0] data, int gap);
    item_t it = record_item(0, 0, 0, 0, data, gap);
    it.kind = 1;
    it.node = 6'(rng.below(64));
    it.group = 10'(rng.below(1024));
    it.lane = 5'(rng.below(32));
    it.half = rng.chance(50);
    return it;
  endfunction

  function automatic bit [255:0] size_packet(int node, int lanes, int dwords);
    bit [255:0] d = 0;
    d[7:0] = 8'h01;
    d[13:8] = 6'(node);
    d[21:16] = 6'(lanes);
    d[28:24] = 5'(dwords);
    return d;
  endfunction

  function automatic bit [255:0] mask_packet(bit [7:0] enables);
    bit [255:0] d = 0;
    d[7:0] = 8'h02;
    d[15:8] = enables;
    return d;
  endfunction

  function automatic bit [255:0] flush_packet(int node);
    bit [255:0] d = 0;
    d[7:0] = 8'h03;
    d[13:8] = 6'(node);
    return d;
  endfunction

  function automatic bit [255:0] flush_all_packet();
    bit [255:0] d = 0;
    d[7:0] = 8'h04;
    return d;
  endfunction

  // a packet that must change nothing
  function automatic bit [255:0] bad_packet(rgu_rng rng);
    bit [255:0] d = 0;
    int node, lanes, dwords;
    case (rng.below(6))
      0: begin
        d[7:0] = 8'(rng.range(5, 255));
        d[31:8] = 24'(rng.next());
      end
      1: d[7:0] = 8'h00;
      2: begin
        node = rng.below(64);
        lanes = rng.chance(50) ? rng.range(0, 7) : rng.range(33, 63);
        dwords = rng.range(1, 16);
        d = size_packet(node, lanes, dwords);
      end
      3: begin
        node = rng.below(64);
        lanes = rng.range(8, 32);
        dwords = rng.chance(50) ? 0 : rng.range(17, 31);
        d = size_packet(node, lanes, dwords);
      end
      4: d = mask_packet(8'h00);
      default: begin
        d[7:0] = 8'h80 | 8'(rng.below(128));
        d[15:8] = 8'h00;
      end
    endcase
    return d;
  endfunction

  // beat order of one group: 0 lane-major, 1 half-major, 2 random lanes with halves
  // together, 3 any order, 4 by first bank (4 half + lane mod 8), so that runs of
  // beats write the same banks
  function automatic int_q order_beats(rgu_rng rng, int lanes, int dwords, int style);
    int halves = dwords > 8 ? 2 : 1;
    int lane_order[$];
    int beats[$];
    if (style == 4) begin
      for (int bank = 0; bank < 8; bank++)
        for (int l = 0; l < lanes; l++)
          for (int h = 0; h < halves; h++)
            if ((4 * h + l) % 8 == bank) beats.push_back(2 * l + h);
      return beats;
    end
    for (int l = 0; l < lanes; l++) lane_order.push_back(l);
    if (style >= 2)
      for (int i = lanes - 1; i > 0; i--) begin
        int j = rng.below(i + 1);
        int t = lane_order[i];
        lane_order[i] = lane_order[j];
        lane_order[j] = t;
      end
    if (style == 1) begin
      for (int h = 0; h < halves; h++)
        for (int l = 0; l < lanes; l++) beats.push_back(2 * lane_order[l] + h);
    end else begin
      for (int l = 0; l < lanes; l++) begin
        bit swap = style >= 2 && halves == 2 && rng.chance(50);
        for (int h = 0; h < halves; h++) beats.push_back(2 * lane_order[l] + (swap ? 1 - h : h));
      end
    end
    if (style == 3)
      for (int i = beats.size() - 1; i > 0; i--) begin
        int j = rng.below(i + 1);
        int t = beats[i];
        beats[i] = beats[j];
        beats[j] = t;
      end
    return beats;
  endfunction

  function automatic item_q group_items(rgu_rng rng, bit [5:0] node, bit [9:0] tag, int lanes, int dwords,
                                        int style, int gap);
    int beats[$] = order_beats(rng, lanes, dwords, style);
    item_t items[$];
    foreach (beats[i])
      items.push_back(record_item(node, tag, beats[i] / 2, beats[i][0], rng.data(), gap));
    return items;
  endfunction

  // a group that one random source is sending
  class rgu_plan;
    bit [5:0] node;
    bit [9:0] tag;
    int       slice;
    int       beats[$];
    int       sent[$];
    bit       abandoned;
  endclass

  // random traffic of one producer port over the nodes it owns in an epoch
  class rgu_source;
    int       port;
    rgu_rng   rng;
    bit [7:0] mask;
    int       lanes [64];
    int       dwords [64];
    int       nodes[$];
    int       cap [8];
    int       max_plans;
    rgu_plan  plans[$];
    int       gap_pct;
    int       gap_max;
    int       repeat_pct;
    int       drop_pct;
    int       abandon_pct;
    int       flush_pct;
    int       bad_pct;
    int       new_pct;
    int       tag_pool;
    int       style;

    function new(int port, rgu_rng rng);
      this.port = port;
      this.rng = rng;
      mask = 8'hFF;
      for (int n = 0; n < 64; n++) begin
        lanes[n] = 32;
        dwords[n] = 16;
      end
      for (int s = 0; s < 8; s++) cap[s] = 3;
      max_plans = 4;
      gap_pct = 0;
      gap_max = 1;
      repeat_pct = 0;
      drop_pct = 0;
      abandon_pct = 0;
      flush_pct = 0;
      bad_pct = 0;
      new_pct = 30;
      tag_pool = 4;
      style = -1;
    endfunction

    // an epoch starts after a flush of everything, so no plan survives it
    function void restart();
      plans.delete();
    endfunction

    function int in_slice(int s);
      int count = 0;
      foreach (plans[i]) if (plans[i].slice == s) count++;
      return count;
    endfunction

    function bit tag_busy(bit [5:0] node, bit [9:0] tag);
      foreach (plans[i]) if (plans[i].node == node && plans[i].tag == tag) return 1;
      return 0;
    endfunction

    function rgu_plan open_plan();
      int choices[$];
      rgu_plan p;
      bit [5:0] node;
      foreach (nodes[i])
        if (in_slice(rgu_model::map(6'(nodes[i]), mask)) < cap[rgu_model::map(6'(nodes[i]), mask)])
          choices.push_back(nodes[i]);
      if (choices.size() == 0 || plans.size() >= max_plans) return null;
      node = 6'(choices[rng.below(choices.size())]);
      p = new();
      p.node = node;
      p.slice = rgu_model::map(node, mask);
      p.tag = 10'(rng.below(tag_pool));
      for (int tries = 0; tries < 8 && tag_busy(node, p.tag); tries++) p.tag = 10'(rng.below(1024));
      if (tag_busy(node, p.tag)) return null;
      p.beats = order_beats(rng, lanes[node], dwords[node], style >= 0 ? style : rng.below(4));
      p.abandoned = rng.chance(abandon_pct);
      if (p.abandoned) p.beats = p.beats[0 : rng.below(p.beats.size() - 1)];
      plans.push_back(p);
      return p;
    endfunction

    function item_t flush_node(bit [5:0] node, int gap);
      for (int i = plans.size() - 1; i >= 0; i--)
        if (plans[i].node == node) plans.delete(i);
      return packet_item(rng, flush_packet(node), gap);
    endfunction

    function item_t next_item();
      int gap = rng.chance(gap_pct) ? rng.range(1, gap_max) : 0;
      int live[$];
      rgu_plan p;
      int b;
      if (nodes.size() == 0) return packet_item(rng, bad_packet(rng), gap);
      if (rng.chance(flush_pct)) return flush_node(6'(nodes[rng.below(nodes.size())]), gap);
      if (rng.chance(bad_pct)) return packet_item(rng, bad_packet(rng), gap);
      if (rng.chance(drop_pct)) begin
        bit [5:0] node = 6'(nodes[rng.below(nodes.size())]);
        item_t it = record_item(node, 10'(rng.below(tag_pool)), 0, 0, 0, gap);
        if (lanes[node] < 32 && (dwords[node] > 8 || rng.chance(50))) begin
          it.lane = 5'(rng.range(lanes[node], 31));
          it.half = rng.chance(50);
          it.data = rng.data();
          return it;
        end
        if (dwords[node] <= 8) begin
          it.lane = 5'(rng.below(lanes[node]));
          it.half = 1;
          it.data = rng.data();
          return it;
        end
      end
      foreach (plans[i]) if (plans[i].beats.size() != 0) live.push_back(i);
      p = null;
      if (live.size() == 0 || rng.chance(new_pct)) p = open_plan();
      if (p == null && live.size() != 0) p = plans[live[rng.below(live.size())]];
      if (p == null) begin
        // every slot this port may use holds an abandoned group
        if (plans.size() != 0) return flush_node(plans[rng.below(plans.size())].node, gap);
        return packet_item(rng, bad_packet(rng), gap);
      end
      if (p.sent.size() != 0 && rng.chance(repeat_pct))
        b = p.sent[rng.below(p.sent.size())];
      else begin
        b = p.beats.pop_front();
        p.sent.push_back(b);
      end
      if (p.beats.size() == 0 && !p.abandoned)
        foreach (plans[i]) if (plans[i] == p) begin
          plans.delete(i);
          break;
        end
      return record_item(p.node, p.tag, b / 2, b[0], rng.data(), gap);
    endfunction
  endclass

endpackage
