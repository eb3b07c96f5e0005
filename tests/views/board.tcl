# The unit's LEF and Liberty views read back by a board design, in openroad
# BOARD_STEP budgets times the ports against the unit's budgets; figures writes each port's raw timing.

read_lef $::env(BOARD_TECH_LEF)
read_lef $::env(BOARD_UNIT_LEF)
foreach lib $::env(BOARD_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BOARD_VERILOG)
link_design rgu_board

# The derates of the unit's SDC. The Liberty view's setup and hold arcs were written with them, its
# clock-to-output arcs without, so they go on the cell delays alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

if {$::env(BOARD_STEP) eq "figures"} {
    set ::env(PORTS_OUT) $::env(BOARD_OUT)
    source [file join [file dirname [info script]] port_figures.tcl]
    exit
}

read_sdc $::env(BOARD_SDC)
set out [open $::env(BOARD_OUT) w]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts $out [join [list $check [format %.2f [get_property $path slack]] \
                         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
}
close $out
