# Hold ends of a tree-stage layout at the slow and fast corners, with its hold buffers taken out
# Each end under the repair margin is split into the terms of its hold check, and the terms are
# averaged by the path's class (the start's and the end's module, or port group).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Hold buffers out, so that each end shows what the repair had to make up
set holds [get_cells -quiet {hold* */hold*}]
if { [llength $holds] } {
  remove_buffers $holds
}
utl::info FLW 990 "[llength $holds] hold buffers taken out"
estimate_parasitics -placement

proc group_of { pin } {
  if { [$pin is_top_level_port] } {
    set name [get_full_name $pin]
    foreach prefix {prd lch scan rst} {
      if { [string match ${prefix}* $name] } { return port_$prefix }
    }
    return port
  }
  set name [get_full_name [$pin instance]]
  if { [string match u_slice_* $name] } { return slice }
  if { [regexp {^(u_[a-z_]+?)(_[0-9]+)?/} $name -> module] } { return $module }
  return top
}

# Terms in ps: arrival at the start (a register's output, or an input port behind the early clock of
# its reference register), capture clock (late), common path credit, uncertainty, hold time, wire
# and logic to the end, slack, the derates' net cost, and the shortfall to the repair margin
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max [expr { $::env(HOLD_SLACK_MARGIN) }] -sort_by_slack]
  utl::info FLW 991 "$corner: [llength $ends] ends under the hold margin of $::env(HOLD_SLACK_MARGIN) ps"
  set sums {}
  set examples {}
  foreach end $ends {
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [[$end vertex] pin]
    set class "[group_of $start_pin] -> [group_of $end_pin]"
    set launch [expr { [[lindex $points 0] arrival] * 1e12 }]
    set capture [expr { [$end target_clk_arrival] * 1e12 }]
    # The common path's credit comes with a negative sign
    set credit [expr { -[$end crpr] * 1e12 }]
    set hold [expr { [$end margin] * 1e12 }]
    set arrival [expr { [$end data_arrival_time] * 1e12 }]
    set required [expr { [$end data_required_time] * 1e12 }]
    set slack [expr { [$end slack] * 1e12 }]
    set uncertainty [expr { $required - $capture - $hold + $credit }]
    set derate [expr { $capture * (1 - 1 / 1.05) + $launch * (1 / 0.95 - 1) - $credit }]
    set values [list 1 $launch $capture $credit $uncertainty $hold [expr { $arrival - $launch }] $slack $derate \
                  [expr { $::env(HOLD_SLACK_MARGIN) - $slack }]]
    if { ![dict exists $sums $class] } {
      dict set sums $class $values
    } else {
      dict set sums $class [lmap a [dict get $sums $class] b $values { expr { $a + $b } }]
    }
    if { ![dict exists $examples $class] || [llength [dict get $examples $class]] < 2 } {
      dict lappend examples $class $end_pin
    }
  }

  puts "\n$corner: class, ends, then means in ps: launch clock, capture clock, common credit, uncertainty, hold time, data, slack, derate net, shortfall"
  foreach {class values} [lsort -stride 2 -index {1 0} -integer -decreasing $sums] {
    set count [lindex $values 0]
    puts [format "%-30s %5d %7.1f %7.1f %6.1f %5.1f %5.1f %6.1f %7.1f %6.1f %6.1f" $class $count \
            {*}[lmap value [lrange $values 1 end] { expr { $value / $count } }]]
  }

  foreach class {{port_prd -> u_producer} {u_producer -> u_router} {u_router -> u_producer} {slice -> u_launch}} {
    if { ![dict exists $examples $class] } { continue }
    foreach pin [dict get $examples $class] {
      puts "\n==== $corner, $class"
      report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1 -corner $corner
    }
  }
}
