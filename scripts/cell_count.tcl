# Cells of a layout by kind, with their area
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of { inst } {
  set master [$inst getMaster]
  set cell [$master getName]
  if { [$master isBlock] } { return partition }
  if { [string match FILLER* $cell] } { return fill }
  if { [string match TAPCELL* $cell] } { return tap }
  if { [string match DECAP* $cell] } { return decap }
  if { [regexp {(^|/)(boundary_)?hold[0-9]+$} [$inst getName]] } { return hold_buffer }
  if { [string match clkbuf_* [$inst getName]] } { return clock_buffer }
  if { [string match ICG* $cell] } { return clock_gate }
  if { [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} $cell] } { return register }
  return logic
}

set kinds {register logic clock_gate clock_buffer hold_buffer decap tap fill partition}
set counts {}
set areas {}
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $inst]
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Standard cells are every kind but the partitions and the fill, tap and decap cells
set cells 0
set area 0.0
puts "cells in $::env(CELLS_ODB)"
foreach kind $kinds {
  set count [dict get $counts $kind]
  set kind_area [dict get $areas $kind]
  puts [format "%-13s %8d %12.2f um2" $kind $count $kind_area]
  if { $kind in {register logic clock_gate clock_buffer hold_buffer} } {
    incr cells $count
    set area [expr { $area + $kind_area }]
  }
}
puts [format "%-13s %8d %12.2f um2" standard $cells $area]
