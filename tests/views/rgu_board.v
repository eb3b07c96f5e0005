// Board-level stand-in for a user of the unit's views: the unit with every port brought out

module rgu_board (
  clk,
  rst_n,
  scan_en,
  scan_in,
  scan_out,
  prd0_valid,
  prd0_ready,
  prd0_kind,
  prd0_node,
  prd0_group,
  prd0_lane,
  prd0_half,
  prd0_data,
  prd1_valid,
  prd1_ready,
  prd1_kind,
  prd1_node,
  prd1_group,
  prd1_lane,
  prd1_half,
  prd1_data,
  lch0_valid,
  lch0_ready,
  lch0_first,
  lch0_last,
  lch0_data,
  lch0_node,
  lch0_group,
  lch0_lanes,
  lch0_dwords,
  lch0_lane_mask,
  lch0_partial,
  lch1_valid,
  lch1_ready,
  lch1_first,
  lch1_last,
  lch1_data,
  lch1_node,
  lch1_group,
  lch1_lanes,
  lch1_dwords,
  lch1_lane_mask,
  lch1_partial
);

  input  clk;
  input  rst_n;
  input  scan_en;
  input  [35:0] scan_in;
  output [35:0] scan_out;
  input  prd0_valid;
  output prd0_ready;
  input  prd0_kind;
  input  [5:0] prd0_node;
  input  [9:0] prd0_group;
  input  [4:0] prd0_lane;
  input  prd0_half;
  input  [255:0] prd0_data;
  input  prd1_valid;
  output prd1_ready;
  input  prd1_kind;
  input  [5:0] prd1_node;
  input  [9:0] prd1_group;
  input  [4:0] prd1_lane;
  input  prd1_half;
  input  [255:0] prd1_data;
  output lch0_valid;
  input  lch0_ready;
  output lch0_first;
  output lch0_last;
  output [255:0] lch0_data;
  output [5:0] lch0_node;
  output [9:0] lch0_group;
  output [5:0] lch0_lanes;
  output [4:0] lch0_dwords;
  output [31:0] lch0_lane_mask;
  output lch0_partial;
  output lch1_valid;
  input  lch1_ready;
  output lch1_first;
  output lch1_last;
  output [255:0] lch1_data;
  output [5:0] lch1_node;
  output [9:0] lch1_group;
  output [5:0] lch1_lanes;
  output [4:0] lch1_dwords;
  output [31:0] lch1_lane_mask;
  output lch1_partial;

  rgu u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prd0_valid(prd0_valid),
    .prd0_ready(prd0_ready),
    .prd0_kind(prd0_kind),
    .prd0_node(prd0_node),
    .prd0_group(prd0_group),
    .prd0_lane(prd0_lane),
    .prd0_half(prd0_half),
    .prd0_data(prd0_data),
    .prd1_valid(prd1_valid),
    .prd1_ready(prd1_ready),
    .prd1_kind(prd1_kind),
    .prd1_node(prd1_node),
    .prd1_group(prd1_group),
    .prd1_lane(prd1_lane),
    .prd1_half(prd1_half),
    .prd1_data(prd1_data),
    .lch0_valid(lch0_valid),
    .lch0_ready(lch0_ready),
    .lch0_first(lch0_first),
    .lch0_last(lch0_last),
    .lch0_data(lch0_data),
    .lch0_node(lch0_node),
    .lch0_group(lch0_group),
    .lch0_lanes(lch0_lanes),
    .lch0_dwords(lch0_dwords),
    .lch0_lane_mask(lch0_lane_mask),
    .lch0_partial(lch0_partial),
    .lch1_valid(lch1_valid),
    .lch1_ready(lch1_ready),
    .lch1_first(lch1_first),
    .lch1_last(lch1_last),
    .lch1_data(lch1_data),
    .lch1_node(lch1_node),
    .lch1_group(lch1_group),
    .lch1_lanes(lch1_lanes),
    .lch1_dwords(lch1_dwords),
    .lch1_lane_mask(lch1_lane_mask),
    .lch1_partial(lch1_partial)
  );

endmodule
