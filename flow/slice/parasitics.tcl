# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The trunks are routed on M5 and M6
# (MIN_CLK_ROUTING_LAYER), so they are estimated with M5, the slower of the two.
set_wire_rc -clock -layer M5
