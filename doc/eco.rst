Functional ECO of release 1.2
=============================

Release 1.2 changed one rule of the unit: a slice mask packet whose mask equals
the applied mask changes nothing (*Interface of the record gather unit*,
Configuration packets). Release 1.1's layout was signed off, so 1.2 made the
change on its final layout. The RTL, the constraints and the flow scripts of
1.1 stayed as they were, the new RTL and bench were a patch
(``eco/rgu_eco.patch``) that make applied to a copy of the sources, and
``eco/rgu_eco.tcl`` made the change on the layout. Those files, the ECO's
make rules (``eco/eco.mk``) and its sign-off configuration
(``signoff/rgu_eco.toml``) stay in the tree, outside the build and CI. The
sources already hold the change, so they run only at release 1.2's commit
(3412638), from which 1.2 builds. From release 1.3 on the change is part of
the RTL and the bench, and both levels are laid out again with it and with
spare cells for later metal-only fixes (*Design plan*, Spare cells). This
document keeps the description of 1.2's ECO.

RTL change
----------

Only the router changes. For each producer port, ``mask_repeat`` is high when
the route register holds opcode 0x02 and its mask field ``data[15:8]`` equals the
applied mask, which is the decoder's ``mask`` register. The field then reads as
zero (``packet_field``) wherever the packet decode uses it: in the router's
flush-all decision (``take_every``) and in the packet fields that the decoder
reads (``packet_mask``, and ``packet_node`` from its low six bits). A zero mask
was already a packet that changes nothing, so the decoder needs no change: its
``mask_start`` sees zero and stays in IDLE, and the router sets no
``flush_pending``. The router's flush-all and the decoder's drain read the same
gated field, so they agree on every packet. The write columns still take the
record data from the ungated bits, and every other opcode passes its field
unchanged.

``packet_node`` of a repeated mask reads zero too, and reaches only
``flush_node``, which nothing reads while ``flush_pending`` is low. We gate it
with the mask bits because in 1.1's netlist the node and mask fields leave the
route registers through one multiplexer, so the ECO gates the field once, ahead
of it.

Layout change
-------------

The ECO starts from 1.1's final database (``build/top/final/rgu.odb``) and
finds its points by name and by tracing:

#. The registers ``u_router/route_beat[p][0..15]`` (opcode and mask field of
   port p's route register) and ``u_config/mask[0..7]``. Their scan flops have
   only an inverted output.
#. For each port and field bit, the loads of the route register's output,
   followed through buffers and inverters. A load whose fan-out cone reaches a
   write column's register (``u_router/gen_column*``) is on the record data path
   and stays; a scan input stays too. The others are the packet decode's loads:
   two a bit, 32 in all, each taking the true field value.
#. New cells (84). The applied mask leaves each mask register through a buffer
   beside it. Each route register bit gets a tap of its own beside the
   register, since the decode's copy of the field comes through the write
   columns' buffer tree up to 200 ps later. Among the decode loads of each port
   sit eight XOR gates of field and mask, four OR4 gates over the XORs and the
   opcode terms (bit 1 clear, or any other bit set), two copies of ``keep``
   (the field passes unless the packet repeats the mask), and eight AND2 gates
   that give the gated field bits to the 32 decode loads.
#. Each new cell takes the place of filler cells in the free row span nearest
   its aim (the register for a tap, the mean of the port's decode loads for the
   compare, the two loads of a gate), so no start cell moves. The fillers of
   the gaps left over are placed again at the end.
#. Only the nets whose pins changed lose their wires. The incremental global
   route routes them, and the detailed router routes them and clears what they
   cross.
#. Extraction, then repair of the new cells and changed nets alone: every other
   cell and net is held by ``set_dont_touch``, and every start cell is locked.
   The repair's new buffers go to filler spans like the ECO's own cells, and a
   round of routing and extraction follows each repair.

No register, clock gate or scan cell is added or removed, so the clock tree and
the 36 scan chains of the top stay as in 1.1. The record of each run lists
where every new cell went (``build/eco/eco_record.txt``).

Timing
------

The compare of the field with the applied mask adds about 200 ps to the decode
of a packet, which had 136 ps to spare at its worst input in 1.1. The taps
beside the route registers start the compare at the register rather than at the
end of the write columns' buffer tree, which leaves the new paths from the
route registers with +38.8 ps at SS in sign-off's timing (R42, trial 4, and R45 in *Runs*).

The applied mask is quasi-static. It changes only at the edge that ends a mask
change, and the router then stays held for the three cycles of the settle
wait, so a new mask bit reaches the decode of a taken packet two cycles or more
after it changed. ``eco/rgu_eco.sdc`` gives the paths from the mask registers
through the mask buffers a multicycle of two. The patched router asserts
that no packet is taken in the cycle after the mask changes
(``packet_turn |-> $stable(mask)``), and every run of the bench checks it.

Synthesized and placed with the rest of the top in release 1.3, the compare
meets the clock in one cycle: the worst path from a mask register, through the
compare to ``u_router/flush_pending``, had +170.7 ps at SS after placement with
ideal clocks and estimated wires (R46). The constraints therefore keep no
exception for it, and the assertion stays in the RTL.

Checks
------

The ECO's sign-off configuration (``signoff/rgu_eco.toml``, level ``rgu_eco``)
has the top's limits. It judges the ECO'd layout with the patched bench on the
patched RTL and on the ECO'd netlist, mutants and coverage of the patched RTL,
equivalence with the resynthesized patched RTL, and a frozen table against
1.1's final layout that keeps ports, pin shapes and order, outline, clock tree
and the placement of every start cell. The own checks of the top run again on
the ECO'd unit (``make checks-eco``), and its hand-off views are rebuilt, read
back and compared with 1.1's (``make views-check-eco``).
