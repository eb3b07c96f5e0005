// Reset distribution and unit clock gate. The pin reset is registered at the
// west edge, once for each destination group, and each copy then passes one
// more register near its destination: on the free-running clock in each port
// stage and in the north strip, on the unit clock in the south strip, and a
// relay on the free-running clock followed by a register on the unit clock for
// each slice. The gate's
// enable register sits on the free-running clock and takes only registered
// terms, so the gate opens one edge after a beat has entered a port stage and
// stays open while the reset is asserted and for a few cycles after it ends.
module rgu_clock_reset
  import rgu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              activity,
  input  logic              write_transfer,

  output logic              unit_clock,
  output logic              port_enable,
  output logic [1:0]        port_rst_n,
  output logic              ports_open,
  output logic              south_rst_n,
  output logic              north_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // The gate stays open this many cycles after the reset ends, and the ports
  // open after the first OPEN_AFTER of them.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;
  localparam logic [2:0] OPEN_AFTER    = 3'd4;

  logic              west_rst_n;
  logic              south_copy_rst_n;
  logic              north_copy_rst_n;
  logic [SLICES-1:0] slice_copy_rst_n;
  logic [SLICES-1:0] slice_relay_rst_n;
  logic [2:0]        settle_count;
  logic [3:0]        write_tail;
  logic              enable_next;
  logic              unit_enable;

  // west edge registers, one for each destination group
  always_ff @(posedge clk) begin
    west_rst_n       <= rst_n;
    port_rst_n       <= {2{rst_n}};
    south_copy_rst_n <= rst_n;
    north_copy_rst_n <= rst_n;
    slice_copy_rst_n <= {SLICES{rst_n}};
  end

  // The slice relays run on the free-running clock, so that they act in the
  // edge in which the unit gate's enable is still being set.
  always_ff @(posedge clk) begin
    slice_relay_rst_n <= slice_copy_rst_n;
  end

  // settle count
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

  // The router's flag shows that a column held a beat at the last edge, which
  // may have entered its slice there. That beat's busy reaches the decoder at
  // most four edges later (two in the slice, one in the register beside it,
  // one in the decoder), so the gate is held for four cycles behind the flag.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      write_tail <= '0;
    end else begin
      write_tail <= {write_tail[2:0], write_transfer};
    end
  end

  // unit clock gate
  assign enable_next = ~west_rst_n | activity | write_transfer | (settle_count != '0) | (write_tail != '0);

  // The port stages' pops take a copy of the enable, so that the gate's own
  // register drives the gate alone.
  always_ff @(posedge clk) begin
    unit_enable <= enable_next;
    port_enable <= enable_next;
  end

  rgu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  // registers at the destinations, on the unit clock but for the north
  // strip's: that one runs free, so that the launch stages are reset at the
  // first edge that the forced-open gate passes, and lchN_valid is low after
  // the third edge of a reset even when the unit was asleep
  always_ff @(posedge unit_clock) begin
    south_rst_n <= south_copy_rst_n;
    slice_rst_n <= slice_relay_rst_n;
  end

  always_ff @(posedge clk) begin
    north_rst_n <= north_copy_rst_n;
  end

endmodule
