# Clock trunk to the slices
# An input buffer at the clock pin drives the channel between the rows to its middle, where the
# unit gate stands. From the gate a balanced tree of buffers along the channel ends in one spur
# buffer at each vertical channel, which drives the clock pins of the slice below and the slice
# above. The top's own registers hang behind two chains of buffers at the middle, one behind the
# gate and one beside it for the port stage, which stand in for the slices' own insertion, so
# that the tree builder has only a small rest to balance. These cells and their nets are
# dont_touch; the tree builder grows the rest of the tree from the chains' last nets.
# Hooks run inside a proc, so what the procs below share is global.
source $::env(RGU_FLOORPLAN)

set ::block [ord::get_db_block]
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set spur_master [$db findMaster BUFx12f_ASAP7_75t_L]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]

# The strip fences are exclusive for placement, and clock buffers join no fence, so the tree
# builder could only put them outside the strips, far from their registers. The placement is done,
# so the fences are taken down here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
}

lassign $::rgu_floorplan(slice_size) slice_width slice_height
lassign $::rgu_floorplan(channel) channel_x channel_y
lassign $::rgu_floorplan(core) core_x0
set row_a_top [expr { [lindex $::rgu_floorplan(slice,0) 1] + $slice_height }]
set ::channel_bottom [expr { round($row_a_top * $::dbu) }]
set ::channel_top [expr { round([lindex $::rgu_floorplan(slice,4) 1] * $::dbu) }]
set trunk_y [expr { ($row_a_top + [lindex $::rgu_floorplan(slice,4) 1]) / 2.0 }]

# Row of the channel nearest to the trunk line
set trunk_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr { abs(([$box yMin] + [$box yMax]) / 2.0 - $trunk_y * $::dbu) }]
  if { [$box dx] > [[$block getDieArea] dx] / 2 && ($trunk_row eq "" || $distance < [lindex $trunk_row 0]) } {
    set trunk_row [list $distance [$box yMin] [$row getOrient]]
  }
}
lassign $trunk_row distance ::row_y ::row_orient

proc put { inst x } {
  $inst setOrient $::row_orient
  $inst setLocation [expr { round($x * $::dbu) }] $::row_y
  $inst setPlacementStatus PLACED
}

proc add_buffer { name master x input } {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  put $inst $x
  lappend ::clock_cells $inst
  return $inst
}

# Moves every load of a net but the given pins behind a chain of buffers, and returns its last net
proc add_chain { name net keep x length } {
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && $load ni $keep } {
      lappend loads $load
    }
  }
  set input $net
  for { set stage 0 } { $stage < $length } { incr stage } {
    # The last stage drives the long wires to the strips
    set master [expr { $stage == $length - 1 ? $::trunk_master : $::chain_master }]
    set cell [add_buffer ${name}_$stage $master [expr { $x + 1.5 * $stage }] $input]
    set input [[$cell findITerm Y] getNet]
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  return $input
}
set ::chain_master $chain_master
set ::trunk_master $trunk_master
set ::clock_cells {}

# Spur places: the west margin for the first column, else the channel west of the slice
set spur_x {}
set slices {}
foreach column {0 1 2 3} {
  set x [lindex $::rgu_floorplan(slice,$column) 0]
  lappend spur_x [expr { $column == 0 ? ($core_x0 + $x) / 2.0 : $x - $channel_x / 2.0 }]
  lappend slices [list [$block findInst u_slice_$column] [$block findInst u_slice_[expr { $column + 4 }]]]
}
set middle_x [expr { ([lindex $spur_x 0] + [lindex $spur_x 3]) / 2.0 }]

# Leaf gates beside their registers
# Placement leaves many synthesized gates far from the few registers that they clock, and some
# gates clock registers that stand apart along the strip. Each gate moves to the middle of its
# registers, and is copied for every further stretch of them; the copies share the enable.
set stretch [expr { round($::env(CLOCK_GATE_STRETCH) * $::dbu) }]
set copies 0
set moved 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] ||
       !([string match {*clockgate$*} [$gate getName]] || [string match {u_producer_*/u_gate_*} [$gate getName]]) } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if { $output eq "NULL" } { continue }
  set sinks {}
  foreach load [$output getITerms] {
    if { [$load isInputSignal] } {
      lassign [[$load getInst] getLocation] x y
      lappend sinks [list $x $y $load]
    }
  }
  set groups {}
  set group {}
  set start ""
  foreach sink [lsort -integer -index 0 $sinks] {
    if { $start ne "" && [lindex $sink 0] - $start > $stretch } {
      lappend groups $group
      set group {}
      set start ""
    }
    if { $start eq "" } { set start [lindex $sink 0] }
    lappend group $sink
  }
  lappend groups $group
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $gate setLocation [expr { $sum_x / [llength [lindex $groups 0]] }] [expr { $sum_y / [llength [lindex $groups 0]] }]
  incr moved
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y load
      $load disconnect
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $copy setPlacementStatus PLACED
    set region_group [$gate getGroup]
    if { $region_group ne "NULL" } { $region_group addInst $copy }
    incr copies
  }
}
utl::info FLW 953 "$moved leaf clock gates moved to their registers, $copies copies added"

