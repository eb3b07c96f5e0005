# Port budgets against the built tree
# The SDC is read again once the tree stands, so that its port delays count from the mean clock
# arrival at the registers; timing is repaired only then.
set top_flow [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

source $top_flow/clock_report.tcl
puts "Tree as built:"
clock_report
port_report slow

source $top_flow/port_balance.tcl
puts "Port registers balanced:"
port_report slow
port_report fast

# Scan chains along the tree
source $top_flow/scan_order.tcl

# Setup, then hold at both corners, hold with the delay cells freed; new buffers join the fence
# they were put in
if { [info exists ::env(REPAIR_SETTINGS_TCL)] } {
  source $::env(REPAIR_SETTINGS_TCL)
}
source $top_flow/regroup.tcl
repair_timing_helper -setup
if { [info exists ::env(HOLD_CELLS)] } {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing_helper -hold
if { [info exists ::env(HOLD_CELLS)] } {
  set_dont_use $::env(HOLD_CELLS)
}
source $top_flow/regroup.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair:"
clock_report
port_report slow
port_report fast
group_report slow
group_report fast
