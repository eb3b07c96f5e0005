# A route that ends with a few violations is called again from its own wires, which the router
# says may close it; the strips' last one-track edges left 5 in one run.
set route_calls 1
while { [detailed_route_num_drvs] > 0 && $route_calls < 4 } {
  detailed_route {*}$::all_args
  incr route_calls
}

# Violations that outlast those calls: the nets at each marker lose their wires and are routed
# again from their global-route guides, with their neighbours' wires in place
proc marker_nets { report } {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

set block [ord::get_db_block]
while { [detailed_route_num_drvs] > 0 && $route_calls < 6 } {
  foreach name [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
  incr route_calls
}
puts "Detailed routing: [detailed_route_num_drvs] violations after $route_calls calls"

# Routed layout as DEF, written before the flow checks for open nets, so that a route that does
# not close can still be looked at
write_def $::env(RESULTS_DIR)/5_2_route.def
