# Slice of the record gather unit, in ps and fF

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

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Budgets, the top's share of the cycle at each port
if {$mode eq "shift"} {
    set wr_input_budget 4000
    set wr_output_budget 4000
    set rd_input_budget 4000
    set rd_output_budget 4000
    set control_input_budget 4000
    set control_output_budget 4000
} else {
    set wr_input_budget 350
    set wr_output_budget 500
    set rd_input_budget 450
    set rd_output_budget 350
    set control_input_budget 350
    set control_output_budget 500
}

# Write beats from the router register in the south strip
set wr_inputs [get_ports -filter "direction == input" wr_*]
set_input_delay {*}$outside -max $wr_input_budget $wr_inputs
set_input_delay {*}$outside -min 0 $wr_inputs
set_output_delay {*}$outside -max $wr_output_budget [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# Launch beats to the north strip
set rd_outputs [get_ports -filter "direction == output" rd_*]
set_output_delay {*}$outside -max $rd_output_budget $rd_outputs
set_output_delay {*}$outside -min 0 $rd_outputs
set_input_delay {*}$outside -max $rd_input_budget [get_ports rd_ready]
set_input_delay {*}$outside -min 0 [get_ports rd_ready]

# Reset, enable, busy and scan chains at the west edge
set control_inputs [get_ports {rst_n slice_en scan_in*}]
set_input_delay {*}$outside -max $control_input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set control_outputs [get_ports {busy scan_out*}]
set_output_delay {*}$outside -max $control_output_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
