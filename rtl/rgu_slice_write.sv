// Bank targets of a write beat. Pair k of the beat (dwords 8h+2k and 8h+2k+1)
// of lane l goes to bank (4h + k + l) mod 8, and only pairs below the record
// size are written. The words are turned so that position m holds the word
// for bank m or m+4, which lets every later stage pick a bank's word without
// a mux of its own.
module rgu_slice_write
  import rgu_pkg::*;
(
  input  logic [2:0]            lane,
  input  logic                  half,
  input  logic [DWORD_BITS-1:0] dwords,
  input  logic [BEAT_BITS-1:0]  data,
  output logic [BANKS-1:0]      banks,
  output logic [BEAT_BITS-1:0]  words
);

  logic [3:0]         pair_valid;
  logic [2:0]         first_bank;
  logic [2*BANKS-1:0] spread;

  // pairs below the record size
  for (genvar k = 0; k < 4; k++) begin : gen_pair
    assign pair_valid[k] = {2'b00, half, 2'(k), 1'b0} < {1'b0, dwords};
  end

  // banks, turned by lane + 4 half
  assign first_bank = lane + {half, 2'b00};
  assign spread     = {12'b0, pair_valid} << first_bank;
  assign banks      = spread[BANKS-1:0] | spread[2*BANKS-1:BANKS];

  // words, turned by lane mod 4
  for (genvar m = 0; m < 4; m++) begin : gen_word
    logic [1:0] word;
    assign word = 2'(m) - lane[1:0];
    assign words[WORD_BITS*m +: WORD_BITS] = data[WORD_BITS*word +: WORD_BITS];
  end

endmodule
