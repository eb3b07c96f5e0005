# Scan chains of the top stitched again along the clock tree
# Stitched by location alone, most links joined flops on different leaf nets, and their shift-mode
# hold cost buffers.
source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

# Scan inputs and scan outputs behind a net, through buffers and inverters
proc scan_link_ends { net inversions } {
  set ends {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend ends [list flop $inst $inversions]
    } elseif { [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend ends {*}[scan_link_ends $output [expr { $inversions + [regexp {^(INV|CKINV)} $master] }]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend ends [list port $bterm $inversions]
    }
  }
  return $ends
}

# Flops of a chain from scan_in[index] to scan_out[index]
proc scan_chain_flops { block index } {
  set net [[$block findBTerm [format {scan_in[%d]} $index]] getNet]
  set flops {}
  while { 1 } {
    set ends [scan_link_ends $net 0]
    if { [llength $ends] != 1 } {
      utl::error FLW 943 "scan chain $index forks or breaks after [llength $flops] flops"
    }
    lassign [lindex $ends 0] kind item inversions
    # Links are stitched again from QN to SI directly, which would drop an odd inversion.
    if { $inversions % 2 } {
      utl::error FLW 944 "scan chain $index inverts between flops [llength $flops] and [expr { [llength $flops] + 1 }]"
    }
    if { $kind eq "port" } {
      if { [$item getName] ne [format {scan_out[%d]} $index] } {
        utl::error FLW 943 "scan chain $index ends at [$item getName]"
      }
      return $flops
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
}

# Clock nets from the root down to a leaf net
proc scan_clock_path { net } {
  set path {}
  while { $net ne "NULL" } {
    set path [linsert $path 0 $net]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } { set input [$inst findITerm CLK] }
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
  return $path
}

proc scan_mean { flops index } {
  set sum 0.0
  foreach entry $flops {
    set sum [expr { $sum + [lindex $entry $index] }]
  }
  return [expr { $sum / [llength $flops] }]
}

# Greedy path through flops from the one nearest to previous
proc scan_nearest_order { flops previous } {
  lassign $previous inst x y
  set order {}
  while { [llength $flops] } {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $flops {
      set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $entry
    lassign $entry inst x y
  }
  return $order
}

# Flops that share their clock path down to level, branch by branch in the direction of travel
proc scan_tree_order { flops level direction previous } {
  set sinks {}
  set children [dict create]
  foreach entry $flops {
    set path [lindex $entry 3]
    if { $level >= [llength $path] } {
      lappend sinks $entry
    } else {
      dict lappend children [lindex $path $level] $entry
    }
  }
  set branches {}
  if { [llength $sinks] } {
    lappend branches [list [expr { $direction * [scan_mean $sinks 1] }] sinks $sinks]
  }
  dict for {net entries} $children {
    lappend branches [list [expr { $direction * [scan_mean $entries 1] }] tree $entries]
  }
  set order {}
  foreach branch [lsort -real -index 0 $branches] {
    lassign $branch key kind entries
    if { $kind eq "sinks" } {
      set part [scan_nearest_order $entries $previous]
    } else {
      set part [scan_tree_order $entries [expr { $level + 1 }] $direction $previous]
    }
    lappend order {*}$part
    set previous [lindex $part end]
  }
  return $order
}

# Links on one leaf net, links between taps, clock levels apart and wire of a chain
proc scan_link_figures { order } {
  set same 0
  set across 0
  set apart 0
  set wire 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign $from from_inst from_x from_y from_path from_tap
    lassign $to to_inst to_x to_y to_path to_tap
    set common 0
    foreach a $from_path b $to_path {
      if { $a ne $b } { break }
      incr common
    }
    if { [lindex $from_path end] eq [lindex $to_path end] } { incr same }
    if { $from_tap ne $to_tap } { incr across }
    incr apart [expr { [llength $to_path] - $common }]
    set wire [expr { $wire + abs($to_x - $from_x) + abs($to_y - $from_y) }]
  }
  return [list $same $across [expr { double($apart) / ([llength $order] - 1) }] $wire]
}

# Buffers whose loads were all scan inputs, and their nets
proc scan_drop_unloaded { block name } {
  set removed 0
  set net [$block findNet $name]
  while { $net ne "NULL" && ![llength [$net getBTerms]] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { return $removed }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } { break }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_chain 32
set chains 4
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]

# Centres, clock paths and strip taps
# The tap of a flop is the lowest net of its path that a cell of the hand-built trunk drives
# (clock_trunk.tcl names them clock_*); the tree builder's trees hang below it.
set paths [dict create]
set taps [dict create]
foreach entry [scan_flops $block {u_scan_io/*}] {
  lassign $entry inst x y
  set leaf [[$inst findITerm CLK] getNet]
  if { ![dict exists $paths $leaf] } {
    set path [scan_clock_path $leaf]
    set tap [lindex $path 0]
    foreach net $path {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [string match clock_* [[$driver getInst] getName]] } {
        set tap $net
      }
    }
    dict set paths $leaf $path
    dict set taps $leaf $tap
  }
  set flop($inst) [list $inst [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [dict get $paths $leaf] \
                     [dict get $taps $leaf]]
}

set long_link 20.0
set link_buffer BUFx2_ASAP7_75t_R
for { set chain 0 } { $chain < $chains } { incr chain } {
  set index [expr { $first_chain + $chain }]
  set order {}
  foreach inst [scan_chain_flops $block $index] {
    lappend order $flop($inst)
  }

  # First and last flop stay, so the scan pins keep their places. Between them the south part comes
  # first, then the north part, each east along its lower half and back west along its upper half.
  set south {}
  set north {}
  foreach entry [lrange $order 1 end-1] {
    if { [lindex $entry 2] * $dbu < $middle } { lappend south $entry } else { lappend north $entry }
  }
  set previous [lindex $order 0]
  set new_order [list $previous]
  foreach part [list $south $north] {
    if { ![llength $part] } { continue }
    set leaves [dict create]
    foreach entry $part {
      dict lappend leaves [lindex $entry 3 end] $entry
    }
    set groups {}
    dict for {leaf entries} $leaves {
      lappend groups [list $entries [scan_mean $entries 2]]
    }
    set groups [lsort -real -index 1 $groups]
    foreach piece {0 1} direction {1 -1} {
      # Taps in the direction of travel, each with its tree in order
      set tap_flops [dict create]
      foreach group [scan_part $groups $piece 2] {
        foreach entry [lindex $group 0] {
          dict lappend tap_flops [lindex $entry 4] $entry
        }
      }
      set units {}
      dict for {tap entries} $tap_flops {
        lappend units [list [expr { $direction * [scan_mean $entries 1] }] $entries]
      }
      foreach unit [lsort -real -index 0 $units] {
        set unit_order [scan_tree_order [lindex $unit 1] 0 $direction $previous]
        lappend new_order {*}$unit_order
        set previous [lindex $unit_order end]
      }
    }
  }
  lappend new_order [lindex $order end]

  # Stitch again from the second flop on
  set freed {}
  set previous [lindex $new_order 0 0]
  foreach entry [lrange $new_order 1 end] {
    set inst [lindex $entry 0]
    set input [$inst findITerm SI]
    set old [$input getNet]
    set net [[$previous findITerm QN] getNet]
    if { $old ne $net } {
      lappend freed [$old getName]
      $input disconnect
      $input connect $net
    }
    set previous $inst
  }
  set removed 0
  foreach name $freed {
    incr removed [scan_drop_unloaded $block $name]
  }

  # Long links
  # The wire of a long link would load the flop's functional net, which placement's repair had
  # buffered for the old links, so each link over long_link gets a buffer beside its flop and one
  # more for every MAX_WIRE_LENGTH of its length.
  set buffered 0
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    lassign $from from_inst from_x from_y
    lassign $to to_inst to_x to_y
    set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
    if { $length <= $long_link } { continue }
    set pin [sta::db_to_sta_pin [$to_inst findITerm SI]]
    set stages [expr { int(ceil($length / $::env(MAX_WIRE_LENGTH))) }]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set share [expr { double($stage) / $stages }]
      insert_buffer -load_pins [list $pin] -buffer_cell $link_buffer -buffer_name scan_link -net_name scan_link \
        -location [list [expr { $from_x + $share * ($to_x - $from_x) }] [expr { $from_y + $share * ($to_y - $from_y) }]]
      incr buffered
    }
  }

  lassign [scan_link_figures $order] same_before across_before apart_before wire_before
  lassign [scan_link_figures $new_order] same across apart wire
  utl::info FLW 942 [format "scan chain %d: %d flops, links on one leaf net %d (%d before), between taps %d (%d), clock paths %.1f levels apart on the mean (%.1f), %.0f um (%.0f), %d buffers removed, %d added" \
                       $index [llength $new_order] $same $same_before $across $across_before $apart $apart_before \
                       $wire $wire_before $removed $buffered]
}

# The link buffers are legalised here, and only they: left on their flops, they kept the repair from
# legalising its own cells, and the final legalisation then moved thousands of cells, clock buffers
# among them. Legalising every cell here moved 72,000 um of cells in all, the slices' clock spurs
# too, whose pins then came up to 88 ps apart.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match scan_link* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
