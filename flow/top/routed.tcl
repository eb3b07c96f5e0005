# Violations that the router leaves on the strips' last one-track edges (two shorts and three
# end-of-line faults in one run, four after four further calls) go once the cells at them move a
# few sites: the other cells are held, the moved cells' nets are routed again from their guides,
# and the fillers, which would block the move, are taken out and put back.
proc marker_boxes { report } {
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $boxes
}

proc move_marker_cells { block report } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(0.5 * $dbu) }]
  set moved {}
  foreach box [marker_boxes $report] {
    lassign [lmap value $box { expr { round($value * $dbu) } }] x1 y1 x2 y2
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } continue
      set bbox [$inst getBBox]
      if { [$bbox xMax] < $x1 - $reach || [$bbox xMin] > $x2 + $reach
           || [$bbox yMax] < $y1 - $reach || [$bbox yMin] > $y2 + $reach } continue
      lappend moved $inst
    }
  }
  set moved [lsort -unique $moved]

  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set step [expr { 4 * round(0.054 * $dbu) }]
  foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $step }] $y
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $moved]
}

set block [ord::get_db_block]
set round 0
while { [detailed_route_num_drvs] > 0 && $round < 3 } {
  incr round
  remove_fillers
  puts "Violations left: [detailed_route_num_drvs]; round $round moves [move_marker_cells $block $::env(REPORTS_DIR)/5_route_drc.rpt] cells"
  detailed_route {*}$::all_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement
puts "Detailed routing: [detailed_route_num_drvs] violations after $round rounds of moves"

# Routed layout as DEF, written before the flow checks for open nets, so that a route that does
# not close can still be looked at
write_def $::env(RESULTS_DIR)/5_2_route.def
