// Transposed read path: lane 4q+j of a launch beat comes from bank
// (p + 4q + j) mod 8, so the eight bank outputs are turned by that amount and
// the first four kept. Each dword that must read as zero is masked here.
module rgu_slice_rotate
  import rgu_pkg::*;
(
  input  logic [WORD_BITS-1:0] bank_data [BANKS],
  input  logic [2:0]           rotate,
  input  logic [7:0]           keep,
  output logic [BEAT_BITS-1:0] data
);

  logic [WORD_BITS-1:0] by_four [7];
  logic [WORD_BITS-1:0] by_two  [5];
  logic [WORD_BITS-1:0] by_one  [4];

  // turn by 4, then 2, then 1, keeping only the words still needed
  for (genvar i = 0; i < 7; i++) begin : gen_by_four
    assign by_four[i] = rotate[2] ? bank_data[(i + 4) % BANKS] : bank_data[i];
  end

  for (genvar i = 0; i < 5; i++) begin : gen_by_two
    assign by_two[i] = rotate[1] ? by_four[i + 2] : by_four[i];
  end

  for (genvar i = 0; i < 4; i++) begin : gen_by_one
    assign by_one[i] = rotate[0] ? by_two[i + 1] : by_two[i];
  end

  // zero masking, dword 2p in the low half of each lane
  for (genvar j = 0; j < 4; j++) begin : gen_lane
    assign data[64*j +: 32]      = keep[2*j] ? by_one[j][31:0] : '0;
    assign data[64*j + 32 +: 32] = keep[2*j + 1] ? by_one[j][63:32] : '0;
  end

endmodule
