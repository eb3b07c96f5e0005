// Launch arbiter in the north strip. Each slice's launch beats first enter a
// register of their own. A free launch port reserves one slice, picked
// round-robin among those whose north register holds the first beat of a
// group, and from the next cycle moves that slice's beats into its port stage
// until the group's last beat. A slice may start a group on the other port
// only once the first beat of its previous group has left the unit, so the
// groups of a slice leave in their closing order.
module rgu_launch_arbiter
  import rgu_pkg::*;
  import rgu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slice launch ports
  input  logic [SLICES-1:0]     rd_valid,
  output logic [SLICES-1:0]     rd_ready,
  input  launch_beat_t          rd_beat [SLICES],

  // unit launch ports
  output logic                  lch_valid [2],
  input  logic                  lch_ready [2],
  output launch_beat_t          lch_beat [2],

  output logic                  occupied
);

  localparam int STAGE_BITS = SLICE_BITS + $bits(launch_beat_t);

  logic [SLICES-1:0]     rd_push;
  logic [SLICES-1:0]     north_valid;
  logic [SLICES-1:0]     north_valid_next;
  launch_beat_t          north_beat [SLICES];
  logic [SLICES-1:0]     north_first;
  logic [SLICES-1:0]     group_start;
  logic [SLICES-1:0]     north_pop;
  logic [SLICES-1:0]     owned_next;
  logic [SLICES-1:0]     first_pending;
  logic [SLICES-1:0]     first_port;
  logic [1:0]            own_valid;
  logic [1:0]            own_valid_next;
  logic [SLICES-1:0]     own_select [2];
  logic [SLICES-1:0]     own_select_next [2];
  logic [SLICES-1:0]     priority_mask [2];
  logic [SLICES-1:0]     candidate [2];
  logic [SLICES-1:0]     masked [2];
  logic [SLICES-1:0]     pick [2];
  logic [1:0]            reserve;
  logic [1:0]            move;
  logic [1:0]            stage_room;
  logic [1:0]            stage_room_next;
  launch_beat_t          half_beat [2][2];
  launch_beat_t          moved [2];
  logic [SLICE_BITS-1:0] moved_slice [2];
  logic [STAGE_BITS-1:0] stage_data [2];
  logic [1:0]            stage_valid;
  logic [SLICE_BITS-1:0] stage_slice [2];
  logic [1:0]            first_transfer;

  // North registers, one per slice. The registered ready promises room at
  // the next edge: the register is empty, or a port that owns its slice has
  // room and so moves the beat on at that edge.
  assign rd_push = rd_valid & rd_ready;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      north_valid_next[slice] = rd_push[slice] | (north_valid[slice] & ~north_pop[slice]);
      owned_next[slice]       = (own_valid_next[0] & own_select_next[0][slice] & stage_room_next[0]) | (own_valid_next[1] & own_select_next[1][slice] & stage_room_next[1]);
      north_first[slice]      = north_beat[slice].first;
      // Only registered beats count, so that no slice output reaches the pick.
      group_start[slice]      = north_valid[slice] & north_first[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= '0;
      rd_ready    <= '0;
    end else begin
      north_valid <= north_valid_next;
      rd_ready    <= ~north_valid_next | owned_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rd_push[slice]) begin
        north_beat[slice] <= rd_beat[slice];
      end
    end
  end

  // Candidates and round-robin pick. Port 1 passes over every slice that a
  // free port 0 could take, so the two never reserve the same one.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        candidate[port][slice] = group_start[slice] & (~first_pending[slice] | (first_port[slice] == port[0])) & ~(own_valid[1 - port] & own_select[1 - port][slice]);
      end
    end
    candidate[1] = candidate[1] & ~(candidate[0] & {SLICES{~own_valid[0]}});
    for (int port = 0; port < 2; port++) begin
      masked[port] = candidate[port] & priority_mask[port];
      if (masked[port] != '0) begin
        pick[port] = masked[port] & (~masked[port] + SLICES'(1));
      end else begin
        pick[port] = candidate[port] & (~candidate[port] + SLICES'(1));
      end
      reserve[port] = ~own_valid[port] & (candidate[port] != '0);
    end
  end

  // Moves from the reserved slice. Each port selects its beat in two halves, the slices of
  // columns 0 and 1 and those of columns 2 and 3. Synthesis keeps the halves whole, so each is
  // placed beside its slices' north registers and only one bus a half runs along the strip to the
  // port; with one select over all eight slices the muxes of both ports gathered in the middle of
  // the strip and crowded its horizontal layers.
  for (genvar port = 0; port < 2; port++) begin : gen_select
    for (genvar half = 0; half < 2; half++) begin : gen_half
      rgu_launch_half u_half (
        .select ({own_select[port][2 * half + 5], own_select[port][2 * half + 4],
                  own_select[port][2 * half + 1], own_select[port][2 * half]}),
        .beat   ({north_beat[2 * half + 5], north_beat[2 * half + 4],
                  north_beat[2 * half + 1], north_beat[2 * half]}),
        .out    (half_beat[port][half])
      );
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      move[port]        = own_valid[port] & stage_room[port] & ((own_select[port] & north_valid) != '0);
      moved[port]       = half_beat[port][0] | half_beat[port][1];
      moved_slice[port] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (own_select[port][slice]) begin
          moved_slice[port] = moved_slice[port] | SLICE_BITS'(slice);
        end
      end
    end
  end

  assign north_pop = ({SLICES{move[0]}} & own_select[0]) | ({SLICES{move[1]}} & own_select[1]);

  // port ownership
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      own_valid_next[port]  = own_valid[port];
      own_select_next[port] = own_select[port];
      if (reserve[port]) begin
        own_valid_next[port]  = 1'b1;
        own_select_next[port] = pick[port];
      end else if (move[port] & moved[port].last) begin
        own_valid_next[port] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        own_valid[port]     <= 1'b0;
        own_select[port]    <= '0;
        priority_mask[port] <= '1;
      end else begin
        own_valid[port]  <= own_valid_next[port];
        own_select[port] <= own_select_next[port];
        if (reserve[port]) begin
          priority_mask[port] <= ~((pick[port] << 1) - SLICES'(1));
        end
      end
    end
  end

  // first beats still inside the unit
  assign first_transfer[0] = lch_valid[0] & lch_ready[0] & lch_beat[0].first;
  assign first_transfer[1] = lch_valid[1] & lch_ready[1] & lch_beat[1].first;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        first_pending[slice] <= 1'b0;
        first_port[slice]    <= 1'b0;
      end else if (move[0] & own_select[0][slice] & moved[0].first) begin
        first_pending[slice] <= 1'b1;
        first_port[slice]    <= 1'b0;
      end else if (move[1] & own_select[1][slice] & moved[1].first) begin
        first_pending[slice] <= 1'b1;
        first_port[slice]    <= 1'b1;
      end else if (first_transfer[first_port[slice]] & (stage_slice[first_port[slice]] == SLICE_BITS'(slice))) begin
        first_pending[slice] <= 1'b0;
      end
    end
  end

  // launch port register stages
  for (genvar port = 0; port < 2; port++) begin : gen_port
    rgu_skid_buffer #(
      .WIDTH (STAGE_BITS)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (move[port]),
      .push_data ({moved_slice[port], moved[port]}),
      .room      (stage_room[port]),
      .room_next (stage_room_next[port]),
      .out_valid (stage_valid[port]),
      .out_data  (stage_data[port]),
      .pop       (stage_valid[port] & lch_ready[port])
    );
    assign stage_slice[port] = stage_data[port][STAGE_BITS-1 -: SLICE_BITS];
    assign lch_beat[port]    = stage_data[port][$bits(launch_beat_t)-1:0];
    assign lch_valid[port]   = stage_valid[port];
  end

  // The flag is registered here, so that the decoder and the unit gate's
  // enable in the south strip take no OR across the north strip. It lags the
  // registers by one edge, which the slice's busy covers: a beat leaves the
  // slice at the edge at which it enters a north register, and the slice's
  // busy reaches the decoder two edges after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
    end else begin
      occupied <= (north_valid != '0) | (stage_valid != '0);
    end
  end

endmodule
