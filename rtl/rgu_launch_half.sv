// Beat of the reserved slice among the four slices of two columns, or zero
module rgu_launch_half
  import rgu_top_pkg::*;
(
  input  logic [3:0]               select,
  input  launch_beat_t [3:0]       beat,
  output launch_beat_t             out
);

  always_comb begin
    out = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (select[slice]) begin
        out = out | beat[slice];
      end
    end
  end

endmodule
