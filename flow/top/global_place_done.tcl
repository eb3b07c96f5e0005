# After global placement
# The spare clusters come before the stitch, so that their flops join the chains. The chains are
# stitched only now, so that their nets don't pull flops, such as the reset registers
# beside each slice, towards a band of the strips.
set top_flow [file dirname [file normalize [info script]]]
source $top_flow/release.tcl
source $top_flow/../spares.tcl
source $top_flow/scan_stitch.tcl
