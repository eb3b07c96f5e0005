# Port registers on one arrival
# Sign-off holds every register on a port path within 5% of the period (45 ps) of the mean clock
# arrival of all registers, at every corner. The tree builder grows the strips' stretches to
# different depths, and the north strip's trunk leaves the chain early, so each leaf net whose port
# registers come too early gets a buffer ahead of their clock pins, round by round, until they lie
# within CLOCK_PORT_EARLY of the mean at the slow corner.
set early $::env(CLOCK_PORT_EARLY)
set delay_cell $::env(CLOCK_PORT_DELAY_CELL)
set added 0
for { set round 1 } { $round <= 4 } { incr round } {
  set mean [::register_mean slow]
  set late_nets {}
  foreach pin [::port_register_clocks] {
    set arrival [::clock_arrival_at $pin slow]
    if { $arrival ne "" && $arrival < $mean - $early } {
      dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if { ![dict size $late_nets] } { break }
  dict for {net pins} $late_nets {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $delay_cell -buffer_name port_clock_delay \
                  -net_name port_clock_delay]
    set_dont_touch $buffer
    incr added
  }
  utl::info FLW 954 [format "port registers: round %d, mean %.1f ps, %d leaf nets delayed" $round $mean [dict size $late_nets]]
  estimate_parasitics -placement
}
utl::info FLW 955 "port registers: $added delay buffers ahead of their clock pins"
