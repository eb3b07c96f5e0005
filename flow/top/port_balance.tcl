# Port registers on one arrival
# Sign-off holds every register on a port path within 5% of the period (45 ps) of the mean clock
# arrival of all registers, at every corner. The tree builder grows the strips' stretches to
# different depths, and the north strip's trunk leaves the chain early, so each leaf net whose port
# registers come too early gets a buffer ahead of their clock pins, round by round, until they lie
# within CLOCK_PORT_EARLY of the mean at the slow corner. Registers that only drive outputs have
# slack there to spare, and take the launch muxes' long paths inside, so they are brought to
# CLOCK_PORT_OUTPUT_LATE after the mean.
set early $::env(CLOCK_PORT_EARLY)
set output_late $::env(CLOCK_PORT_OUTPUT_LATE)
set delay_cell $::env(CLOCK_PORT_DELAY_CELL)
set fanout $::env(CLOCK_PORT_DELAY_FANOUT)
set added 0
for { set round 1 } { $round <= 4 } { incr round } {
  set mean [::register_mean slow]
  set late_nets {}
  set outputs [::output_register_clocks]
  foreach pin [::port_register_clocks] {
    set arrival [::clock_arrival_at $pin slow]
    set low [expr { $pin in $outputs ? $mean + $output_late : $mean - $early }]
    if { $arrival ne "" && $arrival < $low } {
      dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if { ![dict size $late_nets] } { break }
  # One buffer for every few registers along the net, so that the clock's slew stays low
  dict for {net pins} $late_nets {
    set placed {}
    foreach pin $pins {
      lappend placed [list [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0] $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    for { set first 0 } { $first < [llength $placed] } { incr first $fanout } {
      set group {}
      foreach item [lrange $placed $first [expr { $first + $fanout - 1 }]] {
        lappend group [lindex $item 1]
      }
      set buffer [insert_buffer -load_pins $group -buffer_cell $delay_cell -buffer_name port_clock_delay \
                    -net_name port_clock_delay]
      set_dont_touch $buffer
      incr added
    }
  }
  utl::info FLW 954 [format "port registers: round %d, mean %.1f ps, %d leaf nets delayed" $round $mean [dict size $late_nets]]
  estimate_parasitics -placement
}
utl::info FLW 955 "port registers: $added delay buffers ahead of their clock pins"
