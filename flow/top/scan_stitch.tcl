# Scan chains of the top, stitched by location
# The top's flops are cut into four bands of equal count from south to north, one chain each, from
# scan_in[32 + i] to scan_out[32 + i]. Within a band each strip's flops snake through an even number
# of rows, so that the chain starts and ends at the west edge, and a band that holds flops of both
# strips crosses the core once, at the west edge.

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
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match u_scan_io/* [$inst getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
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
    set rows [expr { max(2, 2 * round($rows_per_band * $part_size / (2.0 * $size))) }]
    for { set row 0 } { $row < $rows } { incr row } {
      set piece [lrange $part [expr { $row * $part_size / $rows }] [expr { ($row + 1) * $part_size / $rows - 1 }]]
      if { $row % 2 } {
        lappend order {*}[lsort -integer -decreasing -index 1 $piece]
      } else {
        lappend order {*}[lsort -integer -index 1 $piece]
      }
    }
  }

  set index [expr { $first_chain + $chain }]
  set previous [[$block findBTerm [format {scan_in[%d]} $index]] getNet]
  set link 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block [format {scan_chain_%d_%d} $index $link]]
      $output connect $previous
    }
    incr link
  }

  # The port's constant goes, with the tie and any buffer behind it
  set port [$block findBTerm [format {scan_out[%d]} $index]]
  set net [$port getNet]
  $port connect $previous
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if { ![string match TIE* $master] && ![string match BUF* $master] } { break }
    set input "NULL"
    if { [string match BUF* $master] } {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }

  # The IO placer put the chain's pins before the stitch gave them loads, so they move to the west
  # edge in line with the chain's first and last flop.
  foreach {pin entry} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
    set y [expr { round(([lindex $entry 2] / double($dbu)) / $m4_pitch) * $m4_pitch + $m4_offset }]
    place_pin -pin_name [format {%s[%d]} $pin $index] -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  utl::info FLW 941 "scan chain $index: $size flops"
}
