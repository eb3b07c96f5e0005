# Fences for the strips and a soft blockage in the middle channel
source $::env(RGU_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu_box { box dbu } {
  set result {}
  foreach value $box {
    lappend result [expr { round($value * $dbu) }]
  }
  return $result
}

# Launch side in the north strip, with the reset registers of the north strip and of row B. The
# producer side and the other reset registers go in the south strip. The unit clock gate stays
# outside, on the way from the clock pin to the trunk, and so do the busy registers of row B and
# the scan I/O flops, which are top cells. Register names may keep their bus brackets escaped, so
# both spellings are matched.
set fences [dict create \
  north [list $::rgu_floorplan(north_strip) {u_launch/* u_clock_reset/north_* {u_clock_reset/slice_*rst_n\[[4-7]\]*} {u_clock_reset/slice_*rst_n\\\[[4-7]\\\]*}}] \
  south [list $::rgu_floorplan(south_strip) {u_producer_0/* u_producer_1/* u_config/* u_router/* u_clock_reset/* {busy_stage\[[0-3]\]*} {busy_stage\\\[[0-3]\\\]*}}]]
set outside {u_clock_reset/u_unit_gate*}

# Synthesis puts an inverter behind most registers. An inverter or buffer that a fenced register
# drives joins that register's fence, or the reset registers of row B would drive their slices
# through the south strip.
proc follow_registers { block group } {
  set count 0
  foreach inst [$group getInsts] {
    if { ![[$inst getMaster] isSequential] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      foreach load [[$iterm getNet] getITerms] {
        set follower [$load getInst]
        set master [[$follower getMaster] getName]
        if { [$load isInputSignal] && [$follower getGroup] eq "NULL" && ([string match INV* $master] || [string match BUF* $master]) } {
          $group addInst $follower
          incr count
        }
      }
    }
  }
  return $count
}

dict for {name fence} $fences {
  lassign $fence box patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dbu_box $box $dbu]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if { [string match $pattern $inst_name] && [$inst getGroup] eq "NULL" && ![string match $outside $inst_name] } {
        $group addInst $inst
        incr count
      }
    }
  }
  incr count [follow_registers $block $group]
  utl::info FLW 911 "fence $name holds $count cells"
}

# The channel between the rows takes the clock trunk and a few repair buffers, not logic. A blockage
# with a density limit fails the placement check on the fixed taps there, so this one is soft.
lassign $::rgu_floorplan(slice_size) slice_width slice_height
set channel_y [lindex $::rgu_floorplan(channel) 1]
lassign $::rgu_floorplan(slice,0) x0 y0
set x7 [lindex $::rgu_floorplan(slice,7) 0]
set y_mid [expr { $y0 + $slice_height }]
create_blockage -region [list $x0 $y_mid [expr { $x7 + $slice_width }] [expr { $y_mid + $channel_y }]] -soft