# Input buffer and unit gate
set gate [$block findInst u_clock_reset/u_unit_gate.u_icg]
if { $gate eq "NULL" } {
  utl::error FLW 951 "unit clock gate not found"
}
set port_net [[$block findBTerm clk] getNet]
set input_buffer [add_buffer clock_input $trunk_master [expr { $core_x0 + 0.5 }] $port_net]
set input_net [[$input_buffer findITerm Y] getNet]
foreach load [$port_net getITerms] {
  if { [$load getInst] ne $input_buffer } {
    $load disconnect
    $load connect $input_net
  }
}
put $gate [expr { $middle_x - 3.0 }]
set gated [[$gate findITerm GCLK] getNet]

# Chains: the port stage beside the gate, the register stage behind it
set length $::env(CLOCK_REGISTER_CHAIN)
set port_length $::env(CLOCK_PORT_CHAIN)
set gate_pin [$gate findITerm CLK]
set port_root [add_chain clock_port_delay $input_net [list $gate_pin] [expr { $middle_x - 4.5 - 1.5 * $port_length }] $port_length]
set register_root [add_chain clock_register_delay $gated {} [expr { $middle_x + 4.5 }] $length]

# Strip taps
# Horizontal layers are closed over the slices, so a clock wire that runs along a row of slices
# takes a long way round. Each chain therefore goes on M7 straight down or up to a trunk along the
# middle of each strip, and the tree builder grows short trees from the trunks' taps.
proc put_at { inst x y } {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance [expr { abs([$box yMin] - $y * $::dbu) }]
    if { [$box xMin] <= $x * $::dbu && [$box xMax] >= $x * $::dbu && ($best eq "" || $distance < [lindex $best 0]) } {
      set best [list $distance [$box yMin] [$row getOrient]]
    }
  }
  $inst setOrient [lindex $best 2]
  $inst setLocation [expr { round($x * $::dbu) }] [lindex $best 1]
  $inst setPlacementStatus PLACED
}

# Strip trunks
# Each strip gets a balanced binary trunk along its middle, from a buffer at the strip's centre
# down to taps that each serve one stretch of the strip, so that the tree builder only grows short
# local trees from the taps.
proc add_strip_trunk { name input x0 x1 y levels } {
  set x [expr { ($x0 + $x1) / 2.0 }]
  set master [expr { $levels > 1 ? $::trunk_master : $::spur_master }]
  set cell [add_buffer $name $master $x $input]
  put_at $cell $x $y
  set net [[$cell findITerm Y] getNet]
  if { $levels == 0 } {
    return [list [list $x0 $x1 $net]]
  }
  return [concat [add_strip_trunk ${name}_0 $net $x0 $x $y [expr { $levels - 1 }]] \
                 [add_strip_trunk ${name}_1 $net $x $x1 $y [expr { $levels - 1 }]]]
}

