# Pin placement
# Write beats enter on the south edge and launch beats leave on the north edge, both on M5, in bus order.
# Clock, reset, enable, busy and scan pins are on the west edge on M4, with clk at mid-height.

# Silence the note that each pin was snapped to its track
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set edge_margin 3.0
set m5_offset 0.012
set m5_pitch 0.048
set m4_offset 0.012
set m4_pitch 0.048

proc place_row {ports layer y offset pitch margin width} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set tracks [expr {int(($width - 2 * $margin) / $pitch)}]
    set step [expr {max(1, $tracks / [llength $names])}]
    set first [expr {int(ceil(($margin - $offset) / $pitch)) + ($tracks - $step * ([llength $names] - 1)) / 2}]
    set index 0
    foreach name $names {
        set x [expr {$offset + ($first + $index * $step) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    return $step
}

# South and north edges
set step [place_row [get_ports wr_*] M5 0 $m5_offset $m5_pitch $edge_margin $die_width]
puts "wr_* on the south edge every $step tracks of M5"
set step [place_row [get_ports rd_*] M5 $die_height $m5_offset $m5_pitch $edge_margin $die_width]
puts "rd_* on the north edge every $step tracks of M5"

# West edge
set middle [expr {round(($die_height / 2 - $m4_offset) / $m4_pitch)}]
set spacing 20
set below {rst_n slice_en scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set above {busy scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$m4_offset + $middle * $m4_pitch}]] -force_to_die_boundary
set index 0
foreach name $below {
    incr index
    set y [expr {$m4_offset + ($middle - $index * $spacing) * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
}
set index 0
foreach name $above {
    incr index
    set y [expr {$m4_offset + ($middle + $index * $spacing) * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
}
