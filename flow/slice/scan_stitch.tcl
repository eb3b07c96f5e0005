# Scan chains, stitched by location
# The flops are cut into four bands of equal count from south to north, one chain each. Within a band
# the chain snakes through an even number of strips, so that it starts and ends at the west edge,
# where scan_in[i] and scan_out[i] are.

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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set size [llength $band]

    # Order: west to east in even strips, east to west in odd ones
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
        if {$strip % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -index 1 $part]
        }
    }

    set previous [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
    set link 0
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [format {scan_chain_%d_%d} $chain $link]]
            $output connect $previous
        }
        incr link
    }

    # The scan output leaves its constant for the last flop; the tie and port buffer behind it go
    set port [$block findBTerm [format {scan_out[%d]} $chain]]
    set net [$port getNet]
    $port connect $previous
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} break
        set input "NULL"
        if {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    puts "Scan chain $chain: $size flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
