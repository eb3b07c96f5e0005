// Simulation model of the kit's ICGx2_ASAP7_75t_L: a latch open while CLK is
// low holds ENA | SE, and GCLK is CLK gated by it.
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_q;

  always @(*) begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
