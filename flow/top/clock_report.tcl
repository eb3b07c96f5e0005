# Clock arrival at the slice pins and at the top's registers, and the worst slacks
# Arrivals are the middle of early and late at the slow corner, in ps; a slice's flops are about
# its Liberty view's insertion behind its pin.
proc ::clock_arrival_at { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc ::clock_report { {scene slow} } {
  set slice_arrivals {}
  foreach pin [get_pins u_slice_*/clk] {
    set arrival [::clock_arrival_at $pin $scene]
    lappend slice_arrivals $arrival
    puts [format "clock at %-12s %7.1f ps" [get_full_name $pin] $arrival]
  }
  set slice_low [tcl::mathfunc::min {*}$slice_arrivals]
  set slice_high [tcl::mathfunc::max {*}$slice_arrivals]
  puts [format "slice pins: %.1f to %.1f ps, spread %.1f ps" $slice_low $slice_high [expr { $slice_high - $slice_low }]]

  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } { continue }
    set arrival [::clock_arrival_at $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  set count [llength $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / $count }]
  puts [format "top registers: %d, %.1f to %.1f ps, mean %.1f ps" $count \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  puts [format "top registers against the slice pins: %.1f ps on the mean" \
          [expr { $mean - ($slice_low + $slice_high) / 2.0 }]]

  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Mean arrival over the top's registers
proc ::register_mean { scene } {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } { continue }
    set arrival [::clock_arrival_at $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Clock pins of the registers on port paths, found once
proc ::port_register_clocks {} {
  if { [info exists ::port_register_pins] } { return $::port_register_pins }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk scan_en} } { lappend inputs $port }
  }
  # Each register's role: 1 takes an input, 2 drives an output, 3 both
  set instances {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if { ![$pin is_top_level_port] } { dict set instances [get_full_name [$pin instance]] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if { [$pin is_top_level_port] } { continue }
    set name [get_full_name [$pin instance]]
    dict set instances $name [expr { [dict exists $instances $name] ? 3 : 2 }]
  }
  set ::port_register_pins {}
  set ::output_register_pins {}
  dict for {name role} $instances {
    set inst [get_cells $name]
    if { [get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]] } { continue }
    set clock [get_pins -quiet $name/CLK]
    if { ![llength $clock] } { continue }
    lappend ::port_register_pins $clock
    if { $role == 2 } { lappend ::output_register_pins $clock }
  }
  return $::port_register_pins
}

# Clock pins of the port registers that only drive outputs
proc ::output_register_clocks {} {
  ::port_register_clocks
  return $::output_register_pins
}

# Port registers by edge against the mean, at one corner
proc ::port_report { scene } {
  set mean [::register_mean $scene]
  set edges {}
  foreach pin [::port_register_clocks] {
    set arrival [::clock_arrival_at $pin $scene]
    if { $arrival eq "" } { continue }
    set name [get_full_name $pin]
    set edge [expr { [string match u_producer_* $name] ? "south" : ([string match u_launch/* $name] ? "north" : \
              ([regexp {^u_(clock_reset|scan_io)/} $name] ? "west" : "other")) }]
    dict lappend edges $edge $arrival
  }
  puts [format "port registers (%s): mean of all registers %.1f ps" $scene $mean]
  dict for {edge arrivals} $edges {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "  %-6s %5d  %.1f to %.1f ps  (%+.1f to %+.1f against the mean)" $edge [llength $arrivals] \
            $low $high [expr { $low - $mean }] [expr { $high - $mean }]]
  }
}

# Register groups of the clock plan, by instance name
proc ::register_group { name } {
  foreach {pattern group} {
    u_producer_*/entry_* producer_entry
    u_producer_*         producer
    u_router/*           router
    u_config/*           config
    u_launch/*           launch
    u_clock_reset/*      clock_reset
    u_scan_io/*          scan_io
  } {
    if { [string match $pattern $name] } { return $group }
  }
  return other
}

# Arrival window of each group against the mean of all registers, at one corner, and the latest
# late arrival, which the insertion limit bounds. At the corner of CLOCK_GROUP_CORNER each group is
# held to its window of the clock plan (CLOCK_GROUP_WINDOWS) and the latest to CLOCK_LATEST_AIM.
proc ::group_report { scene } {
  set mean [::register_mean $scene]
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } { continue }
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { continue }
    dict lappend groups [::register_group [get_full_name [$pin instance]]] [list [expr { ($early + $late) / 2.0 }] $late]
  }
  set windows {}
  if { [info exists ::env(CLOCK_GROUP_CORNER)] && $::env(CLOCK_GROUP_CORNER) eq $scene } {
    set windows $::env(CLOCK_GROUP_WINDOWS)
  }
  puts [format "register groups (%s): mean of all registers %.1f ps" $scene $mean]
  puts [format "  %-15s %6s %8s %8s %8s %8s  %s" group count low high mean late window]
  set outside 0
  set latest 0.0
  foreach group {producer_entry producer router config clock_reset scan_io launch other} {
    if { ![dict exists $groups $group] } { continue }
    set mids [lmap item [dict get $groups $group] { lindex $item 0 }]
    set lates [lmap item [dict get $groups $group] { lindex $item 1 }]
    set low [expr { [tcl::mathfunc::min {*}$mids] - $mean }]
    set high [expr { [tcl::mathfunc::max {*}$mids] - $mean }]
    set late [tcl::mathfunc::max {*}$lates]
    set latest [expr { max($latest, $late) }]
    set verdict ""
    if { [dict exists $windows $group] } {
      lassign [dict get $windows $group] window_low window_high
      set verdict [format "%+.0f to %+.0f" $window_low $window_high]
      if { $low < $window_low || $high > $window_high } {
        append verdict " outside"
        incr outside
      }
    }
    puts [format "  %-15s %6d %+8.1f %+8.1f %+8.1f %8.1f  %s" $group [llength $mids] $low $high \
            [expr { [tcl::mathop::+ {*}$mids] / [llength $mids] - $mean }] $late $verdict]
  }
  if { [llength $windows] } {
    if { $latest > $::env(CLOCK_LATEST_AIM) } {
      incr outside
      utl::warn FLW 961 [format "latest register at %.1f ps, after the clock plan's %s ps" $latest $::env(CLOCK_LATEST_AIM)]
    }
    if { $outside } {
      utl::warn FLW 960 "$outside register groups outside their windows of the clock plan at $scene"
    } else {
      utl::info FLW 960 "every register group within its window of the clock plan at $scene"
    }
  }
}
