# The unit's port budgets on the board, in ps and fF

# The Liberty arcs hold the unit's clock tree, so its clock pin is reached with propagated timing.
# An ideal clock would take the view's clock tree path off the setup and hold arcs instead.
create_clock -name core_clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]

# The budgets count from the unit's mean clock arrival at its registers, which the Liberty view
# hides inside its arcs. The outside registers are therefore clocked by a virtual clock with that
# latency (BOARD_CLOCK_ARRIVAL, see doc/integration.rst).
create_clock -name board_clk -period 909
set_clock_latency $::env(BOARD_CLOCK_ARRIVAL) [get_clocks board_clk]
set_clock_uncertainty -setup 30 [get_clocks board_clk]
set_clock_uncertainty -hold 8 [get_clocks board_clk]

# Boundary
set data_inputs [get_ports -filter "direction == input" {prd* lch* rst_n scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 $data_outputs

# Budgets: 410 ps for inputs and 455 ps for outputs
set_input_delay -clock board_clk -max 410 $data_inputs
set_input_delay -clock board_clk -min 0 $data_inputs
set_output_delay -clock board_clk -max 455 $data_outputs
set_output_delay -clock board_clk -min 0 $data_outputs
