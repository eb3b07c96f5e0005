# Repair after placement
# Buffers from each step join the fence they were put in before the next step places more, and
# detailed placement then legalises them inside it.
set top_flow [file dirname [file normalize [info script]]]
source $top_flow/regroup.tcl

# scan_en tree; repair leaves a net under case analysis alone unless told
repair_design -case_ports
source $top_flow/regroup.tcl

# setup, with the tool's own settings where the make include names them
if { [info exists ::env(REPAIR_SETTINGS_TCL)] } {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper -setup
source $top_flow/regroup.tcl
