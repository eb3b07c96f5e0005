// Every SRAM enable is an access: a write, or a read whose word the read path
// takes and does not zero whole
module rgu_sram_enable_check #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic [BANKS-1:0] bank_gate,
  input logic [BANKS-1:0] chip_enable,
  input logic [BANKS-1:0] write_enable,
  input logic             access_valid,
  input logic [2:0]       access_rotate,
  input logic [7:0]       access_keep
);

  logic [BANKS-1:0] open_gate;
  logic [BANKS-1:0] read_pending = '0;
  logic [BANKS-1:0] read_in_reset = '0;
  longint           writes = 0;
  longint           reads = 0;
  longint           zeroed = 0;
  longint           unused = 0;
  longint           reset_cut = 0;
  longint           gated = 0;

  // a bank's clock gate opens on the enable it latched while the clock was low
  always @(negedge clk) open_gate <= bank_gate | {BANKS{scan_en}};

  always @(posedge clk) begin
    // a read of the last edge is taken at this one, when the read path turns it into a lane
    for (int b = 0; b < BANKS; b++) begin
      int lane;
      lane = (b - int'(access_rotate) + BANKS) % BANKS;
      if (read_pending[b]) begin
        if (access_valid === 1'b1 && lane < 4) begin
          reads++;
          if (access_keep[2*lane +: 2] == 2'b00) begin
            zeroed++;
            if (zeroed <= 5) $error("SRAM %0d in %m read for a word that reads as zero", b);
          end
        end else if (read_in_reset[b]) begin
          // the reset that clears the read path came at the edge of the read
          reset_cut++;
        end else begin
          unused++;
          if (unused <= 5) $error("SRAM %0d in %m enabled for a read that the read path does not take", b);
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      read_pending[b] = 1'b0;
      read_in_reset[b] = reset === 1'b1;
      if (chip_enable[b] !== 1'b0 && open_gate[b] === 1'b1) begin
        if (chip_enable[b] !== 1'b1 || write_enable[b] === 1'bx) begin
          unused++;
          if (unused <= 5) $error("SRAM %0d in %m has an unknown chip or write enable", b);
        end else if (write_enable[b]) begin
          writes++;
        end else begin
          read_pending[b] = 1'b1;
        end
      end else if (chip_enable[b] === 1'b1) begin
        gated++;
      end
    end
  end

  final begin
    $display("SRAM enables in %m: %0d writes, %0d reads taken (%0d of them of words that read as zero), %0d without access, %0d while the bank clock was stopped, %0d reads cut by a reset",
             writes, reads, zeroed, unused, gated, reset_cut);
    if (unused != 0) $display("SRAM ENABLE FAIL %m: %0d enables without access", unused);
    if (zeroed != 0) $display("SRAM ENABLE FAIL %m: %0d reads of words that read as zero", zeroed);
  end

endmodule

bind rgu_slice rgu_sram_enable_check u_sram_enable_check (
  .clk           (slice_clk),
  .reset         (rst_q),
  .scan_en       (scan_en),
  .bank_gate     (bank_gate),
  .chip_enable   ({gen_bank[7].u_bank.u_macro.ce_in, gen_bank[6].u_bank.u_macro.ce_in,
                   gen_bank[5].u_bank.u_macro.ce_in, gen_bank[4].u_bank.u_macro.ce_in,
                   gen_bank[3].u_bank.u_macro.ce_in, gen_bank[2].u_bank.u_macro.ce_in,
                   gen_bank[1].u_bank.u_macro.ce_in, gen_bank[0].u_bank.u_macro.ce_in}),
  .write_enable  ({gen_bank[7].u_bank.u_macro.we_in, gen_bank[6].u_bank.u_macro.we_in,
                   gen_bank[5].u_bank.u_macro.we_in, gen_bank[4].u_bank.u_macro.we_in,
                   gen_bank[3].u_bank.u_macro.we_in, gen_bank[2].u_bank.u_macro.we_in,
                   gen_bank[1].u_bank.u_macro.we_in, gen_bank[0].u_bank.u_macro.we_in}),
  .access_valid  (u_reader.access_valid_q),
  .access_rotate (u_reader.access_rotate_q),
  .access_keep   (u_reader.access_keep_q)
);
