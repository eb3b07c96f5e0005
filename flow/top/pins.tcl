# Pin placement
# Producer ports on the south edge and launch ports on the north edge, port 0 on the west half and
# port 1 on the east half, each spread evenly in bus order. The clock, reset and test pins go on the west
# edge, where place_pins chooses the test pins' places; clk is fixed on the line of the trunk and rst_n beside it.
source $::env(RGU_FLOORPLAN)
lassign $::rgu_floorplan(die) die_x0 die_y0 die_x1 die_y1
set middle [expr { ($die_x0 + $die_x1) / 2 }]
set edge_margin 5.0
set m5_offset 0.012
set m5_pitch 0.048

proc spread_pins { ports y x0 x1 offset pitch } {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set tracks [expr { int(($x1 - $x0) / $pitch) }]
  set step [expr { max(1, $tracks / [llength $names]) }]
  set first [expr { int(ceil(($x0 - $offset) / $pitch)) + ($tracks - $step * ([llength $names] - 1)) / 2 }]
  set index 0
  foreach name $names {
    set x [expr { $offset + ($first + $index * $step) * $pitch }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
  utl::info FLW 921 "[llength $names] pins from [lindex $names 0] every $step tracks of M5"
}

set west_half [list [expr { $die_x0 + $edge_margin }] [expr { $middle - $edge_margin }]]
set east_half [list [expr { $middle + $edge_margin }] [expr { $die_x1 - $edge_margin }]]
spread_pins [get_ports prd0_*] $die_y0 {*}$west_half $m5_offset $m5_pitch
spread_pins [get_ports prd1_*] $die_y0 {*}$east_half $m5_offset $m5_pitch
spread_pins [get_ports lch0_*] $die_y1 {*}$west_half $m5_offset $m5_pitch
spread_pins [get_ports lch1_*] $die_y1 {*}$east_half $m5_offset $m5_pitch

# The clock enters on the line of the trunk, in the channel between the rows
lassign $::rgu_floorplan(slice,0) row_a_x row_a_y
lassign $::rgu_floorplan(slice,4) row_b_x row_b_y
set row_a_top [expr { $row_a_y + [lindex $::rgu_floorplan(slice_size) 1] }]
set clock_y [expr { round(($row_a_top + $row_b_y) / 2 / 0.048) * 0.048 + 0.012 }]
place_pin -pin_name clk -layer M4 -location [list $die_x0 $clock_y] -force_to_die_boundary

# The reset enters beside it, halfway between the west reset registers of the two strips
set reset_y [expr { $clock_y + 1.92 }]
place_pin -pin_name rst_n -layer M4 -location [list $die_x0 $reset_y] -force_to_die_boundary

set_io_pin_constraint -pin_names [lmap port [get_ports {scan_*}] { get_full_name $port }] -region left:*
