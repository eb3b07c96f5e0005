# Settings of laypnr for the ECO on the routed top
# No noise cures in the ECO: they buffer block inputs and wires over the slices against crosstalk,
# which no limit of the specification asks for, and on the routed top that was most of 2,500
# buffers, whose rerouting left thousands of router violations. Placement and the tree keep them,
# since without them the routed top missed setup by 253 ps instead of 35.
set_signoff_parts -noise_cures 0

# Hold repair pads every end up to its margin and beyond by default: on R26 it had hold at +5.9 ps
# after 322 buffers and went on to +11.4 ps with 2,771, so only the ends under the margin are repaired.
set ::eco_hold_options {-hold_missed_only}
