// Producer port stage against its mutant 13, from any state after a reset of three edges
module mutant13_miter
  import rgu_pkg::*;
  import rgu_top_pkg::*;
(
  input logic           clk,
  input logic           west_rst_n,
  input logic           scan_en,
  input logic           open,
  input logic           packet_stall,
  input logic           other_turn,
  input logic           other_claim,
  input logic           other_hold,
  input logic           in_valid,
  input producer_beat_t in_beat,
  input logic           pop_request
);

  logic           ready [2];
  logic           head_valid [2];
  producer_beat_t head_beat [2];
  logic           occupied [2];
  logic           record_held [2];
  logic           packet_kept [2];
  logic           turn [2];
  logic           claim [2];
  logic           turn_hold [2];
  logic           pop;
  logic [3:0]     age = '0;

  // The router pops only a valid head.
  assign pop = pop_request & head_valid[0];

  port_rtl u_rtl (
    .clk          (clk),
    .west_rst_n   (west_rst_n),
    .scan_en      (scan_en),
    .open         (open),
    .packet_stall (packet_stall),
    .other_turn   (other_turn),
    .other_claim  (other_claim),
    .other_hold   (other_hold),
    .turn         (turn[0]),
    .claim        (claim[0]),
    .turn_hold    (turn_hold[0]),
    .in_valid     (in_valid),
    .in_ready     (ready[0]),
    .in_beat      (in_beat),
    .head_valid   (head_valid[0]),
    .head_beat    (head_beat[0]),
    .pop          (pop),
    .occupied     (occupied[0]),
    .record_held  (record_held[0]),
    .packet_kept  (packet_kept[0])
  );

  port_mutant u_mutant (
    .clk          (clk),
    .west_rst_n   (west_rst_n),
    .scan_en      (scan_en),
    .open         (open),
    .packet_stall (packet_stall),
    .other_turn   (other_turn),
    .other_claim  (other_claim),
    .other_hold   (other_hold),
    .turn         (turn[1]),
    .claim        (claim[1]),
    .turn_hold    (turn_hold[1]),
    .in_valid     (in_valid),
    .in_ready     (ready[1]),
    .in_beat      (in_beat),
    .head_valid   (head_valid[1]),
    .head_beat    (head_beat[1]),
    .pop          (pop),
    .occupied     (occupied[1]),
    .record_held  (record_held[1]),
    .packet_kept  (packet_kept[1])
  );

  always_ff @(posedge clk) begin
    if (age != 4'hF) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    if (age < 4'd3) begin
      assume (!west_rst_n);
    end
  end

  // Every output the router reads is equal, the head beat while it is valid. The live variant
  // asks for the head beat in every cycle, which the mutant breaks: its entries do differ.
  always_comb begin
    if (age >= 4'd4) begin
      assert (ready[0] == ready[1]);
      assert (head_valid[0] == head_valid[1]);
      assert (occupied[0] == occupied[1]);
      assert (record_held[0] == record_held[1]);
      assert (packet_kept[0] == packet_kept[1]);
      assert (turn[0] == turn[1]);
      assert (claim[0] == claim[1]);
      assert (turn_hold[0] == turn_hold[1]);
`ifdef EVERY_CYCLE
      assert (head_beat[0] == head_beat[1]);
`else
      if (head_valid[0]) begin
        assert (head_beat[0] == head_beat[1]);
      end
`endif
    end
  end

endmodule
