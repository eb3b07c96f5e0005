# Raw timing of the unit's ports on the top's netlist and parasitics, in sta
# The slices enter by their Liberty views, as in the session that wrote the unit's: every port is
# registered in the top, so no port path enters a slice.

foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORTS_TOP_NETLIST)
link_design rgu
read_spef $::env(PORTS_TOP_SPEF)

# The derates of the unit's SDC, with which the Liberty views were written
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source [file join [file dirname [info script]] port_figures.tcl]

# Loaded drivers without parasitics
source [file join [file dirname [info script]] .. .. scripts parasitics.tcl]
lassign [unannotated_drivers] unannotated

# Mean clock arrival at the top's registers, from which the port budgets count
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -rise_clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rgu_slice"} {
        continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
}
set out [open $::env(PORTS_ARRIVAL) w]
puts $out [format "%.2f\t%d\t%d" [expr {$sum / $count}] $count $unannotated]
close $out
