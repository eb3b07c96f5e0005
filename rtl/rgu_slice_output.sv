// Output buffer of the slice: the rd_* register and a small backlog behind it.
// A beat goes straight to the output register when that is free and the
// backlog is empty, otherwise to the backlog. The read sequencer counts the
// occupancy so that a beat leaving the SRAMs always finds an entry. rd_ready
// arrives late, so it only gates the output register's load and the pointers.
module rgu_slice_output
  import rgu_pkg::*;
#(
  parameter int DEPTH = 4  // 2 to 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,

  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [NODE_BITS-1:0]  beat_node,
  input  logic [GROUP_BITS-1:0] beat_group,
  input  logic [SIZE_BITS-1:0]  beat_lanes,
  input  logic [DWORD_BITS-1:0] beat_dwords,
  input  logic [LANES-1:0]      beat_lane_mask,
  input  logic                  beat_partial,
  output logic [2:0]            count,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_first,
  output logic                  rd_last,
  output logic [BEAT_BITS-1:0]  rd_data,
  output logic [NODE_BITS-1:0]  rd_node,
  output logic [GROUP_BITS-1:0] rd_group,
  output logic [SIZE_BITS-1:0]  rd_lanes,
  output logic [DWORD_BITS-1:0] rd_dwords,
  output logic [LANES-1:0]      rd_lane_mask,
  output logic                  rd_partial
);

  localparam int BACK    = DEPTH - 1;
  localparam int PTR     = BACK > 2 ? 2 : 1;
  localparam int DESC    = NODE_BITS + GROUP_BITS + SIZE_BITS + DWORD_BITS + LANES + 1;

  // output register
  logic                 valid_q;
  logic                 first_q;
  logic                 last_q;
  logic [BEAT_BITS-1:0] data_q;
  logic [DESC-1:0]      desc_q;

  // backlog
  logic                 back_first_q [BACK];
  logic                 back_last_q  [BACK];
  logic [BEAT_BITS-1:0] back_data_q  [BACK];
  logic [DESC-1:0]      back_desc_q  [BACK];
  logic [PTR-1:0]       write_ptr_q;
  logic [PTR-1:0]       read_ptr_q;
  logic [2:0]           back_count_q;

  logic                 back_head_first;
  logic                 back_head_last;
  logic [BEAT_BITS-1:0] back_head_data;
  logic [DESC-1:0]      back_head_desc;

  logic                 out_free;
  logic                 back_empty;
  logic                 source_valid;
  logic                 source_first;
  logic                 source_last;
  logic [BEAT_BITS-1:0] source_data;
  logic [DESC-1:0]      source_desc;
  logic                 load;
  logic                 pop;
  logic                 push;
  logic [DESC-1:0]      beat_desc;

  assign beat_desc = {beat_node, beat_group, beat_lanes, beat_dwords, beat_lane_mask, beat_partial};

  // oldest backlog entry
  always_comb begin
    back_head_first = 1'b0;
    back_head_last  = 1'b0;
    back_head_data  = '0;
    back_head_desc  = '0;
    for (int i = 0; i < BACK; i++) begin
      if (read_ptr_q == PTR'(i)) begin
        back_head_first = back_first_q[i];
        back_head_last  = back_last_q[i];
        back_head_data  = back_data_q[i];
        back_head_desc  = back_desc_q[i];
      end
    end
  end

  // next beat for the output register, chosen without rd_ready
  assign back_empty   = back_count_q == 3'd0;
  assign source_valid = ~back_empty | beat_valid;
  assign source_first = back_empty ? beat_first : back_head_first;
  assign source_last  = back_empty ? beat_last : back_head_last;
  assign source_data  = back_empty ? beat_data : back_head_data;
  assign source_desc  = back_empty ? beat_desc : back_head_desc;

  assign out_free = ~valid_q | rd_ready;
  assign load     = out_free & source_valid;
  assign pop      = out_free & ~back_empty;
  assign push     = beat_valid & ~(out_free & back_empty);

  function automatic logic [PTR-1:0] advance(logic [PTR-1:0] ptr);
    return ptr == PTR'(BACK - 1) ? '0 : ptr + PTR'(1);
  endfunction

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      back_count_q <= '0;
    end else begin
      valid_q <= rst_n & (source_valid | (valid_q & ~rd_ready));
      if (push)
        write_ptr_q <= advance(write_ptr_q);
      if (pop)
        read_ptr_q <= advance(read_ptr_q);
      back_count_q <= back_count_q + 3'(push) - 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (load) begin
      first_q <= source_first;
      last_q  <= source_last;
      data_q  <= source_data;
    end
  end

  // the descriptor changes only with a first beat, so it holds over a group
  always_ff @(posedge clk) begin
    if (load & source_first)
      desc_q <= source_desc;
  end

  // a beat is written at the free entry even when it goes to the output
  // register, so the entry enables do not wait for rd_ready
  // backlog entries
  for (genvar i = 0; i < BACK; i++) begin : gen_back
    always_ff @(posedge clk) begin
      if (beat_valid & (write_ptr_q == PTR'(i))) begin
        back_first_q[i] <= beat_first;
        back_last_q[i]  <= beat_last;
        back_data_q[i]  <= beat_data;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid & (write_ptr_q == PTR'(i)) & beat_first)
        back_desc_q[i] <= beat_desc;
    end
  end

  assign count = back_count_q + 3'(valid_q);

  // the read sequencer's count keeps a free entry for every arriving beat
  // From a random start the count and both reset inputs hold any value until a
  // reset reaches this stage. The check starts at the edge after the first one
  // that samples rst high, since disable iff sees the values after that edge
  // and its own reset (rst falls there when rst_n was high). Simulation only.
`ifndef SYNTHESIS
  bit reset_seen;
  bit reset_done;

  initial begin
    reset_seen = 1'b0;
    reset_done = 1'b0;
  end

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    reset_done <= reset_seen;
  end

  assert property (@(posedge clk) disable iff (!reset_done || rst || !rst_n)
                   beat_valid |-> back_count_q != 3'(BACK));
`endif

  assign rd_valid = valid_q;
  // first and last are qualified by valid, so that they are never unknown after reset
  assign rd_first = first_q & valid_q;
  assign rd_last  = last_q & valid_q;
  assign rd_data  = data_q;
  assign {rd_node, rd_group, rd_lanes, rd_dwords, rd_lane_mask, rd_partial} = desc_q;

endmodule
