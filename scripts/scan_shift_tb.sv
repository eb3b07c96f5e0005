// Scan shift through every chain of a netlist, measuring each chain's length and polarity

`ifndef SCAN_TOP
`define SCAN_TOP rgu_slice
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = 4096;
  localparam int CYCLES = 2 * LONGEST + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit                shifted [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    bit [30:0] pattern [CHAINS];
    int        broken = 0;

    for (int c = 0; c < CHAINS; c++) pattern[c] = 31'(32'h1234567 + 7919 * c);

    // each bit is driven after a falling edge and the output read just before the rising one
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c] = {pattern[c][29:0], pattern[c][30] ^ pattern[c][27]};
        shifted[c][t] = pattern[c][0];
        scan_in[c] = pattern[c][0];
      end
      #1;
      for (int c = 0; c < CHAINS; c++) seen[c][t] = scan_out[c];
    end

    // length: the delay at which the output repeats the input, inverted or not
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      bit inverted;
      found = -1;
      inverted = 0;
      for (int length = 0; length <= LONGEST && found < 0; length++) begin
        bit match;
        bit flip;
        match = 1;
        flip = seen[c][LONGEST] ^ shifted[c][LONGEST - length];
        for (int t = LONGEST; t < CYCLES && match; t++)
          if (seen[c][t] !== (shifted[c][t - length] ^ flip)) match = 0;
        if (match) begin
          found = length;
          inverted = flip;
        end
      end
      if (found < 0) begin
        broken++;
        $display("CHAIN %0d broken", c);
      end else begin
        $display("CHAIN %0d length %0d inverted %0d", c, found, inverted);
      end
    end
    if (broken != 0) $error("%0d of %0d chains shift no pattern", broken, CHAINS);
    $finish;
  end

endmodule
