// Producer port stage: a two-entry queue between a producer port and the
// router. Its control flops run on the free-running clock, so a beat that
// arrives while the unit clock is stopped is taken at once. Each entry's data
// flops sit behind a leaf gate that is open while the port is ready and that
// entry is the next to be written, so the data goes straight from the pins
// into a register. While the other port's stage holds a packet, this port's
// ready is low, which orders that packet against our beats by transfer edge.
module rgu_producer_port
  import rgu_pkg::*;
  import rgu_top_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           west_rst_n,
  input  logic           scan_en,
  input  logic           open,
  input  logic           stall,

  input  logic           in_valid,
  output logic           in_ready,
  input  producer_beat_t in_beat,

  output logic           head_valid,
  output producer_beat_t head_beat,
  input  logic           pop,
  output logic           occupied,
  output logic           record_held,
  output logic           packet_next
);

  logic           clear;
  logic           take;
  logic [1:0]     entry_valid;
  logic [1:0]     valid_next;
  logic [1:0]     kind_next;
  logic           write_pointer;
  logic           read_pointer;
  logic           ready_next;
  logic [1:0]     gate_enable;
  logic [1:0]     gate_enable_next;
  logic [1:0]     entry_clock;
  producer_beat_t entry_beat_0;
  producer_beat_t entry_beat_1;

  // An edge that samples the pin reset low is no transfer.
  assign clear = ~rst_n | ~west_rst_n;
  assign take  = in_valid & in_ready & rst_n;

  always_comb begin
    valid_next = entry_valid;
    kind_next  = {entry_beat_1.kind, entry_beat_0.kind};
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (take) begin
      valid_next[write_pointer] = 1'b1;
      kind_next[write_pointer]  = in_beat.kind;
    end
  end

  // packet still in the stage after this edge
  assign packet_next = (valid_next[0] & kind_next[0]) | (valid_next[1] & kind_next[1]);

  assign ready_next          = open & ~stall & ~(valid_next[0] & valid_next[1]);
  assign gate_enable_next[0] = clear | (ready_next & (write_pointer == take));
  assign gate_enable_next[1] = clear | (ready_next & (write_pointer != take));

  // queue control
  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  // entry data behind leaf gates
  rgu_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (entry_clock[0])
  );

  rgu_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry_beat_0 <= in_beat;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_beat_1 <= in_beat;
  end

  // head of the queue
  assign head_valid = entry_valid[read_pointer];
  assign head_beat  = read_pointer ? entry_beat_1 : entry_beat_0;
  assign occupied    = entry_valid[0] | entry_valid[1];
  assign record_held = (entry_valid[0] & ~entry_beat_0.kind) | (entry_valid[1] & ~entry_beat_1.kind);

endmodule
