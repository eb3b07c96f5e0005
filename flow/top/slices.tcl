# Slice placement: two rows of four, all R0, at the floorplan's grid
source $::env(RGU_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rgu_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 901 "expected 8 instances of rgu_slice, found [llength $slices]"
}

foreach inst $slices {
  # u_slice_N, or a generate scope holding N
  if { ![regexp {(\d+)} [$inst getName] -> index] } {
    utl::error FLW 902 "no slice index in [$inst getName]"
  }
  lassign $::rgu_floorplan(slice,$index) x y
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "slice $index [$inst getName] at $x $y"
}
