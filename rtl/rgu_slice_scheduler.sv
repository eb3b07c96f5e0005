// Bank scheduler of the slice, with the scheduler stage register and the
// deferral queue. Every cycle the read beat takes its banks, each remaining
// bank takes the oldest queued word for it, and the staged beat writes its
// words whose banks are still free. A beat with words left takes a free queue
// entry, or waits whole when none is free or when an older copy of it is still
// queued. The decision is registered per bank, and those registers drive the
// SRAM pins and the bank clock gates.
module rgu_slice_scheduler
  import rgu_pkg::*;
#(
  parameter int DEFER_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // beat from the tracker
  input  logic                  beat_valid,
  output logic                  beat_accept,
  input  logic [2:0]            beat_slot,
  input  logic [LANE_BITS-1:0]  beat_lane,
  input  logic                  beat_half,
  input  logic [BANKS-1:0]      beat_banks,
  input  logic [BEAT_BITS-1:0]  beat_words,
  output logic [SLOTS-1:0]      slot_pending_next,

  // read beat from the read sequencer
  input  logic                  read_valid,
  input  logic [BANKS-1:0]      read_banks,
  input  logic [BANKS-1:0]      read_used,
  input  logic [2:0]            read_slot,
  input  logic [2:0]            read_quad,
  input  logic [2:0]            read_rotate,

  // bank pins
  output logic [BANKS-1:0]      bank_gate,
  output logic [BANKS-1:0]      bank_enable,
  output logic [BANKS-1:0]      bank_write,
  output logic [7:0]            bank_address    [BANKS],
  output logic [WORD_BITS-1:0]  bank_write_data [BANKS],

  output logic                  pending
);

  localparam int ENTRY_PAIRS = DEFER_DEPTH * (DEFER_DEPTH - 1) / 2;
  localparam int AGE_BITS    = ENTRY_PAIRS > 0 ? ENTRY_PAIRS : 1;

  // position of entry pair (i, j), i < j, in the age vector
  function automatic int pair_index(int i, int j);
    return i * (2 * DEFER_DEPTH - i - 1) / 2 + j - i - 1;
  endfunction

  // scheduler stage
  logic                 stage_valid_q;
  logic [2:0]           stage_slot_q;
  logic [LANE_BITS-1:0] stage_lane_q;
  logic                 stage_half_q;
  logic [BANKS-1:0]     stage_banks_q;
  logic [BEAT_BITS-1:0] stage_words_q;

  // deferral queue
  logic [BANKS-1:0]     entry_banks_q [DEFER_DEPTH];
  logic [2:0]           entry_slot_q  [DEFER_DEPTH];
  logic [LANE_BITS-1:0] entry_lane_q  [DEFER_DEPTH];
  logic                 entry_half_q  [DEFER_DEPTH];
  logic [BEAT_BITS-1:0] entry_words_q [DEFER_DEPTH];
  logic [AGE_BITS-1:0]  older_q;

  // bank registers
  logic [BANKS-1:0]     gate_q;
  logic [BANKS-1:0]     enable_q;
  logic [BANKS-1:0]     write_q;
  logic [7:0]           address_q [BANKS];
  logic [WORD_BITS-1:0] data_q    [BANKS];

  logic [DEFER_DEPTH-1:0] entry_valid;
  logic [DEFER_DEPTH-1:0] entry_alloc;
  logic [DEFER_DEPTH-1:0] entry_select [BANKS];
  logic [DEFER_DEPTH-1:0] entry_repeat;
  logic                   entry_free;
  logic                   repeat_hit;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       queue_has;
  logic [BANKS-1:0]       queue_grant;
  logic [BANKS-1:0]       stage_want;
  logic [BANKS-1:0]       stage_free;
  logic [BANKS-1:0]       stage_left;
  logic [BANKS-1:0]       stage_grant;
  logic                   stage_go;
  logic                   stage_allocate;
  logic                   stage_load;
  logic [BANKS-1:0]       enable_next;
  logic [BANKS-1:0]       access_next;
  logic [BANKS-1:0]       write_next;
  logic [7:0]             queue_address [BANKS];
  logic [WORD_BITS-1:0]   queue_data    [BANKS];
  logic [7:0]             read_address  [BANKS];
  logic [BANKS-1:0]       entry_banks_next [DEFER_DEPTH];
  logic [DEFER_DEPTH-1:0] entry_valid_next;
  logic                   stage_valid_next;
  logic [2:0]             stage_slot_next;

  // queue state
  always_comb begin
    for (int e = 0; e < DEFER_DEPTH; e++) begin
      entry_valid[e]  = |entry_banks_q[e];
      entry_repeat[e] = entry_valid[e]
                      & (entry_slot_q[e] == stage_slot_q)
                      & (entry_lane_q[e] == stage_lane_q)
                      & (entry_half_q[e] == stage_half_q);
    end
  end

  assign entry_free = ~&entry_valid;
  assign repeat_hit = |entry_repeat;

  always_comb begin
    entry_alloc = '0;
    for (int e = DEFER_DEPTH - 1; e >= 0; e--)
      if (!entry_valid[e])
        entry_alloc = DEFER_DEPTH'(1) << e;
  end

  // oldest queued word per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_has[b] = 1'b0;
      for (int e = 0; e < DEFER_DEPTH; e++) begin
        entry_select[b][e] = entry_banks_q[e][b];
        for (int f = 0; f < DEFER_DEPTH; f++) begin
          if (f < e)
            entry_select[b][e] &= ~entry_banks_q[f][b] | ~older_q[pair_index(f, e)];
          if (f > e)
            entry_select[b][e] &= ~entry_banks_q[f][b] | older_q[pair_index(e, f)];
        end
        queue_has[b] |= entry_banks_q[e][b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_address[b] = '0;
      queue_data[b]    = '0;
      for (int e = 0; e < DEFER_DEPTH; e++) begin
        queue_address[b] |= entry_select[b][e] ? {entry_slot_q[e], entry_lane_q[e]} : '0;
        queue_data[b]    |= entry_select[b][e] ? entry_words_q[e][WORD_BITS*(b%4) +: WORD_BITS] : '0;
      end
    end
  end

  // bank decision
  assign bank_read   = read_valid ? read_banks : '0;
  assign queue_grant = queue_has & ~bank_read;
  assign stage_want  = stage_valid_q & ~repeat_hit ? stage_banks_q : '0;
  assign stage_free  = stage_want & ~bank_read & ~queue_has;
  assign stage_left  = stage_want & ~stage_free;

  assign stage_go       = stage_valid_q & ~repeat_hit & (~|stage_left | entry_free);
  assign stage_grant    = stage_go ? stage_free : '0;
  assign stage_allocate = stage_go & |stage_left;
  assign beat_accept    = ~stage_valid_q | stage_go;
  assign stage_load     = beat_accept & beat_valid;

  assign enable_next = bank_read | queue_grant | stage_grant;
  assign write_next  = queue_grant | stage_grant;

  // chip enable and bank gate: a read bank whose word reads as zero stays off
  assign access_next = (bank_read & read_used) | write_next;

  // read address: lane 4q + j sits in bank (p + 4q + j) mod 8
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] lane;
      lane            = 2'(3'(b) - read_rotate);
      read_address[b] = {read_slot, read_quad, lane};
    end
  end

  // scheduler stage register
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid_q <= 1'b0;
    else if (beat_accept)
      stage_valid_q <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_slot_q  <= beat_slot;
      stage_lane_q  <= beat_lane;
      stage_half_q  <= beat_half;
      stage_banks_q <= beat_banks;
      stage_words_q <= beat_words;
    end
  end

  // queue entries
  always_comb begin
    for (int e = 0; e < DEFER_DEPTH; e++) begin
      entry_banks_next[e] = entry_banks_q[e];
      for (int b = 0; b < BANKS; b++)
        if (queue_grant[b] & entry_select[b][e])
          entry_banks_next[e][b] = 1'b0;
      if (stage_allocate & entry_alloc[e])
        entry_banks_next[e] = stage_left;
      entry_valid_next[e] = |entry_banks_next[e];
    end
  end

  for (genvar e = 0; e < DEFER_DEPTH; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (rst)
        entry_banks_q[e] <= '0;
      else
        entry_banks_q[e] <= entry_banks_next[e];
    end

    always_ff @(posedge clk) begin
      if (stage_allocate & entry_alloc[e]) begin
        entry_slot_q[e]  <= stage_slot_q;
        entry_lane_q[e]  <= stage_lane_q;
        entry_half_q[e]  <= stage_half_q;
        entry_words_q[e] <= stage_words_q;
      end
    end
  end

  // entry age, newest entry is younger than every other
  for (genvar i = 0; i < DEFER_DEPTH; i++) begin : gen_age_row
    for (genvar j = i + 1; j < DEFER_DEPTH; j++) begin : gen_age_column
      localparam int P = pair_index(i, j);

      always_ff @(posedge clk) begin
        if (stage_allocate & entry_alloc[j])
          older_q[P] <= 1'b1;
        else if (stage_allocate & entry_alloc[i])
          older_q[P] <= 1'b0;
      end
    end
  end

  if (ENTRY_PAIRS == 0) begin : gen_no_age
    assign older_q = '0;
  end

  // slots still held by the scheduler after this cycle
  assign stage_valid_next = beat_accept ? beat_valid : stage_valid_q;
  assign stage_slot_next  = beat_accept ? beat_slot : stage_slot_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pending_next[s] = stage_valid_next & (stage_slot_next == 3'(s));
      for (int e = 0; e < DEFER_DEPTH; e++) begin
        logic [2:0] slot;
        slot = stage_allocate & entry_alloc[e] ? stage_slot_q : entry_slot_q[e];
        slot_pending_next[s] |= entry_valid_next[e] & (slot == 3'(s));
      end
    end
  end

  // bank registers
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_q   <= '1;
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      gate_q   <= access_next;
      enable_q <= access_next;
      write_q  <= write_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (enable_next[b]) begin
        if (bank_read[b])
          address_q[b] <= read_address[b];
        else if (queue_grant[b])
          address_q[b] <= queue_address[b];
        else
          address_q[b] <= {stage_slot_q, stage_lane_q};
      end
    end

    always_ff @(posedge clk) begin
      if (write_next[b]) begin
        if (queue_grant[b])
          data_q[b] <= queue_data[b];
        else
          data_q[b] <= stage_words_q[WORD_BITS*(b%4) +: WORD_BITS];
      end
    end

    assign bank_address[b]    = address_q[b];
    assign bank_write_data[b] = data_q[b];
  end

  assign bank_gate   = gate_q;
  assign bank_enable = enable_q;
  assign bank_write  = write_q;

  assign pending = stage_valid_q | |entry_valid;

endmodule
