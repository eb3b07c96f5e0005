# Boundary registers under their slice pins
# The router register of each write pin and the launch register of each read pin are placed
# in line with the pin, in bands of the strip next to the slices, so that the buses run
# straight across the rows on M5 and M7 and spread sideways only inside the strips. They stay
# fixed through global placement and are released afterwards (release.tcl).
source $::env(RGU_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_rows 6

# Flops are scan flops by now, but the test also takes plain ones
proc is_register { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match "SDFH*" $name] || [string match "DFF*" $name] }]
}

# Register behind a slice input: the pin's driver, or the register behind a driving inverter
proc input_register { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } { continue }
    set driver [$term getInst]
    if { [is_register $driver] } { return $driver }
    set inputs [lmap t [$driver getITerms] { expr { [$t isInputSignal] ? $t : [continue] } }]
    if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" } { return "" }
    foreach back [[[lindex $inputs 0] getNet] getITerms] {
      if { [$back isOutputSignal] && [is_register [$back getInst]] } { return [$back getInst] }
    }
  }
  return ""
}

# Register in front of a slice output: its only load
proc output_register { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  set loads [lmap t [$net getITerms] { expr { [$t isInputSignal] ? $t : [continue] } }]
  if { [llength $loads] != 1 } { return "" }
  set inst [[lindex $loads 0] getInst]
  return [expr { [is_register $inst] ? $inst : "" }]
}

# Free stretches of the rows of one band, from the top or bottom of a strip
proc band_rows { block y_low y_high count from_top } {
  set rows {}
  set die_width [[$block getDieArea] dx]
  foreach row [$block getRows] {
    set box [$row getBBox]
    # rows beside the slices, cut short by their halo, are left out
    if { [$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box dx] > $die_width / 2 } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]
  if { $from_top } { set rows [lreverse $rows] }
  return [lrange $rows 0 [expr { $count - 1 }]]
}

proc occupied { block row } {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } { continue }
    set b [$inst getBBox]
    if { [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin] } {
      lappend spans [list [$b xMin] [$b xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc first_free { spans x width } {
  foreach span $spans {
    lassign $span low high
    if { $x + $width <= $low } { break }
    if { $x < $high } { set x $high }
  }
  return $x
}

proc place_band { block registers rows site } {
  set placed 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach item $rows {
      lassign $item y row
      set x0 [[$row getBBox] xMin]
      set x [expr { $x0 + int(ceil(double($target - $width / 2 - $x0) / $site)) * $site }]
      set x [first_free $::band_spans($row) $x $width]
      set x [expr { $x0 + int(ceil(double($x - $x0) / $site)) * $site }]
      if { $x + $width > [[$row getBBox] xMax] } { continue }
      if { $best eq "" || abs($x - $target) < abs([lindex $best 0] - $target) } {
        set best [list $x $y $row]
      }
    }
    if { $best eq "" } { continue }
    lassign $best x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::band_spans($row) [list $x [expr { $x + $width + $site }]]
    set ::band_spans($row) [lsort -integer -index 0 $::band_spans($row)]
    incr placed
  }
  return $placed
}

# Registers by slice and side
set south_a {}
set south_b {}
set north_a {}
set north_b {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rgu_slice" || ![regexp {(\d+)} [$inst getName] -> index] } {
    continue
  }
  set row_b [expr { $index >= 4 }]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [string match "wr_*" $name] && [$iterm isInputSignal] } {
      set register [input_register $iterm]
      if { $register ne "" } {
        if { $row_b } { lappend south_b [list $x $register] } else { lappend south_a [list $x $register] }
      }
    } elseif { [string match "rd_*" $name] && [$iterm isOutputSignal] } {
      set register [output_register $iterm]
      if { $register ne "" } {
        if { $row_b } { lappend north_b [list $x $register] } else { lappend north_a [list $x $register] }
      }
    }
  }
}

# Bands: the nearer one for the near row of slices, the next one for the far row
lassign $::rgu_floorplan(south_strip) sx0 sy0 sx1 sy1
lassign $::rgu_floorplan(north_strip) nx0 ny0 nx1 ny1
set south_rows [band_rows $block [expr { round($sy0 * $dbu) }] [expr { round($sy1 * $dbu) }] [expr { 2 * $band_rows }] 1]
set north_rows [band_rows $block [expr { round($ny0 * $dbu) }] [expr { round($ny1 * $dbu) }] [expr { 2 * $band_rows }] 0]
set site [[[lindex [lindex $south_rows 0] 1] getSite] getWidth]
foreach item [concat $south_rows $north_rows] {
  set row [lindex $item 1]
  set ::band_spans($row) [occupied $block $row]
}
set bands [list \
  south_a $south_a [lrange $south_rows 0 [expr { $band_rows - 1 }]] \
  south_b $south_b [lrange $south_rows $band_rows end] \
  north_b $north_b [lrange $north_rows 0 [expr { $band_rows - 1 }]] \
  north_a $north_a [lrange $north_rows $band_rows end]]
foreach {name registers rows} $bands {
  set placed [place_band $block $registers $rows $site]
  utl::info FLW 931 "$name: $placed of [llength $registers] boundary registers placed"
}
