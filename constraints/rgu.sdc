# Record gather unit (top), in ps and fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    set clock_name shift_clk
    create_clock -name shift_clk -period 10000 [get_ports clk]
    # Scan shift: every scan flop takes its scan input, every clock gate passes the clock and every SRAM is disabled.
    set_case_analysis 1 [get_ports scan_en]
} else {
    set clock_name core_clk
    create_clock -name core_clk -period 909 [get_ports clk]
    # Functional mode: scan multiplexers and clock gate test enables are held off.
    set_case_analysis 0 [get_ports scan_en]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Budgets
# The export path of the producers is next door (input 410 ps); the wave launcher is across the core
# (output 455 ps). Scan shift leaves 40% of its period to the tester on either side.
if {$mode eq "shift"} {
    set producer_input_budget 4000
    set producer_output_budget 4000
    set launch_input_budget 4000
    set launch_output_budget 4000
    set control_input_budget 4000
    set control_output_budget 4000
} else {
    set producer_input_budget 410
    set producer_output_budget 455
    set launch_input_budget 410
    set launch_output_budget 455
    set control_input_budget 410
    set control_output_budget 455
}

# Producer ports, south edge
set producer_inputs [get_ports -filter "direction == input" prd*]
set producer_outputs [get_ports -filter "direction == output" prd*]
set_input_delay {*}$outside -max $producer_input_budget $producer_inputs
set_input_delay {*}$outside -min 0 $producer_inputs
set_output_delay {*}$outside -max $producer_output_budget $producer_outputs
set_output_delay {*}$outside -min 0 $producer_outputs

# Launch ports, north edge
set launch_inputs [get_ports -filter "direction == input" lch*]
set launch_outputs [get_ports -filter "direction == output" lch*]
set_input_delay {*}$outside -max $launch_input_budget $launch_inputs
set_input_delay {*}$outside -min 0 $launch_inputs
set_output_delay {*}$outside -max $launch_output_budget $launch_outputs
set_output_delay {*}$outside -min 0 $launch_outputs

# Reset and scan chains, west edge
set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max $control_input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
