// Producer port stage: a two-entry queue between a producer port and the
// router. Its control flops run on the free-running clock, so a beat that
// arrives while the unit clock is stopped is taken at once. Each entry's data
// flops sit behind a leaf gate that is open while the port is ready, that
// entry is the next to be written and valid is high, so the data goes straight
// from the pins into a register and an idle port clocks no entry. While the
// other port holds a packet, in its stage or in the router, this port's ready
// is low, which orders that packet against our beats by transfer edge. A port
// refused for such a packet with valid high takes a turn: the other port's
// ready stays low until this port has transferred, so that a packet stream
// cannot hold it off for good. Ready is cleared by this port's west reset
// register, and the rest of the stage by a second reset register beside it, so
// the first two edges that sample the pin low may still fill an entry, and the
// third empties the stage.
module rgu_producer_port
  import rgu_pkg::*;
  import rgu_top_pkg::*;
#(
  parameter bit YIELD = 1'b0
) (
  input  logic           clk,
  input  logic           west_rst_n,
  input  logic           scan_en,
  input  logic           open,
  input  logic           packet_stall,
  input  logic           other_turn,
  input  logic           other_claim,
  input  logic           other_hold,
  output logic           turn,
  output logic           claim,
  output logic           turn_hold,

  input  logic           in_valid,
  output logic           in_ready,
  input  producer_beat_t in_beat,

  output logic           head_valid,
  output producer_beat_t head_beat,
  input  logic           pop,
  output logic           occupied,
  output logic           record_held,
  output logic           packet_kept
);

  logic           local_rst_n;
  logic           clear;
  logic           stall;
  logic           packet_refused;
  logic           take;
  logic [1:0]     entry_valid;
  logic [1:0]     valid_next;
  logic           write_pointer;
  logic           read_pointer;
  logic           key_pointer;
  logic           ready_next;
  logic [1:0]     gate_enable;
  logic [1:0]     gate_enable_next;
  logic [1:0]     gate_open;
  logic [1:0]     entry_clock;
  producer_beat_t entry_beat_0;
  producer_beat_t entry_beat_1;

  always_ff @(posedge clk) begin
    local_rst_n <= west_rst_n;
  end

  assign clear = ~local_rst_n;
  assign take  = in_valid & in_ready;

  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (take) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // A packet in the stage or taken at this edge. One popped at this edge is
  // still counted, and the router adds the one it holds.
  assign packet_kept = (entry_valid[0] & entry_beat_0.kind) | (entry_valid[1] & entry_beat_1.kind) | (take & in_beat.kind);

  assign stall               = packet_stall | other_hold;
  assign ready_next          = open & ~stall & ~(valid_next[0] & valid_next[1]);
  assign gate_enable_next[0] = clear | (ready_next & (write_pointer == take));
  assign gate_enable_next[1] = clear | (ready_next & (write_pointer != take));

  // queue control
  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      key_pointer   <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ pop;
      key_pointer   <= key_pointer ^ pop;
    end
  end

  // Ready falls at the second edge that samples the pin low.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  // Turn. A claim at the same edge as the other port's goes to port 0, and a
  // turn holds the other port only while this stage has room, since a full
  // stage waits for its slice and not for the other port's packets.
  assign claim     = in_valid & ~in_ready & packet_refused & ~turn & ~other_turn & ~(YIELD & other_claim);
  assign turn_hold = turn & ~(entry_valid[0] & entry_valid[1]);

  always_ff @(posedge clk) begin
    if (clear) begin
      packet_refused <= 1'b0;
      turn           <= 1'b0;
    end else begin
      packet_refused <= packet_stall;
      turn           <= in_valid & ~take & (turn | claim);
    end
  end

  assert property (@(posedge clk) disable iff (clear) turn |-> ~other_turn);

  // The valid pin reaches the gates' enables through this AND, the one
  // exception to registered enables on hand-placed gates. Its setup is
  // timed at sign-off and its branch must carry no hold buffer.
  assign gate_open = gate_enable & {2{in_valid | clear}};

  // An entry gate opens only for a write into its entry or around a reset
  assert property (@(posedge clk) gate_open[0] |-> (take & ~write_pointer) | clear | $past(clear));
  assert property (@(posedge clk) gate_open[1] |-> (take & write_pointer) | clear | $past(clear));

  // entry data behind leaf gates
  rgu_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (gate_open[0]),
    .test_enable (scan_en),
    .gclk        (entry_clock[0])
  );

  rgu_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (gate_open[1]),
    .test_enable (scan_en),
    .gclk        (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry_beat_0 <= in_beat;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_beat_1 <= in_beat;
  end

  // Head of the queue. A copy of the read pointer selects the key fields, which
  // the router looks up and compares, so that they don't wait for the buffers
  // of the wide data select.
  assign head_valid      = entry_valid[key_pointer];
  assign head_beat.kind  = key_pointer ? entry_beat_1.kind : entry_beat_0.kind;
  assign head_beat.node  = key_pointer ? entry_beat_1.node : entry_beat_0.node;
  assign head_beat.group = key_pointer ? entry_beat_1.group : entry_beat_0.group;
  assign head_beat.lane  = key_pointer ? entry_beat_1.lane : entry_beat_0.lane;
  assign head_beat.half  = key_pointer ? entry_beat_1.half : entry_beat_0.half;
  assign head_beat.data  = read_pointer ? entry_beat_1.data : entry_beat_0.data;
  assign occupied    = entry_valid[0] | entry_valid[1];
  assign record_held = (entry_valid[0] & ~entry_beat_0.kind) | (entry_valid[1] & ~entry_beat_1.kind);

endmodule
