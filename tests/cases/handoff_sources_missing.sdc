# Hand-off constraints that source a file the hand-off does not carry

# Clocks
create_clock -name clk -period 714 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 5 [get_ports data_out]

# Ports
source [file join [file dirname [info script]] handoff_port_budgets.tcl]
set_input_delay -clock clk -max 357 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 357 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
