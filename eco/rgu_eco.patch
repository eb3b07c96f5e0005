diff -ruN a/design.json final/design.json
--- a/design.json	2026-12-27 08:00:03.809170846 +0000
+++ final/design.json	2026-12-27 08:55:37.662169978 +0000
@@ -56,7 +56,8 @@
       "+test=errors",
       "+test=slots",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=mask_repeat"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/rgu_model.py final/model/rgu_model.py
--- a/model/rgu_model.py	2026-12-27 08:00:03.798393213 +0000
+++ final/model/rgu_model.py	2026-12-27 08:55:37.655264763 +0000
@@ -242,7 +242,8 @@
             return [(slice_of(node, self.mask), SliceBeat(True, False, node, 0, 0, 0, 0, 0))]
         if opcode in (OP_FLUSH_ALL, OP_SLICE_MASK):
             mask = word >> 8 & 0xFF
-            if opcode == OP_SLICE_MASK and mask == 0:
+            # A mask packet of zero or of the applied mask changes nothing.
+            if opcode == OP_SLICE_MASK and mask in (0, self.mask):
                 return []
             flushes = [(s, SliceBeat(True, True, 0, 0, 0, 0, 0, 0))
                        for s in range(SLICES) if self.mask >> s & 1]
diff -ruN a/rtl/rgu_router.sv final/rtl/rgu_router.sv
--- a/rtl/rgu_router.sv	2026-12-27 08:00:03.783829041 +0000
+++ final/rtl/rgu_router.sv	2026-12-27 08:55:37.644522746 +0000
@@ -9,6 +9,8 @@
 // when that half is already waiting. A packet is taken alone and only once the
 // other port holds no record, and a flush packet then holds both ports until
 // its flush beat has entered the column of its slice, or of every enabled one.
+// A mask packet that repeats the applied mask reads as a zero mask, which
+// changes nothing.
 module rgu_router
   import rgu_pkg::*;
   import rgu_top_pkg::*;
@@ -85,6 +87,8 @@
   write_beat_t           column_beat [SLICES];
   logic [1:0]            take_flush;
   logic [1:0]            take_every;
+  logic [1:0]            mask_repeat;
+  logic [7:0]            packet_field [2];
 
   // node lookup of the heads
   always_comb begin
@@ -148,7 +152,10 @@
       formed[port].dwords    = route_dwords[port];
       formed[port].data      = route_beat[port].data;
 
