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

# One buffer for every few registers along each net, taken from west to east, so that the clock's
# slew stays low. Returns the number of buffers.
proc ::delay_leaf_nets { nets cell fanout name } {
  set count 0
  dict for {net pins} $nets {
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
      set buffer [insert_buffer -load_pins $group -buffer_cell $cell -buffer_name $name -net_name $name]
      set_dont_touch $buffer
      incr count
    }
  }
  return $count
}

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
  incr added [::delay_leaf_nets $late_nets $delay_cell $fanout port_clock_delay]
  utl::info FLW 954 [format "port registers: round %d, mean %.1f ps, %d leaf nets delayed" $round $mean [dict size $late_nets]]
  estimate_parasitics -placement
}
utl::info FLW 955 "port registers: $added delay buffers ahead of their clock pins"

# The top's own registers within reach of the latest
# The unit's skew counts every register of the top. The tree builder sometimes hangs a single
# register two buffers below its cluster, and it then comes 10 ps and more after all others: each
# such register is moved up onto the net ahead of its leaf buffer. Every register that then lies
# more than CLOCK_SKEW_WINDOW ahead of the latest gets a delay buffer, twelve a buffer as above.
# Arrivals are the late ones at the slow corner, which the fitted wire values read within about
# 10 ps of sign-off's parasitics on the built tree.
proc ::clock_late_at { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return $late
  }
  return ""
}

proc ::own_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } { continue }
    set arrival [::clock_late_at $pin]
    if { $arrival ne "" } { lappend arrivals [list $pin $arrival] }
  }
  return [lsort -real -index 1 $arrivals]
}

set window $::env(CLOCK_SKEW_WINDOW)
set late_gap $::env(CLOCK_LATE_GAP)
set moved 0
for { set round 1 } { $round <= 3 } { incr round } {
  set arrivals [::own_register_arrivals]
  set reference [lindex $arrivals end-9 1]
  set changed 0
  foreach item [lrange $arrivals end-8 end] {
    lassign $item pin arrival
    if { $arrival <= $reference + $late_gap } { continue }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set buffer [$driver getInst]
    if { ![string match clkbuf_* [$buffer getName]] || [$buffer isDoNotTouch] } { continue }
    set input [$buffer findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { continue }
    $load disconnect
    $load connect [$input getNet]
    incr moved
    incr changed
    utl::info FLW 956 [format "own registers: %s at %.1f ps, %.1f ps after the tenth latest, moved above %s" \
                         [get_full_name $pin] $arrival [expr { $arrival - $reference }] [$buffer getName]]
    # A leaf buffer left without loads goes
    if { [llength [$net getITerms]] == 1 } {
      $input disconnect
      $driver disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  if { !$changed } { break }
  estimate_parasitics -placement
}

set delayed 0
for { set round 1 } { $round <= 4 } { incr round } {
  set arrivals [::own_register_arrivals]
  set latest [lindex $arrivals end 1]
  set early_nets {}
  foreach item $arrivals {
    lassign $item pin arrival
    if { $arrival >= $latest - $window } { break }
    dict lappend early_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  utl::info FLW 957 [format "own registers: round %d, %.1f to %.1f ps, %d leaf nets delayed" $round \
                       [lindex $arrivals 0 1] $latest [dict size $early_nets]]
  if { ![dict size $early_nets] } { break }
  incr delayed [::delay_leaf_nets $early_nets $delay_cell $fanout own_clock_delay]
  estimate_parasitics -placement
}
utl::info FLW 958 "own registers: $moved moved up, $delayed delay buffers ahead of their clock pins"
