# Constraints that the functional ECO adds to the unit's own (constraints/rgu.sdc)

# Compare of a mask packet with the applied mask. The mask registers change only at the edge that
# ends a mask change, and the router takes no packet while the change settles, which holds the
# router for three more edges, so a mask bit reaches a taken packet's decode two cycles or more
# after it changed. The router's assertion on packet_take and mask holds this in every bench run.
set mask_compare [get_pins mask_copy_buffer_*/Y]
set_multicycle_path -setup 2 -from [get_cells {u_config/mask[*]*}] -through $mask_compare
set_multicycle_path -hold 1 -from [get_cells {u_config/mask[*]*}] -through $mask_compare
