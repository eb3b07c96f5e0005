# Global route of the placed top, for the congestion of the strips
read_db $::env(LAYOUT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The clock has no tree yet, so its one net is left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