proc add_taps { net name x } {
  set south_top [expr { [lindex $::rgu_floorplan(south_strip) 3] * $::dbu }]
  set north_bottom [expr { [lindex $::rgu_floorplan(north_strip) 1] * $::dbu }]
  set taps {}
  foreach side {south channel north} {
    dict set taps $side {}
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } { continue }
    set y [lindex [[$load getInst] getLocation] 1]
    set side [expr { $y < $south_top ? "south" : ($y >= $north_bottom ? "north" : "channel") }]
    # Spare flops in the margins beside the slices join the nearer strip's trunk. On the channel's
    # tap, those of the east margin came last in the unit, at up to 621 ps against the 585 ps aim.
    if { $side eq "channel" && [string match spare_* [[$load getInst] getName]] && ($y < $::channel_bottom || $y >= $::channel_top) } {
      set side [expr { $y - $south_top < $north_bottom - $y ? "south" : "north" }]
    }
    dict lappend taps $side $load
  }
  set roots {}
  dict for {side loads} $taps {
    if { ![llength $loads] } { continue }
    if { $side eq "channel" } {
      set tap [add_buffer ${name}_$side $::trunk_master $x $net]
      set tap_net [[$tap findITerm Y] getNet]
      foreach load $loads {
        $load disconnect
        $load connect $tap_net
      }
      # The channel's registers sit beside the chain, so they wait as long as the strips' trunks
      set length [expr { $name eq "clock_port_tap" ? $::env(CLOCK_PORT_CHANNEL_CHAIN) : $::env(CLOCK_CHANNEL_CHAIN) }]
      lappend roots [add_chain ${name}_delay $tap_net {} [expr { $x + 1.5 }] $length]
      continue
    }
    lassign $::rgu_floorplan(${side}_strip) x0 y0 x1 y1
    # The free clock's few registers in the north strip (reset relays) sit at its west end and would
    # come about 20 ps ahead of the gated registers there, so their trunk starts behind a short chain.
    set input $net
    # The north strip's launch registers take the slices' outputs, so their trunk has a shorter chain
    # of its own from the gate, to clock them ahead of the slices' flops; the port registers among them
    # are delayed again once the tree stands (port_balance.tcl).
    if { $name eq "clock_register_tap" && $side eq "north" } {
      set input $::gated_net
      set length $::env(CLOCK_REGISTER_NORTH_CHAIN)
      for { set stage 0 } { $stage < $length } { incr stage } {
        set master [expr { $stage == $length - 1 ? $::north_master : $::chain_master }]
        set cell [add_buffer ${name}_north_chain_$stage $master [expr { $x + 1.5 * ($stage + 8) }] $input]
        set input [[$cell findITerm Y] getNet]
      }
    }
    if { $name eq "clock_port_tap" && $side eq "north" } {
      for { set stage 0 } { $stage < $::env(CLOCK_PORT_NORTH_CHAIN) } { incr stage } {
        set cell [add_buffer ${name}_north_delay_$stage $::chain_master [expr { $x + 1.5 * $stage }] $input]
        set input [[$cell findITerm Y] getNet]
      }
    }
    # Gated registers of the south strip take the free clock's trunk and a copy of the unit gate at
    # each stretch. Free and gated registers there then share the clock down to the stretch, and
    # hold between producers and router gets the derate of that common path back.
    if { $name eq "clock_register_tap" && $side eq "south" && [info exists ::south_free_stretches] } {
      lappend roots {*}[add_gate_copies $loads $::south_free_stretches [expr { ($y0 + $y1) / 2.0 }]]
      continue
    }
    set stretches [add_strip_trunk ${name}_$side $input $x0 $x1 [expr { ($y0 + $y1) / 2.0 }] $::strip_levels]
    if { $name eq "clock_port_tap" && $side eq "south" && $::env(CLOCK_SOUTH_SHARED) } {
      set ::south_free_stretches $stretches
    }
    foreach load $loads {
      set load_x [expr { [lindex [[$load getInst] getLocation] 0] / double($::dbu) }]
      foreach stretch $stretches {
        lassign $stretch low high tap_net
        if { $load_x < $high || $stretch eq [lindex $stretches end] } { break }
      }
      $load disconnect
      $load connect $tap_net
    }
    foreach stretch $stretches {
      set tap_net [lindex $stretch 2]
      if { [llength [$tap_net getITerms]] > 1 } {
        lappend roots $tap_net
      }
    }
  }
  return $roots
}
# Copies of the unit gate on the stretch taps, one for each stretch with gated loads
proc add_gate_copies { loads stretches y } {
  set roots {}
  set index 0
  foreach stretch $stretches {
    lassign $stretch low high tap_net
    set group {}
    foreach load $loads {
      set load_x [expr { [lindex [[$load getInst] getLocation] 0] / double($::dbu) }]
      if { ($load_x >= $low || $stretch eq [lindex $stretches 0]) && ($load_x < $high || $stretch eq [lindex $stretches end]) } {
        lappend group $load
      }
    }
    if { ![llength $group] } { continue }
    incr index
    set copy [odb::dbInst_create $::block [$::unit_gate getMaster] [$::unit_gate getName]_south$index]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$::unit_gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $tap_net
    set net [odb::dbNet_create $::block [$copy getName]_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    put_at $copy [expr { ($low + $high) / 2.0 + 2.0 }] $y
    lappend ::gate_copies $copy
    lappend roots $net
  }
  utl::info FLW 959 "south strip: $index copies of the unit gate on the free clock's stretches"
  return $roots
}
set ::gate_copies {}
set ::unit_gate $gate

set ::spur_master $spur_master
set ::gated_net $gated
set ::north_master [$db findMaster $::env(CLOCK_REGISTER_NORTH_CELL)]
set ::strip_levels [expr { [info exists ::env(CLOCK_STRIP_LEVELS)] ? $::env(CLOCK_STRIP_LEVELS) : 3 }]
set tree_roots [concat [add_taps $port_root clock_port_tap [expr { $middle_x - 6.0 }]] \
                       [add_taps $register_root clock_register_tap [expr { $middle_x + 6.0 }]]]

# Balanced trunk: one buffer at the gate, one for each half, one spur for each column
set root [add_buffer clock_trunk_root $trunk_master $middle_x $gated]
foreach half {0 1} {
  set left [lindex $spur_x [expr { 2 * $half }]]
  set right [lindex $spur_x [expr { 2 * $half + 1 }]]
  set branch [add_buffer clock_trunk_$half $trunk_master [expr { ($left + $right) / 2.0 }] [[$root findITerm Y] getNet]]
  foreach column [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    set spur [add_buffer clock_spur_$column $spur_master [lindex $spur_x $column] [[$branch findITerm Y] getNet]]
    foreach slice [lindex $slices $column] {
      set pin [$slice findITerm clk]
      $pin disconnect
      $pin connect [[$spur findITerm Y] getNet]
    }
  }
}

# The tree builder and repair keep all this as built
set_dont_touch [get_cells [$gate getName]]
set_dont_touch [get_nets [$gated getName]]
foreach inst $::gate_copies {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $::clock_cells {
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  if { $net ni $tree_roots } {
    set_dont_touch [get_nets [$net getName]]
  }
}
utl::info FLW 952 "clock trunk: [llength $::clock_cells] buffers, unit gate in the middle of the channel"