-      take_every[port] = (route_beat[port].data[7:0] == OP_FLUSH_ALL) | ((route_beat[port].data[7:0] == OP_SLICE_MASK) & (route_beat[port].data[15:8] != '0));
+      mask_repeat[port]  = (route_beat[port].data[7:0] == OP_SLICE_MASK) & (route_beat[port].data[15:8] == mask);
+      packet_field[port] = route_beat[port].data[15:8] & {8{~mask_repeat[port]}};
+
+      take_every[port] = (route_beat[port].data[7:0] == OP_FLUSH_ALL) | ((route_beat[port].data[7:0] == OP_SLICE_MASK) & (packet_field[port] != '0));
       take_flush[port] = (route_beat[port].data[7:0] == OP_FLUSH_NODE) | take_every[port];
     end
   end
@@ -165,9 +172,13 @@
   // packet still held after this edge
   assign packet_held = is_packet & ~packet_pop;
 
+  // The compare with the applied mask is timed over two cycles, so no packet is taken in the
+  // cycle after the mask changes (the change's settle wait holds the router longer).
+  assert property (@(posedge clk) disable iff (!rst_n) packet_turn |-> $stable(mask));
+
   assign packet_opcode = packet_port ? route_beat[1].data[7:0] : route_beat[0].data[7:0];
-  assign packet_node   = packet_port ? route_beat[1].data[13:8] : route_beat[0].data[13:8];
-  assign packet_mask   = packet_port ? route_beat[1].data[15:8] : route_beat[0].data[15:8];
+  assign packet_node   = packet_port ? packet_field[1][5:0] : packet_field[0][5:0];
+  assign packet_mask   = packet_port ? packet_field[1] : packet_field[0];
   assign packet_lanes  = packet_port ? route_beat[1].data[21:16] : route_beat[0].data[21:16];
   assign packet_dwords = packet_port ? route_beat[1].data[28:24] : route_beat[0].data[28:24];
 
diff -ruN a/tb/README.rst final/tb/README.rst
--- a/tb/README.rst	2026-12-27 08:00:03.791498938 +0000
+++ final/tb/README.rst	2026-12-27 08:55:37.650895926 +0000
@@ -29,7 +29,8 @@
 that the router must drop, and keeps the open groups of each slice in opening
 order. It closes a group at its completing beat, at a flush of its node or of
 all nodes, at a mask change, or at an eviction, exactly as the specification's
-section Groups describes, and then expects it on a launch port.
+section Groups describes, and then expects it on a launch port. A mask packet
+that equals the applied mask closes nothing.
 
 A launch monitor on each port matches a group when its first beat appears and
 then checks:
@@ -61,12 +62,14 @@
 port only, and a slice that both ports write never holds more than seven open
 groups, so evictions happen only in slices that one port feeds. A flush orders
 only the beats of its own port, so the model fails the run as a bench error if a
-flush would close a group of the other port. The only packet that orders both
-ports is the slice mask: every record taken before it launches under the old
-mask. Phases are therefore separated by a mask packet (often with an unchanged
-mask), sent when both ports have been idle, with ready high, for 12 cycles. Two
-groups of a slice must launch in closing order when the same port closed them
-or when a mask packet lies between them. The cases that race a packet against a
+flush would close a group of the other port. A mask change orders both ports:
+every record taken before it launches under the old mask. A flush of all nodes
+does the same when both ports are quiet, because every beat of either port was
+then transferred at an earlier edge. Phases are therefore separated by a mask
+change or, where the mask stays, by a flush of all nodes, sent when both ports
+have been idle, with ready high, for 12 cycles. Two groups of a slice must
+launch in closing order when the same port closed them or when such a packet
+lies between them. The cases that race a packet against a
 record of the other port (``packet_race``, ``flush_from_other_port``) use a
 record that is the only beat of a new group, so the group is the same on either
 side of the packet. It may launch at any time and with the old or the new size,
@@ -108,40 +111,43 @@
 a steady window after a warm-up. Every run starts with a reset of exactly 8
 edges.
 
-============== ==================================================================
-Run            What it does
-============== ==================================================================
-``workload``   All four ports busy: port 0 sends 32 by 16 groups to the nodes of
-               slice 0 at full rate, port 1 spreads over slices 1 to 7, launches
-               always ready. Prints ``unit_write_beats_per_cycle`` and
-               ``unit_read_beats_per_cycle`` over 4000 cycles. Its activity is
-               the full load for power.
-``slice_rate`` Both ports on nodes of one slice in four phases (lane-major,
-               half-major and random order at 32 by 16, random at 32 by 8),
-               on each of the eight slices in turn. Prints
-               ``slice_write_beats_per_cycle`` and
-               ``slice_read_beats_per_cycle`` of slice 0, the lowest phase of
-               each. Every slice must reach 0.9 each way.
-``latency``    Single groups of twelve sizes, one at a time on an empty unit.
-               Prints ``launch_latency_cycles``, the largest seen.
-``idle``       3000 idle cycles, then single records on a sleeping unit.
-``partial``    Port 0 alone at half rate over 16 nodes, launches ready.
-``reset``      Six resets of exactly 8 edges in the middle of traffic, one of
-               them during a mask change and one while both ports write slice 0
-               half-major against its reads, each followed by beats that are
-               valid in the first cycle after it.
-``config``     Node sizes, packets that must change nothing, flushes, slice
-               masks, and the mask and packet races below.
-``errors``     Repeated and dropped beats, tag reuse, evictions, backlogs,
-               arbitration and launch-order cases below, random backpressure.
-``slots``      The slot cases below on each of the eight slices in turn. They
-               place groups in chosen slots on the assumption that a slice takes
-               its lowest free slot. That only aims the traffic, and no check
-               depends on it.
-``random``     Twelve random phases (``+seed=1`` and ``+seed=2``): random sizes,
-               masks, flushes, bad packets, repeats, dropped beats, abandoned
-               groups, gaps and launch backpressure.
-============== ==================================================================
+=============== ==================================================================
+Run             What it does
+=============== ==================================================================
+``workload``    All four ports busy: port 0 sends 32 by 16 groups to the nodes of
+                slice 0 at full rate, port 1 spreads over slices 1 to 7, launches
+                always ready. Prints ``unit_write_beats_per_cycle`` and
+                ``unit_read_beats_per_cycle`` over 4000 cycles. Its activity is
+                the full load for power.
+``slice_rate``  Both ports on nodes of one slice in four phases (lane-major,
+                half-major and random order at 32 by 16, random at 32 by 8),
+                on each of the eight slices in turn. Prints
+                ``slice_write_beats_per_cycle`` and
+                ``slice_read_beats_per_cycle`` of slice 0, the lowest phase of
+                each. Every slice must reach 0.9 each way.
+``latency``     Single groups of twelve sizes, one at a time on an empty unit.
+                Prints ``launch_latency_cycles``, the largest seen.
+``idle``        3000 idle cycles, then single records on a sleeping unit.
+``partial``     Port 0 alone at half rate over 16 nodes, launches ready.
+``reset``       Six resets of exactly 8 edges in the middle of traffic, one of
+                them during a mask change and one while both ports write slice 0
+                half-major against its reads, each followed by beats that are
+                valid in the first cycle after it.
+``config``      Node sizes, packets that must change nothing, flushes, slice
+                masks, and the mask and packet races below.
+``errors``      Repeated and dropped beats, tag reuse, evictions, backlogs,
+                arbitration and launch-order cases below, random backpressure.
+``slots``       The slot cases below on each of the eight slices in turn. They
+                place groups in chosen slots on the assumption that a slice takes
+                its lowest free slot. That only aims the traffic, and no check
+                depends on it.
+``random``      Twelve random phases (``+seed=1`` and ``+seed=2``): random sizes,
+                masks, flushes, bad packets, repeats, dropped beats, abandoned
+                groups, gaps and launch backpressure.
+``mask_repeat`` Mask packets that equal the applied mask, and the changes beside
+                them, in the cases below. Ready of both ports is watched for 40
+                cycles after each lone packet.
+=============== ==================================================================
 
 Cases
 -----
@@ -219,7 +225,7 @@
                                               records to a slice that the other port fills with
                                               whole records; the other port keeps moving
 ``mask_after_held_record``       config       beats that wait for a slot in a full slice when a    7,
-                                              mask packet comes on the other port: all of them     dec. 4
+                                              mask change comes on the other port: all of them     dec. 4
                                               launch under the old mask
 ``mask_after_record``            config       a record to an idle slice in the cycle before a      dec. 4
                                               mask packet that disables it (same port and other
@@ -244,6 +250,36 @@
 ``size_change_keeps_open_group`` config       an open group keeps its size through a size packet   sizes
 ``slice_mask``                   config       twelve masks, E from 1 to 8: node mapping and order  mask
 ``launch_backpressure``          errors       random traffic with random and bursty launch stalls  hold
+``mask_repeat_mid_group``        mask_repeat  an unchanged mask on either port inside open         mask
+                                              groups, and between two beats of one group: the
+                                              groups launch full. Ready stays high on the
+                                              packet's port and is low on the other for 1 to 4
+                                              cycles
+``mask_repeat_idle``             mask_repeat  an unchanged mask on a sleeping unit launches        mask
+                                              nothing and holds the other port one cycle longer
+                                              than on a running unit, also after the unit has
+                                              slept again; three beats led by the packet keep the
+                                              wake timing
+``mask_repeat_after_reset``      mask_repeat  0xFF valid in the first cycle after reset, beside a  mask
+                                              record of the other port, changes nothing;
+                                              ``mask_change_after_reset``: 0x3C there runs the
+                                              change and stops both ports
+``mask_repeat_both_ports``       mask_repeat  with 0x0F applied, packets at one edge: 0xF0 and     mask
+                                              0x0F either way round (a lone 0x0F afterwards
+                                              shows which of the two outcomes the unit took),
+                                              0x0F twice (groups stay open), 0xF0 twice (one
+                                              change)
+``mask_repeat_after_change``     mask_repeat  a mask packet sent while a change of the other port  mask
+                                              runs compares with the mask that the change
+                                              applies: 0xF0 after 0xF0 does nothing, 0x0F after
+                                              0xF0 runs a second change
+``mask_repeat_behind_flush``     mask_repeat  an unchanged mask right behind a flush of the same   mask
+                                              port, and at one edge with a flush on the other
+                                              port: only the flushed node's groups close
+``mask_change_drains``           mask_repeat  a changed mask still closes the open groups of both  mask
+                                              ports as partial and stops both ports, and node 5
+                                              then shares slice 1 with node 1, where a ninth
+                                              group evicts the oldest
 ================================ ============ ==================================================== =======
 
 Slice bench
diff -ruN a/tb/rgu_tb.sv final/tb/rgu_tb.sv
--- a/tb/rgu_tb.sv	2026-12-27 08:00:03.791938661 +0000
+++ final/tb/rgu_tb.sv	2026-12-27 08:55:37.650502730 +0000
@@ -88,6 +88,7 @@
   longint   max_cycles = 250000;
   int       max_errors = 1;
   int       reset_edges_min = 8;
+  int       packet_hold_limit = 4;
 
   rgu_rng   rng;
   rgu_model model;
@@ -148,6 +149,10 @@
   int       tb_dwords [64];
   bit [7:0] tb_mask = 8'hFF;
 
+  // beats valid in the first cycle after the next reset, in place of the usual records
+  item_t    reset_beat [2];
+  bit       reset_beat_set [2] = '{0, 0};
+
   // stream traffic for the rate runs
   int       stream_nodes [2][$];
   int       stream_style [2] = '{2, 2};
@@ -441,6 +446,16 @@
     quiet();
   endtask
 
+  // An unchanged mask closes nothing, so a flush of all nodes sent the same way
+  // takes its place. The model orders both ports around it as around a mask change.
+  task automatic flush_barrier(int p);
+    quiet();
+    model.quiet_flush = 1;
+    send_packet(p, flush_all_packet());
+    wait_sent(p);
+    quiet();
+  endtask
+
   task automatic wait_launched(int limit = 20000);
     int waited = 0;
     while (model.pending_count() != 0 || lch_active[0] || lch_active[1]) begin
@@ -464,7 +479,7 @@
     feed[1] = 0;
     all_ready();
     wait_both_sent(limit);
-    barrier(rng.below(2), mask_packet(tb_mask));
+    flush_barrier(rng.below(2));
     wait_launched(limit);
     cycles(20);
   endtask
@@ -474,7 +489,8 @@
   endtask
 
   task automatic set_mask(int p, bit [7:0] enables);
-    barrier(p, mask_packet(enables));
+    if (enables == tb_mask) flush_barrier(p);
+    else barrier(p, mask_packet(enables));
   endtask
 
   task automatic case_start(string name);
@@ -509,6 +525,12 @@
         current[p] = record_item(6'(8 * p + 1), 10'(p), 3 + p, p[0], rng.data(), 0);
         holding[p] = 1;
       end
+    for (int p = 0; p < 2; p++)
+      if (reset_beat_set[p]) begin
+        current[p] = reset_beat[p];
+        holding[p] = 1;
+        reset_beat_set[p] = 0;
+      end
     for (int p = 0; p < 2; p++) drive_port(p);
     rst_n = 1'b1;
     checking = 1;
@@ -981,7 +1003,7 @@
           send_packet(pp, data, 3);
           send(rp, r);
           wait_both_sent();
-          barrier(pp, mask_packet(tb_mask));
+          flush_barrier(pp);
           wait_launched(600);
         end
     set_mask(0, 8'hFF);
@@ -1070,7 +1092,7 @@
     drain();
   endtask
 
-  // a mask packet on one port while the other port's beats wait for a slot in a full
+  // a mask change on one port while the other port's beats wait for a slot in a full
   // slice; they were taken before the packet, so they launch under the old mask
   task automatic case_mask_after_held_record();
     for (int round = 0; round < 4; round++) begin
@@ -1091,7 +1113,7 @@
       lch_percent[0] = 2;
       lch_percent[1] = 2;
       quiet(12, 60000);
-      send_packet(1 - p, mask_packet(8'hFF));
+      send_packet(1 - p, mask_packet(tb_mask == 8'hFF ? 8'h7F : 8'hFF));
       wait_sent(1 - p, 60000);
       all_ready();
       wait_launched();
@@ -1553,6 +1575,301 @@
     end
   endtask
 
+  // ---------------------------------------------------------------- mask repeats
+
+  int ready_low_count [2];
+  int ready_low_longest [2];
+
+  // ready of both ports from the cycle after a transfer on, as the edges will sample it
+  task automatic watch_ready(int span);
+    int run [2] = '{0, 0};
+    for (int p = 0; p < 2; p++) begin
+      ready_low_count[p] = 0;
+      ready_low_longest[p] = 0;
+    end
+    repeat (span) begin
+      for (int p = 0; p < 2; p++)
+        if (prd_ready[p] !== 1'b1) begin
+          ready_low_count[p]++;
+          run[p]++;
+          if (run[p] > ready_low_longest[p]) ready_low_longest[p] = run[p];
+        end else run[p] = 0;
+      cycles(1);
+    end
+  endtask
+
+  // An unchanged mask may hold only the other port, and only until the router has
+  // taken it. The limit is one cycle above what a sleeping unit needs.
+  function automatic void check_ready(int p, bit change, string name);
+    if (change)
+      check(ready_low_count[p] != 0 && ready_low_count[1 - p] != 0,
+            $sformatf("%s: mask change on port %0d left ready high (port 0 low %0d, port 1 low %0d cycles)", name, p,
+                      ready_low_count[0], ready_low_count[1]));
+    else begin
+      check(ready_low_count[p] == 0,
+            $sformatf("%s: ready of port %0d low for %0d cycles after its unchanged mask packet", name, p,
+                      ready_low_count[p]));
+      check(ready_low_count[1 - p] != 0 && ready_low_longest[1 - p] <= packet_hold_limit,
+            $sformatf("%s: ready of port %0d low for %0d cycles after an unchanged mask packet on port %0d", name,
+                      1 - p, ready_low_longest[1 - p], p));
+    end
+  endfunction
+
+  // One mask packet on a quiet unit, nothing behind it. A change of 2 accepts
+  // either outcome and checks the one that ready shows.
+  task automatic send_watched(int p, bit [7:0] enables, int change, string name);
+    quiet();
+    present(p, packet_item(rng, mask_packet(enables), 0));
+    tb_mask = enables;
+    wait_sent(p);
+    watch_ready(40);
+    $display("%s: mask %h on port %0d, ready low %0d / %0d cycles, longest %0d / %0d", name, enables, p,
+             ready_low_count[0], ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
+    check_ready(p, change == 2 ? ready_low_count[p] != 0 : change[0], name);
+  endtask
+
+  task automatic send_lanes(int p, int node, int tag, int first, int last, bit half);
+    for (int l = first; l <= last; l++) send(p, record_item(6'(node), 10'(tag), l, half, rng.data(), 0));
+  endtask
+
+  task automatic case_repeat_mid_group();
+    case_start("mask_repeat_mid_group");
+    set_mask(0, 8'hFF);
+    set_size(0, 3, 16, 12);
+    set_size(1, 12, 8, 4);
+    wait_both_sent();
+    send_lanes(0, 3, 50, 0, 7, 1'b0);
+    send_lanes(1, 12, 51, 0, 3, 1'b0);
+    send_watched(0, tb_mask, 0, "mask_repeat_mid_group");
+    send_watched(1, tb_mask, 0, "mask_repeat_mid_group");
+    send_lanes(0, 3, 50, 8, 15, 1'b0);
+    send_packet(0, mask_packet(tb_mask));
+    send_lanes(0, 3, 50, 0, 15, 1'b1);
+    send_lanes(1, 12, 51, 4, 7, 1'b0);
+    wait_both_sent();
+    wait_launched(2000);
+    drain();
+  endtask
+
+  // The router takes a beat one cycle late on a sleeping unit, which shows as one
+  // more cycle of low ready on the other port. An open group keeps the unit awake.
+  task automatic case_repeat_idle();
+    int asleep [2];
+    int awake;
+    case_start("mask_repeat_idle");
+    set_size(0, 2, 8, 1);
+    set_size(1, 13, 8, 1);
+    drain();
+    cycles(100);
+    send_watched(0, tb_mask, 0, "mask_repeat_idle asleep");
+    asleep[1] = ready_low_longest[1];
+    cycles(100);
+    send_watched(1, tb_mask, 0, "mask_repeat_idle asleep");
+    asleep[0] = ready_low_longest[0];
+    check(model.pending_count() == 0 && !lch_active[0] && !lch_active[1], "mask_repeat_idle: launch from an idle unit");
+    send(0, record_item(6'd2, 10'd60, 0, 1'b0, rng.data(), 0));
+    wait_sent(0);
+    cycles(20);
+    send_watched(1, tb_mask, 0, "mask_repeat_idle awake");
+    awake = ready_low_longest[0];
+    check(asleep[0] == awake + 1 && asleep[1] == awake + 1,
+          $sformatf("mask_repeat_idle: other port low %0d and %0d cycles asleep, %0d awake, expected one more asleep",
+                    asleep[0], asleep[1], awake));
+    send_lanes(0, 2, 60, 1, 7, 1'b0);
+    wait_sent(0);
+    wait_launched(2000);
+    cycles(100);
+    wake_pair(1, packet_item(rng, mask_packet(tb_mask), 0), record_item(6'd13, 10'd61, 0, 1'b0, rng.data(), 0),
+              record_item(6'd13, 10'd61, 1, 1'b0, rng.data(), 0));
+    send_lanes(1, 13, 61, 2, 7, 1'b0);
+    wait_sent(1);
+    wait_launched(2000);
+    drain();
+  endtask
+
+  // The mask is 0xFF after reset, so 0xFF valid in the first cycle after it
+  // changes nothing and 0x3C runs a change.
+  task automatic case_repeat_after_reset();
+    item_t r;
+    case_start("mask_repeat_after_reset");
+    drain();
+    reset_beat[0] = packet_item(rng, mask_packet(8'hFF), 0);
+    reset_beat[1] = record_item(6'd9, 10'd70, 0, 1'b0, rng.data(), 0);
+    reset_beat_set = '{1, 1};
+    apply_reset(reset_edges_min, 0);
+    watch_ready(40);
+    $display("mask_repeat_after_reset: ready low %0d / %0d cycles, longest %0d / %0d", ready_low_count[0],
+             ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
+    check_ready(0, 0, "mask_repeat_after_reset");
+    for (int l = 0; l < 32; l++)
+      for (int h = 0; h < 2; h++)
+        if (l != 0 || h != 0) send(1, record_item(6'd9, 10'd70, l, h[0], rng.data(), 0));
+    wait_sent(1);
+    wait_launched(2000);
+
+    case_start("mask_change_after_reset");
+    reset_beat[0] = packet_item(rng, mask_packet(8'h3C), 0);
+    r = record_item(6'd17, 10'd71, 5, 1'b1, rng.data(), 0);
+    r.floating = 1;
+    reset_beat[1] = r;
+    reset_beat_set = '{1, 1};
+    apply_reset(reset_edges_min, 0);
+    tb_mask = 8'h3C;
+    watch_ready(40);
+    check_ready(0, 1, "mask_change_after_reset");
+    send_group(1, 17, 72, 3);
+    wait_sent(1);
+    wait_launched(2000);
+    set_mask(1, 8'hFF);
+    drain();
+  endtask
+
+  // Packets of both ports at one edge are taken in either order. With 0x0F
+  // applied, 0xF0 against 0x0F ends either with 0x0F after two changes or with
+  // 0xF0 after one. Masks with the same number of bits map nodes alike, so a
+  // lone 0x0F afterwards tells the two apart: it changes nothing only after the
+  // first. Either way 0x0F is applied after it, which the model also reaches.
+  task automatic case_repeat_both_ports();
+    bit [7:0] pairs [4][2] = '{'{8'hF0, 8'h0F}, '{8'h0F, 8'hF0}, '{8'h0F, 8'h0F}, '{8'hF0, 8'hF0}};
+    for (int round = 0; round < 4; round++) begin
+      case_start($sformatf("mask_repeat_both_ports %h on 0, %h on 1", pairs[round][0], pairs[round][1]));
+      set_mask(round % 2, 8'h0F);
+      set_size(0, 1, 8, 2);
+      set_size(1, 2, 8, 2);
+      wait_both_sent();
+      send_lanes(0, 1, 80 + round, 0, 3, 1'b0);
+      send_lanes(1, 2, 80 + round, 0, 4, 1'b0);
+      quiet();
+      present(0, packet_item(rng, mask_packet(pairs[round][0]), 0));
+      present(1, packet_item(rng, mask_packet(pairs[round][1]), 0));
+      wait_both_sent();
+      if (pairs[round][0] == 8'h0F && pairs[round][1] == 8'h0F) begin
+        // nothing changed, so both groups are still open
+        send_lanes(0, 1, 80 + round, 4, 7, 1'b0);
+        send_lanes(1, 2, 80 + round, 5, 7, 1'b0);
+        wait_both_sent();
+        wait_launched(2000);
+        tb_mask = 8'h0F;
+      end else if (pairs[round][0] == 8'hF0 && pairs[round][1] == 8'hF0) begin
+        // one change, and the second packet matches what it applied
+        wait_launched(2000);
+        send_watched(round % 2, 8'hF0, 0, "mask_repeat_both_ports");
+      end else begin
+        wait_launched(2000);
+        send_watched(round % 2, 8'h0F, 2, "mask_repeat_both_ports");
+        if (ready_low_count[round % 2] == 0) $display("mask_repeat_both_ports: 0x0F after two changes");
+        else $display("mask_repeat_both_ports: 0xF0 after one change");
+      end
+      drain();
+    end
+  endtask
+
+  // A packet that follows a change on the other port is taken after that change
+  // and compares with the mask it applied. It is sent once the change has
+  // stopped the ports, so that it transfers after the change and its own ready
+  // shows whether it runs another.
+  task automatic case_repeat_after_change();
+    bit [7:0] second [2] = '{8'hF0, 8'h0F};
+    for (int round = 0; round < 2; round++) begin
+      int waited = 0;
+      case_start($sformatf("mask_repeat_after_change 0x0F, 0xF0 on 0, %h on 1", second[round]));
+      set_mask(0, 8'h0F);
+      set_size(0, 1, 8, 2);
+      set_size(1, 3, 8, 2);
+      wait_both_sent();
+      send_lanes(0, 1, 90 + round, 0, 2, 1'b0);
+      send_lanes(1, 3, 90 + round, 0, 5, 1'b0);
+      quiet();
+      present(0, packet_item(rng, mask_packet(8'hF0), 0));
+      wait_sent(0);
+      while (prd_ready[0] === 1'b1) begin
+        cycles(1);
+        if (++waited > 20) finish_fail("mask_repeat_after_change: the mask change did not stop port 0");
+      end
+      present(1, packet_item(rng, mask_packet(second[round]), 0));
+      tb_mask = second[round];
+      wait_sent(1);
+      watch_ready(40);
+      $display("mask_repeat_after_change: ready low %0d / %0d cycles, longest %0d / %0d", ready_low_count[0],
+               ready_low_count[1], ready_low_longest[0], ready_low_longest[1]);
+      check_ready(1, second[round] != 8'hF0, "mask_repeat_after_change");
+      wait_launched(2000);
+      // the mask now applied changes nothing in the middle of a group
+      send_lanes(0, 1, 95 + round, 0, 3, 1'b0);
+      send_packet(0, mask_packet(tb_mask));
+      send_lanes(0, 1, 95 + round, 4, 7, 1'b0);
+      wait_sent(0);
+      wait_launched(2000);
+      drain();
+    end
+  endtask
+
+  // an unchanged mask behind a flush of the same port, and beside one of the other
+  task automatic case_repeat_behind_flush();
+    case_start("mask_repeat_behind_flush same port");
+    set_mask(0, 8'hFF);
+    for (int n = 20; n < 24; n++) set_size(n % 2, n, 8, 2);
+    wait_both_sent();
+    send_lanes(0, 20, 100, 0, 3, 1'b0);
+    send_lanes(0, 22, 101, 0, 2, 1'b0);
+    send_lanes(1, 21, 102, 0, 4, 1'b0);
+    quiet();
+    send_packet(0, flush_packet(20));
+    send_packet(0, mask_packet(tb_mask));
+    send_lanes(0, 22, 101, 3, 7, 1'b0);
+    wait_sent(0);
+    send_lanes(1, 21, 102, 5, 7, 1'b0);
+    wait_both_sent();
+    wait_launched(2000);
+
+    case_start("mask_repeat_behind_flush other port");
+    send_lanes(0, 22, 103, 0, 5, 1'b0);
+    send_lanes(1, 21, 104, 0, 3, 1'b0);
+    send_lanes(1, 23, 105, 0, 1, 1'b0);
+    quiet();
+    present(0, packet_item(rng, mask_packet(tb_mask), 0));
+    present(1, packet_item(rng, flush_packet(21), 0));
+    wait_both_sent();
+    send_lanes(0, 22, 103, 6, 7, 1'b0);
+    send_lanes(1, 23, 105, 2, 7, 1'b0);
+    wait_both_sent();
+    wait_launched(2000);
+    drain();
+  endtask
+
+  // A changed mask still drains, and afterwards nodes 1 and 5 share slice 1, so a
+  // ninth group there evicts the oldest.
+  task automatic case_change_drains();
+    int evictions = model.evictions;
+    case_start("mask_change_drains");
+    set_mask(0, 8'hFF);
+    set_size(0, 1, 8, 2);
+    set_size(0, 5, 8, 1);
+    set_size(1, 6, 8, 2);
+    wait_both_sent();
+    send_lanes(0, 1, 110, 0, 3, 1'b0);
+    send_lanes(1, 6, 111, 0, 2, 1'b0);
+    send_watched(0, 8'h0F, 1, "mask_change_drains");
+    wait_launched(2000);
+    for (int t = 0; t < 8; t++) send(0, record_item(6'd1, 10'(120 + t), 0, 1'b0, rng.data(), 0));
+    send(0, record_item(6'd5, 10'd128, 0, 1'b0, rng.data(), 0));
+    wait_sent(0);
+    wait_launched(2000);
+    check(model.evictions == evictions + 1, "mask_change_drains: bench expects one eviction under the new node map");
+    set_mask(1, 8'hFF);
+    drain();
+  endtask
+
+  task automatic run_mask_repeat();
+    case_repeat_mid_group();
+    case_repeat_idle();
+    case_repeat_after_reset();
+    case_repeat_both_ports();
+    case_repeat_after_change();
+    case_repeat_behind_flush();
+    case_change_drains();
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -1595,6 +1912,7 @@
       "errors":     run_errors();
       "slots":      run_slots();
       "random":     run_random();
+      "mask_repeat": run_mask_repeat();
       default:      finish_fail($sformatf("unknown test %s", test));
     endcase
     drain();
diff -ruN a/tb/rgu_tb_pkg.sv final/tb/rgu_tb_pkg.sv
--- a/tb/rgu_tb_pkg.sv	2026-12-27 08:00:03.792038688 +0000
+++ final/tb/rgu_tb_pkg.sv	2026-12-27 08:55:37.650785749 +0000
@@ -171,6 +171,7 @@
     int        evictions;
     longint    cycle;
     bit        trace;
+    bit        quiet_flush;
 
     function new();
       errors = 0;
@@ -188,6 +189,7 @@
       end
       mask = 8'hFF;
       epoch = 0;
+      quiet_flush = 0;
       seq[0] = 0;
       seq[1] = 0;
       for (int s = 0; s < 8; s++) begin
@@ -258,8 +260,9 @@
         end
     endfunction
 
-    // a mask change orders the beats of both ports around it
-    function void mask_change(int port, int at);
+    // A mask change orders the beats of both ports around it, and so does a flush
+    // of all nodes that the bench sends while both ports are quiet.
+    function void close_ordered(int port, int at);
       for (int s = 0; s < 8; s++)
         while (open[s].size() != 0) close(s, 0, 1, port, at, epoch + 1);
       epoch += 2;
@@ -290,8 +293,8 @@
           end
         end
         8'h02: begin
-          if (data[15:8] != 0) begin
-            mask_change(port, at);
+          if (data[15:8] != 0 && data[15:8] != mask) begin
+            close_ordered(port, at);
             mask = data[15:8];
           end
         end
@@ -304,7 +307,11 @@
               close(s, i, 1, port, at, epoch);
             end
         end
-        8'h04: flush_everything(port, at);
+        8'h04: begin
+          if (quiet_flush) close_ordered(port, at);
+          else flush_everything(port, at);
+          quiet_flush = 0;
+        end
         default: ;
       endcase
     endfunction
diff -ruN a/tests/model/test_model.py final/tests/model/test_model.py
--- a/tests/model/test_model.py	2026-12-27 08:00:03.805842446 +0000
+++ final/tests/model/test_model.py	2026-12-27 08:55:37.659490042 +0000
@@ -111,6 +111,84 @@
     assert sum(len(groups) for groups in launched) == 2
 
 
+def test_unchanged_mask_keeps_open_groups():
+    for applied in (0xFF, 0x0F):
+        beats = [] if applied == 0xFF else [model.slice_mask(applied)]
+        beats += [model.node_size(1, 8, 1)] + records(1, 3, range(4))
+        beats += [model.slice_mask(applied)] + records(1, 3, range(4, 8))
+        unit = model.Unit()
+        for beat in beats:
+            unit.take(beat)
+
+        assert unit.mask == applied
+        assert [group.descriptor() for group in unit.launched[1]] == [(1, 3, 8, 1, 0xFF, False)]
+
+
+def test_unchanged_mask_after_reset():
+    unit = model.Unit()
+    for beat in records(9, 1, [0]) + [model.slice_mask(0xFF)]:
+        unit.take(beat)
+    assert unit.mask == 0xFF
+    assert sum(len(groups) for groups in unit.launched) == 0
+    assert [group.group for group in unit.slices[1].open] == [1]
+
+    unit = model.Unit()
+    for beat in records(9, 1, [0]) + [model.slice_mask(0x3C)] + records(9, 2, [0]):
+        unit.take(beat)
+    assert unit.mask == 0x3C
+    assert [group.descriptor() for group in unit.launched[1]] == [(9, 1, 32, 16, 0x1, True)]
+    assert [group.group for group in unit.slices[3].open] == [2]
+
+
+def test_mask_compares_with_last_applied_mask():
+    # a group opened between the two packets shows whether the second one ran a change
+    for second, changes in ((0xF0, 1), (0x0F, 2)):
+        beats = [model.slice_mask(0x0F), model.node_size(2, 8, 1), model.slice_mask(0xF0)]
+        beats += records(2, 5, range(3)) + [model.slice_mask(second)]
+        unit = model.Unit()
+        for beat in beats:
+            unit.take(beat)
+
+        assert unit.mask == second
+        closed = [group.descriptor() for groups in unit.launched for group in groups]
+        assert closed == ([] if changes == 1 else [(2, 5, 8, 1, 0x7, True)])
+
+
+def test_mask_packets_at_one_edge_in_either_order():
+    outcomes = set()
+    for first, second in ((0xF0, 0x0F), (0x0F, 0xF0)):
+        unit = model.Unit(0x0F)
+        for beat in records(1, 4, range(3)) + [model.slice_mask(first), model.slice_mask(second)]:
+            unit.take(beat)
+        closed = [group.descriptor() for groups in unit.launched for group in groups]
+        assert closed == [(1, 4, 32, 16, 0x7, True)]
+        outcomes.add(unit.mask)
+    assert outcomes == {0x0F, 0xF0}
+
+
+def test_unchanged_mask_behind_flush():
+    beats = [model.node_size(20, 8, 1), model.node_size(22, 8, 1)]
+    beats += records(20, 1, range(4)) + records(22, 2, range(3))
+    beats += [model.flush_node(20), model.slice_mask(0xFF)] + records(22, 2, range(3, 8))
+    launched = model.run(beats)
+
+    assert [group.descriptor() for group in launched[4]] == [(20, 1, 8, 1, 0x0F, True)]
+    assert [group.descriptor() for group in launched[6]] == [(22, 2, 8, 1, 0xFF, False)]
+
+
+def test_changed_mask_drains_and_moves_nodes():
+    beats = [model.node_size(1, 8, 1), model.node_size(5, 8, 1)] + records(1, 0, range(2))
+    beats += [model.slice_mask(0x0F)]
+    for tag in range(1, 9):
+        beats += records(1, tag, [0])
+    beats += records(5, 9, [0])
+    launched = model.run(beats)
+
+    assert [(group.group, group.partial, group.lane_mask) for group in launched[1]] == [
+        (0, True, 0x3), (1, True, 0x1)]
+    assert sum(len(groups) for groups in launched) == 2
+
+
 def slice_stream(seed, count, nodes):
     rng = random.Random(seed)
     sizes = {node: (rng.choice([8, 9, 12, 32]), rng.randint(1, 16)) for node in nodes}
