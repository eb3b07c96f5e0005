# Scan chains, stitched by location
# The flops are cut into four bands of equal count from south to north, one chain each. Within a band
# the chain snakes through an even number of strips, so that it starts and ends at the west edge,
# where scan_in[i] and scan_out[i] are.
source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

set block [ord::get_db_block]
set chains 4
set strips 8

# The flow skips its first placement when every pin is fixed, so the chains get one of their own.
set placed 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} { incr placed }
}
if {$placed == 0} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Spare clusters first, so that their flops join the chains
source [file join [file dirname [file normalize [info script]]] .. spares.tcl]

set flops [scan_flops $block]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [scan_part $flops $chain $chains]
    scan_stitch $block $chain [scan_snake $band $strips]
    puts "Scan chain $chain: [llength $band] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
