# Raw timing of every port: clock edge at the clk port, no uncertainty, no outside delay, the
# budgets' load. An output's slack gives its clock-to-output, an input's its setup and hold.

create_clock -name core_clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports scan_en]]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

# Worst slack of the paths through each port pin
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    format %.2f $slack
}

set out [open $::env(PORTS_OUT) w]
puts $out [join {port direction setup_or_max hold_or_min} "\t"]
foreach port [concat [all_outputs] $data_inputs] {
    puts $out [join [list [get_full_name $port] [get_property $port direction] [port_slack $port max] \
                         [port_slack $port min]] "\t"]
}
close $out
