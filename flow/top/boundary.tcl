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
  if { ![info exists ::placed_boxes] } {
    set ::placed_boxes {}
    foreach inst [$block getInsts] {
      if { [$inst isPlaced] } {
        set b [$inst getBBox]
        lappend ::placed_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  set box [$row getBBox]
  set spans {}
  foreach b $::placed_boxes {
    lassign $b x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] } {
      lappend spans [list $x0 $x1]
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

# Rows of the west margin, beside the first column of slices
proc margin_rows { block x_high y_low y_high } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high } {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# One register at the free site nearest to a point, in any of the given rows
proc place_near { block inst x y rows site } {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach item $rows {
    lassign $item row_y row
    if { ![info exists ::band_spans($row)] } {
      set ::band_spans($row) [occupied $block $row]
    }
    set x0 [[$row getBBox] xMin]
    set start [expr { max($x0, $x - $width / 2) }]
    set free [first_free $::band_spans($row) [expr { $x0 + int(ceil(double($start - $x0) / $site)) * $site }] $width]
    set free [expr { $x0 + int(ceil(double($free - $x0) / $site)) * $site }]
    if { $free + $width > [[$row getBBox] xMax] } { continue }
    set distance [expr { abs($free + $width / 2 - $x) + abs($row_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $free $row_y $row]
    }
  }
  if { $best eq "" } { return 0 }
  lassign $best distance free row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $free $row_y
  $inst setPlacementStatus FIRM
  lappend ::band_spans($row) [list $free [expr { $free + $width + $site }]]
  set ::band_spans($row) [lsort -integer -index 0 $::band_spans($row)]
  return 1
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

# Reset and busy registers of each slice
# A slice's rst_n pin needs about 410 ps of setup, so its reset register sits beside the pin, in
# the near band of the strip on the slice's side. The busy register of a row A slice goes there
# too; that of a row B slice goes in the channel between the rows, which is halfway to the decoder.
set slice_x [expr { round([lindex $::rgu_floorplan(slice,0) 0] * $dbu) }]
set channel_low [expr { round(([lindex $::rgu_floorplan(slice,0) 1] + [lindex $::rgu_floorplan(slice_size) 1]) * $dbu) }]
set channel_high [expr { round([lindex $::rgu_floorplan(slice,4) 1] * $dbu) }]
set channel_rows [band_rows $block $channel_low $channel_high 100 0]
set placed 0
set wanted 0
set scan_registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rgu_slice" || ![regexp {(\d+)} [$inst getName] -> index] } {
    continue
  }
  set rows [expr { $index >= 4 ? $north_rows : $south_rows }]
  foreach {pin kind} {rst_n input busy output} {
    set iterm [$inst findITerm $pin]
    set register [expr { $kind eq "input" ? [input_register $iterm] : [output_register $iterm] }]
    if { $register eq "" } { continue }
    set box [$iterm getBBox]
    set pin_rows [expr { $pin eq "busy" && $index >= 4 ? $channel_rows : $rows }]
    incr wanted
    incr placed [place_near $block $register [$box xMin] [$box yMin] $pin_rows $site]
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [string match "scan_in*" $name] } {
      # the inverter behind the flop goes with it, or it may settle away from the line to the slice
      set register [input_register $iterm]
      lappend scan_registers [list $register [[$iterm getBBox] yMin]]
      foreach term [[$iterm getNet] getITerms] {
        if { [$term isOutputSignal] && [$term getInst] ne $register } {
          lappend scan_registers [list [$term getInst] [[$iterm getBBox] yMin]]
        }
      }
    } elseif { [string match "scan_out*" $name] } {
      lappend scan_registers [list [output_register $iterm] [[$iterm getBBox] yMin]]
    }
  }
}
utl::info FLW 933 "$placed of $wanted slice reset and busy registers placed"

# Slice reset relays, halfway along the strip band between the west edge and the slice
set placed 0
set wanted 0
foreach inst [$block getInsts] {
  if { ![is_register $inst] || ![regexp {^u_clock_reset/slice_relay_rst_n\\?\[(\d)} [$inst getName] -> index] } {
    continue
  }
  lassign $::rgu_floorplan(slice,$index) x y
  set rows [expr { $index >= 4 ? $north_rows : $south_rows }]
  set core_left [expr { round([lindex $::rgu_floorplan(core) 0] * $dbu) }]
  incr wanted
  incr placed [place_near $block $inst [expr { ($core_left + round($x * $dbu)) / 2 }] [lindex [lindex $rows 0] 0] $rows $site]
}
utl::info FLW 936 "$placed of $wanted slice reset relays placed"

# Write-ready buffers of row B
# A slice output drives a long wire poorly, and the nearest rows to the south edge of a row B slice
# are those of the channel, which repair does not choose for its buffers. Each row B slice's
# wr_ready gets one there, under the pin.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rgu_slice" || ![regexp {(\d+)} [$inst getName] -> index] || $index < 4 } {
    continue
  }
  set iterm [$inst findITerm wr_ready]
  set net [$iterm getNet]
  if { $net eq "NULL" } { continue }
  set buffer [odb::dbInst_create $block $buffer_master [format {u_slice_%d_wr_ready_buffer} $index]]
  set buffered [odb::dbNet_create $block [format {u_slice_%d_wr_ready_buffered} $index]]
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$iterm getBBox]
  incr placed [place_near $block $buffer [$box xMin] [$box yMin] $channel_rows $site]
}
utl::info FLW 937 "$placed write-ready buffers placed"

# West reset registers
# Each strip's copies sit at its west end, the nearest point of the strip to the rst_n pin.
set core_x [expr { round([lindex $::rgu_floorplan(core) 0] * $dbu) }]
set placed 0
set wanted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![is_register $inst] || ![regexp {^u_clock_reset/(west|port|south_copy|north_copy|slice_copy)_rst_n} $name -> group] } {
    continue
  }
  set north [expr { $group eq "north_copy" || ($group eq "slice_copy" && [regexp {\[([4-7])\\?\]} $name]) }]
  set rows [expr { $north ? $north_rows : $south_rows }]
  set y [lindex [lindex $rows 0] 0]
  incr wanted
  incr placed [place_near $block $inst $core_x $y $rows $site]
}
utl::info FLW 934 "$placed of $wanted west reset registers placed"

# Scan I/O flops in the west margin, at the height of their slice pins
set placed 0
foreach entry $scan_registers {
  lassign $entry register y
  if { $register eq "" } { continue }
  set rows [margin_rows $block $slice_x [expr { $y - round(20 * $dbu) }] [expr { $y + round(20 * $dbu) }]]
  incr placed [place_near $block $register $core_x $y $rows $site]
}
utl::info FLW 935 "$placed of [llength $scan_registers] scan I/O flops and inverters placed"

