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
