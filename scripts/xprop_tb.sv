// Control outputs of the netlists after the shortest reset from an unknown state, with unknown record data

module xprop_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         busy;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [4:0]   wr_lane = '0;
  logic         wr_half = 1'b0;
  logic         rd_valid;
  logic         rd_first;
  logic         rd_last;
  logic         checking = 1'b0;
  int           unknown = 0;
  int           checked = 0;
  int           launched = 0;
  int           unknown_marks = 0;
  logic         sampled;

  always #0.4545 clk = ~clk;

  rgu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (),
    .slice_en     (1'b1),
    .busy         (busy),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_flush     (1'b0),
    .wr_flush_all (1'b0),
    .wr_node      (6'd3),
    .wr_group     (10'd5),
    .wr_lane      (wr_lane),
    .wr_half      (wr_half),
    .wr_lanes     (6'd32),
    .wr_dwords    (5'd16),
    .wr_data      ({256{1'bx}}),
    .rd_valid     (rd_valid),
    .rd_ready     (1'b1),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_data      (),
    .rd_node      (),
    .rd_group     (),
    .rd_lanes     (),
    .rd_dwords    (),
    .rd_lane_mask (),
    .rd_partial   ()
  );

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({wr_ready, rd_valid, busy})) begin
        unknown++;
        if (unknown <= 5)
          $error("unknown control output at %0.3f ns: wr_ready %b rd_valid %b busy %b", $realtime, wr_ready,
                 rd_valid, busy);
      end
      // first and last are qualified by valid at the slice's port, so they are only counted here
      if ($isunknown({rd_first, rd_last})) unknown_marks++;
    end
  end

  always @(posedge clk) if (rd_valid === 1'b1) launched++;

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (10) @(negedge clk);

    // one group of 32 lanes by 16 dwords, with unknown data
    for (int beat = 0; beat < 64; beat++) begin
      wr_valid = 1'b1;
      wr_lane = 5'(beat / 2);
      wr_half = beat[0];
      do begin
        sampled = wr_ready;
        @(negedge clk);
      end while (sampled !== 1'b1 && checked < 2000);
    end
    wr_valid = 1'b0;
    repeat (200) @(negedge clk);
    $display("rgu_slice: %0d cycles checked after a reset of %0d edges, %0d with unknown control outputs, %0d launch beats (rd_first or rd_last unknown in %0d cycles)",
             checked, RESET_EDGES, unknown, launched, unknown_marks);
    if (launched != 64) $error("the group launched %0d of 64 beats", launched);
    if (unknown != 0 || launched != 64)
      $display("FAIL xprop_reset: rgu_slice has unknown control outputs after reset, or lost its group");
    else
      $display("PASS xprop_reset: rgu_slice control outputs known after reset");
    $finish;
  end

endmodule

module xprop_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         prd_valid [2] = '{1'b0, 1'b0};
  logic         prd_ready [2];
  logic [4:0]   prd_lane = '0;
  logic         prd_half = 1'b0;
  logic         lch_valid [2];
  logic         lch_first [2];
  logic         lch_last [2];
  logic         checking = 1'b0;
  int           unknown = 0;
  int           checked = 0;
  int           launched = 0;
  int           unknown_in [4][2] = '{default: 0};
  logic         sampled;

  always #0.4545 clk = ~clk;

  rgu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (36'b0),
    .scan_out       (),
    .prd0_valid     (prd_valid[0]),
    .prd0_ready     (prd_ready[0]),
    .prd0_kind      (1'b0),
    .prd0_node      (6'd3),
    .prd0_group     (10'd5),
    .prd0_lane      (prd_lane),
    .prd0_half      (prd_half),
    .prd0_data      ({256{1'bx}}),
    .prd1_valid     (prd_valid[1]),
    .prd1_ready     (prd_ready[1]),
    .prd1_kind      (1'bx),
    .prd1_node      (6'bx),
    .prd1_group     (10'bx),
    .prd1_lane      (5'bx),
    .prd1_half      (1'bx),
    .prd1_data      ({256{1'bx}}),
    .lch0_valid     (lch_valid[0]),
    .lch0_ready     (1'b1),
    .lch0_first     (lch_first[0]),
    .lch0_last      (lch_last[0]),
    .lch0_data      (),
    .lch0_node      (),
    .lch0_group     (),
    .lch0_lanes     (),
    .lch0_dwords    (),
    .lch0_lane_mask (),
    .lch0_partial   (),
    .lch1_valid     (lch_valid[1]),
    .lch1_ready     (1'b1),
    .lch1_first     (lch_first[1]),
    .lch1_last      (lch_last[1]),
    .lch1_data      (),
    .lch1_node      (),
    .lch1_group     (),
    .lch1_lanes     (),
    .lch1_dwords    (),
    .lch1_lane_mask (),
    .lch1_partial   ()
  );

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(prd_ready[p])) unknown_in[0][p]++;
        if ($isunknown(lch_valid[p])) unknown_in[1][p]++;
        if ($isunknown(lch_first[p])) unknown_in[2][p]++;
        if ($isunknown(lch_last[p])) unknown_in[3][p]++;
      end
      if ($isunknown({prd_ready[0], prd_ready[1], lch_valid[0], lch_valid[1], lch_first[0], lch_first[1],
                      lch_last[0], lch_last[1]})) begin
        unknown++;
        if (unknown <= 5)
          $error("unknown control output at %0.3f ns: prd_ready %b%b lch_valid %b%b lch_first %b%b lch_last %b%b",
                 $realtime, prd_ready[0], prd_ready[1], lch_valid[0], lch_valid[1], lch_first[0], lch_first[1],
                 lch_last[0], lch_last[1]);
      end
    end
  end

  always @(posedge clk) begin
    if (lch_valid[0] === 1'b1) launched++;
    if (lch_valid[1] === 1'b1) launched++;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (20) @(negedge clk);

    // one group of 32 lanes by 16 dwords on producer port 0, with unknown data
    for (int beat = 0; beat < 64; beat++) begin
      prd_valid[0] = 1'b1;
      prd_lane = 5'(beat / 2);
      prd_half = beat[0];
      do begin
        sampled = prd_ready[0];
        @(negedge clk);
      end while (sampled !== 1'b1 && checked < 2000);
    end
    prd_valid[0] = 1'b0;
    repeat (200) @(negedge clk);
    $display("rgu: %0d cycles checked after a reset of %0d edges, %0d with unknown control outputs, %0d launch beats",
             checked, RESET_EDGES, unknown, launched);
    $display("rgu: cycles unknown on port 0 and 1: prd_ready %0d %0d, lch_valid %0d %0d, lch_first %0d %0d, lch_last %0d %0d",
             unknown_in[0][0], unknown_in[0][1], unknown_in[1][0], unknown_in[1][1], unknown_in[2][0],
             unknown_in[2][1], unknown_in[3][0], unknown_in[3][1]);
    if (launched != 64) $error("the group launched %0d of 64 beats", launched);
    if (unknown != 0 || launched != 64)
      $display("FAIL xprop_reset: rgu has unknown control outputs after reset, or lost its group");
    else
      $display("PASS xprop_reset: rgu control outputs known after reset");
    $finish;
  end

endmodule
