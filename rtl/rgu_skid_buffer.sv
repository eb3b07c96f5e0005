// Two-entry register stage with a registered ready. The head register drives
// the output directly, and the second entry catches the beat that arrives in
// the cycle the consumer stalls. The producer may push whenever room is high,
// whatever the consumer does in the same cycle.
module rgu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             room_next,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             head_load;
  logic             skid_load;
  logic             head_valid_next;
  logic             skid_valid_next;

  // occupancy
  assign head_valid_next = skid_valid | push | (out_valid & ~pop);
  assign skid_valid_next = (skid_valid & (~pop | push)) | (push & out_valid & ~pop);
  assign room_next       = rst_n & ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      room       <= 1'b0;
    end else begin
      out_valid  <= head_valid_next;
      skid_valid <= skid_valid_next;
      room       <= room_next;
    end
  end

  // data
  assign head_load = (push | skid_valid) & (~out_valid | pop);
  assign skid_load = push & out_valid;

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= push_data;
    end
  end

endmodule
