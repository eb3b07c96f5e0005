# Routed layout as DEF, written before the flow checks for open nets, so that a route that does
# not close can still be looked at
write_def $::env(RESULTS_DIR)/5_2_route.def
