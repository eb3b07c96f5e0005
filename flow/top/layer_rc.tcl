# Wire values of the top for estimates
# Fitted to sign-off's extraction of the routed top (scripts/compare_parasitics.py, runs/top_rc.rst).
# Resistance in kohm/um or kohm a via, capacitance in fF/um.

# Routing layers, for estimates on global routes
# The global routes run 11% longer than the detailed wires, so each layer's capacitance is the
# fitted one times 0.852, which brings the estimated total to sign-off's on the same layout.
set_layer_rc -layer M1 -resistance 7.04175e-2 -capacitance 1e-10
foreach {layer resistance capacitance} {
    M2 2.971e-2 0.1516
    M3 3.128e-2 0.1230
    M4 1.803e-2 0.1652
    M5 1.899e-2 0.1455
    M6 1.187e-2 0.1890
    M7 1.251e-2 0.1048
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Vias, a whole via of the router
foreach {via resistance} {V1 1.76e-2 V2 1.78e-2 V3 1.77e-2 V4 1.22e-2 V5 1.22e-2 V6 8.6e-3} {
    set_layer_rc -via $via -resistance $resistance
}

# Signal wires, for estimates on placement
# Steiner trees carry no vias and run shorter than the routes, so these lie above the layers' mean.
set_wire_rc -signal -resistance 2.80e-2 -capacitance 0.190

# Clock wires on M5 and M6 (MIN_CLK_ROUTING_LAYER), estimated with M5
set_wire_rc -clock -layer M5

# M8 and M9 resistance
# The platform gives the two supply layers none, and the drop analysis of the final report
# stops on them (PSM-0021); these are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.447e-3
set_layer_rc -layer M9 -resistance 8.895e-3
