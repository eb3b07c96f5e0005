# Scan chains of the top, stitched by location
# The top's flops are cut into four bands of equal count from south to north, one chain each, from
# scan_in[32 + i] to scan_out[32 + i]. Within a band each strip's flops snake through an even number
# of rows, so that the chain starts and ends at the west edge, and a band that holds flops of both
# strips crosses the core once, at the west edge.
source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

set block [ord::get_db_block]
set first_chain 32
set chains 4
set rows_per_band 8

set dbu [$block getDbUnitsPerMicron]
set m4_pitch 0.048
set m4_offset 0.012

set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]

# The scan I/O flops are plain flops on the slice chains and stay out of these.
set flops [scan_flops $block {u_scan_io/*}]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [scan_part $flops $chain $chains]
  set size [llength $band]

  # south part first, then north, each in rows that alternate in direction
  set south {}
  set north {}
  foreach entry $band {
    if { [lindex $entry 2] < $middle } { lappend south $entry } else { lappend north $entry }
  }
  set order {}
  foreach part [list $south $north] {
    set part_size [llength $part]
    if { $part_size == 0 } { continue }
    lappend order {*}[scan_snake $part [expr { max(2, 2 * round($rows_per_band * $part_size / (2.0 * $size))) }]]
  }

  set index [expr { $first_chain + $chain }]
  scan_stitch $block $index $order

  # The IO placer put the chain's pins before the stitch gave them loads, so they move to the west
  # edge in line with the chain's first and last flop.
  foreach {pin entry} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
    set y [expr { round(([lindex $entry 2] / double($dbu)) / $m4_pitch) * $m4_pitch + $m4_offset }]
    place_pin -pin_name [format {%s[%d]} $pin $index] -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  utl::info FLW 941 "scan chain $index: $size flops"
}
