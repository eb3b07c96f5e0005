// Scan I/O timing: one plain flop on each slice chain beside the west edge pins.
module rgu_scan_io
  import rgu_pkg::*;
(
  input  logic                  clk,

  input  logic [4*SLICES-1:0]   scan_in,
  output logic [4*SLICES-1:0]   slice_scan_in,
  input  logic [4*SLICES-1:0]   slice_scan_out,
  output logic [4*SLICES-1:0]   scan_out
);

  always_ff @(posedge clk) begin
    slice_scan_in <= scan_in;
    scan_out      <= slice_scan_out;
  end

endmodule
