// Reset pipeline and unit clock gate. The pin reset is registered on the
// free-running clock before it reaches any other logic, and then once more on
// the unit clock for each strip and each slice. The gate's enable register
// also sits on the free-running clock and takes only registered terms: the
// port stages' occupancy, every other sign of activity and the reset, so the
// gate opens one edge after a beat has entered a port stage and stays open
// while the reset is asserted and for a few cycles after it ends.
module rgu_clock_reset
  import rgu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              activity,
  input  logic              write_transfer,

  output logic              unit_clock,
  output logic              unit_enable,
  output logic              west_rst_n,
  output logic              ports_open,
  output logic              south_rst_n,
  output logic              north_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // The gate stays open this many cycles after the reset ends, and the ports
  // open after the first OPEN_AFTER of them.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;
  localparam logic [2:0] OPEN_AFTER    = 3'd3;

  logic [2:0] settle_count;
  logic [2:0] write_tail;
  logic       enable_next;

  // west edge register and settle count
  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      settle_count <= SETTLE_CYCLES;
      ports_open   <= 1'b0;
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 3'd1;
      end
      ports_open <= (settle_count <= SETTLE_CYCLES - OPEN_AFTER + 3'd1);
    end
  end

  // The transfer flag is registered beside each slice column. A beat that
  // entered a slice shows in its busy two edges later and reaches the decoder
  // one edge after that, so the gate is held for three cycles behind the flag.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      write_tail <= '0;
    end else begin
      write_tail <= {write_tail[1:0], write_transfer};
    end
  end

  // unit clock gate
  assign enable_next = ~west_rst_n | activity | write_transfer | (settle_count != '0) | (write_tail != '0);

  always_ff @(posedge clk) begin
    unit_enable <= enable_next;
  end

  rgu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  // second reset stage, on the unit clock
  always_ff @(posedge unit_clock) begin
    south_rst_n <= west_rst_n;
    north_rst_n <= west_rst_n;
    slice_rst_n <= {SLICES{west_rst_n}};
  end

endmodule
