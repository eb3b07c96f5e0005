// Input register of the slice: two entries, written in turn by the router's
// beats and read in turn by the tracker. An entry never moves once written, so
// taking a beat only flips a pointer. That keeps the tracker's late decision
// off the wide data registers, and in_ready still comes from a flop.
module rgu_slice_input #(
  parameter int WIDTH    = 8,
  parameter int KEY_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_beat,

  output logic             head_valid,
  input  logic             head_take,
  output logic [WIDTH-1:0] head_beat,

  // leading bits of both entries and which is the head, for an early compare
  output logic [KEY_BITS-1:0] entry_key [2],
  output logic                head_select
);

  logic [WIDTH-1:0] entry_q [2];
  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic             ready_q;

  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign push       = in_valid & ready_q;
  assign pop        = head_take & (count_q != 2'd0);
  assign count_next = count_q + 2'(push) - 2'(pop);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      count_q     <= '0;
      ready_q     <= 1'b0;
    end else begin
      if (push)
        write_ptr_q <= ~write_ptr_q;
      if (pop)
        read_ptr_q <= ~read_ptr_q;
      count_q <= count_next;
      ready_q <= open & (count_next != 2'd2);
    end
  end

  // entries
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push & (write_ptr_q == 1'(i)))
        entry_q[i] <= in_beat;
    end
  end

  assign in_ready   = ready_q;
  assign head_valid = count_q != 2'd0;
  assign head_beat  = entry_q[read_ptr_q];

  assign entry_key[0] = entry_q[0][WIDTH-1 -: KEY_BITS];
  assign entry_key[1] = entry_q[1][WIDTH-1 -: KEY_BITS];
  assign head_select  = read_ptr_q;

endmodule
