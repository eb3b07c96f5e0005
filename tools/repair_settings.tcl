# Repair settings of laypnr for the top
# Where a few ends stay out of reach, repair goes on and closes the others instead of stopping early.
set_opt_config -close_reachable 1

# No noise cures: by default repair also buffers resets, block inputs and wires over the slices
# against crosstalk, which no limit of the specification asks for. In the routed top's ECO that
# was most of 2,500 buffers, whose rerouting left thousands of router violations.
set_signoff_parts -noise_cures 0
