# Scan chains stitched by location, shared by the slice and the top

# Scan flops with their centres, south to north, but those whose names match skip
proc scan_flops {block {skip ""}} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$skip ne "" && [string match $skip [$inst getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lsort -integer -index 2 $flops]
}

# Band of a chain: the flops cut into parts of equal count, part index of count
proc scan_part {flops index count} {
    set size [llength $flops]
    return [lrange $flops [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
}

# Snake through pieces of equal count: west to east in even pieces, east to west in odd ones
proc scan_snake {flops pieces} {
    set order {}
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set part [scan_part $flops $piece $pieces]
        if {$piece % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -index 1 $part]
        }
    }
    return $order
}

# Stitch the flops of order from scan_in[index] to scan_out[index]
proc scan_stitch {block index order} {
    set previous [[$block findBTerm [format {scan_in[%d]} $index]] getNet]
    set link 0
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [format {scan_chain_%d_%d} $index $link]]
            $output connect $previous
        }
        incr link
    }

    # The scan output leaves its constant for the last flop; the tie and port buffer behind it go
    set port [$block findBTerm [format {scan_out[%d]} $index]]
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
}
