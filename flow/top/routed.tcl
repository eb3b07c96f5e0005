# A route that ends with a few violations is called again from its own wires, which the router
# says may close it; the strips' last one-track edges left 5 in one run.
set route_calls 1
while { [detailed_route_num_drvs] > 0 && $route_calls < 4 } {
  detailed_route {*}$::all_args
  incr route_calls
}

# Routed layout as DEF, written before the flow checks for open nets, so that a route that does
# not close can still be looked at
write_def $::env(RESULTS_DIR)/5_2_route.def
